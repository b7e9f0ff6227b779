# ----------------------------------------------------------------------
# test_signoff_report.py  IR and timing report on a small build folder
# ----------------------------------------------------------------------

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

from check_rst import problems
from test_ir_checks import CLUSTER_LOADS, TILE_LOADS, write_run, write_taps

ROOT    = Path(__file__).resolve().parent.parent
MODES   = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
RAILS   = ("VDD", "VSS")
SRAM    = "g_spill[0].u_spill.u_ram.u_ram"
TILES   = [f"u_tile{index}" for index in range(8)]

sys.path.insert(0, str(ROOT / "checks"))
import ir_map  # noqa: E402


def commit():
    return subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                          text=True, check=True).stdout.strip()


# Worst paths of each check: slack (ns), start, end
PATHS = {
    "agg_tile": {
        "setup": [(-0.005928, "u_refill.blocks/QN", "u_leaf.head[42]/D"),
                  (-0.0021, "u_refill.blocks/QN", "u_leaf.head[7]/D"),
                  (0.073335, "core_rst_n", "u_core_reset.stage/D"),
                  (0.3, "ing_valid", "u_ingress.valid_q/D")],
        "hold": [(0.024398, "scan_in[0]", "u_merge.lane/SI"),
                 (0.05, "fbn_data[0]", "fbs_data[0]$_SDFF_PP0_/D")],
        "output_setup": [(0.001438, "u_root.out_word/QN", "res_data[0]"),
                         (0.2, "fbs_data[0]$_SDFF_PP0_/QN", "fbs_data[0]")],
        "output_hold": [(0.057469, "fbs_data[0]$_SDFF_PP0_/QN", "fbs_data[0]"),
                        (0.09, "u_root.out_word/QN", "res_data[0]")],
    },
    "agg_cluster": {
        "setup": [(-0.132925, "head_write[4]/QN", "u_distributor.pending[86]/D"),
                  (-0.116700, "core_rst_n", "u_tile7/core_rst_n"),
                  (0.2, "u_tile0/spl_data[0]", f"{SRAM}/wd_in[0]"),
                  (0.25, "edge_valid", "u_ingress.valid_q/D")],
        "hold": [(-0.229594, "fbus_r_in[0]", "u_tile7/fbn_data[0]"),
                 (0.034136, "u_tile0/spl_data[0]", f"{SRAM}/wd_in[0]")],
        "output_setup": [(-0.082375, "u_tile0/fbs_data[0]", "fbus_l_out[0]"),
                         (0.3, "wb_data[0]$_DFF_P_/QN", "wb_data[0]")],
        "output_hold": [(0.050448, "wb_data[0]$_DFF_P_/QN", "wb_data[0]"),
                        (0.06, "u_tile0/fbs_data[0]", "fbus_l_out[0]")],
    },
}
PORTS = {
    "agg_tile":    {"core_clk": "input", "fabric_clk": "input", "core_rst_n": "input", "ing_valid": "input",
                    "fbn_data[0]": "input", "scan_in[0]": "input", "res_data[0]": "output", "fbs_data[0]": "output"},
    "agg_cluster": {"core_clk": "input", "fabric_clk": "input", "core_rst_n": "input", "edge_valid": "input",
                    "fbus_r_in[0]": "input", "fbus_l_out[0]": "output", "wb_data[0]": "output"},
}
ROWS = {"setup": ("max", "setup", 0), "hold": ("min", "hold", 0),
        "output_setup": ("max", "output setup", 1), "output_hold": ("min", "output hold", 1)}
DROPS = {level: {rail: max(loads.values(), key=lambda load: load[3]) for rail in RAILS}
         for level, loads in (("agg_tile", TILE_LOADS), ("agg_cluster", CLUSTER_LOADS))}
WORST = {level: max(loads, key=lambda name: loads[name][3])
         for level, loads in (("agg_tile", TILE_LOADS), ("agg_cluster", CLUSTER_LOADS))}
MEANS = {"agg_tile": {"SS": 240.6, "FF": 145.6}, "agg_cluster": {"SS": 608.3, "FF": 375.1}}


