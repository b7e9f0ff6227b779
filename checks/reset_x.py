#!/usr/bin/env python3
# ======================================================================
# reset_x.py          Known control outputs through reset
# ======================================================================
# checks/reset_x.py LEVEL [NETLIST], LEVEL agg_tile or agg_cluster

import os
import re
import subprocess
import sys
from pathlib import Path

RESET_CYCLES = 16
IDLE_CYCLES  = 50
MAX_CYCLES   = 6000
BATCHES_AFTER_CORE = 2
TIMEOUT      = int(os.environ.get("RESET_TIMEOUT", "600"))

ROOT   = Path(__file__).resolve().parent.parent
WORK   = ROOT / "build" / "checks" / "reset_x"
CELLS  = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/verilog/stdcell"
MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
          "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
          "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]

TILE_OUTPUTS    = ["spl_valid", "spl_end", "res_valid", "res_end", "ing_ready", "rfq_pop"]
CLUSTER_OUTPUTS = ["edge_ready", "wb_valid"]

# Icarus prints these for the ASAP7 models and still builds them
KNOWN_NOTES = [r"sorry: ifnone with an edge-sensitive path is not supported"]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# The models exist in RVT only, and a cell's function is the same in
# every Vt flavour, so every cell is mapped onto its RVT model.
def rvt_copy(netlist, name):
    if not netlist.exists():
        fail(f"netlist {netlist} is missing")
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", netlist.read_text())
    copy = WORK / f"{name}.v"
    copy.write_text(text)
    return copy


# Each batch reaches a middle and a last pass by its size, so the run must
# finish one before the core reset and the asked number after it.
def traffic_errors(events):
    errors = []
    for name in ("fabric_reset", "core_reset"):
        if len(events.get(name, [])) != 1:
            errors.append(f"{name}: {len(events.get(name, []))} events, one expected")
    if errors:
        return errors
    core = events["core_reset"][0]
    ends = events.get("end_beat", [])
    before = [cycle for cycle in ends if cycle < core]
    after = [cycle for cycle in ends if cycle > core]
    if not before:
        errors.append(f"no batch ended ahead of the core reset: end beats at {ends}")
    if len(after) < BATCHES_AFTER_CORE:
        errors.append(f"{len(after)} batches ended after the core reset, {BATCHES_AFTER_CORE} expected")
    return errors


