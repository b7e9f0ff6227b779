#!/usr/bin/env python3
# ======================================================================
# tile_m6_drop.py     Tile M6 strap drop between two M7 taps
# ======================================================================
# checks/tile_m6_drop.py [--cluster RUN] [--tile RUN] [--layout ODB | --taps FILE] [TILE_POWER_MW]

import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import ir_map

SUPPLY  = 0.7
MARGIN  = 1.25
LIMIT   = 3.0
TOTAL   = LIMIT / MARGIN
RAILS   = ("VDD", "VSS")
TILES   = 8

ROOT     = Path(__file__).resolve().parent.parent
WORK     = ROOT / "build" / "checks" / "tile_m6_drop"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7"
LEVELS   = ("agg_tile", "agg_cluster")

# Each tile's box and M6 supply pins in cluster coordinates, and the
# M6 to M7 vias of the same net inside the tile
DUMP = r"""
read_db $::env(TAPS_DB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set stream [open $::env(TAPS_OUT) w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "agg_tile"} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    puts $stream "tile $name [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [[$inst findITerm [$mterm getName]] getNet]
        if {$net eq "NULL"} { puts $stream "open $name [$mterm getName]"; continue }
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
                puts $stream "strap $name [$net getName] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]"
            }
        }
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia]} continue
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
                if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax] || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} continue
                puts $stream "tap $name [$net getName] [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]"
            }
        }
    }
}
puts $stream "done"
close $stream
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


# The tile's own sign-off power over the workload window, which the
# cluster's sign-off also puts on each tile instance.
def tile_power(run):
    tile_mw = ir_map.signoff_power(run, "agg_tile")
    return tile_mw, f"power_mw of the tile's sign-off, {run / 'report.json'}"


def arguments(parser):
    parser.add_argument("--cluster", type=Path, default=ROOT / "build" / "signoff" / "agg_cluster",
                        help="cluster sign-off folder")
    parser.add_argument("--tile", type=Path, default=ROOT / "build" / "signoff" / "agg_tile",
                        help="tile sign-off folder")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--layout", type=Path, help="cluster database for the taps, default CLUSTER/layout/final.odb")
    source.add_argument("--taps", type=Path, help="taps written by an earlier run (taps.txt)")


# ----------------------------------------------------------------------
# Strap model
# ----------------------------------------------------------------------
# Each strap of a rail carries the current of a band one strap pitch
# high and is tapped by that rail's M7 straps at both ends of a span.
# A uniformly loaded span fed at both ends drops i x r x L^2 / 8 at its
# middle. The M5 straps and the rails in parallel are left out, so the
# figure is an upper bound.
def strap_model(power_mw, power_source):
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

    current = power_mw * 1e-3 / SUPPLY
    density = current / core_area
    per_um = density * strap_pitch
    strap_ohm_per_um = sheet / strap_width
    drop = per_um * strap_ohm_per_um * tap_spacing ** 2 / 8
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
    return {"rows": rows, "per_um": per_um, "strap_ohm_per_um": strap_ohm_per_um, "drop": drop,
            "share": 100 * drop / SUPPLY, "core_width": core_x1 - core_x0}


def print_model(model):
    print("tile M6 drop between two M7 taps, drop = J x P x (R / W) x L^2 / 8")
    for name, value, source in model["rows"]:
        print(f"  {name:<20} {value:>16}  {source}")
    print(f"  {'drop between taps':<20} {model['drop'] * 1e3:>13.3f} mV  {model['share']:.3f}% of {SUPPLY} V each rail, "
          f"{model['share'] * MARGIN:.3f}% at {MARGIN} times the power")


# ----------------------------------------------------------------------
# Taps in the cluster layout
# ----------------------------------------------------------------------
def read_taps(path):
    tiles = {}
    straps = {}
    taps = {}
    lines = read(path).splitlines()
    if lines[-1:] != ["done"]:
        fail(f"{path} is incomplete, its last line is not done")
    for line in lines[:-1]:
        fields = line.split()
        kind = fields[0] if fields else ""
        try:
            if kind == "open" and len(fields) == 3:
                fail(f"{path}: {fields[1]} pin {fields[2]} is on no net")
            elif kind == "tile" and len(fields) == 7:
                tiles[fields[1]] = fields[2]
            elif kind == "strap" and len(fields) == 7:
                straps.setdefault((fields[1], fields[2]), []).append(tuple(map(float, fields[3:7])))
            elif kind == "tap" and len(fields) == 5:
                taps.setdefault((fields[1], fields[2]), []).append(tuple(map(float, fields[3:5])))
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}: cannot read {line!r}")
    return tiles, straps, taps


def dump_taps(database):
    if not database.is_file():
        fail(f"{database} is missing, so the M7 taps over the tiles cannot be measured")
    WORK.mkdir(parents=True, exist_ok=True)
    script = WORK / "taps.tcl"
    script.write_text(DUMP)
    result = WORK / "taps.txt"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, TAPS_DB=str(database), TAPS_OUT=str(result))
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(script)],
                             capture_output=True, text=True, timeout=900, env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad on {database}: {error}")
    if run.returncode != 0 or not result.is_file():
        fail(f"openroad could not read the taps of {database}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    return result


# A strap end beyond its last tap is fed from one side and drops
# i x r x E^2 / 2, four times a span of the same length, so the tap
# offset from the strap ends decides the drop. Mirroring moves that
# offset, so every tile instance is measured.
def tap_drops(model, args):
    if args.taps:
        source = args.taps
        tiles, straps, taps = read_taps(source)
    else:
        source = args.layout or args.cluster / "layout" / "final.odb"
        tiles, straps, taps = read_taps(dump_taps(source))
    if len(tiles) != TILES:
        fail(f"{source}: {len(tiles)} agg_tile instances, expected {TILES}")
    drops = {}
    for tile in tiles:
        for rail in RAILS:
            shapes = straps.get((tile, rail))
            if not shapes:
                fail(f"{source}: {tile} has no M6 pin on {rail}")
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
            share = 100 * model["per_um"] * model["strap_ohm_per_um"] * factor / SUPPLY
            drops[tile, rail] = {"orient": tiles[tile], "straps": len(shapes), "taps": (min(counts), max(counts)),
                                 "span": span, "end": end, "share": share}
    lengths = {round(x1 - x0, 3) for shapes in straps.values() for x0, x1, _, _ in shapes}
    return source, drops, lengths


def print_taps(model, source, drops, lengths):
    print(f"taps of the cluster grid, {source}")
    if lengths != {round(model["core_width"], 3)}:
        print(f"  note: its tile straps are {', '.join(f'{length:g}' for length in sorted(lengths))} um long, "
              f"the tile core in setup.tcl {model['core_width']:g} um, so the layout is of another tile outline")
    print(f"  {'tile':<10} {'orient':<6} {'rail':<5} {'straps':>6} {'taps':>9} {'span um':>8} {'end um':>8} {'drop':>8}")
    for (tile, rail), drop in sorted(drops.items()):
        low, high = drop["taps"]
        print(f"  {tile:<10} {drop['orient']:<6} {rail:<5} {drop['straps']:6d} {low:4d}-{high:<4d} "
              f"{drop['span']:8.2f} {drop['end']:8.2f} {drop['share']:7.3f}%")


# Worst of each rail over both column orientations
def worst_by_rail(drops):
    worst = {}
    for (tile, rail), drop in drops.items():
        if rail not in worst or drop["share"] > worst[rail][1]["share"]:
            worst[rail] = (tile, drop)
    return worst


# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------
def level_limit(level):
    path = ROOT / "signoff" / f"{level}.limits.toml"
    try:
        limits = tomllib.loads(read(path))
        return number(str(limits["limits"]["ir_drop_pct"]), f"{path} ir_drop_pct")
    except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        fail(f"{path}: no [limits] ir_drop_pct ({error})")


def worst_drop(run, rail):
    points = ir_map.read_voltages(run / "ir" / f"{rail}.voltage.csv", rail)
    return max(points, key=lambda point: point[3])


def main():
    parser = argparse.ArgumentParser(description="Tile M6 drop between the cluster's M7 taps")
    parser.add_argument("power", nargs="?", help="tile power in mW, default the tile's sign-off power")
    arguments(parser)
    args = parser.parse_args()

    # Sign-off results first, so that a missing run fails before the layout is read
    if args.power is None:
        power_mw, power_source = tile_power(args.tile)
    else:
        power_mw = number(args.power, "the tile power")
        power_source = "given"
    limits = {level: level_limit(level) for level in LEVELS}
    cluster = {rail: worst_drop(args.cluster, rail) for rail in RAILS}
    tile = {rail: worst_drop(args.tile, rail) for rail in RAILS}

    model = strap_model(power_mw, power_source)
    print_model(model)
    source, drops, lengths = tap_drops(model, args)
    print_taps(model, source, drops, lengths)
    worst = worst_by_rail(drops)
    for rail, (name, drop) in sorted(worst.items()):
        print(f"  {'worst ' + rail:<20} {drop['share']:>15.3f}%  {name} {drop['orient']}, span {drop['span']:.2f} um, "
              f"end {drop['end']:.2f} um, {drop['share'] * MARGIN:.3f}% at {MARGIN} times the power")

    # ------------------------------------------------------------------
    # Three terms against the limit at the simulated power
    # ------------------------------------------------------------------
    errors = []
    totals = {}
    print(f"three terms at the simulated power, against {TOTAL:g}% per rail ({LIMIT:g}% at {MARGIN} times the power)")
    print(f"  cluster {args.cluster}")
    print(f"  tile    {args.tile}")
    print(f"  {'rail':<8} {'cluster':>8} {'tile':>8} {'M6':>8} {'total':>8} {'x' + str(MARGIN):>8}  worst points")
    for rail in RAILS:
        terms = [cluster[rail][3], tile[rail][3], max(model["share"], worst[rail][1]["share"])]
        total = totals[rail] = sum(terms)
        print(f"  {rail:<8} " + " ".join(f"{term:7.3f}%" for term in terms) + f" {total:7.3f}% {total * MARGIN:7.3f}%  "
              f"{cluster[rail][0]}, {tile[rail][0]}, {worst[rail][0]}")
        if total > TOTAL:
            errors.append(f"{rail}: {total:.3f}% in all, over {TOTAL:g}%")

    # The levels' limits leave the M6 term what is left of the total.
    m6 = max([model["share"]] + [drop["share"] for _, drop in worst.values()])
    share = TOTAL - sum(limits.values())
    budgeted = sum(limits.values()) + m6
    print(f"  {'limits':<8} {limits['agg_cluster']:7.3f}% {limits['agg_tile']:7.3f}% {m6:7.3f}% "
          f"{budgeted:7.3f}% {budgeted * MARGIN:7.3f}%  the levels' limits, so the M6 term has {share:.3f}%")
    if budgeted > TOTAL + 1e-9:
        errors.append(f"M6 term {m6:.3f}% over the {share:.3f}% that the levels' limits leave of {TOTAL:g}%")
    print("  the cluster figures rest on the SRAM's typical-only power, so they are estimates")

    for error in errors:
        print(f"FAIL  {error}")
    if errors:
        sys.exit(1)
    print(f"PASS  tile M6 drop {m6:.3f}%, at most {max(totals.values()):.3f}% in all against {TOTAL:g}%")


if __name__ == "__main__":
    main()
