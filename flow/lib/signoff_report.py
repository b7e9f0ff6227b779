#!/usr/bin/env python3
# ======================================================================
# signoff_report.py   IR and timing report of both levels
# ======================================================================
# flow/lib/signoff_report.py --run agg_tile=RUN --commit agg_tile=COMMIT
#     --run agg_cluster=RUN --commit agg_cluster=COMMIT [--ir-picture RAIL=PNG]

import argparse
import fnmatch
import json
import os
import re
import shlex
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path

ROOT     = Path(__file__).resolve().parent.parent.parent
LEVELS   = ("agg_tile", "agg_cluster")
MODES    = ("func", "shift")
CORNERS  = ("SS", "TT", "FF")
RAILS    = ("VDD", "VSS")
SRAM     = "fakeram_256x128"
TILE     = "agg_tile"
MARGIN   = 1.25
WIDTH    = 78
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);$")

# Sign-off slack items and the sta.tsv rows of their endpoints
KINDS = {
    ("max", "setup"):        "setup",
    ("min", "hold"):         "hold",
    ("max", "output setup"): "output_setup",
    ("min", "output hold"):  "output_hold",
}

NUMBER = r"-?\d+(?:\.\d*)?(?:e-?\d+)?"


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def show(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def read(path):
    if not Path(path).is_file():
        fail(f"{show(path)} is missing")
    return Path(path).read_text()


def close(a, b, relative=5e-4, absolute=1e-6):
    return abs(a - b) <= relative * max(abs(a), abs(b)) + absolute


def ps(ns):
    return f"{ns * 1000:.1f}"


def mark(text, estimate):
    return f"{text} (est.)" if estimate else text


def literal(name):
    return f"``{name}``"


def on_sram(srams, *pins):
    return any("/" in pin and pin.rsplit("/", 1)[0] in srams for pin in pins)


# ----------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------
class Document:
    def __init__(self):
        self.lines = []

    def add(self, *lines):
        self.lines += lines

    def title(self, text):
        rule = "=" * (len(text) + 2)
        self.add(rule, f" {text}", rule, "")

    def section(self, text, underline):
        self.add(text, underline * len(text), "")

    def paragraph(self, text):
        self.add(*textwrap.wrap(text, WIDTH, break_long_words=False, break_on_hyphens=False), "")

    # Simple table; a cell may hold several lines, except in the first
    # column, where a blank marks a continuation line
    def table(self, headings, rows):
        cells = [[str(cell).split("\n") for cell in row] for row in [headings] + rows]
        for row in cells:
            if len(row) != len(headings) or len(row[0]) != 1 or not row[0][0]:
                fail(f"internal: table row {row} does not fit {headings}")
        widths = [max(len(line) for row in cells for line in row[column]) for column in range(len(headings))]
        rule = " ".join("=" * width for width in widths)

        def lines_of(row):
            depth = max(len(cell) for cell in row)
            for index in range(depth):
                parts = [cell[index] if index < len(cell) else "" for cell in row]
                yield " ".join(part.ljust(width) for part, width in zip(parts, widths)).rstrip()

        self.add(rule, *lines_of(cells[0]), rule)
        for row in cells[1:]:
            self.add(*lines_of(row))
        self.add(rule, "")

    def text(self):
        return "\n".join(self.lines).rstrip("\n") + "\n"


# ----------------------------------------------------------------------
# Sign-off results
# ----------------------------------------------------------------------
class Signoff:
    def __init__(self, level, folder):
        self.level = level
        self.folder = folder
        self.path = folder / "report.json"
        try:
            self.data = json.loads(read(self.path))
        except json.JSONDecodeError as error:
            fail(f"{show(self.path)} cannot be read: {error}")
        if self.data.get("name") != level:
            fail(f"{show(self.path)} is the sign-off of {self.data.get('name')!r}, not {level}")
        if not isinstance(self.data.get("checks"), dict) or not isinstance(self.data.get("figures"), dict):
            fail(f"{show(self.path)} has no checks or figures")

    def check(self, name):
        if name not in self.data["checks"]:
            left_out = " (the run left it out)" if name in self.data.get("not_run", []) else ""
            fail(f"{show(self.path)}: no check {name}{left_out}")
        return self.data["checks"][name]

    def status(self, name):
        return self.check(name).get("status") or fail(f"{show(self.path)}: check {name} has no status")

    def items(self, check, pattern):
        return [item for item in self.check(check).get("items", []) if re.fullmatch(pattern, item.get("name", ""))]

    def item(self, check, name):
        for item in self.check(check).get("items", []):
            if item.get("name") == name:
                return item
        fail(f"{show(self.path)}: check {check} has no item {name}")

    def parse(self, check, name, pattern):
        item = self.item(check, name)
        found = re.fullmatch(pattern, item.get("text", ""))
        if found is None:
            fail(f"{show(self.path)}: item {check} {name} reads {item.get('text')!r}, which is not understood")
        return item, found

    def figure(self, name, required=True):
        value = self.data["figures"].get(name)
        if isinstance(value, (int, float)):
            return float(value)
        if required:
            fail(f"{show(self.path)}: no figure {name}")
        return None

    def notes(self, check):
        return self.check(check).get("notes", [])


# sta.tsv of one mode and corner: the worst path to every endpoint, the
# ports and the macro instances
class Endpoints:
    def __init__(self, path):
        self.path = path
        self.paths = {kind: [] for kind in KINDS.values()}
        self.srams = set()
        self.tiles = set()
        self.ports = {}
        references = []
        if not path.is_file():
            fail(f"{show(path)} is missing")
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack":
                    kind = KINDS.get(tuple(fields[1:3])) if len(fields) == 7 else None
                    if kind is None:
                        continue
                    try:
                        slack = float(fields[4])
                    except ValueError:
                        fail(f"{show(path)} line {number}: slack {fields[4]!r} is not a number")
                    self.paths[kind].append((slack, fields[6], fields[5]))
                elif fields[0] == "cell" and len(fields) > 3 and fields[1] == SRAM:
                    self.srams.update(fields[3:])
                elif fields[0] == "cell" and len(fields) > 3 and fields[1] == TILE:
                    self.tiles.update(fields[3:])
                elif fields[0] == "port" and len(fields) > 2:
                    self.ports[fields[1]] = fields[2]
                elif fields[0] == "reference" and len(fields) > 2:
                    references.append(fields[2])
        # A port budget counted from an SRAM clock pin rests on its view
        self.reference_sram = on_sram(self.srams, *references)
        for kind, paths in self.paths.items():
            if not paths:
                fail(f"{show(path)} holds no {kind.replace('_', ' ')} endpoint")

    def sram(self, path):
        port = "/" not in path[1] or "/" not in path[2]
        return on_sram(self.srams, path[1], path[2]) or (port and self.reference_sram)

    def summary(self, kind, select=None):
        paths = [path for path in self.paths[kind] if select is None or select(path)]
        missing = [path for path in paths if path[0] < 0]
        return {
            "count": len(paths),
            "worst": min(paths) if paths else None,
            "missing": len(missing),
            "tns": sum(path[0] for path in missing),
            "worst_sram": bool(paths) and self.sram(min(paths)),
            "tns_sram": any(self.sram(path) for path in missing),
            "sram": any(self.sram(path) for path in paths),
        }


# ----------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------
SLACK_TEXT = (rf"({NUMBER}) ns \(at least 0\), (.+?) to (.+?)"
              rf"(?:; (\d+) of (\d+) endpoints miss, by ({NUMBER}) ns in all)?")


class Level:
    def __init__(self, name, run, commit, build, checks):
        self.name = name
        self.run = run
        self.commit = commit
        self.folder = build / "signoff" / name
        self.checks = checks
        self.worst = {}
        self.macro_clocks = set()
        self.signoff = Signoff(name, self.folder)
        self.endpoints = {(mode, corner): Endpoints(self.folder / "timing" / mode / corner / "sta.tsv")
                          for mode in MODES for corner in CORNERS}
        self.srams = set().union(*(endpoints.srams for endpoints in self.endpoints.values()))
        self.tiles = set().union(*(endpoints.tiles for endpoints in self.endpoints.values()))
        self.ports = self.endpoints["func", "SS"].ports
        if not self.ports:
            fail(f"{show(self.folder / 'timing/func/SS/sta.tsv')} lists no port")
        self.slack = {}
        for mode, corner in self.endpoints:
            for kind in KINDS.values():
                self.slack[mode, corner, kind] = self.read_slack(mode, corner, kind)

    def source(self):
        return f"run {self.run} (commit {self.commit})"

    # Item and sta.tsv must agree, so that both come from one run
    def read_slack(self, mode, corner, kind):
        name = f"{kind}/{mode}/{corner}"
        item, found = self.signoff.parse("slack", name, SLACK_TEXT)
        summary = self.endpoints[mode, corner].summary(kind)
        table = show(self.folder / "timing" / mode / corner / "sta.tsv")
        worst = float(found.group(1))
        if not close(worst, summary["worst"][0], 1e-4):
            fail(f"{show(self.signoff.path)}: item slack {name} gives {worst} ns, {table} {summary['worst'][0]} ns")
        if found.group(4) is not None:
            counted = (int(found.group(4)), int(found.group(5)), float(found.group(6)))
            if counted[:2] != (summary["missing"], summary["count"]) or not close(counted[2], -summary["tns"]):
                fail(f"{show(self.signoff.path)}: item slack {name} counts {counted[0]} of {counted[1]} endpoints "
                     f"missing by {counted[2]} ns, {table} {summary['missing']} of {summary['count']} "
                     f"by {-summary['tns']:.5f} ns")
        elif summary["missing"]:
            fail(f"{show(self.signoff.path)}: item slack {name} counts no endpoint missing, "
                 f"{table} {summary['missing']}")
        summary["status"] = item.get("status", "")
        summary["path"] = (found.group(2), found.group(3))
        return summary


# ----------------------------------------------------------------------
# Port budgets as configured
# ----------------------------------------------------------------------
def port_entries(level):
    entries = []

    def load(path, chain):
        if path in chain:
            fail(f"{show(path)} includes itself")
        try:
            data = tomllib.loads(read(path))
        except tomllib.TOMLDecodeError as error:
            fail(f"{show(path)} cannot be read: {error}")
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            load(ROOT / include, chain + [path])
        for entry in data.get("timing", {}).get("port", []):
            names = entry.get("name")
            names = [names] if isinstance(names, str) else names
            if not names:
                fail(f"{show(path)}: a [[timing.port]] entry names no port")
            entries.append(dict(entry, name=names, file=show(path)))

    load(ROOT / "signoff" / f"{level}.toml", [])
    budgets = [entry for entry in entries if "input_ns" in entry or "output_ns" in entry]
    if not budgets:
        fail(f"signoff/{level}.toml gives no port budget in [[timing.port]]")
    for entry in budgets:
        for key in ("input_ns", "output_ns"):
            value = entry.get(key)
            if value is not None and (len(value) != 2 or not all(isinstance(v, (int, float)) for v in value)):
                fail(f"{entry['file']}: {key} of {entry['name']} is {value!r}, not a minimum and a maximum")
    return budgets, [entry for entry in entries if "driver" in entry or "load_ff" in entry]


def macro_power(level):
    found = {}

    def load(path):
        data = tomllib.loads(read(path))
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            load(ROOT / include)
        for cell, value in data.get("power", {}).get("macro_mw", {}).items():
            found[cell] = (value, show(path))

    load(ROOT / "signoff" / f"{level}.toml")
    return found


# ----------------------------------------------------------------------
# Outputs of the project's checks
# ----------------------------------------------------------------------
def read_clock_trees(path):
    lines = read(path).splitlines()
    if not lines or not re.fullmatch(r"clock\s+corner\s+sinks\s+min_ps\s+mean_ps\s+max_ps\s+skew_ps", lines[0]):
        fail(f"{show(path)}: first line {lines[:1]} is not the register table's heading")
    registers = []
    macros = []
    section = registers
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        if re.fullmatch(r"clock\s+corner\s+latency_ps\s+macro clock pin", line):
            section = macros
            continue
        if section is registers:
            found = re.fullmatch(rf"(\S+)\s+(\S+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", line)
            empty = re.fullmatch(r"(\S+)\s+-\s+0\s+\(no register reached, or clock not propagated\)", line)
            if found:
                registers.append((found.group(1), found.group(2), int(found.group(3)),
                                  *map(float, found.group(4, 5, 6, 7))))
            elif empty:
                registers.append((empty.group(1), None, 0, None, None, None, None))
            else:
                fail(f"{show(path)} line {number} is not understood: {line!r}")
        else:
            found = re.fullmatch(rf"(\S+)\s+(\S+)\s+({NUMBER})\s+(\S+)", line)
            if not found:
                fail(f"{show(path)} line {number} is not understood: {line!r}")
            macros.append((found.group(1), found.group(2), float(found.group(3)), found.group(4)))
    if not registers:
        fail(f"{show(path)} lists no clock")
    return registers, macros


def read_ir_total(path):
    lines = read(path).splitlines()
    patterns = {
        "title":   rf"static IR drop of each tile instance at ({NUMBER}) times the simulated power, "
                   rf"against ({NUMBER})% per rail",
        "cluster": r"\s+cluster\s+(.+), its drop at the tile's supply node",
        "tile":    r"\s+tile\s+(.+), its own worst drop \((\S+) on VDD, (\S+) on VSS\)",
        "m6":      rf"\s+M6\s+(.+), between the instance's own M7 taps at ({NUMBER}) mW a tile",
    }
    found = {}
    rows = []
    row = re.compile(rf"\s+(\S+)\s+(\S+)\s+(VDD|VSS)" + rf"\s+({NUMBER})%" * 6)
    for line in lines:
        for key, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match and key not in found:
                found[key] = match
                break
        else:
            match = row.fullmatch(line)
            if match:
                rows.append((match.group(1), match.group(2), match.group(3), *map(float, match.group(*range(4, 10)))))
    for key in patterns:
        if key not in found:
            fail(f"{show(path)} has no {key} line")
    return found, rows


def read_m6_drop(path):
    lines = read(path).splitlines()
    found = {}
    rows = {}
    patterns = {
        "power":   rf"\s+tile power\s+({NUMBER}) mW\s+(.*)",
        "terms":   rf"three terms at the simulated power, against ({NUMBER})% per rail "
                   rf"\(({NUMBER})% at ({NUMBER}) times the power\)",
        "cluster": r"\s+cluster (\S.*)",
        "tile":    r"\s+tile    (\S.*)",
        "limits":  r"\s+limits" + rf"\s+({NUMBER})%" * 5 + r"\s+(.+)",
    }
    row = re.compile(r"\s+(VDD|VSS)" + rf"\s+({NUMBER})%" * 5 + r"\s+(.+)")
    verdicts = []
    for line in lines:
        match = row.fullmatch(line)
        if match and "terms" in found:
            rows[match.group(1)] = (*map(float, match.group(2, 3, 4, 5, 6)), match.group(7))
            continue
        verdict = re.fullmatch(r"(PASS|FAIL)\s+(.+)", line)
        if verdict:
            verdicts.append(verdict.groups())
            continue
        for key, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match and key not in found and (key not in ("cluster", "tile") or "terms" in found):
                found[key] = match
                break
    for key in patterns:
        if key not in found:
            fail(f"{show(path)} has no {key} line")
    for rail in RAILS:
        if rail not in rows:
            fail(f"{show(path)} has no three-term row for {rail}")
    if not verdicts:
        fail(f"{show(path)} ends without PASS or FAIL, so the check did not finish")
    return found, rows, verdicts


def read_worst(path):
    lines = read(path).splitlines()
    tables = {}
    index = 0
    while index < len(lines):
        heading = re.fullmatch(r"(VDD|VSS), the (\d+) worst instances:", lines[index])
        if not heading:
            if lines[index].strip():
                fail(f"{show(path)} line {index + 1} is not understood: {lines[index]!r}")
            index += 1
            continue
        rail, count = heading.group(1), int(heading.group(2))
        block = []
        index += 2
        while index < len(lines) and lines[index].strip():
            block.append(lines[index])
            index += 1
        rule = block[0] if block else ""
        if len(block) != count + 4 or not re.fullmatch(r"=+( =+)+", rule) or block[2] != rule or block[-1] != rule:
            fail(f"{show(path)}: the {rail} table does not hold {count} rows between its rules")
        rows = []
        for line in block[3:-1]:
            fields = line.split()
            try:
                rows.append((int(fields[0]), fields[1].strip("`"), fields[2].strip("`"), float(fields[6])))
            except (ValueError, IndexError):
                fail(f"{show(path)}: {rail} row {line!r} is not understood")
        tables[rail] = (block, rows)
    for rail in RAILS:
        if rail not in tables:
            fail(f"{show(path)} has no table for {rail}")
    return tables


# Worst path of a report_checks report: slack in ps, start, end, and
# whether an SRAM pin lies on it
def read_paths(path):
    text = read(path)
    paths = []
    for block in re.split(r"(?m)^(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.match(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"(?m)^Endpoint: (\S+)", block)
        slack = re.search(rf"(?m)^\s*({NUMBER})\s+slack \((?:MET|VIOLATED)\)", block)
        if not end or not slack:
            fail(f"{show(path)}: the path from {start} has no endpoint or slack")
        paths.append((float(slack.group(1)), start, end.group(1), f"({SRAM})" in block))
    if not paths:
        fail(f"{show(path)} holds no path")
    return min(paths)


def flat_settings():
    script = read(ROOT / "checks" / "flat_timing.tcl")
    values = {}
    for name in ("corners", "modes"):
        found = re.search(rf"(?m)^set {name}\s+\{{([^}}]*)\}}", script)
        if not found or not found.group(1).split():
            fail(f"checks/flat_timing.tcl sets no {name}")
        values[name] = found.group(1).split()
    return values["corners"], values["modes"]


def netlist_lines(path):
    return [line for line in read(path).split("\n") if not PHYSICAL.match(line)]


# ----------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------
def timing_section(document, level, number):
    document.section(f"{number}.1 Setup and hold", "-")
    document.paragraph(
        f"Setup and hold of {level.source()} are listed below for every mode and corner, from the sign-off's "
        "slack items and its sta.tsv tables, in ps. An endpoint is missing when its slack is negative, and TNS "
        "is the sum over the missing endpoints. Output ports are counted in section "
        f"{number}.2.")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for kind in ("setup", "hold"):
                summary = level.slack[mode, corner, kind]
                row += [mark(ps(summary["worst"][0]), summary["worst_sram"]),
                        mark(ps(summary["tns"]), summary["tns_sram"]),
                        mark(f"{summary['missing']} of {summary['count']}", summary["tns_sram"])]
            rows.append(row)
    document.table(["Mode", "Corner", "Setup WNS", "Setup TNS", "Setup missing",
                    "Hold WNS", "Hold TNS", "Hold missing"], rows)

    document.paragraph(f"The worst path of each check in the functional mode of {level.source()} is listed "
                       "below, as the sign-off's items name it.")
    rows = []
    for kind in ("setup", "hold"):
        for corner in CORNERS:
            summary = level.slack["func", corner, kind]
            start, end = summary["path"]
            rows.append([kind, corner, mark(ps(summary["worst"][0]), summary["worst_sram"]),
                         f"{literal(start)}\nto {literal(end)}"])
    document.table(["Check", "Corner", "Slack (ps)", "Path"], rows)

    if level.srams:
        document.paragraph(
            f"The endpoints of {level.source()} whose worst path starts or ends at a pin of an SRAM "
            f"({literal(SRAM)}) are listed below. The SRAM has a typical view only, which is used at every corner, "
            "so every figure in this table is an estimate.")
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                row = [mode, corner]
                endpoints = level.endpoints[mode, corner]
                for kind in ("setup", "hold"):
                    summary = endpoints.summary(kind, endpoints.sram)
                    if summary["worst"] is None:
                        fail(f"{show(endpoints.path)}: no {kind} path reaches an SRAM pin")
                    row += [f"{summary['count']}", mark(ps(summary["worst"][0]), True),
                            mark(f"{summary['missing']}", True)]
                rows.append(row)
        document.table(["Mode", "Corner", "Setup endpoints", "Setup WNS", "Setup missing",
                        "Hold endpoints", "Hold WNS", "Hold missing"], rows)

    # Port budgets
    document.section(f"{number}.2 Port budgets", "-")
    budgets, drivers = port_entries(level.name)
    document.paragraph(
        f"The port budgets of {level.name} are configured as listed below. Each gives the time outside the "
        "level as the least and the most input and output delay, in ps, counted from the mean clock arrival "
        "at the registers.")
    rows = []
    for entry in budgets:
        delays = []
        for key in ("input_ns", "output_ns"):
            value = entry.get(key)
            delays.append(f"{value[0] * 1000:g} / {value[1] * 1000:g}" if value else "not set")
        rows.append([", ".join(entry.get("modes", MODES)), *delays, entry["file"], wrap_names(entry["name"])])
    document.table(["Modes", "Input (ps)", "Output (ps)", "Configured in", "Ports"], rows)
    for entry in drivers:
        parts = []
        if "driver" in entry:
            parts.append(f"driven by {literal(entry['driver'])}")
        if "load_ff" in entry:
            parts.append(f"loaded with {entry['load_ff']:g} fF")
        names = ", ".join(literal(name) for name in entry["name"])
        document.paragraph(f"The ports matching {names} are {' and '.join(parts)} ({entry['file']}).")

    document.paragraph(
        f"The worst slack at the ports of each budget in {level.source()} is listed below in ps, over the "
        "three corners, with the corner in parentheses. An input figure is the worst of the endpoints whose "
        "worst path starts at a port of the row, since sta.tsv keeps one path for each endpoint. An output "
        "figure is the worst of the sign-off's output endpoints at those ports. A port belongs to the first "
        "entry that names it.")
    rows = []
    for mode in MODES:
        taken = set()
        for entry in budgets:
            if mode not in entry.get("modes", MODES):
                continue
            group = {port for port in level.ports if port not in taken
                     and any(fnmatch.fnmatchcase(port, name) for name in entry["name"])}
            taken |= group
            row = [mode, str(len(group))]
            for kind, side in (("setup", 1), ("hold", 1), ("output_setup", 2), ("output_hold", 2)):
                worst = None
                for corner in CORNERS:
                    endpoints = level.endpoints[mode, corner]
                    summary = endpoints.summary(kind, lambda path: path[side] in group)
                    if summary["worst"] is not None and (worst is None or summary["worst"][0] < worst[0]):
                        worst = (summary["worst"][0], corner, summary["sram"])
                row.append("none" if worst is None else mark(f"{ps(worst[0])} ({worst[1]})", worst[2]))
            rows.append(row + [wrap_names(entry["name"])])
    document.table(["Mode", "Count", "Input setup", "Input hold", "Output setup", "Output hold", "Ports"], rows)

    document.paragraph(f"The sign-off's output slack items of {level.source()} are listed below, in ps.")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for kind in ("output_setup", "output_hold"):
                summary = level.slack[mode, corner, kind]
                row += [mark(ps(summary["worst"][0]), summary["worst_sram"]),
                        mark(f"{summary['missing']} of {summary['count']}", summary["tns_sram"])]
            rows.append(row)
    document.table(["Mode", "Corner", "Output setup", "Missing", "Output hold", "Missing"], rows)

    clock_section(document, level, number)
    electrical_section(document, level, number)


def wrap_names(names):
    lines = []
    for name in names:
        text = literal(name)
        if lines and len(lines[-1]) + len(text) + 2 <= 40:
            lines[-1] += f", {text}"
        else:
            if lines:
                lines[-1] += ","
            lines.append(text)
    return "\n".join(lines)


def clock_section(document, level, number):
    signoff = level.signoff
    document.section(f"{number}.3 Clocks", "-")
    path = level.checks / "clock_trees" / f"{level.name}.txt"
    registers, macros = read_clock_trees(path)

    # The sign-off's mean arrival ties the file to the run's layout
    compared = 0
    rows = []
    for clock, corner, sinks, low, mean, high, skew in registers:
        if corner is None:
            if any(signoff.figure(f"clock_arrival_{clock}_func_{other}_ns", required=False) for other in CORNERS):
                fail(f"{show(path)}: {clock} reaches no register, but the sign-off of {level.name} gives its arrival")
            rows.append([clock, "all", "0", "none", "none", "none", "none", "not given"])
            continue
        figure = signoff.figure(f"clock_arrival_{clock}_func_{corner}_ns", required=False)
        if figure is not None:
            compared += 1
            if abs(figure * 1000 - mean) > 2.0:
                fail(f"{show(path)}: {clock} at {corner} has a mean latency of {mean} ps, the sign-off of "
                     f"{level.name} {figure * 1000:.1f} ps, so the file is not of that run's layout")
        rows.append([clock, corner, str(sinks), f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{skew:.1f}",
                     "not given" if figure is None else ps(figure)])
    if not compared:
        fail(f"{show(path)}: no clock has a mean arrival in the sign-off of {level.name} to compare with")
    document.paragraph(
        f"The clock latency from the clock pin to the registers of {level.source()} is listed below in ps, "
        f"as checks/clock_trees.tcl measured it on the final database and its parasitics ({show(path)}). "
        "Each register's latency is taken midway between its early and late arrival, and a clock that reaches "
        "no register reads none. The last column is the sign-off's mean arrival at the registers, which agrees "
        "within 2 ps.")
    document.table(["Clock", "Corner", "Registers", "Earliest", "Mean", "Latest", "Skew", "Sign-off mean"], rows)

    if macros:
        groups = {}
        for clock, corner, latency, pin in macros:
            instance = pin.rsplit("/", 1)[0]
            if instance in level.srams:
                kind = SRAM
            elif instance in level.tiles:
                kind = TILE
            else:
                fail(f"{show(path)}: {pin} is the clock pin of neither a tile nor an SRAM")
            groups.setdefault((clock, corner, kind), []).append(latency)
            level.macro_clocks.add((clock, kind))
        document.paragraph(
            f"The latency to the clock pins of the macros of {level.source()} is listed below in ps. The SRAM "
            "clock pins load their leaf nets by the SRAM's typical view, so their latencies are estimates.")
        rows = [[clock, corner, literal(kind), str(len(values)), mark(f"{min(values):.1f}", kind == SRAM),
                 mark(f"{max(values):.1f}", kind == SRAM)]
                for (clock, corner, kind), values in sorted(groups.items())]
        document.table(["Clock", "Corner", "Macro", "Pins", "Earliest", "Latest"], rows)

    latency = signoff.figure("clock_latency_ns")
    skew = signoff.figure("clock_skew_ns")
    document.paragraph(f"The sign-off gives {level.source()} a clock latency of {ps(latency)} ps and a clock "
                       f"skew of {ps(skew)} ps (its figures clock_latency_ns and clock_skew_ns).")

    pattern = (rf"({NUMBER}) ns \(at most ({NUMBER})\), (\S+) at ({NUMBER}), mean ({NUMBER}); "
               r"(\d+) of (\d+) port registers over")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            items = signoff.items("clocks", rf"port_skew/{mode}/{corner}/\S+")
            if not items:
                fail(f"{show(signoff.path)}: check clocks has no port_skew item for {mode} at {corner}")
            for item in items:
                found = re.fullmatch(pattern, item.get("text", ""))
                if not found:
                    fail(f"{show(signoff.path)}: item clocks {item['name']} reads {item.get('text')!r}, "
                         "which is not understood")
                clock = item["name"].rsplit("/", 1)[1]
                limit = round(float(found.group(2)) * 1000, 2)
                rows.append([mode, corner, clock, ps(float(found.group(1))), f"{limit:g}",
                             f"{found.group(6)} of {found.group(7)}", literal(found.group(3))])
    document.paragraph(
        f"The skew at the port registers of {level.source()} is listed below in ps: the register farthest "
        "from the mean arrival, against the sign-off's limit.")
    document.table(["Mode", "Corner", "Clock", "Skew", "Limit", "Over", "Register"], rows)

    items = signoff.items("clocks", r"slew/\w+/\w+")
    if not items:
        fail(f"{show(signoff.path)}: check clocks has no slew item")
    rows = []
    for item in items:
        found = re.fullmatch(rf"({NUMBER}) ps \(at most ({NUMBER})\), (\S+); (\d+) of (\d+) pins over",
                             item.get("text", ""))
        if not found:
            fail(f"{show(signoff.path)}: item clocks {item['name']} reads {item.get('text')!r}, "
                 "which is not understood")
        _, mode, corner = item["name"].split("/")
        rows.append([mode, corner, f"{float(found.group(1)):.1f}", f"{float(found.group(2)):g}",
                     f"{found.group(4)} of {found.group(5)}", literal(found.group(3))])
    document.paragraph(f"The worst slew at a clock pin of {level.source()} is listed below in ps.")
    document.table(["Mode", "Corner", "Slew", "Limit", "Over", "Pin"], rows)


def electrical_section(document, level, number):
    signoff = level.signoff
    document.section(f"{number}.4 Slew and capacitance", "-")
    pattern = rf"(\d+) pins over; worst (\S+) ({NUMBER}) (ns|ps|fF|pF) \(at most ({NUMBER})\).*"
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for check, unit in (("slew", "ps"), ("capacitance", "fF")):
                _, found = signoff.parse("electrical", f"{check}/{mode}/{corner}", pattern)
                scale = {("ns", "ps"): 1000.0, ("ps", "ps"): 1.0, ("fF", "fF"): 1.0, ("pF", "fF"): 1000.0}.get(
                    (found.group(4), unit))
                if scale is None:
                    fail(f"{show(signoff.path)}: item electrical {check}/{mode}/{corner} is in {found.group(4)}")
                sram = on_sram(level.srams, found.group(2))
                row += [mark(f"{float(found.group(3)) * scale:.1f}", sram), f"{float(found.group(5)) * scale:g}",
                        found.group(1), literal(found.group(2))]
            rows.append(row)
    document.paragraph(
        f"The worst slew (ps) and capacitance (fF) of {level.source()} are listed below, each against its "
        "limit, with the number of pins over the limit and the worst pin.")
    document.table(["Mode", "Corner", "Slew", "Limit", "Over", "Pin", "Load", "Limit", "Over", "Pin"], rows)
    item, found = signoff.parse("electrical", "port_buffers", r"(\d+) ports meet logic with no buffer or pad between.*")
    document.paragraph(f"In {level.source()}, {found.group(1)} ports meet logic with no buffer or pad between "
                       f"(sign-off item port_buffers, {item.get('status')}).")


def power_section(document, level, number, sram_mw, tile):
    signoff = level.signoff
    document.section(f"{number}.5 Power", "-")
    item, found = signoff.parse("power", "total", rf"({NUMBER}) mW on the run (\S+), mode (\S+), corner (\S+)")
    total = signoff.figure("power_mw")
    if not close(total, float(found.group(1)), 1e-3):
        fail(f"{show(signoff.path)}: item power total gives {found.group(1)} mW, figure power_mw {total}")
    estimate = bool(level.srams)
    parts = [("total", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
             ("leakage", "leakage_power_mw"), ("clock network", "clock_power_mw"),
             ("sequential cells", "sequential_power_mw"), ("combinational cells", "combinational_power_mw"),
             ("macros", "macro_power_mw")]
    rows = [[name, mark(f"{signoff.figure(key):.2f}", estimate)] for name, key in parts]
    text = (f"The power of {level.source()} on the workload {found.group(2)} in the mode {found.group(3)} at "
            f"{found.group(4)} is listed below, from the sign-off's power figures.")
    if estimate:
        text += (f" Each SRAM counts {sram_mw[0]:g} mW ([power] macro_mw in {sram_mw[1]}), so every figure is "
                 "an estimate.")
    document.paragraph(text)
    document.table(["Power", "mW"], rows)
    for note in signoff.notes("power"):
        counted = re.fullmatch(rf"each {TILE} counts with the ({NUMBER}) mW of its own run", note)
        if counted and level is not tile:
            counted = float(counted.group(1))
            tile_mw = tile.signoff.figure("power_mw")
            same = "the same as" if abs(tile_mw - counted) < 5e-4 else "against"
            document.paragraph(f"The sign-off of {level.name} counts each tile at {counted:.3f} mW, {same} "
                               f"the {tile_mw:.3f} mW of the tile of {tile.source()}.")


def ir_rows(level):
    rows = {}
    for rail in RAILS:
        pattern = rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+) \(({NUMBER}), ({NUMBER})\)"
        item, found = level.signoff.parse("ir", f"drop/{rail}", pattern)
        rows[rail] = {"pct": float(found.group(1)), "limit": float(found.group(2)), "mv": float(found.group(3)),
                      "at": found.group(4), "x": float(found.group(5)), "y": float(found.group(6)),
                      "status": item.get("status")}
    return rows


def ir_section(document, level, number, pictures, output):
    document.section(f"{number}.6 Static IR drop", "-")
    rows = ir_rows(level)
    estimate = bool(level.srams)
    document.paragraph(
        f"The static IR drop of {level.source()} on each rail is listed below, at the simulated power and at "
        f"{MARGIN} times it, against the limit that the sign-off applied." +
        (" The SRAM power is the 3.5 mW estimate, so the drops are estimates." if estimate else ""))
    table = []
    for rail in RAILS:
        row = rows[rail]
        table.append([rail, mark(f"{row['pct']:.3f}", estimate), mark(f"{row['mv']:.2f}", estimate),
                      mark(f"{row['pct'] * MARGIN:.3f}", estimate), f"{row['limit']:g}", row["status"],
                      literal(row["at"]), f"{row['x']:.2f}, {row['y']:.2f}"])
    document.table(["Rail", "Drop (%)", "Drop (mV)", f"At {MARGIN} times (%)", "Limit (%)", "Status",
                    "Worst instance", "At (um)"], table)
    if level.name != "agg_cluster":
        return

    # Maps and worst instances
    for rail in RAILS:
        picture = pictures.get(rail)
        if picture is None:
            document.paragraph(
                f"No map of {rail} is among the committed pictures. checks/ir_map.py draws it as "
                f"build/checks/ir_map/agg_cluster/{rail}.png.")
            continue
        relative = os.path.relpath(picture, output.parent)
        document.paragraph(f"The map of {rail} of {level.source()} is shown below.")
        caption = (f"Static IR drop on {rail} of {level.source()}, from blue (no drop) to red "
                   f"({rows[rail]['pct']:.3f}%, est.), with the tiles outlined in white and the worst load crossed.")
        document.add(f".. figure:: {relative}", f"   :alt: Static IR drop map of {rail}, {level.name}", "",
                     *textwrap.wrap(caption, WIDTH, initial_indent="   ", subsequent_indent="   ",
                                    break_long_words=False, break_on_hyphens=False), "")

    path = level.checks / "ir_map" / level.name / "worst.rst"
    tables = read_worst(path)
    for rail in RAILS:
        block, entries = tables[rail]
        item = rows[rail]
        for rank, instance, cell, drop in entries:
            if drop > item["pct"] + 6e-4 or (instance == item["at"] and abs(drop - item["pct"]) > 6e-4):
                fail(f"{show(path)}: {rail} gives {instance} {drop}%, the sign-off of {level.name} "
                     f"{item['pct']}% at {item['at']}, so the file is not of that run")
        level.worst[rail] = entries
        document.paragraph(
            f"The {len(entries)} worst instances on {rail} of {level.source()} are listed below, from "
            f"checks/ir_map.py ({show(path)}). Physical cells are left out, and every drop is an estimate.")
        document.add(*block, "")


def flat_section(document, levels, number):
    tile, cluster = levels
    corners, modes = flat_settings()
    work = cluster.checks / "flat_timing"
    document.section(f"{number}.1 Flat timing", "-")

    # The netlists that flat timing copied must be the sign-off's own
    copies = {}
    for level in levels:
        copy = work / f"{level.name}.v"
        if netlist_lines(copy) != netlist_lines(level.folder / "layout" / "final.v"):
            fail(f"{show(copy)} is not the netlist of the sign-off of {level.name} ({show(level.folder)}), "
                 f"so flat timing did not run on {level.run}")
        copies[level.name] = copy.stat().st_mtime

    sessions = []
    crossings = []
    for corner in corners:
        for mode in modes:
            log = work / f"{corner}.{mode}.log"
            text = read(log)
            if log.stat().st_mtime < max(copies.values()):
                fail(f"{show(log)} is older than the netlists that flat timing copied, so it is of an earlier run")
            error = re.search(r"(?m)^error (.*)$", text)
            if error:
                fail(f"{show(log)}: the session ended with an error: {error.group(1)}")
            if not re.search(rf"(?m)^done {corner} {mode}$", text):
                fail(f"{show(log)} does not end its session, so its results are incomplete")
            slack = re.findall(rf"(?m)^slack {corner} {mode} ({NUMBER}) ({NUMBER})$", text)
            if len(slack) != 1:
                fail(f"{show(log)}: {len(slack)} slack lines for {corner} {mode}, expected one")
            setup, hold = map(float, slack[0])
            worst = {}
            for check, value in (("max", setup), ("min", hold)):
                report = work / f"{corner}.{mode}.{check}.rpt"
                path = read_paths(report)
                if abs(path[0] - value) > 0.051:
                    fail(f"{show(report)}: worst slack {path[0]} ps, the log {value} ps, so they are of "
                         "different sessions")
                worst[check] = path
            sessions.append((corner, mode, setup, hold, worst))
            if re.search(rf"(?m)^skew {corner} {mode} \S+ none$", text):
                crossings.append((corner, mode, None))
            for line in re.findall(rf"(?m)^skew {corner} {mode} (\S+ \S+ \S+ \d+ \S+ \S+ \S+)$", text):
                check, crossing, clock, count, low, high, slack = line.split()
                try:
                    crossings.append((corner, mode, (check, crossing, clock, int(count), float(low), float(high),
                                                     float(slack))))
                except ValueError:
                    fail(f"{show(log)}: skew line {line!r} has no skew, so the cluster clocks were ideal")

    document.paragraph(
        f"checks/flat_timing.tcl times the cluster of {cluster.source()} with the netlist of the tile of "
        f"{tile.source()} in each tile instance, on both sign-off netlists and parasitics, with the clocks "
        f"propagated at both levels. The worst slack of each session is listed below in ps. The SRAM is read "
        f"by its typical view at every corner, so a path through an SRAM pin is an estimate.")
    rows = []
    for corner, mode, setup, hold, worst in sessions:
        row = [corner, mode]
        for check, value in (("max", setup), ("min", hold)):
            path = worst[check]
            row += [mark(f"{value:.1f}", path[3]), f"{literal(path[1])}\nto {literal(path[2])}"]
        rows.append(row)
    document.table(["Corner", "Mode", "Setup", "Worst setup path", "Hold", "Worst hold path"], rows)

    # An SRAM is a spine register on the clock that reaches its pin
    sram_clocks = {clock for clock, kind in cluster.macro_clocks if kind == SRAM}
    rows = []
    for corner, mode, values in crossings:
        if values is None:
            rows.append([corner, mode, "both", "none", "all", "0", "none", "none", "none"])
            continue
        check, crossing, clock, count, low, high, slack = values
        estimate = "spine" in crossing and clock in sram_clocks
        rows.append([corner, mode, "setup" if check == "max" else "hold", crossing, clock, str(count),
                     mark(f"{low:.1f}", estimate), mark(f"{high:.1f}", estimate), mark(f"{slack:.1f}", estimate)])
    document.paragraph(
        "The register paths that cross a tile pin are listed below by direction, with the range of skew (the "
        "capture clock's late arrival less the launch clock's) over their worst paths and the worst slack, in "
        "ps. The spine registers on the SRAM's clock include the SRAMs, so those rows are estimates.")
    document.table(["Corner", "Mode", "Check", "Crossing", "Clock", "Paths", "Skew min", "Skew max", "Worst"],
                   rows)

    negative = sum(value < 0 for _, _, setup, hold, _ in sessions for value in (setup, hold))
    unseen = sum(values is None for _, _, values in crossings)
    if negative or unseen:
        reasons = [f"{negative} of the {2 * len(sessions)} worst slacks above are negative"] if negative else []
        reasons += [f"{unseen} sessions saw no register path across a tile pin"] if unseen else []
        document.paragraph(f"Flat timing fails, since {' and '.join(reasons)}.")
    else:
        document.paragraph("Flat timing passes, with no negative slack in any session.")


def ir_total_section(document, levels, number, m6_drop):
    tile, cluster = levels
    document.section(f"{number}.2 Static IR drop at each tile instance", "-")
    tile_rows = ir_rows(tile)
    cluster_rows = ir_rows(cluster)

    # Three terms against the limit at the simulated power
    path = m6_drop
    found, rows, verdicts = read_m6_drop(path)
    for key, level in (("cluster", cluster), ("tile", tile)):
        if Path(found[key].group(1)).resolve() != level.folder.resolve():
            fail(f"{show(path)} read {found[key].group(1)}, not the sign-off of {level.name} ({show(level.folder)})")
    for rail in RAILS:
        for index, (name, level_rows) in enumerate((("cluster", cluster_rows), ("tile", tile_rows))):
            if abs(rows[rail][index] - level_rows[rail]["pct"]) > 6e-4:
                fail(f"{show(path)}: {rail} {name} term {rows[rail][index]}%, the sign-off "
                     f"{level_rows[rail]['pct']}%, so the file is not of these runs")
    limit, total_limit, margin = map(float, found["terms"].groups())
    document.paragraph(
        f"At every tile instance the drops of the two levels add, and so does the drop along the tile's M6 "
        f"straps between two of the cluster's M7 taps, which neither level's analysis sees (Oriel-AGG "
        f"specification, section 9.1). checks/tile_m6_drop.py adds the worst of each term on each rail, "
        f"against {limit:g}% at the simulated power ({total_limit:g}% at {margin:g} times it). Its M6 term "
        f"takes each tile at {float(found['power'].group(1)):.2f} mW ({found['power'].group(2)}). The "
        f"terms, in %, are listed below for the cluster of {cluster.source()} and the tile of "
        f"{tile.source()}, from {show(path)}. The cluster term rests on the SRAM's 3.5 mW, so it and the "
        "totals are estimates.")
    table = []
    for rail in RAILS:
        cluster_term, tile_term, m6, total, scaled, points = rows[rail]
        table.append([rail, mark(f"{cluster_term:.3f}", True), f"{tile_term:.3f}", f"{m6:.3f}",
                      mark(f"{total:.3f}", True), mark(f"{scaled:.3f}", True),
                      ", ".join(literal(point.strip()) for point in points.split(","))])
    limits = found["limits"].groups()
    table.append(["limits", f"{float(limits[0]):.3f}", f"{float(limits[1]):.3f}", f"{float(limits[2]):.3f}",
                  f"{float(limits[3]):.3f}", f"{float(limits[4]):.3f}", "the levels' limits and the M6 term"])
    document.table(["Rail", "Cluster", "Tile", "M6", "Total", f"At {margin:g} times", "Worst points"], table)
    document.paragraph("checks/tile_m6_drop.py ends with " + " and ".join(
        f"{verdict} ({text.rstrip('.')})" for verdict, text in verdicts) + ".")

    # Each instance at 1.25 times the power
    path = cluster.checks / "ir_total" / "ir_total.txt"
    found, entries = read_ir_total(path)
    for key, level in (("cluster", cluster), ("tile", tile)):
        if Path(found[key].group(1)).resolve() != level.folder.resolve():
            fail(f"{show(path)} read {found[key].group(1)}, not the sign-off of {level.name} ({show(level.folder)})")
    expected = {(name, rail) for name in cluster.tiles for rail in RAILS}
    listed = {(entry[0], entry[2]) for entry in entries}
    if listed != expected or len(entries) != len(expected):
        fail(f"{show(path)} lists {sorted(listed)}, not each rail of the tile instances {sorted(cluster.tiles)}")
    for name, orient, rail, cluster_term, m6, tile_term, total, scaled, margin_left in entries:
        if abs(tile_term - tile_rows[rail]["pct"]) > 6e-4:
            fail(f"{show(path)}: {name} {rail} takes the tile at {tile_term}%, the sign-off of {tile.name} at "
                 f"{tile_rows[rail]['pct']}%, so the file is not of {tile.run}")
        worst = cluster_rows[rail]
        if cluster_term > worst["pct"] + 6e-4 or (name == worst["at"] and abs(cluster_term - worst["pct"]) > 6e-4):
            fail(f"{show(path)}: {name} {rail} takes the cluster at {cluster_term}%, the sign-off of "
                 f"{cluster.name} {worst['pct']}% at {worst['at']}, so the file is not of {cluster.run}")
        for rank, instance, cell, drop in cluster.worst.get(rail, []):
            if instance == name and abs(drop - cluster_term) > 6e-4:
                fail(f"{show(path)}: {name} {rail} {cluster_term}%, the worst instances {drop}%")
    factor, limit = map(float, found["title"].groups())
    document.paragraph(
        f"checks/ir_total.py adds, at each tile instance and on each rail, the cluster's drop at that "
        f"instance, the M6 term at its own taps and the tile's own worst drop, and scales the sum to "
        f"{factor:g} times the power against {limit:g}%. Its figures for the cluster of {cluster.source()} "
        f"and the tile of {tile.source()} are listed below in %, from {show(path)}. Every total includes the "
        "cluster term, so it is an estimate.")
    table = [[name, orient, rail, mark(f"{cluster_term:.3f}", True), f"{m6:.3f}", f"{tile_term:.3f}",
              mark(f"{total:.3f}", True), mark(f"{scaled:.3f}", True), mark(f"{margin_left:.3f}", True)]
             for name, orient, rail, cluster_term, m6, tile_term, total, scaled, margin_left in entries]
    document.table(["Instance", "Orientation", "Rail", "Cluster", "M6", "Tile", "Total", f"At {factor:g} times",
                    "Margin"], table)
    worst = max(entries, key=lambda entry: entry[7])
    verdict = "meets" if worst[7] <= limit else "misses"
    document.paragraph(
        f"The worst instance is {literal(worst[0])} on {worst[2]} at {worst[7]:.3f}% (est.), which {verdict} "
        f"the limit of {limit:g}% per rail at {factor:g} times the power.")


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------
def pairs(values, what, keys, pattern):
    found = {}
    for value in values or []:
        key, _, text = value.partition("=")
        if key not in keys or not text:
            fail(f"--{what} {value!r} is not {'|'.join(keys)}=VALUE")
        if key in found:
            fail(f"--{what} gives {key} twice")
        if pattern and not re.fullmatch(pattern, text):
            fail(f"--{what} {value!r}: {text!r} is not a {what}")
        found[key] = text
    return found


def git_commit(commit):
    try:
        result = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}"], cwd=ROOT,
                                capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"git cannot check commit {commit}: {error}")
    if result.returncode != 0:
        fail(f"commit {commit} is not in the repository")


