#!/usr/bin/env python3
# ======================================================================
# handoff_activity.py  Peak-workload activity of the final cluster
# ======================================================================
# flow/lib/handoff_activity.py SAIF CLUSTER_NETLIST TILE_NETLIST

import hashlib
import os
import re
import subprocess
import sys
from itertools import zip_longest
from pathlib import Path

TEST         = "peak"
WINDOW       = ("steady_start_ns", "steady_end_ns")
CORE_NS      = 0.943
FABRIC_NS    = 0.833
THREADS      = os.environ.get("THREADS", "4")
BUILD_LIMIT  = 7200
RUN_LIMIT    = 3600

ROOT   = Path(__file__).resolve().parent.parent.parent
CELLS  = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/verilog/stdcell"
MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
          "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
BENCH  = ["tb/models/fakeram_256x128.sv", "tb/agg_cluster_tb.sv"]
OWN    = ["flow/lib/handoff_cells.v", "flow/lib/handoff_dump.sv"]


def fail(message):
    print(f"handoff_activity: {message}")
    sys.exit(1)


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def run(command, log, limit):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=limit)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]}: {error}")
    log.write_text(result.stdout + result.stderr)
    return result


# The simulator's own closing lines start with a dash
def printed(result):
    return [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]


# ----------------------------------------------------------------------
# Steady window
# ----------------------------------------------------------------------
# The window is the one that the run itself prints. A run without it
# fails here rather than falling back to the whole run, whose reset,
# drain and last passes would dilute the peak activity.
def read_window(lines):
    figures = dict(line.split()[1:3] for line in lines if line.startswith("FIGURE ") and len(line.split()) == 3)
    edges = []
    for name in WINDOW:
        if name not in figures:
            fail(f"the {TEST} run printed no FIGURE {name}, so it gives no window")
        try:
            value = float(figures[name])
        except ValueError:
            fail(f"FIGURE {name} is {figures[name]!r}, not a time")
        edges.append(value)
    start, end = edges
    if not 0 < start < end:
        fail(f"the window {start} to {end} ns is empty")
    for value in edges:
        if abs(value * 1000 - round(value * 1000)) > 1e-6:
            fail(f"the window edge {value} ns is not a whole ps")
    return start, end


# ----------------------------------------------------------------------
# Window of two dumps
# ----------------------------------------------------------------------
# Both dumps run from time 0, one to each end of the window, so every
# count of the window is the later count less the earlier one. The runs
# are the same simulation, so the files list the same nets in the same
# order.
STATS = re.compile(r"(.*) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)")


def subtract(early, late, target, start_ps, end_ps):
    length = end_ps - start_ps
    nets = 0
    durations = 0
    with open(early) as first, open(late) as second, open(target, "w") as out:
        for number, (before, after) in enumerate(zip_longest(first, second), 1):
            if before is None or after is None:
                fail(f"{early} and {late} differ in length at line {number}")
            if before.startswith("(TIMESCALE") and before.split()[1:] != ["1ps)"]:
                fail(f"{early}: {before.strip()}, expected 1ps")
            if before.startswith("(DURATION"):
                if (before.split()[1:], after.split()[1:]) != ([f"{start_ps})"], [f"{end_ps})"]):
                    fail(f"{early} and {late} end at {before.strip()} and {after.strip()}, "
                         f"not at {start_ps} and {end_ps} ps")
                out.write(f"(DURATION {length})\n")
                durations += 1
                continue
            old = STATS.fullmatch(before.rstrip("\n"))
            new = STATS.fullmatch(after.rstrip("\n"))
            if old is None and new is None and before == after:
                out.write(after)
                continue
            if old is None or new is None or old.group(1) != new.group(1):
                fail(f"{early} and {late} differ at line {number}")
            high, z, x, b, toggles = (int(new.group(index)) - int(old.group(index)) for index in (3, 4, 5, 6, 7))
            low = length - high - z - x
            if min(high, z, x, b, toggles, low) < 0:
                fail(f"{late} line {number} counts less than {early}")
            out.write(f"{new.group(1)} (T0 {low}) (T1 {high}) (TZ {z}) (TX {x}) (TB {b}) (TC {toggles}))\n")
            nets += 1
    if durations != 1 or nets == 0:
        fail(f"{early} holds {durations} durations and {nets} nets")
    return nets


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
def whole_run(binary, work):
    result = run([str(binary), f"+test={TEST}"], work / "run.log", RUN_LIMIT)
    lines = printed(result)
    header = next((line for line in lines if line.startswith(f"run {TEST}:")), "")
    periods = re.search(r"core ([\d.]+) ns, fabric ([\d.]+) ns", header)
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in result.stdout:
        fail(f"the {TEST} run did not pass on the netlist, see {work / 'run.log'}")
    if periods is None or (float(periods.group(1)), float(periods.group(2))) != (CORE_NS, FABRIC_NS):
        fail(f"the {TEST} run did not report core {CORE_NS} ns and fabric {FABRIC_NS} ns clocks")
    start_ns, end_ns = read_window(lines)
    figures = [line[7:] for line in lines if line.startswith("FIGURE ")]
    return header, figures, start_ns, end_ns


# The same run again, dumped from time 0 and stopped at one window edge
def snapshot(binary, work, header, until_ns):
    name = f"until_{until_ns:.3f}ns"
    dump = work / f"{name}.saif"
    log = work / f"{name}.log"
    dump.unlink(missing_ok=True)
    result = run([str(binary), f"+test={TEST}", f"+dump={dump}", f"+dump_until_ns={until_ns:.3f}"], log, RUN_LIMIT)
    lines = printed(result)
    errors = [line for line in lines if line.startswith(("ERROR ", "BENCH FAIL"))]
    if result.returncode != 0 or header not in lines or errors or lines[-1:] != [f"dump stopped at {until_ns:.3f} ns"]:
        fail(f"the {TEST} run did not reach {until_ns:.3f} ns as the whole run did, see {log}")
    if not dump.exists():
        fail(f"the {TEST} run to {until_ns:.3f} ns wrote no {dump}")
    with open(dump, "rb") as handle:
        if b"(SAIFILE" not in handle.read(4096):
            fail(f"{dump} is not SAIF")
    return dump


