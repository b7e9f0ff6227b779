# ======================================================================
# test_read_back.py   Read-back checks against corrupted view copies
# ======================================================================

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT    = Path(__file__).resolve().parent.parent
HANDOFF = ROOT / os.environ.get("HANDOFF", "build/handoff")
SIGNOFF = ROOT / os.environ.get("SIGNOFF_agg_tile", "build/signoff/agg_tile")
PYTHON  = os.environ.get("PYTHON_EXE", sys.executable)

TILE_BUILD    = ROOT / os.environ.get("HANDOFF_FROM_agg_tile", "build/agg_tile")
TILE_DEF      = TILE_BUILD / "6_finish.def"
TILE_DATABASE = TILE_BUILD / "6_finish.odb"


def view(name):
    path = HANDOFF / name
    assert path.exists(), f"{path} is missing: run make handoff first"
    return path


def layout_check(path):
    return subprocess.run([PYTHON, "checks/read_back_layout.py", str(path), str(TILE_DEF)],
                          cwd=ROOT, capture_output=True, text=True, timeout=600)


def liberty_check(path, corner="SS"):
    return subprocess.run([sys.executable, "checks/read_back_liberty.py", str(path), "agg_tile", corner,
                           str(SIGNOFF), str(TILE_DATABASE)],
                          cwd=ROOT, capture_output=True, text=True, timeout=600)


def failed(result, words):
    print(result.stdout.strip())
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stdout.startswith("FAIL"), result.stdout
    assert words in result.stdout, result.stdout


# ----------------------------------------------------------------------
# Views as written
# ----------------------------------------------------------------------
@pytest.mark.parametrize("name", ["lef/agg_tile.lef", "gds/agg_tile.gds"])
def test_layout_passes(name):
    result = layout_check(view(name))
    assert result.returncode == 0 and result.stdout.startswith("PASS"), result.stdout


def test_liberty_passes():
    result = liberty_check(view("lib/agg_tile_SS.lib"))
    assert result.returncode == 0 and result.stdout.startswith("PASS"), result.stdout


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------
def test_lef_without_a_pin_fails(tmp_path):
    text = view("lef/agg_tile.lef").read_text()
    cut = re.sub(r"^  PIN cfg_width\[0\]\n.*?^  END cfg_width\[0\]\n", "", text, count=1, flags=re.M | re.S)
    assert cut != text
    copy = tmp_path / "agg_tile.lef"
    copy.write_text(cut)
    failed(layout_check(copy), "missing ['cfg_width[0]']")


def test_lef_of_another_size_fails(tmp_path):
    text = view("lef/agg_tile.lef").read_text()
    copy = tmp_path / "agg_tile.lef"
    copy.write_text(text.replace("SIZE 113.4 BY 88.02 ;", "SIZE 113.4 BY 90.0 ;", 1))
    failed(layout_check(copy), "outline")


# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# The copy is written by KLayout, with one pin label taken out of the
# top cell.
def test_gds_without_a_label_fails(tmp_path):
    copy = tmp_path / "agg_tile.gds"
    script = (
        "import sys, klayout.db as db\n"
        "layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell('agg_tile')\n"
        "for index in layout.layer_indexes():\n"
        "    for shape in top.shapes(index).each():\n"
        "        if shape.is_text() and shape.text_string == 'cfg_width[0]':\n"
        "            top.shapes(index).erase(shape)\n"
        "layout.write(sys.argv[2])\n")
    subprocess.run([PYTHON, "-c", script, str(view("gds/agg_tile.gds")), str(copy)], check=True, timeout=600)
    failed(layout_check(copy), "missing ['cfg_width[0]']")


def test_truncated_gds_fails(tmp_path):
    copy = tmp_path / "agg_tile.gds"
    with open(view("gds/agg_tile.gds"), "rb") as source:
        copy.write_bytes(source.read(1 << 20))
    failed(layout_check(copy), "agg_tile")


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------
# Every setup constraint of the copy is 200 ps longer, so the port path
# reads about 200 ps less slack than sign-off signed off.
def test_liberty_with_longer_setup_fails(tmp_path):
    parts = view("lib/agg_tile_SS.lib").read_text().split("timing_type : setup_rising;")
    assert len(parts) > 1

    def longer(match):
        return f'values("{float(match.group(1)) + 200.0:.5f}")'

    # The rise and the fall constraint follow each setup_rising
    parts[1:] = [re.sub(r'values\("(-?[\d.]+)"\)', longer, part, count=2) for part in parts[1:]]
    copy = tmp_path / "agg_tile_SS.lib"
    copy.write_text("timing_type : setup_rising;".join(parts))
    failed(liberty_check(copy), "apart")


def test_liberty_of_another_corner_fails(tmp_path):
    copy = tmp_path / "agg_tile_SS.lib"
    shutil.copy(view("lib/agg_tile_FF.lib"), copy)
    failed(liberty_check(copy), "characterised at")
