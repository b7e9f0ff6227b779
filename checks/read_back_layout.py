#!/usr/bin/env python3
# ======================================================================
# read_back_layout.py  LEF or GDS view against its finished DEF
# ======================================================================
# $PYTHON_EXE checks/read_back_layout.py VIEW DEF, VIEW a .lef or .gds

import os
import re
import sys
from pathlib import Path

import klayout.db as db

TOLERANCE_UM = 0.001


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Die area and pins of the finished DEF
# ----------------------------------------------------------------------
def read_def(path):
    design = None
    units = None
    die = None
    names = []
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("PINS "):
                declared = int(line.split()[1])
            elif declared is not None and line.startswith("END PINS"):
                break
            elif declared is not None:
                match = re.match(r"^\s*-\s+(\S+)\s+\+\s+NET", line)
                if match:
                    names.append(match.group(1).replace("\\", ""))
    if design is None or units is None or die is None or declared is None:
        fail(f"{path}: no DESIGN, UNITS, DIEAREA or PINS section")
    if len(names) != declared:
        fail(f"{path}: PINS declares {declared}, {len(names)} read")
    return design, tuple(value / units for value in die), set(names)


# ----------------------------------------------------------------------
# View in KLayout
# ----------------------------------------------------------------------
# The platform's technology maps LEF layers onto its GDS numbers, with
# pin labels on datatype 2 and the outline on 235/0, as the stream does.
def technology():
    platform = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7"
    if not (platform / "KLayout" / "asap7.lyt").exists():
        fail(f"{platform / 'KLayout' / 'asap7.lyt'} is missing")
    tech = db.Technology()
    tech.load(str(platform / "KLayout" / "asap7.lyt"))
    return tech


def read_view(path, level):
    tech = technology()
    layout = db.Layout()
    layout.dbu = tech.dbu
    if path.suffix == ".lef":
        options = tech.load_layout_options
        options.lefdef_config.lef_files = []
        options.lefdef_config.read_lef_with_def = False
        options.lefdef_config.produce_cell_outlines = True
    elif path.suffix == ".gds":
        options = db.LoadLayoutOptions()
    else:
        fail(f"{path}: neither LEF nor GDS")
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        fail(f"KLayout could not read {path}: {error}")

    cell = layout.cell(level)
    if cell is None:
        fail(f"{path} holds no cell {level}")
    if path.suffix == ".gds" and [top.name for top in layout.top_cells()] != [level]:
        fail(f"{path}: top cells {[top.name for top in layout.top_cells()]}, expected {level} alone")

    outline = layout.find_layer(235, 0)
    if outline is None or cell.shapes(outline).is_empty():
        fail(f"{path}: {level} has no outline on 235/0")
    box = db.Region(cell.shapes(outline)).bbox().to_dtype(layout.dbu)

    # Only the level's own labels count, not those of the tiles inside
    names = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype != 2:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                names.add(shape.text_string)
    return (box.left, box.bottom, box.right, box.top), names


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------
def main():
    if len(sys.argv) != 3:
        fail("usage: checks/read_back_layout.py VIEW DEF")
    view, finished = Path(sys.argv[1]), Path(sys.argv[2])
    for path in (view, finished):
        if not path.exists():
            fail(f"{path} is missing")
    level, die, pins = read_def(finished)
    box, labels = read_view(view, level)

    errors = []
    if any(abs(got - want) > TOLERANCE_UM for got, want in zip(box, die)):
        errors.append(f"outline {box} um, die area {die} um")
    missing = sorted(pins - labels)
    extra = sorted(labels - pins)
    if missing or extra:
        errors.append(f"{len(labels)} pin labels against {len(pins)} pins; missing {missing[:5]}, "
                      f"not in the DEF {extra[:5]}")
    for error in errors:
        print(f"FAIL  {view.name}: {error}")
    if errors:
        sys.exit(1)
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"PASS  {view.name}: {width:g} x {height:g} um, {len(labels)} pins as in {finished}")


if __name__ == "__main__":
    main()