def cells(path):
    found = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", path.read_text(), re.M)
    return [(master, name.lstrip("\\")) for master, name in found if master != "module"]


def scopes(path):
    found = set()
    stack = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\s*)\(INSTANCE (\S+)", line)
            if match:
                depth = len(match.group(1))
                stack = [entry for entry in stack if entry[0] < depth] + [(depth, match.group(2).replace("\\", ""))]
                found.add("/".join(name for _, name in stack))
    return found


def main():
    if len(sys.argv) != 4:
        fail("usage: handoff_activity.py SAIF CLUSTER_NETLIST TILE_NETLIST")
    saif, cluster, tile = (Path(argument).resolve() for argument in sys.argv[1:])
    work = saif.parent / f"{saif.stem}_work"
    work.mkdir(parents=True, exist_ok=True)
    for path in (cluster, tile):
        if not path.exists():
            fail(f"{path} is missing")

    # ------------------------------------------------------------------
    # Cell models
    # ------------------------------------------------------------------
    # The kit's combinational models are read without the UDP tables at
    # their ends, which no combinational cell uses.
    models = []
    for name in MODELS:
        if not (CELLS / name).exists():
            fail(f"cell model {CELLS / name} is missing")
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", (CELLS / name).read_text(), flags=re.M | re.S)
        (work / name).write_text(text)
        models.append(work / name)

    defined = set()
    for path in models + [ROOT / name for name in OWN + BENCH]:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))

    # ------------------------------------------------------------------
    # Netlists
    # ------------------------------------------------------------------
    # A cell's function is the same in every Vt flavour, and the kit has
    # models of the RVT cells only.
    netlists = []
    for path in (cluster, tile):
        text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", path.read_text())
        target = work / f"{path.parent.name}_{path.name}"
        target.write_text(text)
        netlists.append(target)
        defined |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))

    used = set()
    for path in netlists:
        used |= set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", path.read_text(), re.M))
    missing = sorted(used - defined - {"module"})
    if missing:
        fail(f"no model for {missing[:10]}")

    # ------------------------------------------------------------------
    # Build
    # ------------------------------------------------------------------
    # Synthesis names most cells and nets with a leading underscore, which
    # the dump leaves out unless --trace-underscore is given: without it,
    # half of a tile's cells were missing from the file.
    binary = work / "obj" / "Vhandoff_dump"
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", str(THREADS),
               "--top-module", "handoff_dump", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "-Mdir", str(work / "obj"),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    command += [str(path) for path in models + netlists] + OWN + BENCH
    build = run(command, work / "build.log", BUILD_LIMIT)
    if build.returncode != 0 or not binary.exists():
        fail(f"verilator failed, see {work / 'build.log'}")

    # The dump is moved into place only once every run has passed
    record = saif.with_suffix(".txt")
    dump = work / saif.name
    for path in (saif, record, dump):
        path.unlink(missing_ok=True)

    header, figures, start_ns, end_ns = whole_run(binary, work)
    early = snapshot(binary, work, header, start_ns)
    late = snapshot(binary, work, header, end_ns)
    start_ps, end_ps = round(start_ns * 1000), round(end_ns * 1000)
    nets = subtract(early, late, dump, start_ps, end_ps)
    early.unlink()
    late.unlink()

    # ------------------------------------------------------------------
    # Every cell in the dump
    # ------------------------------------------------------------------
    # A power tool reads the activity of each cell's pins from its scope,
    # so every cell of both netlists must have one.
    placed = cells(netlists[0])
    inside = [name for _, name in cells(netlists[1])]
    tiles = [name for master, name in placed if master == "agg_tile"]
    expected = {f"dut/{name}" for master, name in placed if master != "agg_tile"}
    expected |= {f"dut/{tile}/{name}" for tile in tiles for name in inside}
    found = {scope.split("/bench/", 1)[1] for scope in scopes(dump) if "/bench/dut/" in scope}
    absent = sorted(expected - found)
    if absent:
        fail(f"{len(absent)} of {len(expected)} cells are not in {dump}, as {absent[:3]}")

    # ------------------------------------------------------------------
    # Record for the manifest
    # ------------------------------------------------------------------
    summary = [f"bench        tb/agg_cluster_tb.sv {sha256(ROOT / 'tb/agg_cluster_tb.sv')} +test={TEST}",
               f"clocks       core_clk {CORE_NS} ns, fabric_clk {FABRIC_NS} ns",
               f"window       {start_ns:.3f} to {end_ns:.3f} ns ({WINDOW[0]} to {WINDOW[1]} of the run), "
               f"DURATION {end_ps - start_ps} ps",
               f"scope        handoff_dump/bench/dut",
               f"cluster      {os.path.relpath(cluster, ROOT)} {sha256(cluster)}",
               f"tile         {os.path.relpath(tile, ROOT)} {sha256(tile)}",
               f"cells        {len(expected)} with their pins in the dump, {nets} net bits",
               f"result       {header}"] + [f"figure       {figure}" for figure in figures]
    dump.replace(saif)
    record.write_text("\n".join(summary) + "\n")
    print(f"handoff_activity: {saif}, window {start_ns:.3f} to {end_ns:.3f} ns, {len(figures)} figures, BENCH PASS")


if __name__ == "__main__":
    main()
