#!/usr/bin/env python3
# ======================================================================
# ir_map.py           Static IR drop map and worst instances
# ======================================================================
# checks/ir_map.py LEVEL [RUN], RUN a sign-off folder (build/signoff/LEVEL)

import csv
import json
import os
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

SUPPLY   = 0.7
MARGIN   = 1.25
WORST    = 20
SQUARES  = 150
ZOOM     = 4
RAILS    = {"VDD": SUPPLY, "VSS": 0.0}
COLUMNS  = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TILE     = "agg_tile"

ROOT = Path(__file__).resolve().parent.parent

# Die and tile boxes of the database that sign-off analysed
OUTLINES = r"""
read_db $::env(OUTLINE_DB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set stream [open $::env(OUTLINE_OUT) w]
set die    [$block getDieArea]
puts $stream "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "agg_tile"} continue
    set box [$inst getBBox]
    puts $stream "tile [$inst getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
puts $stream "done"
close $stream
"""


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Sign-off results
# ----------------------------------------------------------------------
# The drops scale with the run's power, taken over its workload window
def signoff_power(run, level):
    path = run / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} cannot be read: {error}")
    if not isinstance(report, dict) or report.get("name") != level:
        fail(f"{path} is not a sign-off of {level}")
    figures = report.get("figures")
    value = figures.get("power_mw") if isinstance(figures, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not 0 < value < float("inf"):
        fail(f"{path} gives no figure power_mw above zero")
    return float(value)


# power/instances.tsv: instance, cell, internal_w, switching_w, leakage_w, total_w
def read_cells(path):
    if not path.is_file():
        fail(f"{path} is missing")
    cells = {}
    with open(path, newline="") as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        if header is None or header[:2] != ["instance", "cell"]:
            fail(f"{path}: header {header} is not instance, cell, ...")
        for number, row in enumerate(rows, 2):
            if len(row) != len(header) or not row[1]:
                fail(f"{path} line {number}: {row}")
            cells[row[0]] = row[1]
    if not cells:
        fail(f"{path} lists no instance")
    return cells


# Drop of every supply terminal of ir/RAIL.voltage.csv, in % of the supply
def read_voltages(path, rail):
    if not path.is_file():
        fail(f"{path} is missing")
    nominal = RAILS[rail]
    points = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != COLUMNS:
            fail(f"{path}: header {header}, expected {COLUMNS}")
        for number, row in enumerate(rows, 2):
            try:
                instance, terminal, _, x, y, volts = row
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                fail(f"{path} line {number} cannot be read: {row}")
            if terminal != rail:
                fail(f"{path} line {number}: terminal {terminal} in the {rail} results")
            # A node beyond its rail, or halfway to the other one, means
            # that the run used another supply.
            drop = nominal - volts if nominal else volts
            if not -1e-6 < drop < SUPPLY / 2:
                fail(f"{path} line {number}: {volts} V on {rail} is not a drop from {nominal} V")
            points.append((instance.replace("\\", ""), x, y, 100 * max(drop, 0.0) / SUPPLY))
    if not points:
        fail(f"{path} holds no voltages")
    return points


def read_rail(path, rail, cells):
    points = read_voltages(path, rail)
    for instance, _, _, _ in points:
        if instance not in cells:
            fail(f"{path}: {instance} is not in the power table, so the files are from different runs")
    return points


def read_outlines(database, work):
    if not database.is_file():
        fail(f"{database} is missing, so the tiles cannot be drawn")
    work.mkdir(parents=True, exist_ok=True)
    script = work / "outlines.tcl"
    script.write_text(OUTLINES)
    result = work / "outlines.txt"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, OUTLINE_DB=str(database), OUTLINE_OUT=str(result))
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(script)],
                             capture_output=True, text=True, timeout=900, env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad on {database}: {error}")
    lines = result.read_text().splitlines() if result.is_file() else []
    if run.returncode != 0 or lines[-1:] != ["done"]:
        fail(f"openroad could not read the outlines of {database}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    die = None
    tiles = []
    for line in lines[:-1]:
        fields = line.split()
        try:
            if fields[0] == "die" and len(fields) == 5:
                die = tuple(map(float, fields[1:]))
            elif fields[0] == "tile" and len(fields) == 7:
                tiles.append((fields[1], fields[2], *map(float, fields[3:])))
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{result}: cannot read {line!r}")
    if die is None or not tiles:
        fail(f"{result}: no die area or no {TILE} instance")
    return die, sorted(tiles)


# ----------------------------------------------------------------------
# PNG map
# ----------------------------------------------------------------------
RAMP = [(0.00, (48, 18, 120)), (0.25, (30, 110, 200)), (0.50, (40, 180, 120)),
        (0.75, (240, 200, 40)), (1.00, (220, 40, 30))]
EMPTY = (40, 40, 40)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(first, second))
    return RAMP[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


# Each square holds the worst drop of the terminals inside it, drawn
# ZOOM pixels wide. A bar on the right runs from no drop (bottom) to the
# rail's worst (top), and a cross marks the worst load. The cluster's
# analysis ties each tile's pins to one supply node, so a tile is
# hatched in the colour of that node and outlined in white.
def draw(path, points, worst, die=None, tiles=()):
    xs = [point[1] for point in points] + ([die[0], die[2]] if die else [])
    ys = [point[2] for point in points] + ([die[1], die[3]] if die else [])
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    step = max(x1 - x0, y1 - y0, 1.0) / SQUARES
    columns = int((x1 - x0) / step) + 1
    rows = int((y1 - y0) / step) + 1
    grid = [[None] * columns for _ in range(rows)]
    for _, x, y, drop in points:
        row = rows - 1 - int((y - y0) / step)
        column = int((x - x0) / step)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    scale = worst[3] if worst[3] > 0 else 1.0
    width = columns * ZOOM
    height = rows * ZOOM
    image = []
    for row in range(rows):
        line = []
        for value in grid[row]:
            line += [EMPTY if value is None else colour(value / scale)] * ZOOM
        image += [list(line) for _ in range(ZOOM)]

    def pixel_x(x):
        return min(max(int((x - x0) / step * ZOOM), 0), width - 1)

    def pixel_y(y):
        return min(max(height - 1 - int((y - y0) / step * ZOOM), 0), height - 1)

    drops = {}
    for name, _, _, drop in points:
        drops[name] = max(drop, drops.get(name, 0.0))
    for name, _, left, bottom, right, top in tiles:
        fill = colour(drops[name] / scale) if name in drops else EMPTY
        for row in range(pixel_y(top), pixel_y(bottom) + 1):
            for column in range(pixel_x(left), pixel_x(right) + 1):
                if row in (pixel_y(top), pixel_y(bottom)) or column in (pixel_x(left), pixel_x(right)):
                    image[row][column] = WHITE
                else:
                    image[row][column] = EMPTY if (row + column) % 6 == 0 else fill

    row = pixel_y(worst[2])
    column = pixel_x(worst[1])
    for offset in range(-3 * ZOOM, 3 * ZOOM + 1):
        for dy, dx in ((offset, 0), (0, offset)):
            if 0 <= row + dy < height and 0 <= column + dx < width:
                image[row + dy][column + dx] = BLACK if abs(offset) <= 1 else WHITE

    pixels = []
    for index, line in enumerate(image):
        level = 1 - index / max(height - 1, 1)
        pixels.append(line + [WHITE] * 8 + [colour(level)] * 16)
    write_png(path, pixels)
    return step


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------
def rst_table(rail, loads, cells):
    headings = ["Rank", "Instance", "Cell", "X (um)", "Y (um)", "Drop (mV)", "Drop (%)", f"At {MARGIN} times (%)"]
    body = []
    for rank, (name, x, y, drop) in enumerate(loads[:WORST], 1):
        body.append([str(rank), f"``{name}``", f"``{cells[name]}``", f"{x:.2f}", f"{y:.2f}",
                     f"{drop * SUPPLY * 10:.2f}", f"{drop:.3f}", f"{drop * MARGIN:.3f}"])
    widths = [max(len(line[index]) for line in [headings] + body) for index in range(len(headings))]
    rule = " ".join("=" * width for width in widths)

    def format_line(line):
        return " ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip()

    return [f"{rail}, the {min(WORST, len(loads))} worst instances:", "", rule, format_line(headings), rule] \
        + [format_line(line) for line in body] + [rule, ""]


# ----------------------------------------------------------------------
# Rails
# ----------------------------------------------------------------------
def main():
    level = sys.argv[1] if len(sys.argv) > 1 else ""
    if level not in ("agg_tile", "agg_cluster") or len(sys.argv) > 3:
        fail("usage: checks/ir_map.py agg_tile|agg_cluster [RUN]")
    run = Path(sys.argv[2]) if len(sys.argv) > 2 else ROOT / "build" / "signoff" / level
    out = ROOT / "build" / "checks" / "ir_map" / level
    out.mkdir(parents=True, exist_ok=True)

    power_mw = signoff_power(run, level)
    cells = read_cells(run / "power" / "instances.tsv")
    rails = {rail: read_rail(run / "ir" / f"{rail}.voltage.csv", rail, cells) for rail in RAILS}
    die, tiles = None, []
    if level == "agg_cluster":
        die, tiles = read_outlines(run / "layout" / "final.odb", out)

    lines = [f"{level}: static IR drop from {run}, in % of {SUPPLY} V, at its power_mw of {power_mw:.2f} mW "
             f"({power_mw * MARGIN:.2f} mW at {MARGIN} times)"]
    tables = []
    for rail, points in rails.items():
        per_instance = {}
        for point in points:
            if point[0] not in per_instance or point[3] > per_instance[point[0]][3]:
                per_instance[point[0]] = point
        loads = [point for name, point in per_instance.items() if not PHYSICAL.match(cells[name])]
        if not loads:
            fail(f"{rail}: no logic cell or macro among the voltages")
        loads.sort(key=lambda point: point[3], reverse=True)
        worst = loads[0]
        for name, *_ in tiles:
            if name not in per_instance:
                fail(f"{rail}: tile {name} of the layout has no voltage")

        image = out / f"{rail}.png"
        step = draw(image, points, worst, die, tiles)

        lines.append("")
        lines.append(f"{rail}  worst {worst[3]:.3f}% ({worst[3] * SUPPLY * 10:.2f} mV) at {worst[0]}, "
                     f"{worst[3] * MARGIN:.3f}% at {MARGIN} times the power")
        lines.append(f"{rail}  {len(points)} terminals, {len(loads)} loads; map {image}, "
                     f"{step:.2f} um squares, 0 to {worst[3]:.3f}% from blue to red")

        for name, x, y, drop in sorted((point for point in loads if cells[point[0]] == TILE), key=lambda point: point[0]):
            lines.append(f"{rail}  tile {name:<10} {drop:7.3f}% at ({x:.2f}, {y:.2f})")

        lines.append(f"{rail}  {'rank':>4}  {'drop':>8}  {'x':>8}  {'y':>8}  {'cell':<28} instance")
        for rank, (name, x, y, drop) in enumerate(loads[:WORST], 1):
            lines.append(f"{rail}  {rank:4d}  {drop:7.3f}%  {x:8.2f}  {y:8.2f}  {cells[name]:<28} {name}")
        tables += rst_table(rail, loads, cells)

    if tiles:
        lines.append("")
        lines.append("tiles drawn: " + ", ".join(f"{name} {orient} ({left:.2f}, {bottom:.2f})"
                                                 for name, orient, left, bottom, _, _ in tiles))

    (out / "ir_map.txt").write_text("\n".join(lines) + "\n")
    (out / "worst.rst").write_text("\n".join(tables))
    print("\n".join(lines))
    print(f"ir_map: {level}, written to {out}")


if __name__ == "__main__":
    main()