def slack_item(kind, mode, corner, paths):
    worst = min(paths)
    missing = [path for path in paths if path[0] < 0]
    text = f"{worst[0]:.5g} ns (at least 0), {worst[1]} to {worst[2]}"
    if missing:
        text += f"; {len(missing)} of {len(paths)} endpoints miss, by {-sum(path[0] for path in missing):.4g} ns in all"
    return {"name": f"{kind}/{mode}/{corner}", "status": "fail" if missing else "pass", "text": text}


def write_signoff(build, level):
    folder = build / "signoff" / level
    items = {name: [] for name in ("slack", "clocks", "electrical", "power", "ir")}
    figures = {"period_core_clk_ns": 0.943, "period_fabric_clk_ns": 0.833,
               "clock_latency_ns": MEANS[level]["SS"] / 1000, "clock_skew_ns": 0.0403}
    for mode in MODES:
        for corner in CORNERS:
            lines = [f"port\t{name}\t{direction}\t0\t0\t0" for name, direction in PORTS[level].items()]
            if level == "agg_cluster":
                lines += [f"cell\tfakeram_256x128\t28.0\t{SRAM}", "cell\tagg_tile\t134.1\t" + "\t".join(TILES)]
            for kind, paths in PATHS[level].items():
                check, group, output = ROWS[kind]
                lines += [f"slack\t{check}\t{group}\t{output}\t{slack:.6f}\t{end}\t{start}"
                          for slack, start, end in paths]
                items["slack"].append(slack_item(kind, mode, corner, paths))
            table = folder / "timing" / mode / corner / "sta.tsv"
            table.parent.mkdir(parents=True)
            table.write_text("\n".join(lines) + "\n")
            items["clocks"].append({"name": f"port_skew/{mode}/{corner}/core_clk", "status": "pass",
                                    "text": "0.014464 ns (at most 0.04715), res_data[0]$_DFF_P_/CLK at 0.255, "
                                            "mean 0.2406; 0 of 491 port registers over"})
            items["electrical"] += [
                {"name": f"slew/{mode}/{corner}", "status": "pass",
                 "text": "0 pins over; worst _36105_/B 0.3115 ns (at most 0.32)"},
                {"name": f"capacitance/{mode}/{corner}", "status": "pass",
                 "text": "0 pins over; worst _27455_/Y 13.16 fF (at most 23.04)"}]
        items["clocks"].append({"name": f"slew/{mode}/TT", "status": "pass",
                                "text": "42.007 ps (at most 60), u_leaf.second/CLK; 0 of 5899 pins over"})
    for corner, mean in MEANS[level].items():
        figures[f"clock_arrival_core_clk_func_{corner}_ns"] = mean / 1000
    items["electrical"].append({"name": "port_buffers", "status": "pass",
                                "text": "0 ports meet logic with no buffer or pad between"})

    power = 9.3456 if level == "agg_tile" else 147.3523
    figures.update({"power_mw": power, "internal_power_mw": 5.578, "switching_power_mw": 3.705,
                    "leakage_power_mw": 0.062, "clock_power_mw": 3.573, "sequential_power_mw": 2.891,
                    "combinational_power_mw": 2.881, "macro_power_mw": 0.0})
    items["power"].append({"name": "total", "status": "pass",
                           "text": f"{power:.4g} mW on the run test=peak, mode func, corner TT"})
    for rail in RAILS:
        _, x, y, drop = DROPS[level][rail]
        items["ir"].append({"name": f"drop/{rail}", "status": "pass",
                            "text": f"{drop:.5g} % (at most 2), {drop * 7:.2f} mV at {WORST[level]} ({x}, {y})"})

    notes = {"power": ["each agg_tile counts with the 9.593 mW of its own run"] if level == "agg_cluster" else []}
    report = {"name": level, "verdict": "FAIL", "not_run": [] if level == "agg_cluster" else ["bench"],
              "figures": figures,
              "checks": {name: {"status": "pass", "items": entries, "notes": notes.get(name, [])}
                         for name, entries in items.items()}}
    (folder / "report.json").write_text(json.dumps(report))

    netlist = (f"module {level} ();\n  INVx1_ASAP7_75t_R _1_ (.A(a), .Y(b));\n"
               "  FILLER_ASAP7_75t_R FILLER_1_1 ();\nendmodule\n")
    (folder / "layout").mkdir()
    (folder / "layout" / "final.v").write_text(netlist)
    return netlist


