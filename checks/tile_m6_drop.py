#!/usr/bin/env python3
# ======================================================================
# tile_m6_drop.py     Tile M6 strap drop between two M7 taps
# ======================================================================
# checks/tile_m6_drop.py [TILE_POWER_MW]

import os
import re
import subprocess
import sys
from pathlib import Path

SUPPLY  = 0.7
MARGIN  = 1.25
LEVELS  = {"agg_tile": 0.4, "agg_cluster": 2.0}
LIMIT   = 2.4

# Upper end of the cluster estimate (Oriel-AGG design specification,
# section 9), all of it put on the eight tiles, which overstates a tile.
CLUSTER_MW = 140.0
TILES      = 8

ROOT     = Path(__file__).resolve().parent.parent
WORK     = ROOT / "build" / "checks" / "tile_m6_drop"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7"
STAGES   = ["7_eco", "6_finish", "5_route", "4_cts", "3_place", "2_floorplan"]

# Each tile's M6 supply pins in cluster coordinates, and the M6 to M7
# vias of the same net inside the tile
DUMP = r"""
read_db $::env(TAPS_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "agg_tile"} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [[$inst findITerm [$mterm getName]] getNet]
        if {$net eq "NULL"} { puts "open $name [$mterm getName]"; continue }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M6"} continue
                if {$mirrored} {
                    set x0 [expr {[$box xMax] - [$shape xMax]}]
                    set x1 [expr {[$box xMax] - [$shape xMin]}]
                } else {
                    set x0 [expr {[$box xMin] + [$shape xMin]}]
                    set x1 [expr {[$box xMin] + [$shape xMax]}]
                }
                set y0 [expr {[$box yMin] + [$shape yMin]}]
                set y1 [expr {[$box yMin] + [$shape yMax]}]
                puts "strap $name [$net getName] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]"
            }
        }
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia]} continue
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
                if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax] || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} continue
                puts "tap $name [$net getName] [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]"
            }
        }
    }
}
puts "done"
"""


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


# Options of one add_pdn_stripe command, continuation lines joined
def stripe(path, grid, layer):
    text = read(path).replace("\\\n", " ")
    found = re.findall(rf"^\s*add_pdn_stripe\s+-grid\s+{grid}\s+-layer\s+{layer}\s+(.*)$", text, re.M)
    if len(found) != 1:
        fail(f"{path}: {len(found)} {layer} stripes in grid {grid}, expected one")
    options = dict(re.findall(r"-(\w+)\s+(\[[^\]]*\]|\S+)", found[0]))
    for name in ("width", "pitch"):
        if name not in options:
            fail(f"{path}: the {layer} stripe of grid {grid} has no -{name}")
    return options


# The tile's settings, read the way every flow stage reads them
def tile_values(expressions):
    body = "set ::env(LEVEL) agg_tile\nsource flow/lib/settings.tcl\nsource flow/agg_tile/setup.tcl\n"
    body += "".join(f"puts [subst {{{expression}}}]\n" for expression in expressions)
    # tclsh goes on after an error in a script read from its input
    script = f"if {{[catch {{\n{body}}} error]}} {{\nputs stderr $error\nexit 1\n}}\n"
    try:
        run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"tclsh: {error}")
    values = run.stdout.split("\n")[:len(expressions)]
    if run.returncode != 0 or len(values) != len(expressions):
        fail(f"tclsh could not read the tile settings: {run.stderr.strip()}")
    return values


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        fail(f"{what} is {text!r}, not a number")
    if value <= 0:
        fail(f"{what} is {value}, not above zero")
    return value


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
if len(sys.argv) > 2:
    fail("usage: checks/tile_m6_drop.py [TILE_POWER_MW]")
if len(sys.argv) == 2:
    power_mw = number(sys.argv[1], "the tile power")
    power_source = "given"
else:
    power_mw = CLUSTER_MW / TILES
    power_source = f"{CLUSTER_MW:g} mW cluster estimate over {TILES} tiles"