def main():
    if len(sys.argv) not in (2, 3) or sys.argv[1] not in ("agg_tile", "agg_cluster"):
        fail("usage: checks/reset_x.py agg_tile|agg_cluster [NETLIST]")
    level = sys.argv[1]
    WORK.mkdir(parents=True, exist_ok=True)
    netlist = Path(sys.argv[2]) if len(sys.argv) == 3 else ROOT / "build" / level / "1_synth.v"
    print(f"netlist {netlist}")

    # ------------------------------------------------------------------
    # Build
    # ------------------------------------------------------------------
    sources = [ROOT / "checks" / "reset_x_tb.sv"]
    defines = []
    # Control outputs are judged from the edge on which the pipelined reset
    # asserts: the second at the tile, the third at the cluster, whose reset
    # register adds one
    first = 2 if level == "agg_tile" else 3
    if level == "agg_tile":
        sources.append(rvt_copy(netlist, "agg_tile"))
        expected = {f"agg_tile.{port}" for port in TILE_OUTPUTS}
    else:
        tile = ROOT / "build" / "agg_tile" / "1_synth.v"
        print(f"tile netlist {tile}")
        sources += [rvt_copy(netlist, "agg_cluster"), rvt_copy(tile, "agg_tile"),
                    ROOT / "tb" / "models" / "fakeram_256x128.sv"]
        defines.append("-DCLUSTER")
        expected = set(CLUSTER_OUTPUTS)
        expected |= {f"u_tile{t}.{port}" for t in range(8) for port in TILE_OUTPUTS}
    for model in MODELS:
        if not (CELLS / model).exists():
            fail(f"cell model {CELLS / model} is missing")
        sources.append(CELLS / model)

    image = WORK / f"{level}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_x_tb", *defines,
               f"-Preset_x_tb.RESET_CYCLES={RESET_CYCLES}", f"-Preset_x_tb.IDLE_CYCLES={IDLE_CYCLES}",
               f"-Preset_x_tb.FIRST_CYCLE={first}", f"-Preset_x_tb.MAX_CYCLES={MAX_CYCLES}",
               f"-Preset_x_tb.BATCHES_AFTER_CORE={BATCHES_AFTER_CORE}",
               *[str(source) for source in sources]]
    try:
        build = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"iverilog: {error}")
    notes = [line for line in (build.stdout + build.stderr).splitlines()
             if line.strip() and not any(re.search(known, line) for known in KNOWN_NOTES)]
    if build.returncode != 0 or notes:
        fail("iverilog:\n" + "\n".join(notes[:40]))

    # ------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------
    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"vvp: {error}")
    (WORK / f"{level}.sim.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"vvp exited with {run.returncode}")

    # ------------------------------------------------------------------
    # Values
    # ------------------------------------------------------------------
    seen = {}
    unknown = {}
    data_unknown = []
    data_lines = 0
    events = {}
    finished = None
    for line in run.stdout.splitlines():
        value = re.fullmatch(r"value (\d+) (\S+) ([01xz]+)", line)
        if value:
            cycle, name, bits = int(value.group(1)), value.group(2), value.group(3)
            seen.setdefault(name, set()).add(cycle)
            if re.search(r"[xz]", bits):
                unknown.setdefault(name, []).append((cycle, bits))
            continue
        data = re.fullmatch(r"data (\d+) wb_data ([01xz]+)", line)
        if data:
            data_lines += 1
            if re.search(r"[xz]", data.group(2)):
                data_unknown.append(int(data.group(1)))
            continue
        event = re.fullmatch(r"event (\d+) (\w+).*", line)
        if event:
            events.setdefault(event.group(2), []).append(int(event.group(1)))
            continue
        done = re.fullmatch(r"finished (\d+)", line)
        if done:
            finished = int(done.group(1))
            continue
        if re.match(r"\S+\.sv:\d+: \$finish called", line):
            continue
        fail(f"unparsed line: {line}")

    errors = []
    if level == "agg_tile":
        last = RESET_CYCLES + IDLE_CYCLES
        if finished != last:
            errors.append(f"simulation ended after {finished} cycles")
    else:
        last = finished or 0
        if last >= MAX_CYCLES:
            errors.append(f"traffic still running after {MAX_CYCLES} cycles")
        errors += traffic_errors(events)
        if data_unknown:
            errors.append(f"wb_data: unknown in {len(data_unknown)} of {data_lines} cycles with wb_valid 1, "
                          f"first cycle {data_unknown[0]}")
    cycles = set(range(first, last + 1))
    if set(seen) != expected:
        errors.append(f"outputs missing {sorted(expected - set(seen))}, unexpected {sorted(set(seen) - expected)}")
    for name in sorted(seen):
        if seen[name] != cycles:
            errors.append(f"{name}: read in {len(seen[name])} of {len(cycles)} cycles")
    for name, hits in sorted(unknown.items()):
        cycle, bits = hits[0]
        phase = "in reset" if cycle <= RESET_CYCLES else "after release"
        errors.append(f"{name}: unknown in {len(hits)} cycles, first cycle {cycle} ({phase}) as {bits}")

    print(f"outputs {len(seen)}, cycles {first} to {last}, core reset released after cycle {RESET_CYCLES}")
    if level == "agg_cluster":
        print(f"traffic from cycle {RESET_CYCLES + IDLE_CYCLES}: fabric reset at {events.get('fabric_reset')}, "
              f"core reset at {events.get('core_reset')}, end beats at {events.get('end_beat')}, "
              f"wb_data read in {data_lines} cycles")
    for error in errors:
        print(f"FAIL  {error}")
    if errors:
        sys.exit(1)
    if level == "agg_tile":
        print(f"PASS  {level}: every control output known from reset edge {first} to {IDLE_CYCLES} cycles after release")
    else:
        print(f"PASS  {level}: every control output known from reset edge {first} to cycle {last}, "
              f"through {len(events['end_beat'])} batches, a fabric and a core reset in traffic")


if __name__ == "__main__":
    main()
