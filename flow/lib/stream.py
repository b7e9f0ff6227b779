# ======================================================================
# stream.py           GDS from the finished DEF with KLayout
# ======================================================================

import os
import sys

import klayout.db as db

level = os.environ["LEVEL"]
build = f"build/{level}"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ----------------------------------------------------------------------
# Technology: layer map and database unit of the platform
# ----------------------------------------------------------------------
# The platform's layer map and its 0.25 nm database unit come from its
# KLayout technology. Its LEF paths count from the DEF's folder, so they
# are replaced by absolute ones.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# ----------------------------------------------------------------------
# DEF with cell and macro LEFs
# ----------------------------------------------------------------------
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [path for path in os.environ.get("MACRO_LEFS", "").split() if path]

config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False

layout = db.Layout()
layout.dbu = technology.dbu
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

# GDS_OUT writes elsewhere, for a trial beside the finished stream.
target = os.environ.get("GDS_OUT", f"{build}/6_final.gds")
layout.write(target)
print(f"stream: {target}, top {top[0].name}")