m7 = stripe(ROOT / "flow" / "agg_cluster" / "pdn.tcl", "core", "M7")
tap_spacing = number(m7["pitch"], "the cluster's M7 pitch")

m6 = stripe(ROOT / "flow" / "agg_tile" / "pdn.tcl", "tile", "M6")
width, pitch, core = tile_values([m6["width"], m6["pitch"], "$floorplan(core)"])
strap_width = number(width, "the tile's M6 strap width")
strap_pitch = number(pitch, "the tile's M6 strap pitch")
corners = core.split()
if len(corners) != 4:
    fail(f"the tile core {core!r} is not x0 y0 x1 y1")
core_x0, core_y0, core_x1, core_y1 = (float(value) for value in corners)
core_area = number(str((core_x1 - core_x0) * (core_y1 - core_y0)), "the tile core area")

# setRC.tcl gives M6 in kohm per um of a minimum-width wire, which is the
# technology LEF's M6 WIDTH (0.032 um), so 11.86 ohm/um is 0.380 ohm/sq.
# The platform's OpenRCX rules (Metal 6 RESOVER at 0.032 um) agree within
# 0.2%. The IR check of sign-off uses the same figure.
rc_file = PLATFORM / "setRC.tcl"
found = re.search(r"^set_layer_rc\s+-layer\s+M6\s+-resistance\s+(\S+)", read(rc_file), re.M)
if not found:
    fail(f"{rc_file} gives no M6 resistance")
ohm_per_um = 1e3 * number(found.group(1), "the M6 resistance")

lef_file = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
found = re.search(r"^LAYER M6\s*$(.*?)^\s*WIDTH\s+(\S+)\s*;", read(lef_file), re.M | re.S)
if not found:
    fail(f"{lef_file} gives no M6 width")
minimum_width = number(found.group(2), "the M6 minimum width")
sheet = ohm_per_um * minimum_width

# ----------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------
# Each strap of a rail carries the current of a band one strap pitch
# high and is tapped by that rail's M7 straps at both ends of a span.
# A uniformly loaded span fed at both ends drops i x r x L^2 / 8 at its
# middle. The M5 straps and the rails in parallel are left out, so the
# figure is an upper bound.
current = power_mw * 1e-3 / SUPPLY
density = current / core_area
per_um = density * strap_pitch
strap_ohm_per_um = sheet / strap_width
drop = per_um * strap_ohm_per_um * tap_spacing ** 2 / 8
share = 100 * drop / SUPPLY

rows = [
    ("tile power", f"{power_mw:.2f} mW", power_source),
    ("tile current", f"{current * 1e3:.2f} mA", f"at {SUPPLY} V"),
    ("tile core", f"{core_area:.0f} um2", f"{core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, flow/agg_tile/setup.tcl"),
    ("current density", f"{density * 1e6:.3f} A/mm2", ""),
    ("M6 strap width", f"{strap_width:.3f} um", "flow/agg_tile/setup.tcl, pdn.tcl"),
    ("M6 strap pitch", f"{strap_pitch:.2f} um", "per rail, flow/agg_tile/setup.tcl, pdn.tcl"),
    ("M7 tap spacing", f"{tap_spacing:.2f} um", "per rail, flow/agg_cluster/pdn.tcl"),
    ("M6 sheet resistance", f"{sheet:.4f} ohm/sq", f"{ohm_per_um:.2f} ohm/um at {minimum_width} um, setRC.tcl"),
    ("strap resistance", f"{strap_ohm_per_um:.4f} ohm/um", ""),
    ("strap load", f"{per_um * 1e6:.3f} uA/um", ""),
]
print("tile M6 drop between two M7 taps, drop = J x P x (R / W) x L^2 / 8")
for name, value, source in rows:
    print(f"  {name:<20} {value:>16}  {source}")
print(f"  {'drop between taps':<20} {drop * 1e3:>13.3f} mV  {share:.3f}% of {SUPPLY} V each rail, "
      f"{share * MARGIN:.3f}% at {MARGIN} times the power")

