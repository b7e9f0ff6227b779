# ======================================================================
# stream.py           GDS from the finished DEF with KLayout
# ======================================================================

import os
import re
import sys

import klayout.db as db

level = os.environ["LEVEL"]
build = f"build/{level}"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ----------------------------------------------------------------------
# Layer map from the platform's technology file
# ----------------------------------------------------------------------
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as handle:
    technology = handle.read()
entries = re.search(r"<lefdef>.*?layer_map\((.*?)\)</layer-map>", technology, re.S).group(1)
layer_map = db.LayerMap()
for index, entry in enumerate(re.findall(r"'([^']+)'", entries)):
    layer_map.map(entry, index)

# ----------------------------------------------------------------------
# DEF with cell and macro LEFs
# ----------------------------------------------------------------------
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [path for path in os.environ.get("MACRO_LEFS", "").split() if path]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs]
config.layer_map = layer_map
config.create_other_layers = False
config.read_lef_with_def = False

layout = db.Layout()
layout.read(f"{build}/6_finish.def", options)

# ----------------------------------------------------------------------
# Cell and macro GDS in place of the LEF abstracts
# ----------------------------------------------------------------------
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
gds += [path for path in os.environ.get("MACRO_GDS", "").split() if path]
for path in gds:
    layout.read(path, merge)

# The cell libraries bring every cell they hold, so cells that the
# design does not place are removed before the check.
for cell in layout.top_cells():
    if cell.name != level:
        cell.prune_cell()

# Every placed master must have drawn shapes, fakeram aside.
top = layout.top_cells()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if len(top) != 1 or empty:
    sys.exit(f"stream: {len(top)} top cells, empty cells {empty[:10]}")

layout.write(f"{build}/6_final.gds")
print(f"stream: {build}/6_final.gds, top {top[0].name}")
