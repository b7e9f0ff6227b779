# ======================================================================
# handoff_gds.py      Cluster GDS with SRAM pins, tile compared
# ======================================================================
# $PYTHON_EXE flow/lib/handoff_gds.py CLUSTER_GDS TILE_GDS OUTPUT STATUS

import os
import sys
from pathlib import Path

import klayout.db as db

SRAM = "fakeram_256x128"
TILE = "agg_tile"


def fail(message):
    print(f"handoff_gds: {message}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: handoff_gds.py CLUSTER_GDS TILE_GDS OUTPUT STATUS")
cluster_gds, tile_gds, output, status = (Path(argument) for argument in sys.argv[1:])
platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"

layout = db.Layout()
layout.read(str(cluster_gds))
sram = layout.cell(SRAM)
tile = layout.cell(TILE)
if sram is None or tile is None:
    fail(f"{cluster_gds} holds no {SRAM} or {TILE} cell")
if not sram.is_empty():
    fail(f"{SRAM} in {cluster_gds} is not empty, so it already has a layout")

# ----------------------------------------------------------------------
# SRAM pins from its LEF
# ----------------------------------------------------------------------
# The platform has no layout of the SRAM, so its cell gets the LEF's
# pins as drawn metal, pin shapes and labels, and its outline. The
# obstructions are left out: on M4 they cover the pins as well.
technology = db.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = []
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_obstructions = False

abstract = db.Layout()
abstract.dbu = layout.dbu
abstract.read(str(platform / "lef" / f"{SRAM}.lef"), options)
source = abstract.cell(SRAM)
if source is None:
    fail(f"the LEF of {SRAM} defines no macro {SRAM}")

pins = 0
for index in abstract.layer_indexes():
    info = abstract.get_info(index)
    shapes = source.shapes(index)
    if shapes.is_empty():
        continue
    target = sram.shapes(layout.layer(info.layer, info.datatype))
    for shape in shapes.each():
        target.insert(shape)
    if info.datatype == 251:
        drawn = sram.shapes(layout.layer(info.layer, 0))
        for shape in shapes.each():
            drawn.insert(shape)
            pins += 1
if pins == 0:
    fail(f"no pin shapes read for {SRAM}")

# ----------------------------------------------------------------------
# Tile inside against the tile GDS
# ----------------------------------------------------------------------
# The cluster's finish stage merged the tile GDS of its own day. A tile
# rebuilt since then differs from it, and the manifest says so.
reference = db.Layout()
reference.read(str(tile_gds))
if reference.cell(TILE) is None:
    fail(f"{tile_gds} holds no {TILE} cell")

# LayoutDiff counts a layer that only one side declares as a difference,
# even when it is empty, so both sides declare every layer.
for first, second in ((layout, reference), (reference, layout)):
    for index in list(first.layer_indexes()):
        info = first.get_info(index)
        second.layer(info.layer, info.datatype)
same = db.LayoutDiff().compare(tile, reference.cell(TILE),
                               db.LayoutDiff.Silent | db.LayoutDiff.SmartCellMapping)

output.parent.mkdir(parents=True, exist_ok=True)
layout.write(str(output))
print(f"handoff_gds: {output}, {SRAM} with {pins} pin shapes from its LEF")
print(f"handoff_gds: tile inside {'matches' if same else 'differs from'} {tile_gds}")
status.write_text(f"sram_pin_shapes {pins}\ntile_inside {'same' if same else 'different'}\n")