# ----------------------------------------------------------------------
# Taps in the cluster layout
# ----------------------------------------------------------------------
# A strap end beyond its last tap is fed from one side and drops
# i x r x E^2 / 2, four times a span of the same length, so the taps
# that the cluster grid really lands are measured where a layout exists.
found = [ROOT / "build" / "agg_cluster" / f"{stage}.odb" for stage in STAGES]
found = [path for path in found if path.exists()]
if not found:
    print("  taps                 not measured, no database in build/agg_cluster")
else:
    database = max(found, key=lambda path: path.stat().st_mtime)
    WORK.mkdir(parents=True, exist_ok=True)
    script = WORK / "taps.tcl"
    script.write_text(DUMP)
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(script)],
                             capture_output=True, text=True, timeout=900, env=dict(os.environ, TAPS_DB=str(database)))
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad on {database}: {error}")
    if run.returncode != 0 or not re.search(r"^done$", run.stdout, re.M):
        fail(f"openroad could not read the taps of {database}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")

    straps = {}
    taps = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["open"]:
            fail(f"{database}: {fields[1]} pin {fields[2]} is on no net")
        if fields[:1] == ["strap"]:
            straps.setdefault((fields[1], fields[2]), []).append(tuple(map(float, fields[3:7])))
        elif fields[:1] == ["tap"]:
            taps.setdefault((fields[1], fields[2]), []).append(tuple(map(float, fields[3:5])))
    tiles = sorted({tile for tile, _ in straps})
    if len(tiles) != TILES:
        fail(f"{database}: {len(tiles)} tiles with M6 supply pins, expected {TILES}")

    print(f"taps of the cluster grid, {database.relative_to(ROOT)}")
    lengths = {round(x1 - x0, 3) for shapes in straps.values() for x0, x1, _, _ in shapes}
    if lengths != {round(core_x1 - core_x0, 3)}:
        print(f"  note: its tile straps are {', '.join(f'{length:g}' for length in sorted(lengths))} um long, "
              f"the tile core in setup.tcl {core_x1 - core_x0:g} um, so the layout is of another tile outline")
    print(f"  {'tile':<10} {'rail':<5} {'straps':>6} {'taps':>9} {'span um':>8} {'end um':>8} {'drop':>8}")
    worst = None
    for (tile, rail), shapes in sorted(straps.items()):
        counts = []
        span = 0.0
        end = 0.0
        for x0, x1, y0, y1 in shapes:
            xs = sorted(x for x, y in taps.get((tile, rail), []) if y0 <= y <= y1 and x0 <= x <= x1)
            if not xs:
                fail(f"{tile} {rail}: the M6 strap at y {y0:.3f} has no M7 tap")
            counts.append(len(xs))
            span = max([span] + [b - a for a, b in zip(xs, xs[1:])])
            end = max(end, xs[0] - x0, x1 - xs[-1])
        factor = max(span ** 2 / 8, end ** 2 / 2)
        measured = 100 * per_um * strap_ohm_per_um * factor / SUPPLY
        print(f"  {tile:<10} {rail:<5} {len(shapes):6d} {min(counts):4d}-{max(counts):<4d} {span:8.2f} {end:8.2f} {measured:7.3f}%")
        if worst is None or measured > worst[0]:
            worst = (measured, tile, rail, span, end)
    measured, tile, rail, span, end = worst
    print(f"  {'worst':<20} {measured:>15.3f}%  {tile} {rail}, span {span:.2f} um, end {end:.2f} um, "
          f"{measured * MARGIN:.3f}% at {MARGIN} times the power")
    share = max(share, measured)

# The levels' budgets already add up to the limit, so this drop comes on
# top of a design that uses both budgets in full.
total = sum(LEVELS.values()) + share
print(f"  {'with both budgets':<20} {total:>15.3f}%  "
      + " + ".join(f"{value:g}% {level}" for level, value in LEVELS.items())
      + f" + {share:.3f}%, against {LIMIT}% at the simulated power")
