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
from pathlib import Path

TEST         = "peak"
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


if len(sys.argv) != 4:
    fail("usage: handoff_activity.py SAIF CLUSTER_NETLIST TILE_NETLIST")
saif, cluster, tile = (Path(argument).resolve() for argument in sys.argv[1:])
work = saif.parent / f"{saif.stem}_work"
work.mkdir(parents=True, exist_ok=True)
for path in (cluster, tile):
    if not path.exists():
        fail(f"{path} is missing")

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------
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

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------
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

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------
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

# The dump is moved into place only once the run has passed
record = saif.with_suffix(".txt")
dump = work / saif.name
for path in (saif, record, dump):
    path.unlink(missing_ok=True)
result = run([str(binary), f"+test={TEST}", f"+dump={dump}"], work / "run.log", RUN_LIMIT)
# The simulator's own closing lines start with a dash
lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
header = next((line for line in lines if line.startswith(f"run {TEST}:")), "")
periods = re.search(r"core ([\d.]+) ns, fabric ([\d.]+) ns", header)
if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in result.stdout:
    fail(f"the {TEST} run did not pass on the netlist, see {work / 'run.log'}")
if periods is None or (float(periods.group(1)), float(periods.group(2))) != (CORE_NS, FABRIC_NS):
    fail(f"the {TEST} run did not report core {CORE_NS} ns and fabric {FABRIC_NS} ns clocks")
if not dump.exists():
    fail(f"the {TEST} run wrote no {dump}")
with open(dump, "rb") as handle:
    if b"(SAIFILE" not in handle.read(4096):
        fail(f"{dump} is not SAIF")

# ----------------------------------------------------------------------
# Every cell in the dump
# ----------------------------------------------------------------------
# A power tool reads the activity of each cell's pins from its scope, so
# every cell of both netlists must have one.
def cells(path):
    found = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", path.read_text(), re.M)
    return [(master, name.lstrip("\\")) for master, name in found if master != "module"]


placed = cells(netlists[0])
inside = [name for _, name in cells(netlists[1])]
tiles = [name for master, name in placed if master == "agg_tile"]
expected = {f"dut/{name}" for master, name in placed if master != "agg_tile"}
expected |= {f"dut/{tile}/{name}" for tile in tiles for name in inside}

scopes = set()
stack = []
with open(dump) as handle:
    for line in handle:
        match = re.match(r"^(\s*)\(INSTANCE (\S+)", line)
        if match:
            depth = len(match.group(1))
            stack = [entry for entry in stack if entry[0] < depth] + [(depth, match.group(2).replace("\\", ""))]
            scopes.add("/".join(name for _, name in stack))
found = {scope.split("/bench/", 1)[1] for scope in scopes if "/bench/dut/" in scope}
absent = sorted(expected - found)
if absent:
    fail(f"{len(absent)} of {len(expected)} cells are not in {dump}, as {absent[:3]}")

# ----------------------------------------------------------------------
# Record for the manifest
# ----------------------------------------------------------------------
figures = [line[7:] for line in lines if line.startswith("FIGURE ")]
summary = [f"bench        tb/agg_cluster_tb.sv {sha256(ROOT / 'tb/agg_cluster_tb.sv')} +test={TEST}",
           f"clocks       core_clk {CORE_NS} ns, fabric_clk {FABRIC_NS} ns",
           f"scope        handoff_dump/bench/dut",
           f"cluster      {os.path.relpath(cluster, ROOT)} {sha256(cluster)}",
           f"tile         {os.path.relpath(tile, ROOT)} {sha256(tile)}",
           f"cells        {len(expected)} with their pins in the dump",
           f"result       {header}"] + [f"figure       {figure}" for figure in figures]
dump.replace(saif)
record.write_text("\n".join(summary) + "\n")
print(f"handoff_activity: {saif}, {len(figures)} figures, BENCH PASS")
