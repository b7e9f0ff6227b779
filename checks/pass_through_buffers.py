#!/usr/bin/env python3
# ======================================================================
# pass_through_buffers.py  Tile buffers behind the cluster's pass-through ports
# ======================================================================
# checks/pass_through_buffers.py [--cluster DEF] [--tile DEF] [--out FILE]
#
# The cluster's pass-through ports run straight to a tile pin. Each such
# pin must reach exactly one buffer inside the tile (its A pin for a tile
# input, its Y pin for an output), so the port is buffered one level down.

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TILE = "agg_tile"
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class DefError(Exception):
    pass


# Statements of one DEF section, each joined into one line
def section(lines, name):
    inside = False
    statement = []
    for line in lines:
        text = line.strip()
        if not inside:
            if re.match(rf"{name}\s+\d+\s*;", text):
                inside = True
            continue
        if text.startswith(f"END {name}"):
            if statement:
                raise DefError(f"{name}: unterminated statement {' '.join(statement)[:80]}")
            return
        if not text:
            continue
        statement.append(text)
        if text.endswith(";"):
            yield " ".join(statement)
            statement = []
    raise DefError(f"no complete {name} section")


# Name and one field of each statement of a section
def pairs(path, lines, name, pattern):
    found = {}
    for statement in section(lines, name):
        match = re.match(pattern, statement)
        if not match:
            raise DefError(f"{path}: unparsed {name} statement {statement[:80]}")
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    if not path.is_file():
        raise DefError(f"{path} is missing")
    lines = path.read_text().splitlines()
    units = None
    for line in lines:
        found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
        if found:
            units = int(found.group(1))
            break
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")

    masters = pairs(path, lines, "COMPONENTS", r"-\s+(\S+)\s+(\S+)")
    directions = pairs(path, lines, "PINS", r"-\s+(\S+)\s.*\+\s+DIRECTION\s+(\S+)")

    nets = {}
    for statement in section(lines, "NETS"):
        found = re.match(r"-\s+(\S+)\s*(.*)$", statement)
        if not found:
            raise DefError(f"{path}: unparsed net {statement[:80]}")
        name, rest = found.groups()
        head, _, routing = rest.partition("+")
        connections = CONNECTION.findall(head)
        nets[name] = (connections, wire_length(routing) / units)
    return masters, directions, nets


# Manhattan length of a net's routed segments, in database units
def wire_length(routing):
    total = 0
    for segment in re.split(r"\bROUTED\b|\bNEW\b", routing)[1:]:
        segment = segment.split("RECT")[0]
        last = None
        for x, y in POINT.findall(segment):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total


def check(cluster_def, tile_def):
    masters, _, nets = read_def(cluster_def)
    tile_masters, tile_directions, tile_nets = read_def(tile_def)

    tile_pin_net = {}
    for name, (connections, _) in tile_nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                tile_pin_net[pin] = name

    ports = []
    failures = []
    for name, (connections, length) in nets.items():
        pins = [pin for inst, pin in connections if inst == "PIN"]
        cells = [(inst, pin) for inst, pin in connections if inst != "PIN"]
        if len(pins) != 1 or not cells:
            continue
        if any(masters.get(inst) != TILE for inst, _ in cells):
            continue
        port = pins[0]
        if len(cells) != 1:
            failures.append(f"{port}: meets {len(cells)} tile pins")
            continue
        tile, tile_pin = cells[0]
        ports.append((port, tile, tile_pin, length))

        direction = tile_directions.get(tile_pin)
        if direction not in ("INPUT", "OUTPUT"):
            failures.append(f"{port}: {TILE} pin {tile_pin} has direction {direction}")
            continue
        if tile_pin not in tile_pin_net:
            failures.append(f"{port}: {TILE} pin {tile_pin} is on no net")
            continue
        inner = [(inst, pin) for inst, pin in tile_nets[tile_pin_net[tile_pin]][0] if inst != "PIN"]
        wanted = "A" if direction == "INPUT" else "Y"
        if len(inner) != 1:
            failures.append(f"{port}: {TILE} pin {tile_pin} meets {len(inner)} cells")
            continue
        inst, pin = inner[0]
        master = tile_masters.get(inst, "?")
        if not master.startswith("BUF") or pin != wanted:
            failures.append(f"{port}: {TILE} pin {tile_pin} meets {inst}/{pin} ({master})")

    if not ports and not failures:
        failures.append("no cluster port runs straight to a tile pin")
    return ports, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cluster", type=Path, default=ROOT / "build/agg_cluster/6_finish.def")
    parser.add_argument("--tile", type=Path, default=ROOT / "build/agg_tile/6_finish.def")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/pass_through_buffers/report.txt")
    args = parser.parse_args()

    try:
        ports, failures = check(args.cluster, args.tile)
    except DefError as error:
        print(f"pass_through_buffers: {error}")
        return 1

    lines = [f"cluster ports straight to a tile pin: {len(ports)}"]
    if ports:
        longest = max(ports, key=lambda item: item[3])
        lines.append(f"longest wire: {longest[3]:.2f} um ({longest[0]} to {longest[1]}/{longest[2]})")
    lines.append(f"tile pins without a lone buffer behind them: {len(failures)}")
    lines += [f"  {failure}" for failure in failures]
    lines.append("FAIL" if failures else "PASS")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
