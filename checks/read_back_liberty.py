#!/usr/bin/env python3
# ======================================================================
# read_back_liberty.py  Liberty view against a signed-off port path
# ======================================================================
# checks/read_back_liberty.py LIBERTY LEVEL CORNER SIGNOFF_DIR DATABASE

import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

BELOW_PS = 5.0
TIMEOUT  = 300

ROOT    = Path(__file__).resolve().parent.parent
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/lib/NLDM"

# Scan and reset ports carry no data in the functional mode
SKIPPED = re.compile(r"^(scan_|core_rst_n|fabric_rst_n|core_clk|fabric_clk)")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------
# Signed-off path
# ----------------------------------------------------------------------
# The sign-off run must be of the database that the view was written
# from, or its slack says nothing about the view.
def signoff_run(directory, level, database):
    report = directory / "report.json"
    if not report.exists():
        fail(f"{report} is missing")
    inputs = json.loads(report.read_text()).get("inputs", {})
    signed = inputs.get(f"build/{level}/6_finish.odb")
    if signed is None:
        fail(f"{report} names no build/{level}/6_finish.odb")
    if signed != sha256(database):
        fail(f"{report} signed off another database than {database}")


def worst_input_path(table):
    if not table.exists():
        fail(f"{table} is missing")
    clocks, references, delays, drivers, uncertainty = {}, {}, {}, {}, {}
    derates = {}
    worst = None
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock":
            clocks[fields[1]] = float(fields[2])
        elif fields[0] == "reference":
            references[fields[1]] = float(fields[3])
        elif fields[0] == "sdc" and fields[1] == "set_input_delay" and "-max" in fields:
            clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
            delays[fields[-1].removeprefix("ports:")] = (clock, float(fields[2]))
        elif fields[0] == "sdc" and fields[1] == "set_driving_cell":
            drivers[fields[-1].removeprefix("ports:")] = (fields[fields.index("-lib_cell") + 1],
                                                         fields[fields.index("-pin") + 1])
        elif fields[0] == "sdc" and fields[1] == "set_timing_derate" and len(fields) == 4:
            derates[fields[2]] = float(fields[3])
        elif fields[0] == "sdc" and fields[1] == "set_clock_uncertainty" and fields[2] == "-setup":
            uncertainty[fields[4]] = float(fields[3])
        elif fields[0] == "slack" and fields[1:3] == ["max", "setup"] and len(fields) == 7:
            slack, endpoint, start = float(fields[4]), fields[5], fields[6]
            if "/" in start or SKIPPED.match(start) or not endpoint.endswith("/D"):
                continue
            if worst is None or slack < worst[0]:
                worst = (slack, start, endpoint)
    if worst is None:
        fail(f"{table} holds no setup path from a data input to a register")
    slack, port, endpoint = worst
    if port not in delays or port not in drivers:
        fail(f"{table} gives no input delay or driver for {port}")
    clock, delay = delays[port]
    if clock not in drivers:
        fail(f"{table} gives no driver for the clock port {clock}")
    if clock not in clocks or clock not in references or clock not in uncertainty:
        fail(f"{table} gives no period, reference latency or uncertainty for {clock}")
    if set(derates) != {"-early", "-late"}:
        fail(f"{table} gives no design-wide early and late derate")
    return {"slack": slack, "port": port, "endpoint": endpoint, "clock": clock,
            "period": clocks[clock], "delay": delay, "latency": references[clock],
            "uncertainty": uncertainty[clock], "driver": drivers[port], "clock_driver": drivers[clock],
            "derate": max(derates["-late"] - 1.0, 1.0 - derates["-early"])}


# ----------------------------------------------------------------------
# View in OpenSTA
# ----------------------------------------------------------------------
def bus_width(liberty, bus):
    match = re.search(rf'type\s*\(\s*"?{re.escape(bus)}"?\s*\)\s*\{{[^}}]*?bit_width\s*:\s*(\d+)', liberty)
    if match is None:
        fail(f"the view declares no bus {bus}")
    return int(match.group(1))


def operating_point(text, source):
    found = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-\d.]+)\s*;", text, re.M)
        if match is None:
            fail(f"{source} gives no {key}")
        found[key] = float(match.group(1))
    return found