def write_clock_trees(build):
    folder = build / "checks" / "clock_trees"
    folder.mkdir(parents=True)
    heading = "clock        corner   sinks    min_ps   mean_ps    max_ps   skew_ps\n"
    for level, means in MEANS.items():
        text = heading + "".join(f"core_clk     {corner}   5761 {mean - 18:9.1f} {mean:9.1f} {mean + 22:9.1f}"
                                 f" {40.0:9.1f}\n" for corner, mean in means.items())
        if level == "agg_cluster":
            text += "fabric_clk   -            0   (no register reached, or clock not propagated)\n"
            text += "\nclock        corner latency_ps  macro clock pin\n"
            text += "".join(f"core_clk     SS         {330.7 + index:.1f}  {tile}/core_clk\n"
                            for index, tile in enumerate(TILES))
            text += f"core_clk     SS         516.2  {SRAM}/clk\n"
        (folder / f"{level}.txt").write_text(text)


def write_flat_timing(build, netlists):
    folder = build / "checks" / "flat_timing"
    folder.mkdir(parents=True)
    for level, netlist in netlists.items():
        (folder / f"{level}.v").write_text("".join(line for line in netlist.splitlines(keepends=True)
                                                   if "FILLER" not in line))
    later = (folder / "agg_cluster.v").stat().st_mtime + 10
    for corner in ("SS", "FF"):
        for mode in MODES:
            setup, hold = (-297.2, -72.7) if corner == "SS" else (64.9, -59.3)
            log = folder / f"{corner}.{mode}.log"
            log.write_text(f"slack {corner} {mode} {setup} {hold}\n"
                           f"skew {corner} {mode} max spine-tile core_clk 2992 -215.6 0.7 -70.1\n"
                           f"skew {corner} {mode} min tile-tile fabric_clk 816 -0.4 4.3 133.3\n"
                           f"done {corner} {mode}\n")
            os.utime(log, (later, later))
            for check, slack, start, end in (("max", setup, "fabric_rst_n", "u_tile7/u_reset.stage"),
                                             ("min", hold, "u_tile5/pop_report[5]", "g_spill[5].u_spill.pop_q[5]")):
                (folder / f"{corner}.{mode}.{check}.rpt").write_text(
                    f"Startpoint: {start}\nEndpoint: {end}\nPath Group: core_clk\n\n"
                    f"        100.00   data arrival time\n---\n   {slack:.2f}   slack (VIOLATED)\n\n")


# The IR checks run on the voltages of test_ir_checks, from a tree of
# their own beside the build folder
def write_ir_checks(tree):
    build = tree / "build"
    (tree / "checks").mkdir()
    for script in ("ir_map.py", "tile_m6_drop.py", "ir_total.py"):
        shutil.copy(ROOT / "checks" / script, tree / "checks")
    (tree / "flow").symlink_to(ROOT / "flow")
    (tree / "signoff").symlink_to(ROOT / "signoff")
    for level, loads in (("agg_tile", TILE_LOADS), ("agg_cluster", CLUSTER_LOADS)):
        write_run(build / "signoff" / level, loads)
    write_taps(tree / "taps.txt")

    out = build / "checks" / "tile_m6_drop"
    out.mkdir(parents=True)
    for script, file in (("tile_m6_drop.py", out / "tile_m6_drop.txt"), ("ir_total.py", None)):
        result = subprocess.run([sys.executable, str(tree / "checks" / script), "--taps", str(tree / "taps.txt")],
                                cwd=tree, capture_output=True, text=True, timeout=600)
        assert result.returncode == 0, result.stdout + result.stderr
        if file:
            file.write_text(result.stdout)

    cluster = build / "signoff" / "agg_cluster"
    cells = ir_map.read_cells(cluster / "power" / "instances.tsv")
    lines = []
    for rail in RAILS:
        loads = sorted(ir_map.read_rail(cluster / "ir" / f"{rail}.voltage.csv", rail, cells),
                       key=lambda point: point[3], reverse=True)
        lines += ir_map.rst_table(rail, loads, cells)
    worst = build / "checks" / "ir_map" / "agg_cluster" / "worst.rst"
    worst.parent.mkdir(parents=True)
    worst.write_text("\n".join(lines))


