#!/usr/bin/env python3
# ======================================================================
# scan_shift.py       Scan shift simulation through every chain
# ======================================================================
# checks/scan_shift.py LEVEL [DATABASE], LEVEL agg_tile or agg_cluster

import os
import re
import subprocess
import sys
from pathlib import Path

STAGES  = ["6_final", "6_finish", "5_eco", "5_route", "4_cts", "3_place"]
TAIL    = 64
TIMEOUT = int(os.environ.get("SCAN_TIMEOUT", "900"))
THREADS = os.environ.get("THREADS", "4")

ROOT    = Path(__file__).resolve().parent.parent
WORK    = ROOT / "build" / "checks" / "scan_shift"
CELLS   = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/verilog/stdcell"
MODELS  = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
           "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
           "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]

# Icarus prints these for the ASAP7 models and still builds them
KNOWN_NOTES = [r"sorry: ifnone with an edge-sensitive path is not supported"]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# The newest stage database, so that a stage rerun alone is not hidden by
# an older database of a later stage
def latest_database(level):
    found = [ROOT / "build" / level / f"{stage}.odb" for stage in STAGES]
    found = [path for path in found if path.exists()]
    if not found:
        fail(f"no placed database in build/{level}")
    return max(found, key=lambda path: path.stat().st_mtime)


# ----------------------------------------------------------------------
# Netlist from a database
# ----------------------------------------------------------------------
def write_netlist(database, name):
    raw = WORK / f"{name}.raw.v"
    script = WORK / f"{name}.write.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{raw}}}\n")
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", THREADS, str(script)],
                             capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad on {database}: {error}")
    if run.returncode != 0 or not raw.exists() or re.search(r"^\[ERROR", run.stdout, re.M):
        fail(f"openroad could not write {raw}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")

    # The models exist in RVT only, and a cell's function is the same in
    # every Vt flavour, so every cell is mapped onto its RVT model.
    text = raw.read_text()
    text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);\n", "", text, flags=re.M)
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
    netlist = WORK / f"{name}.v"
    netlist.write_text(text)
    return netlist