def main():
    parser = argparse.ArgumentParser(description="IR and timing report of both levels")
    parser.add_argument("--run", action="append", metavar="LEVEL=RUN", help="run of each level, such as r23")
    parser.add_argument("--commit", action="append", metavar="LEVEL=COMMIT", help="commit of each level's run")
    parser.add_argument("--ir-picture", action="append", metavar="RAIL=PNG",
                        help="committed IR map of the cluster under runs/pictures, named with the cluster's run")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="folder of the sign-off results")
    parser.add_argument("--checks", type=Path, help="folder of the project's check outputs, default BUILD/checks")
    parser.add_argument("--m6-drop", type=Path,
                        help="output of checks/tile_m6_drop.py, default CHECKS/tile_m6_drop/tile_m6_drop.txt")
    parser.add_argument("--output", type=Path, default=ROOT / "doc" / "signoff_report.rst")
    args = parser.parse_args()

    runs = pairs(args.run, "run", LEVELS, r"r\d+")
    commits = pairs(args.commit, "commit", LEVELS, r"[0-9a-f]{7,40}")
    for level in LEVELS:
        if level not in runs or level not in commits:
            fail(f"the run and commit of {level} must be given (--run {level}=RUN --commit {level}=COMMIT)")
        git_commit(commits[level])
    checks = args.checks or args.build / "checks"
    m6_drop = args.m6_drop or checks / "tile_m6_drop" / "tile_m6_drop.txt"

    pictures = {}
    for rail, value in pairs(args.ir_picture, "ir-picture", RAILS, None).items():
        picture = Path(value).resolve()
        if not picture.is_file():
            fail(f"picture {value} is missing")
        if picture.read_bytes()[:8] != b"\x89PNG\r\n\x1a\n":
            fail(f"picture {value} is not a PNG file")
        if not picture.is_relative_to(ROOT / "runs" / "pictures"):
            fail(f"picture {value} is not under runs/pictures")
        if not re.search(rf"(?<![0-9a-z]){runs['agg_cluster']}(?![0-9])", picture.name):
            fail(f"picture {value} does not name run {runs['agg_cluster']} of agg_cluster in its file name")
        pictures[rail] = picture

    levels = [Level(name, runs[name], commits[name], args.build, checks) for name in LEVELS]
    tile, cluster = levels
    macro_mw = macro_power("agg_cluster")
    if SRAM not in macro_mw:
        fail(f"signoff/agg_cluster.toml and its includes give no [power] macro_mw for {SRAM}")

    # ------------------------------------------------------------------
    # Design and runs
    # ------------------------------------------------------------------
    document = Document()
    output = Path(os.path.abspath(args.output))
    command = shlex.join(["python3", "flow/lib/signoff_report.py", *sys.argv[1:]])
    document.add(".. " + "=" * 70,
                 f".. {output.name:<18} Oriel-AGG IR and timing report",
                 ".. " + "=" * 70, "")
    document.add(".. This file is generated by flow/lib/signoff_report.py from the sign-off",
                 "   results and the project's checks, and is written again rather than edited.",
                 "   It was written by:", "")
    for line in textwrap.wrap(command, 72, break_long_words=False, break_on_hyphens=False):
        document.add(f"     {line}")
    document.add("")
    document.title("Oriel-AGG IR and timing report")

    document.section("1. Design", "=")
    periods = {clock: tile.signoff.figure(f"period_{clock}_ns") for clock in ("core_clk", "fabric_clk")}
    document.paragraph(
        f"Oriel-AGG is an eight-tile sparse neighbor aggregation cluster in ASAP7. {literal(TILE)} is hardened "
        f"once and placed eight times in {literal('agg_cluster')}, which also holds eight {literal(SRAM)} spill "
        f"SRAMs and the shared logic. Its sign-off times {literal('core_clk')} at {periods['core_clk'] * 1000:g} ps "
        f"and {literal('fabric_clk')} at {periods['fabric_clk'] * 1000:g} ps, in the functional and scan shift "
        "modes at the SS, TT and FF corners. This report gives the timing, power and static IR drop of both "
        "levels as the sign-off measured them, with the project's clock tree, flat timing and IR checks.")
    document.paragraph("The figures come from the runs listed below. Each sign-off result is in "
                       "build/signoff/LEVEL/report.json.")
    rows = []
    for level in levels:
        left_out = level.signoff.data.get("not_run") or []
        rows.append([level.name, level.run, level.commit, level.signoff.data.get("verdict") or
                     fail(f"{show(level.signoff.path)} has no verdict"),
                     wrap_words(", ".join(left_out)) if left_out else "none"])
    document.table(["Level", "Run", "Commit", "Sign-off", "Checks left out"], rows)
    document.paragraph("The sign-off checks that this report draws on ended as listed below.")
    document.table(["Check", *LEVELS],
                   [[check, *(level.signoff.status(check) for level in levels)]
                    for check in ("slack", "clocks", "electrical", "power", "ir")])
    document.paragraph(
        "Figures marked (est.) rest on the SRAM's typical-only timing view or on the "
        f"{macro_mw[SRAM][0]:g} mW that each SRAM counts in power, so they are estimates. A timing figure "
        "is marked when a path that it counts starts or ends at an SRAM pin, or counts a port budget from an "
        "SRAM clock pin, and a slew or load when its pin is an SRAM pin. Every power and IR figure of the "
        "cluster is marked, and so is every total that includes one.")

    # ------------------------------------------------------------------
    # Levels
    # ------------------------------------------------------------------
    for number, level in enumerate(levels, 2):
        document.section(f"{number}. {level.name}", "=")
        timing_section(document, level, number)
        power_section(document, level, number, macro_mw[SRAM], tile)
        ir_section(document, level, number, pictures, output)

    # ------------------------------------------------------------------
    # Both levels
    # ------------------------------------------------------------------
    document.section("4. Both levels", "=")
    flat_section(document, levels, 4)
    ir_total_section(document, levels, 4, m6_drop)

    output.parent.mkdir(parents=True, exist_ok=True)
    temporary = output.with_name(output.name + ".new")
    temporary.write_text(document.text())
    temporary.replace(output)
    print(f"signoff_report: {show(output)} written from {tile.run} and {cluster.run}")


def wrap_words(text, width=40):
    return "\n".join(textwrap.wrap(text, width, break_long_words=False, break_on_hyphens=False))


if __name__ == "__main__":
    main()
