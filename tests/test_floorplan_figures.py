# ----------------------------------------------------------------------
# test_floorplan_figures.py  Floorplan figures on built and edited layouts
# ----------------------------------------------------------------------

import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent

# The built databases, or others named by the same variables as the check
DATABASES = {
    "TILE_CTS_DB": "build/agg_tile/4_cts.odb",
    "TILE_DB":     "build/agg_tile/6_finish.odb",
    "CLUSTER_DB":  "build/agg_cluster/6_finish.odb",
}

# Edits on a copy of a database. Distances are in um, so the cases
# follow the floorplan wherever it puts the tiles.
EDIT = r"""
set db [odb::dbDatabase_create]
odb::read_db $db $env(EDIT_SOURCE)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

proc instance {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

# Macros are locked after placement, so the lock is lifted for the move.
proc shift {name dx dy} {
    set inst [instance $name]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
}

proc above {name lower gap} {
    set dy [expr {[[[instance $lower] getBBox] yMax] + round($gap * $::dbu) - [[[instance $name] getBBox] yMin]}]
    shift $name 0 $dy
}

proc east_of {name west gap} {
    set dx [expr {[[[instance $west] getBBox] xMax] + round($gap * $::dbu) - [[[instance $name] getBBox] xMin]}]
    shift $name $dx 0
}

proc swap_rows {first second} {
    set dy [expr {[[[instance $second] getBBox] yMin] - [[[instance $first] getBBox] yMin]}]
    shift $first 0 $dy
    shift $second 0 [expr {-$dy}]
}

proc remove {name} {
    odb::dbInst_destroy [instance $name]
}

proc cut_core {share} {
    set core [$::block getCoreArea]
    set smaller [odb::Rect]
    $smaller init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - round($share * [$core dy])}]
    $::block setCoreArea $smaller
}

%s

odb::write_db $db $env(EDIT_TARGET)
"""


@pytest.fixture(scope="module")
def databases():
    found = {name: os.environ.get(name, str(ROOT / path)) for name, path in DATABASES.items()}
    for name, path in found.items():
        assert Path(path).is_file(), f"{name}: {path} is missing; build it or name another database"
    return found


def check(databases, **changes):
    environment = {**os.environ, **databases, **changes}
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                             "checks/floorplan_figures.tcl"],
                            cwd=ROOT, env=environment, capture_output=True, text=True, timeout=900)
    print(result.stdout, result.stderr)
    return result


def edited(source, folder, commands):
    script = folder / "edit.tcl"
    script.write_text(EDIT % commands)
    target = folder / Path(source).name
    environment = {**os.environ, "EDIT_SOURCE": source, "EDIT_TARGET": str(target)}
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                            env=environment, capture_output=True, text=True, timeout=900)
    assert result.returncode == 0 and target.is_file(), result.stdout + result.stderr
    return str(target)


def status(result, name):
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) > 1 and fields[0] in ("PASS", "FAIL", "FIGURE") and fields[1] == name:
            return fields[0]
    return None


def failed(result, name, message=""):
    return result.returncode == 1 and status(result, name) == "FAIL" and message in result.stdout


# ----------------------------------------------------------------------
# Built layouts
# ----------------------------------------------------------------------
# The edited cases below fail on one figure each, which passes here.
def test_built_layouts(databases):
    result = check(databases)
    for name in ("tile_utilization", "tile_count", "channel_tile_rows", "channel_tile_columns", "sram_reach"):
        assert status(result, name) == "PASS", name
    assert status(result, "tile_utilization_routed") == "FIGURE"
    assert "added after the tree" in result.stdout


# ----------------------------------------------------------------------
# Tile utilization
# ----------------------------------------------------------------------
# The copy keeps its source's time, so the routed figure stays valid.
def test_utilization_fails_on_smaller_core(databases, tmp_path):
    tree = edited(databases["TILE_CTS_DB"], tmp_path, "cut_core 0.25")
    source = os.stat(databases["TILE_CTS_DB"])
    os.utime(tree, ns=(source.st_atime_ns, source.st_mtime_ns))
    result = check(databases, TILE_CTS_DB=tree)
    assert failed(result, "tile_utilization", "at the clock tree")
    assert status(result, "tile_utilization_routed") == "FIGURE"


def test_routed_figure_fails_on_newer_tree(databases, tmp_path):
    tree = tmp_path / "4_cts.odb"
    shutil.copy(databases["TILE_CTS_DB"], tree)
    assert failed(check(databases, TILE_CTS_DB=str(tree)), "tile_utilization_routed", "is newer than")


def test_fails_without_tree_database(databases, tmp_path):
    result = check(databases, TILE_CTS_DB=str(tmp_path / "4_cts.odb"))
    assert failed(result, "agg_tile", "clock tree database")
    assert status(result, "tile_utilization") is None


# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------
def test_row_channel_fails_over_limit(databases, tmp_path):
    cluster = edited(databases["CLUSTER_DB"], tmp_path, "above u_tile3 u_tile2 10.5")
    assert failed(check(databases, CLUSTER_DB=cluster), "channel_tile_rows", "10.500 um")


def test_column_channel_fails_over_limit(databases, tmp_path):
    cluster = edited(databases["CLUSTER_DB"], tmp_path, "east_of u_tile4 u_tile0 12.0")
    assert failed(check(databases, CLUSTER_DB=cluster), "channel_tile_columns", "widest 12.000 um")


# ----------------------------------------------------------------------
# SRAM reach
# ----------------------------------------------------------------------
def test_reach_fails_on_swapped_rows(databases, tmp_path):
    cluster = edited(databases["CLUSTER_DB"], tmp_path,
                     "swap_rows {g_spill[0].u_spill.u_ram.u_ram} {g_spill[3].u_spill.u_ram.u_ram}")
    result = check(databases, CLUSTER_DB=cluster)
    assert failed(result, "sram_reach")
    assert status(result, "channel_tile_rows") == "PASS"


def test_reach_fails_without_sram(databases, tmp_path):
    cluster = edited(databases["CLUSTER_DB"], tmp_path, "remove {g_spill[5].u_spill.u_ram.u_ram}")
    result = check(databases, CLUSTER_DB=cluster)
    assert failed(result, "sram_reach", "u_tile5: 0 of ")
    assert failed(result, "tile_count", "7 SRAMs")