@pytest.fixture
def build(tmp_path):
    write_ir_checks(tmp_path)
    build = tmp_path / "build"
    netlists = {level: write_signoff(build, level) for level in ("agg_tile", "agg_cluster")}
    write_clock_trees(build)
    write_flat_timing(build, netlists)
    return build


def report(build, *extra):
    output = build.parent / "doc" / "signoff_report.rst"
    head = commit()
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "lib" / "signoff_report.py"),
                             "--run", "agg_tile=r23", "--commit", f"agg_tile={head}",
                             "--run", "agg_cluster=r25", "--commit", f"agg_cluster={head}",
                             "--build", str(build), "--output", str(output), *extra],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    print(result.stdout, result.stderr)
    return result, output


def failed(result, message):
    return result.returncode == 1 and result.stdout.startswith("FAIL  ") and message in result.stdout


def remove_item(build, level, check, name):
    path = build / "signoff" / level / "report.json"
    data = json.loads(path.read_text())
    data["checks"][check]["items"] = [item for item in data["checks"][check]["items"] if item["name"] != name]
    path.write_text(json.dumps(data))


# ----------------------------------------------------------------------
# Report written
# ----------------------------------------------------------------------
def test_report_written(build):
    result, output = report(build)
    assert result.returncode == 0
    text = output.read_text()
    assert text.startswith(".. ===")
    assert "flow/lib/signoff_report.py --run agg_tile=r23" in text
    assert "run r23 (commit" in text and "run r25 (commit" in text
    assert "-5.9" in text
    assert "73.3 (SS)" in text and "-82.4 (SS)" in text
    assert "147.35 (est.)" in text
    assert "``u_distributor.head_q``" in text
    assert problems(str(output)) == []


# ----------------------------------------------------------------------
# Missing or foreign inputs
# ----------------------------------------------------------------------
def test_missing_item_fails(build):
    remove_item(build, "agg_cluster", "ir", "drop/VDD")
    result, output = report(build)
    assert failed(result, "check ir has no item drop/VDD")
    assert not output.exists()


def test_missing_file_fails(build):
    (build / "checks" / "ir_total" / "ir_total.txt").unlink()
    result, output = report(build)
    assert failed(result, "ir_total.txt is missing")
    assert not output.exists()


def test_missing_argument_fails(build):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "lib" / "signoff_report.py"),
                             "--run", "agg_tile=r23", "--commit", f"agg_tile={commit()}", "--build", str(build)],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert failed(result, "the run and commit of agg_cluster must be given")


def test_table_against_item_fails(build):
    table = build / "signoff" / "agg_tile" / "timing" / "func" / "FF" / "sta.tsv"
    table.write_text(table.read_text().replace("-0.005928", "-0.009000"))
    assert failed(report(build)[0], "item slack setup/func/FF gives -0.005928 ns")


def test_ir_total_of_another_tile_fails(build):
    path = build / "checks" / "ir_total" / "ir_total.txt"
    path.write_text(path.read_text().replace("0.440%", "0.445%"))
    assert failed(report(build)[0], "so the file is not of r23")


def test_flat_timing_of_another_netlist_fails(build):
    with open(build / "checks" / "flat_timing" / "agg_tile.v", "a") as stream:
        stream.write("// another run\n")
    assert failed(report(build)[0], "so flat timing did not run on r23")


def test_picture_outside_pictures_fails(build, tmp_path):
    picture = tmp_path / "VDD_r25.png"
    picture.write_bytes(b"\x89PNG\r\n\x1a\n")
    assert failed(report(build, "--ir-picture", f"VDD={picture}")[0], "is not under runs/pictures")
