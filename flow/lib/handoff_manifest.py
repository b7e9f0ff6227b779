#!/usr/bin/env python3
# ======================================================================
# handoff_manifest.py  Manifest of the hand-off views
# ======================================================================
# flow/lib/handoff_manifest.py HANDOFF HANDOFF_WORK, with RUN_agg_tile,
# RUN_agg_cluster, SIGNOFF_agg_cluster, TILE_VIEWS and HANDOFF_FROM_LEVEL
# in the environment

import datetime
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT   = Path(__file__).resolve().parent.parent.parent
LEVELS = ["agg_tile", "agg_cluster"]


def fail(message):
    print(f"handoff_manifest: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


# ----------------------------------------------------------------------
# Runs of record and the checkout
# ----------------------------------------------------------------------
# Each run's level and commit come from the run table.
def run_of_record(level):
    name = os.environ.get(f"RUN_{level}", "")
    if not name:
        fail(f"RUN_{level} names no run")
    table = (ROOT / "runs" / "runs.rst").read_text()
    rows = re.findall(rf"^{re.escape(name)}\s+(\S+)\s+\S+\s+([0-9a-f]{{7,}})\s", table, re.M)
    if not rows:
        fail(f"run {name} is not in runs/runs.rst")
    # A run of both levels has a row for each
    commits = [commit for row_level, commit in rows if row_level == level]
    if not commits:
        fail(f"run {name} is a run of {', '.join(sorted({row_level for row_level, _ in rows}))}, not {level}")
    return name, commits[-1]


if len(sys.argv) != 3:
    fail("usage: handoff_manifest.py HANDOFF HANDOFF_WORK")
handoff, work = Path(sys.argv[1]), Path(sys.argv[2])
runs = {level: run_of_record(level) for level in LEVELS}
head = git("rev-parse", "--short", "HEAD")
state = "with uncommitted changes" if git("status", "--porcelain", "--untracked-files=no") else "clean"

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------
# Copies carry the commit of their run, views written here the commit
# of the checkout.
FROM = {level: os.environ.get(f"HANDOFF_FROM_{level}") or f"build/{level}" for level in LEVELS}
MADE = {
    "gds/agg_tile.gds":    ("agg_tile", "copy", f"{FROM['agg_tile']}/6_final.gds"),
    "gds/agg_cluster.gds": ("agg_cluster", "view", f"flow/lib/handoff_gds.py on {FROM['agg_cluster']}/6_final.gds"),
}
TILE_VIEWS = os.environ.get("TILE_VIEWS") or FROM["agg_tile"]
for level in LEVELS:
    MADE[f"netlist/{level}.v"] = (level, "copy", f"{FROM[level]}/6_final.v")
    MADE[f"netlist/{level}_pg.v"] = (level, "copy", f"{FROM[level]}/6_final_pg.v")
    for corner in ("SS", "TT", "FF"):
        MADE[f"spef/{level}_{corner}.spef"] = (level, "copy", f"{FROM[level]}/6_final.spef")
    for mode in ("func", "shift"):
        MADE[f"sdc/{level}.{mode}.sdc"] = (level, "view", f"flow/lib/handoff_sdc.tcl, {mode}, at SS")

# The tile's views are the flow's, which the cluster read
MADE["lef/agg_tile.lef"] = ("agg_tile", "copy", f"{TILE_VIEWS}/agg_tile.lef, flow/lib/abstract.tcl")
MADE["lef/agg_cluster.lef"] = ("agg_cluster", "view", "flow/lib/handoff_views.tcl, write_abstract_lef")
for corner in ("SS", "TT", "FF"):
    MADE[f"lib/agg_tile_{corner}.lib"] = ("agg_tile", "copy",
                                         f"{TILE_VIEWS}/agg_tile_{corner}.lib, flow/lib/abstract.tcl, {corner} alone")
    MADE[f"lib/agg_cluster_{corner}.lib"] = ("agg_cluster", "view",
                                            f"flow/lib/handoff_views.tcl, {corner} alone, no drivers")
ACTIVITY = ["activity/agg_cluster_peak.saif", "activity/agg_cluster_peak.txt"]

found = sorted(str(path.relative_to(handoff)) for path in handoff.rglob("*") if path.is_file())
unknown = [name for name in found if name not in MADE and name not in ACTIVITY and name != "MANIFEST.txt"]
absent = [name for name in MADE if name not in found]
if unknown or absent:
    fail(f"unexpected files {unknown}, missing views {absent}")

rows = []
hashes = {}
for name in sorted(MADE):
    level, kind, source = MADE[name]
    run, commit = runs[level]
    path = handoff / name
    hashes[name] = sha256(path)
    rows.append((name, f"{path.stat().st_size:,}", hashes[name], run,
                 commit if kind == "copy" else head, source))
activity = all(name in found for name in ACTIVITY)
if activity:
    for name in ACTIVITY:
        path = handoff / name
        hashes[name] = sha256(path)
        rows.append((name, f"{path.stat().st_size:,}", hashes[name], runs["agg_cluster"][0], head,
                     "make activity, steady window of bench run peak on the final netlists"))

# ----------------------------------------------------------------------
# Consistency of the levels
# ----------------------------------------------------------------------
notes = []
problems = []

gds = dict(line.split() for line in (work / "gds.txt").read_text().splitlines() if line.strip())
if gds.get("tile_inside") == "same":
    notes.append("The agg_tile cell inside the cluster GDS is the same layout as gds/agg_tile.gds.")
else:
    problems.append("The agg_tile cell inside the cluster GDS differs from gds/agg_tile.gds: the "
                    "cluster was finished on another tile than the one handed over.")

# The cluster's sign-off names the tile views that it timed and merged
report = Path(os.environ.get("SIGNOFF_agg_cluster", "build/signoff/agg_cluster")) / "report.json"
if not report.exists():
    problems.append(f"{report} is missing, so the tile views of the cluster's sign-off are not known.")
else:
    inputs = json.loads(report.read_text()).get("inputs", {})
    pairs = {"build/agg_tile/6_final.gds": "gds/agg_tile.gds", "build/agg_tile/agg_tile.lef": "lef/agg_tile.lef"}
    pairs |= {f"build/agg_tile/agg_tile_{corner}.lib": f"lib/agg_tile_{corner}.lib" for corner in ("SS", "TT", "FF")}
    other = [name for key, name in pairs.items() if inputs.get(key) != hashes[name]]
    if other:
        problems.append(f"The cluster's sign-off ({report}) read other tile views than "
                        f"{', '.join(other)} handed over.")
    else:
        notes.append(f"The cluster's sign-off ({report}) read the tile views handed over.")

if os.environ.get("TILE_VIEWS"):
    notes.append(f"The cluster's Liberty and SDC were timed on the tile views in {os.environ['TILE_VIEWS']}.")

if activity:
    record = (handoff / "activity/agg_cluster_peak.txt").read_text()
    for level in LEVELS:
        netlist = f"netlist/{level}.v"
        if hashes[netlist] not in record:
            problems.append(f"The activity was simulated on another {level} netlist than {netlist}.")
    if not re.search(r"^window +\S+ to \S+ ns", record, re.M):
        problems.append("The activity record names no window, so the SAIF may average the whole peak run.")
else:
    notes.append("No peak-workload activity is handed over: no passing run of make activity "
                 "was found.")

checks = []
for log in sorted((work / "read_back").glob("*.log")):
    lines = [line for line in log.read_text().splitlines() if line.startswith(("PASS", "FAIL"))]
    checks += lines or [f"FAIL  {log.name}: no verdict"]
if len(checks) != 10:
    problems.append(f"{len(checks)} read-back results found, 10 expected.")
problems += [f"Read-back failed: {line[6:]}" for line in checks if line.startswith("FAIL")]

# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------
width = [max(len(row[column]) for row in rows + [("File", "Bytes", "SHA-256", "Run", "Commit", "")])
         for column in range(5)]
lines = ["Oriel-AGG hand-off manifest",
         "",
         "Generated by flow/lib/handoff_manifest.py with the views of make handoff, "
         f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC.",
         f"Checkout {head} ({state}). Runs of record: "
         + ", ".join(f"{level} {run} (commit {commit})" for level, (run, commit) in runs.items()) + ".",
         "A copied file carries the commit of its run, a view written here the checkout's commit.",
         "",
         "  ".join(title.ljust(width[column]) for column, title in
                   enumerate(["File", "Bytes", "SHA-256", "Run", "Commit"])) + "  Made by"]
for row in rows:
    lines.append("  ".join(value.ljust(width[column]) for column, value in enumerate(row[:5])) + "  " + row[5])

lines += ["",
          "Views are in ps and fF. The Liberty views were written one corner a session from the "
          "functional SDC without its set_driving_cell commands, the tile's by the flow's abstract "
          "stage, whose views the cluster was built and signed off on. The SDC files are the project's "
          "constraints as OpenSTA holds them on the final database at SS, port budgets tied to the "
          "register that at_mean_arrival picks. ASAP7 has one extraction model, so the SPEF files of "
          "a level are the same extraction under each corner's name.",
          f"The fakeram_256x128 cells in the cluster GDS hold the LEF's pins ({gds.get('sram_pin_shapes')} "
          "shapes) and outline, since the platform has no layout of the SRAM; its obstructions are not drawn.",
          ""]
lines += notes
lines += ["", "Read-back:"] + [f"  {line}" for line in checks]
if problems:
    lines += ["", "Not consistent:"] + [f"  {problem}" for problem in problems]
(handoff / "MANIFEST.txt").write_text("\n".join(lines) + "\n")

print(f"handoff_manifest: {handoff / 'MANIFEST.txt'}, {len(rows)} files")
for problem in problems:
    print(f"handoff_manifest: {problem}")
sys.exit(1 if problems else 0)
