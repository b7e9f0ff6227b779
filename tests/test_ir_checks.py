# ----------------------------------------------------------------------
# test_ir_checks.py  IR drop checks on good and bad sign-off results
# ----------------------------------------------------------------------

import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT   = Path(__file__).resolve().parent.parent
SUPPLY = 0.7
RAILS  = ("VDD", "VSS")
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"

# Drops in % of the supply, near those of the routed tile and cluster
TILE_LOADS = {
    "clkbuf_2_1_0_core_clk": ("BUFx12f_ASAP7_75t_R", 27.4, 48.3, 0.44),
    "u_leaf.head_q":         ("DFFHQNx1_ASAP7_75t_R", 60.1, 30.2, 0.31),
    "FILLER_1_1":            ("FILLERxp5_ASAP7_75t_R", 1.2, 1.1, 0.05),
}
CLUSTER_LOADS = {f"u_tile{index}": ("agg_tile", 56.9 if index < 4 else 393.1, 45.0 + 90 * (index % 4),
                                    1.20 - 0.03 * index) for index in range(8)}
CLUSTER_LOADS["u_distributor.head_q"] = ("DFFHQNx1_ASAP7_75t_R", 225.5, 1.6, 1.10)

# Power over the workload window, as each sign-off's report.json gives it
POWER_MW = {"agg_tile": 9.3456, "agg_cluster": 147.3523}


def volts(rail, drop):
    return SUPPLY * (1 - drop / 100) if rail == "VDD" else SUPPLY * drop / 100


def write_run(folder, loads):
    (folder / "ir").mkdir(parents=True)
    (folder / "power").mkdir()
    for rail in RAILS:
        rows = [f"{name},{rail},M1,{x:.4f},{y:.4f},{volts(rail, drop):.6f}\n" for name, (_, x, y, drop) in loads.items()]
        (folder / "ir" / f"{rail}.voltage.csv").write_text(HEADER + "".join(rows))
    rows = [f"{name}\t{cell}\t1e-6\t1e-6\t1e-9\t2e-6\n" for name, (cell, _, _, _) in loads.items()]
    (folder / "power" / "instances.tsv").write_text("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
                                                    + "".join(rows))
    write_report(folder, POWER_MW[folder.name])


def write_report(folder, power):
    report = {"name": folder.name, "verdict": "FAIL", "figures": {"power_mw": power, "workload_ns": 90.624}}
    (folder / "report.json").write_text(json.dumps(report))


# Tiles as the cluster floorplan places them, each M6 pin strap tapped
# by its rail's M7 straps every 9 um
def write_taps(path, sparse=()):
    lines = []
    for index in range(8):
        name = f"u_tile{index}"
        x0 = 0.24 if index < 4 else 336.43
        y0 = 0.96 + 90 * (index % 4)
        lines.append(f"tile {name} {'MY' if index < 4 else 'R0'} {x0} {y0} {x0 + 113.4:.3f} {y0 + 88.02:.3f}")
        for rail, first, rows in (("VDD", 2.25, (2.0, 40.0)), ("VSS", 6.75, (4.8, 42.8))):
            pitch = 27.0 if (name, rail) in sparse else 9.0
            for row in rows:
                left, right = x0 + 1.08, x0 + 112.32
                lines.append(f"strap {name} {rail} {left:.3f} {right:.3f} {y0 + row:.3f} {y0 + row + 0.288:.3f}")
                x = first
                while x <= right:
                    if x >= left:
                        lines.append(f"tap {name} {rail} {x:.3f} {y0 + row + 0.144:.3f}")
                    x += pitch
    path.write_text("\n".join(lines + ["done"]) + "\n")


def set_drop(run, rail, instance, drop):
    path = run / "ir" / f"{rail}.voltage.csv"
    lines = path.read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        fields = line.split(",")
        if fields[0] == instance:
            fields[5] = f"{volts(rail, drop):.6f}\n"
            lines[index] = ",".join(fields)
    path.write_text("".join(lines))


# A copy of the checks beside the flow settings and limits, so that
# their outputs stay out of the project's build folder
@pytest.fixture
def tree(tmp_path):
    (tmp_path / "checks").mkdir()
    for script in ("ir_map.py", "tile_m6_drop.py", "ir_total.py"):
        shutil.copy(ROOT / "checks" / script, tmp_path / "checks")
    (tmp_path / "flow").symlink_to(ROOT / "flow")
    (tmp_path / "signoff").symlink_to(ROOT / "signoff")
    write_run(tmp_path / "build" / "signoff" / "agg_tile", TILE_LOADS)
    write_run(tmp_path / "build" / "signoff" / "agg_cluster", CLUSTER_LOADS)
    write_taps(tmp_path / "taps.txt")
    return tmp_path


def run(tree, script, *arguments):
    result = subprocess.run([sys.executable, str(tree / "checks" / script), *arguments],
                            cwd=tree, capture_output=True, text=True, timeout=600)
    print(result.stdout, result.stderr)
    return result


def failed(result, message):
    return result.returncode == 1 and "FAIL  " in result.stdout and message in result.stdout


def cluster(tree):
    return tree / "build" / "signoff" / "agg_cluster"


def tile(tree):
    return tree / "build" / "signoff" / "agg_tile"


# ----------------------------------------------------------------------
# tile_m6_drop.py
# ----------------------------------------------------------------------
def test_m6_drop_passes(tree):
    result = run(tree, "tile_m6_drop.py", "--taps", str(tree / "taps.txt"))
    assert result.returncode == 0
    assert "PASS" in result.stdout


