#!/usr/bin/env python3
# ======================================================================
# ir_map.py           Static IR drop map and worst instances
# ======================================================================
# checks/ir_map.py LEVEL [RUN], RUN a sign-off folder (build/signoff/LEVEL)

import csv
import re
import struct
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

ROOT  = Path(__file__).resolve().parent.parent
LEVEL = sys.argv[1] if len(sys.argv) > 1 else ""


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Sign-off results
# ----------------------------------------------------------------------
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


# Drop of every supply terminal, as a share of the supply
def read_rail(path, rail, cells):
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
                instance, _, _, x, y, volts = row
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                fail(f"{path} line {number} cannot be read: {row}")
            instance = instance.replace("\\", "")
            if instance not in cells:
                fail(f"{path} line {number}: {instance} is not in the power table, so the files are from different runs")
            # A node beyond its rail, or halfway to the other one, means
            # that the run used another supply.
            drop = nominal - volts if nominal else volts
            if not -1e-6 < drop < SUPPLY / 2:
                fail(f"{path} line {number}: {volts} V on {rail} is not a drop from {nominal} V")
            points.append((instance, x, y, 100 * max(drop, 0.0) / SUPPLY))
    if not points:
        fail(f"{path} holds no voltages")
    return points


# ----------------------------------------------------------------------
# PNG map
# ----------------------------------------------------------------------
RAMP = [(0.00, (48, 18, 120)), (0.25, (30, 110, 200)), (0.50, (40, 180, 120)),
        (0.75, (240, 200, 40)), (1.00, (220, 40, 30))]
EMPTY = (40, 40, 40)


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
# rail's worst (top), and a cross marks the worst load.
def draw(path, points, worst):
    x0 = min(point[1] for point in points)
    y0 = min(point[2] for point in points)
    x1 = max(point[1] for point in points)
    y1 = max(point[2] for point in points)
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
    height = rows * ZOOM
    pixels = []
    for row in range(rows):
        line = []
        for value in grid[row]:
            line += [EMPTY if value is None else colour(value / scale)] * ZOOM
        for offset in range(ZOOM):
            level = 1 - (row * ZOOM + offset) / max(height - 1, 1)
            pixels.append(line + [(255, 255, 255)] * 8 + [colour(level)] * 16)

    row = (rows - 1 - int((worst[2] - y0) / step)) * ZOOM + ZOOM // 2
    column = int((worst[1] - x0) / step) * ZOOM + ZOOM // 2
    for offset in range(-3 * ZOOM, 3 * ZOOM + 1):
        if 0 <= row + offset < height:
            pixels[row + offset][column] = (255, 255, 255)
        if 0 <= column + offset < columns * ZOOM:
            pixels[row][column + offset] = (255, 255, 255)
    write_png(path, pixels)
    return step


# ----------------------------------------------------------------------
# Rails
# ----------------------------------------------------------------------
if LEVEL not in ("agg_tile", "agg_cluster"):
    fail("usage: checks/ir_map.py agg_tile|agg_cluster [RUN]")
run = Path(sys.argv[2]) if len(sys.argv) > 2 else ROOT / "build" / "signoff" / LEVEL
out = ROOT / "build" / "checks" / "ir_map" / LEVEL
out.mkdir(parents=True, exist_ok=True)

cells = read_cells(run / "power" / "instances.tsv")
lines = [f"{LEVEL}: static IR drop from {run}, in % of {SUPPLY} V"]
for rail in RAILS:
    points = read_rail(run / "ir" / f"{rail}.voltage.csv", rail, cells)

    per_instance = {}
    for point in points:
        if point[0] not in per_instance or point[3] > per_instance[point[0]][3]:
            per_instance[point[0]] = point
    loads = [point for name, point in per_instance.items() if not PHYSICAL.match(cells[name])]
    if not loads:
        fail(f"{rail}: no logic cell or macro among the voltages")
    loads.sort(key=lambda point: point[3], reverse=True)
    worst = loads[0]

    image = out / f"{rail}.png"
    step = draw(image, points, worst)

    lines.append("")
    lines.append(f"{rail}  worst {worst[3]:.3f}% ({worst[3] * SUPPLY * 10:.2f} mV) at {worst[0]}, "
                 f"{worst[3] * MARGIN:.3f}% at {MARGIN} times the power")
    lines.append(f"{rail}  {len(points)} terminals, {len(loads)} loads; map {image}, "
                 f"{step:.2f} um squares, 0 to {worst[3]:.3f}% from blue to red")

    tiles = sorted((point for point in loads if cells[point[0]] == "agg_tile"), key=lambda point: point[0])
    for name, x, y, drop in tiles:
        lines.append(f"{rail}  tile {name:<10} {drop:7.3f}% at ({x:.2f}, {y:.2f})")

    lines.append(f"{rail}  {'rank':>4}  {'drop':>8}  {'x':>8}  {'y':>8}  {'cell':<28} instance")
    for rank, (name, x, y, drop) in enumerate(loads[:WORST], 1):
        lines.append(f"{rail}  {rank:4d}  {drop:7.3f}%  {x:8.2f}  {y:8.2f}  {cells[name]:<28} {name}")

report = out / "ir_map.txt"
report.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"ir_map: {LEVEL}, written to {out}")