def view_slack(view, corner, path, work):
    text = view.read_text()
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if cell is None:
        fail(f"{view} holds no cell")
    cell = cell.group(1)

    # The view must be of the corner that it is checked at
    buffers = LIB_DIR / f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"
    if not buffers.exists():
        fail(f"{buffers} is missing")
    with gzip.open(buffers, "rt") as handle:
        kit = operating_point(handle.read(200000), buffers.name)
    if operating_point(text, view.name) != kit:
        fail(f"{view.name} is characterised at {operating_point(text, view.name)}, the {corner} cells at {kit}")

    # One wrapper port for the clock and one for the start port's bus,
    # every other pin left open
    clock = path["clock"]
    bus = re.match(r"^(\w+)\[(\d+)\]$", path["port"])
    if bus:
        name, width = bus.group(1), bus_width(text, bus.group(1))
        start = f"start[{bus.group(2)}]"
        declare = f"    input [{width - 1}:0] start;"
    else:
        name, start, declare = path["port"], "start", "    input start;"
    (work / "wrapper.v").write_text(
        f"module read_back ({clock}, start);\n    input {clock};\n{declare}\n"
        f"    {cell} view (.{clock}({clock}), .{name}(start));\nendmodule\n")

    driver, pin = path["driver"]
    clock_driver, clock_pin = path["clock_driver"]

    # The clock is propagated, since with an ideal clock OpenSTA takes
    # the view's clock tree delay off the required time. Both ports get
    # sign-off's drivers. The view holds the latency behind its clock
    # pin in its arcs, so the latency of sign-off's reference register
    # joins the input delay.
    arrival = path["delay"] + path["latency"]
    (work / "read_back.tcl").write_text(f"""
read_liberty {{{view}}}
read_liberty {{{buffers}}}
read_verilog {{{work / 'wrapper.v'}}}
link_design read_back
set_cmd_units -time ns -capacitance fF
create_clock -name {clock} -period {path['period']} [get_ports {clock}]
set_propagated_clock [get_clocks {clock}]
set_clock_uncertainty -setup {path['uncertainty']} [get_clocks {clock}]
set_input_delay -max {arrival} -clock {clock} [get_ports {{{start}}}]
set_driving_cell -lib_cell {driver} -pin {pin} [get_ports {{{start}}}]
set_driving_cell -lib_cell {clock_driver} -pin {clock_pin} [get_ports {clock}]
set paths [find_timing_paths -from [get_ports {{{start}}}] -path_delay max]
if {{[llength $paths] == 0}} {{
    puts "read_back no path"
}} else {{
    puts "read_back slack [get_property [lindex $paths 0] slack]"
}}
""")
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(work / "read_back.tcl")],
                             capture_output=True, text=True, timeout=TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"sta: {error}")
    output = run.stdout + run.stderr
    (work / "read_back.log").write_text(output)
    errors = [line for line in output.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    found = re.findall(r"^read_back (.*)$", run.stdout, re.M)
    if run.returncode != 0 or errors or len(found) != 1:
        fail(f"sta could not time {view}:\n" + "\n".join((errors or output.splitlines())[-20:]))
    if found[0] == "no path":
        fail(f"{view} has no timing arc from {path['port']} to {clock}")
    try:
        return float(found[0].split()[1])
    except (IndexError, ValueError):
        fail(f"unparsed line: read_back {found[0]}")


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------
def main():
    if len(sys.argv) != 6:
        fail("usage: checks/read_back_liberty.py LIBERTY LEVEL CORNER SIGNOFF_DIR DATABASE")
    view, level, corner, directory, database = (Path(sys.argv[1]), sys.argv[2], sys.argv[3],
                                                Path(sys.argv[4]), Path(sys.argv[5]))
    for path in (view, database):
        if not path.exists():
            fail(f"{path} is missing")

    signoff_run(directory, level, database)
    path = worst_input_path(directory / "timing" / "func" / corner / "sta.tsv")

    with tempfile.TemporaryDirectory(prefix="read_back_") as work:
        slack = view_slack(view, corner, path, Path(work))

    # write_timing_model leaves out the derates, so the view reads the
    # path without the OCV that sign-off puts on its launch clock (about
    # the reference latency), data (at most a period) and capture clock.
    # It may therefore read up to that much more slack, and at most 5 ps
    # less, where the port's driver sees the view's pin in place of the
    # wire.
    difference = (slack - path["slack"]) * 1000.0
    above = path["derate"] * (2.0 * path["latency"] + path["period"]) * 1000.0
    summary = (f"{view.name}: {path['port']} to {path['endpoint']} at {corner}, "
               f"view {slack * 1000.0:.1f} ps, sign-off {path['slack'] * 1000.0:.1f} ps, "
               f"{difference:+.1f} ps apart")
    if difference < -BELOW_PS or difference > above:
        fail(f"{summary} (from -{BELOW_PS:.0f} to +{above:.0f} allowed)")
    print(f"PASS  {summary} (from -{BELOW_PS:.0f} to +{above:.0f} allowed)")


if __name__ == "__main__":
    main()