def scan_flops(netlist, module):
    text = netlist.read_text()
    body = re.search(rf"^module {module}\b.*?^endmodule", text, re.M | re.S)
    if body is None:
        fail(f"module {module} not found in {netlist}")
    return len(re.findall(r"^\s*SDFHx\d\w*\s", body.group(0), re.M))


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------
def simulate(top, netlists, chains, fabric, limit, extra):
    image = WORK / f"{top}.vvp"
    mask = "".join("1" if chain in fabric else "0" for chain in reversed(range(chains)))
    command = ["iverilog", "-g2012", "-o", str(image), f"-DTOP={top}", "-s", "scan_shift_tb",
               f"-Pscan_shift_tb.CHAINS={chains}", f"-Pscan_shift_tb.LIMIT={limit}",
               f"-Pscan_shift_tb.TAIL={TAIL}", f"-Pscan_shift_tb.FABRIC={chains}'b{mask}",
               str(ROOT / "checks" / "scan_shift_tb.sv")]
    command += [str(path) for path in netlists] + extra
    command += [str(CELLS / model) for model in MODELS]
    for model in MODELS:
        if not (CELLS / model).exists():
            fail(f"cell model {CELLS / model} is missing")

    try:
        build = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"iverilog: {error}")
    notes = [line for line in (build.stdout + build.stderr).splitlines()
             if line.strip() and not any(re.search(known, line) for known in KNOWN_NOTES)]
    if build.returncode != 0 or notes:
        fail("iverilog:\n" + "\n".join(notes[:40]))

    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"vvp: {error}")
    (WORK / f"{top}.sim.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"vvp exited with {run.returncode}")
    return run.stdout.splitlines()


# ----------------------------------------------------------------------
# Chain lengths from the shifted pattern
# ----------------------------------------------------------------------
def measure(lines, chains, fabric):
    shifted = {chain: [] for chain in range(chains)}
    phases = {}
    finished = False
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "shift" and len(fields) == 5:
            phase, inputs, outputs = int(fields[1]), fields[3][::-1], fields[4][::-1]
            if len(inputs) != chains or len(outputs) != chains:
                fail(f"unparsed line: {line}")
            for chain in range(chains):
                if (chain in fabric) == bool(phase):
                    shifted[chain].append((inputs[chain], outputs[chain]))
        elif fields[0] == "phase" and len(fields) == 4:
            phases[int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif fields == ["finished"]:
            finished = True
        elif re.match(r"\S+\.sv:\d+: \$finish called", line):
            continue
        else:
            fail(f"unparsed line: {line}")
    if not finished or set(phases) != {0, 1}:
        fail("simulation ended early")

    lengths = {}
    errors = []
    for chain, pairs in shifted.items():
        first = next((k for k, (_, out) in enumerate(pairs) if out in "01"), None)
        if first is None:
            errors.append(f"chain {chain}: output never known in {len(pairs)} cycles")
            continue
        length = first + 1
        wrong = 0
        for k in range(first, len(pairs)):
            expected = int(pairs[k - length + 1][0]) ^ (length & 1)
            if pairs[k][1] != str(expected):
                wrong += 1
        if len(pairs) - first < TAIL or wrong:
            errors.append(f"chain {chain}: length {length}, {wrong} of {len(pairs) - first} bits wrong")
        lengths[chain] = length
    return lengths, errors


# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------
def main():
    if len(sys.argv) not in (2, 3) or sys.argv[1] not in ("agg_tile", "agg_cluster"):
        fail("usage: checks/scan_shift.py agg_tile|agg_cluster [DATABASE]")
    level = sys.argv[1]
    WORK.mkdir(parents=True, exist_ok=True)

    database = Path(sys.argv[2]) if len(sys.argv) == 3 else latest_database(level)
    if not database.exists():
        fail(f"database {database} is missing")
    tile_database = database if level == "agg_tile" else latest_database("agg_tile")
    print(f"database {database}")

    tile = write_netlist(tile_database, "agg_tile")
    tile_flops = scan_flops(tile, "agg_tile")
    if level == "agg_tile":
        chains = 5
        fabric = {4}
        netlists = [tile]
        extra = []
        limit = tile_flops + TAIL + 2
    else:
        print(f"tile database {tile_database}")
        chains = 44
        fabric = {5 * t + 4 for t in range(8)}
        cluster = write_netlist(database, "agg_cluster")
        cluster_flops = scan_flops(cluster, "agg_cluster")
        netlists = [cluster, tile]
        extra = [str(ROOT / "tb" / "models" / "fakeram_256x128.sv")]
        limit = max(tile_flops, cluster_flops) + TAIL + 2

    lines = simulate(level, netlists, chains, fabric, limit, extra)
    lengths, errors = measure(lines, chains, fabric)

    # Every scan flop of the level sits on exactly one of its chains
    if level == "agg_tile":
        owners = {"agg_tile": (list(range(5)), tile_flops)}
    else:
        owners = {f"u_tile{t}": ([5 * t + c for c in range(5)], tile_flops) for t in range(8)}
        owners["agg_cluster"] = (list(range(40, 44)), cluster_flops)
    for owner, (indices, flops) in owners.items():
        total = sum(lengths.get(index, 0) for index in indices)
        if total != flops:
            errors.append(f"{owner}: chains hold {total} flops, netlist has {flops} scan flops")

    print(f"{'chain':>5}  {'clock':<10} {'length':>6}  inversion")
    for chain in range(chains):
        clock = "fabric_clk" if chain in fabric else "core_clk"
        length = lengths.get(chain)
        shown = "-" if length is None else str(length)
        parity = "-" if length is None else ("inverted" if length & 1 else "true")
        print(f"{chain:>5}  {clock:<10} {shown:>6}  {parity}")

    for error in errors:
        print(f"FAIL  {error}")
    if errors:
        sys.exit(1)
    print(f"PASS  {level}: {chains} chains shift through, {sum(lengths.values())} flops")


if __name__ == "__main__":
    main()