def test_m6_drop_fails_over_total(tree):
    set_drop(cluster(tree), "VDD", "u_tile3", 1.95)
    result = run(tree, "tile_m6_drop.py", "--taps", str(tree / "taps.txt"))
    assert failed(result, "VDD: ")
    assert "over 2.4%" in result.stdout


def test_m6_drop_fails_over_its_share(tree):
    write_taps(tree / "taps.txt", sparse={("u_tile6", "VDD")})
    result = run(tree, "tile_m6_drop.py", "--taps", str(tree / "taps.txt"))
    assert failed(result, "M6 term")


def test_m6_drop_fails_without_layout(tree):
    assert failed(run(tree, "tile_m6_drop.py"), "final.odb is missing")


def test_m6_drop_takes_tile_power(tree):
    write_report(tile(tree), 20.0)
    result = run(tree, "tile_m6_drop.py", "--taps", str(tree / "taps.txt"))
    assert result.returncode == 0
    assert "20.00 mW  power_mw of the tile's sign-off" in result.stdout


def test_m6_drop_fails_without_power(tree):
    (tile(tree) / "report.json").write_text(json.dumps({"name": "agg_tile", "figures": {"workload_ns": 90.6}}))
    assert failed(run(tree, "tile_m6_drop.py", "--taps", str(tree / "taps.txt")), "gives no figure power_mw")


def test_m6_drop_fails_on_cut_taps(tree):
    text = (tree / "taps.txt").read_text()
    (tree / "taps.txt").write_text(text[:len(text) // 2])
    assert failed(run(tree, "tile_m6_drop.py", "--taps", str(tree / "taps.txt")), "is incomplete")


# ----------------------------------------------------------------------
# ir_total.py
# ----------------------------------------------------------------------
def test_ir_total_passes(tree):
    result = run(tree, "ir_total.py", "--taps", str(tree / "taps.txt"))
    assert result.returncode == 0
    assert result.stdout.count("u_tile") >= 16
    assert "PASS" in result.stdout


def test_ir_total_fails_over_limit(tree):
    set_drop(cluster(tree), "VSS", "u_tile5", 1.95)
    assert failed(run(tree, "ir_total.py", "--taps", str(tree / "taps.txt")), "u_tile5 VSS")


def test_ir_total_fails_on_missing_results(tree):
    (tile(tree) / "ir" / "VSS.voltage.csv").unlink()
    assert failed(run(tree, "ir_total.py", "--taps", str(tree / "taps.txt")), "VSS.voltage.csv is missing")


def test_ir_total_fails_on_unreadable_line(tree):
    with open(cluster(tree) / "ir" / "VDD.voltage.csv", "a") as stream:
        stream.write("u_spare,VDD,M1,10.0,twenty,0.69\n")
    assert failed(run(tree, "ir_total.py", "--taps", str(tree / "taps.txt")), "cannot be read")


def test_ir_total_fails_without_tile_voltage(tree):
    path = cluster(tree) / "ir" / "VDD.voltage.csv"
    path.write_text("".join(line for line in path.read_text().splitlines(keepends=True)
                            if not line.startswith("u_tile2,")))
    assert failed(run(tree, "ir_total.py", "--taps", str(tree / "taps.txt")), "u_tile2 VDD: no voltage")


# A higher window power raises the M6 term at every instance
def test_ir_total_fails_at_higher_power(tree):
    write_report(tile(tree), 300.0)
    result = run(tree, "ir_total.py", "--taps", str(tree / "taps.txt"))
    assert failed(result, "times the power, over 3%")
    assert "at 300.00 mW a tile" in result.stdout


def test_ir_total_fails_without_report(tree):
    (tile(tree) / "report.json").unlink()
    assert failed(run(tree, "ir_total.py", "--taps", str(tree / "taps.txt")), "report.json is missing")


def test_ir_total_fails_on_unreadable_report(tree):
    path = tile(tree) / "report.json"
    path.write_text(path.read_text()[:30])
    assert failed(run(tree, "ir_total.py", "--taps", str(tree / "taps.txt")), "report.json cannot be read")


def test_ir_total_fails_on_report_of_other_level(tree):
    shutil.copy(cluster(tree) / "report.json", tile(tree) / "report.json")
    assert failed(run(tree, "ir_total.py", "--taps", str(tree / "taps.txt")), "is not a sign-off of agg_tile")


# ----------------------------------------------------------------------
# ir_map.py
# ----------------------------------------------------------------------
def test_ir_map_passes(tree):
    result = run(tree, "ir_map.py", "agg_tile")
    assert result.returncode == 0
    out = tree / "build" / "checks" / "ir_map" / "agg_tile"
    for rail in RAILS:
        assert (out / f"{rail}.png").read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"
    assert "``clkbuf_2_1_0_core_clk``" in (out / "worst.rst").read_text()
    assert "at its power_mw of 9.35 mW (11.68 mW at 1.25 times)" in result.stdout


def test_ir_map_fails_on_power_not_a_number(tree):
    write_report(tile(tree), "9.35")
    assert failed(run(tree, "ir_map.py", "agg_tile"), "gives no figure power_mw above zero")


def test_ir_map_fails_on_results_of_another_run(tree):
    with open(tile(tree) / "ir" / "VSS.voltage.csv", "a") as stream:
        stream.write("u_other,VSS,M1,10.0,20.0,0.001\n")
    assert failed(run(tree, "ir_map.py", "agg_tile"), "not in the power table")


def test_ir_map_fails_without_layout(tree):
    assert failed(run(tree, "ir_map.py", "agg_cluster"), "final.odb is missing")
