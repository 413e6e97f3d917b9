#!/usr/bin/env python3
# ============================================================================
# budgets_doc.py : the budgets document from a make budgets folder
# ============================================================================

import argparse
import csv
import io
import math
import os
import re
import sys
import textwrap
from collections import defaultdict

COPIES = ("u_group0", "u_group1", "u_group2", "u_group3")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
PATH_GROUPS = ("bc_*", "cfg_*", "rst_n", "pw_ready", "pw_valid", "pw_data", "scan_in", "scan_out")
WIDTH = 78

# A placeholder is {{name}}. A table line that holds only {{rows:name}} takes
# a whole set of rows, and every table is aligned again after the figures go in.
PLACEHOLDER = re.compile(r"\{\{([^{}]+)\}\}")
NUMBER = re.compile(r"^[+-]?\d+(\.\d*)?([eE][+-]?\d+)?$")
BORDER = re.compile(r"^=+( +=+)*\s*$")

SMALL_NUMBERS = ("no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten",
                 "eleven", "twelve")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def number(text, where):
    if not NUMBER.match(text.strip()):
        fail(f"{where}: '{text}' is no number")
    return float(text)


def read_text(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        fail(f"{path} is empty")
    return text


# Tcl lists, as the timer's sessions write their records
def tcl_list(text, where):
    items = []
    index = 0
    length = len(text)
    while True:
        while index < length and text[index].isspace():
            index += 1
        if index >= length:
            return items
        if text[index] == "{":
            depth = 1
            end = index + 1
            while end < length and depth:
                if text[end] == "\\":
                    end += 2
                    continue
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                end += 1
            if depth:
                fail(f"can't read '{text}' in {where}: unbalanced braces")
            items.append(text[index + 1:end - 1])
            index = end
        else:
            word = []
            while index < length and not text[index].isspace():
                if text[index] == "\\" and index + 1 < length:
                    word.append(text[index + 1])
                    index += 2
                else:
                    word.append(text[index])
                    index += 1
            items.append("".join(word))
        if index < length and not text[index].isspace():
            fail(f"can't read '{text}' in {where}")


def records(folder, name, arity):
    found = defaultdict(list)
    for line in read_text(folder, name).splitlines():
        if not line.strip():
            continue
        fields = tcl_list(line, name)
        kind = fields[0]
        if kind not in arity:
            fail(f"can't read '{line}' in {name}: unknown record '{kind}'")
        if len(fields) not in arity[kind]:
            fail(f"can't read '{line}' in {name}: {len(fields)} fields")
        found[kind].append(fields)
    return found


# ============================================================================
# Formats
# ============================================================================

def grouped(value, digits):
    return f"{value:,.{digits}f}"


def signed(value, digits=3):
    return f"{value:+.{digits}f}"


def budget_text(text):
    low, _, high = text.partition("..")
    figures = [number(part, "budget") for part in (low, high) if part]
    shown = [f"{value:.3f}".rstrip("0") for value in figures]
    shown = [item + "0" if item.endswith(".") else item for item in shown]
    return " to ".join(shown)


def count_words(count):
    return SMALL_NUMBERS[count] if count < len(SMALL_NUMBERS) else f"{count:,}"


def joined(items):
    if len(items) == 1:
        return items[0]
    return ", ".join(items[:-1]) + " and " + items[-1]


def cells_list(cells, words):
    parts = [f"{count_words(count) if words else count} {master}" for count, master in cells]
    return joined(parts) if words else ", ".join(parts)


def wrapped_list(items, width):
    """Items joined by commas, broken into lines between items only."""
    lines = [items[0]]
    for item in items[1:]:
        if len(lines[-1]) + len(item) + 2 > width:
            lines[-1] += ","
            lines.append(item)
        else:
            lines[-1] += ", " + item
    return "\n".join(lines)


def cell_total(cells):
    return sum(count for count, _ in cells)


def span_phrase(low, high, digits, unit, negative, positive):
    """A range of signed offsets in words, the sign given by the side."""
    def shown(value):
        return grouped(abs(value), digits)

    if high <= 0 or low >= 0:
        side = negative if high <= 0 else positive
        near, far = sorted((abs(low), abs(high)))
        if shown(near) == shown(far):
            return f"{shown(far)} {unit} {side}"
        return f"between {shown(near)} and {shown(far)} {unit} {side}"
    return f"between {shown(low)} {unit} {negative} and {shown(high)} {unit} {positive}"


def far_end(name):
    if name.startswith("port:"):
        return f"port ``{name[5:]}``"
    return f"``{name.split('$')[0]}``"


def count_range(counts):
    low, high = min(counts), max(counts)
    return f"{low:,}" if low == high else f"{low:,} to {high:,}"


# ============================================================================
# Report of the run
# ============================================================================

def read_report(folder):
    """budgets.txt, section by section. A line that no section expects fails."""
    report = {
        "run": None, "inputs": [], "die": None, "partitions": {}, "pin_groups": {}, "stages": {},
        "rst_drivers": {}, "top_cells": {}, "far": {}, "top_ports": {}, "port_slacks": {},
        "conditions": {}, "verdicts": [], "means": {}, "rows": {}, "worst": {},
    }
    section = None
    headers = {
        "Partition port budgets against the routed top": "head",
        "Pin groups of each copy in top coordinates (um): span in x, the longest routed": "pin_groups",
        "Top stage cells: bounding box of their centres (um) and count": "stages",
        "Far end of each group's worst setup path on the top's side (func, slow),": "far",
        "Top-level ports: span of each group on its edge, the box of the cells that take": "top_ports",
        "Worst slack of the top's own ports on the flat design (ns), setup and hold; the": "port_slacks",
        "Loads on the output pins (pF) and slews at the input pins (ns) against the partition": "conditions",
        "Mean clock arrival at the flops, midpoint of early and late (ns), and their count;": "means",
        "Budgets and slack (ns). The top's delay counts from the copy's mean clock arrival,": "rows",
        "Worst margin on each side": "worst",
    }
    continuations = {
        "wire of the top at a pin, and the farthest top cell on such a wire",
        "and its Manhattan distance from the pin (um)",
        "or give it, and the Manhattan distance between the centres of the two (um)",
        "register port and rst_n in func have a bound in place of a budget and no hold",
        "alone with its own constraints. A load is the top's wire and pins beyond the pin,",
        "a slew the worst, rise or fall, at the partition's cells behind the pin. Counts are",
        "over the four copies: within or over the partition's figure, tied off in the top,",
        "fixed by the mode, or with no cell behind the pin. The worst pin has the least margin.",
        "the partition alone counts from its clk pin, the flat design from the clk port",
        "over the worst of the four copies; the partition's slack is its own timing against",
        "the same budget; flat is the worst slack through the group's pins with both levels read.",
    }
    column_heads = re.compile(r"^  (copy +group +x span|copy +cells +x1|group +copy +pin +register|ports +span +cells"
                              r"|ports +mode +corner|group +mode +corner +kind|corner +partition|group +mode +corner +side)")
    text = read_text(folder, "budgets.txt")
    for number_of_line, line in enumerate(text.splitlines(), 1):
        where = f"budgets.txt line {number_of_line}"
        if not line.strip():
            continue
        if line in headers:
            section = headers[line]
            continue
        if line in continuations or column_heads.match(line):
            continue
        match = re.match(r"^Top outline ([\d.]+) x ([\d.]+) um\. Partitions \(origin, orientation\):$", line)
        if match:
            report["die"] = (float(match.group(1)), float(match.group(2)))
            section = "partitions"
            continue
        if not line.startswith("  "):
            fail(f"{where}: can't read '{line}'")
        body = line.strip()

        if section == "head":
            match = re.match(r"^run +(make budgets, commit ([0-9a-f]{7,40})\b.*)$", body)
            if match:
                report["run"] = (match.group(1), match.group(2))
                continue
            match = re.match(r"^input +([0-9a-f]{12}) (\S+)$", body)
            if match:
                report["inputs"].append((match.group(1), match.group(2)))
                continue
        elif section == "partitions":
            match = re.match(r"^(u_group\d) +([\d.]+) +([\d.]+) +(\S+) +pin edge at y = ([\d.]+)$", body)
            if match:
                report["partitions"][match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4),
                                                        float(match.group(5)))
                continue
        elif section == "pin_groups":
            match = re.match(r"^(u_group\d) +(\S+) +([\d.]+)\.\.([\d.]+) +([\d.]+) +([\d.]+)$", body)
            if match:
                report["pin_groups"][(match.group(1), match.group(2))] = tuple(float(match.group(index))
                                                                                for index in range(3, 7))
                continue
        elif section == "stages":
            match = re.match(r"^(\S+) +(broadcast, config|reset register|profile collector|collector ready_q"
                             r"|log converter sums) +([\d.]+) +([\d.]+) +([\d.]+) +([\d.]+) +(\d+)$", body)
            if match:
                box = tuple(float(match.group(index)) for index in range(3, 7)) + (int(match.group(7)),)
                target = report["stages"] if match.group(1) in COPIES else report["top_cells"]
                target[(match.group(1), match.group(2))] = box
                continue
            match = re.match(r"^(u_group\d) +rst_n driver +([\d.]+) +([\d.]+) +(\S+) \((\S+)\)$", body)
            if match:
                if match.group(1) in report["rst_drivers"]:
                    fail(f"{where}: {match.group(1)} has more than one rst_n driver")
                report["rst_drivers"][match.group(1)] = (float(match.group(2)), float(match.group(3)),
                                                         match.group(4), match.group(5))
                continue
        elif section == "far":
            match = re.match(r"^(\S+) +(u_group\d) +(\S+) +(\S+) +([\d.]+)(?: +(.*))?$", body)
            if match:
                cells = []
                for part in (match.group(6) or "").split(", "):
                    if not part:
                        continue
                    item = re.match(r"^(\d+) (\S+)$", part)
                    if not item:
                        fail(f"{where}: can't read the cells '{match.group(6)}'")
                    cells.append((int(item.group(1)), item.group(2)))
                report["far"][match.group(1)] = (match.group(2), match.group(3), match.group(4),
                                                 float(match.group(5)), cells)
                continue
        elif section == "top_ports":
            match = re.match(r"^(\S+) +(\d+)\.\.(\d+), (\d+)\.\.(\d+)(?: +(\S+) +(\d+)\.\.(\d+), (\d+)\.\.(\d+) +([\d.]+))?$",
                             body)
            if match:
                span = tuple(float(match.group(index)) for index in range(2, 6))
                cells = None
                if match.group(6):
                    cells = tuple(float(match.group(index)) for index in range(7, 12))
                report["top_ports"][match.group(1)] = (span, cells)
                continue
        elif section == "port_slacks":
            match = re.match(r"^(\S+) +(func|shift) +(slow|fast) +(\S+) +(\S+)$", body)
            if match:
                figures = [None if value == "-" else number(value, where) for value in match.group(4, 5)]
                report["port_slacks"][match.group(1, 2, 3)] = figures
                continue
        elif section == "conditions":
            match = re.match(r"^(\S+) +(func|shift) +(slow|fast) +(slew|load) +(\d+) +(\d+) +(\d+) +(\d+) +(\d+) +"
                             r"(?:(\S+) +([\d.]+) +([\d.]+) +([+-][\d.]+)|- +- +- +-)$", body)
            if match:
                counts = dict(zip(("within", "over", "tied", "constant", "unloaded"),
                                  (int(value) for value in match.group(5, 6, 7, 8, 9))))
                worst = None
                if match.group(10):
                    worst = (match.group(10), float(match.group(11)), float(match.group(12)),
                             float(match.group(13)))
                report["conditions"][match.group(1, 2, 3)] = (match.group(4), counts, worst)
                continue
            if re.match(r"^(PASS|FAIL) ", body):
                report["verdicts"].append(body)
                continue
        elif section == "means":
            match = re.match(r"^(slow|fast) +(.*)$", body)
            if match:
                figures = re.findall(r"([\d.]+) \((\d+)\)", match.group(2))
                if len(figures) != 2 + len(COPIES) or re.sub(r"[\d.]+ \(\d+\)", "", match.group(2)).strip():
                    fail(f"{where}: can't read '{body}'")
                report["means"][match.group(1)] = [(float(mean), int(count)) for mean, count in figures]
                continue
        elif section == "rows":
            match = re.match(r"^(\S+) +(func|shift) +(slow|fast) +(max|min) +(\S+) +([\d.-]+) +([+-][\d.]+) +"
                             r"([+-][\d.]+) +(\S+) +(u_group\d) +(\S+) +(\S+)$", body)
            if match:
                flat = match.group(9)
                offset = match.group(12)
                report["rows"][match.group(1, 2, 3, 4)] = {
                    "budget": match.group(5), "top_delay": number(match.group(6), where),
                    "top_slack": number(match.group(7), where), "partition_slack": number(match.group(8), where),
                    "flat": None if flat == "-" else number(flat, where), "copy": match.group(10),
                    "pin": match.group(11), "offset": None if offset == "-" else number(offset, where),
                }
                continue
        elif section == "worst":
            match = re.match(r"^(slow|fast) +(max|min) +top ([+-][\d.]+) \((\S+), (func|shift)\), "
                             r"partition ([+-][\d.]+) \((\S+), (func|shift)\)$", body)
            if match:
                report["worst"][match.group(1, 2)] = ((float(match.group(3)), match.group(4), match.group(5)),
                                                      (float(match.group(6)), match.group(7), match.group(8)))
                continue
        fail(f"{where}: can't read '{line}'")

    for key, what in (("run", "run line"), ("die", "top outline")):
        if report[key] is None:
            fail(f"budgets.txt has no {what}")
    for key in ("inputs", "partitions", "pin_groups", "stages", "far", "top_ports", "port_slacks", "conditions",
                "verdicts", "means", "rows", "worst"):
        if not report[key]:
            fail(f"budgets.txt has no {key.replace('_', ' ')}")
    for copy in COPIES:
        if copy not in report["partitions"]:
            fail(f"budgets.txt places no {copy}")
    return report


def read_csv(folder, name, columns):
    text = read_text(folder, name)
    reader = csv.reader(io.StringIO(text))
    head = next(reader)
    if head != columns:
        fail(f"{name}: header '{','.join(head)}' is not the expected one")
    rows = []
    for line_number, row in enumerate(reader, 2):
        if len(row) != len(columns):
            fail(f"{name} line {line_number}: {len(row)} fields in place of {len(columns)}")
        rows.append(dict(zip(columns, row)))
    if not rows:
        fail(f"{name} has no rows")
    return rows


# ============================================================================
# Values for the template
# ============================================================================

def describe_inputs(folder, report, run_name, values, tables):
    stamp = read_text(folder, "inputs.stamp").splitlines()
    settings = stamp[0].split()
    if settings[:len(MODES) + len(CORNERS)] != list(MODES + CORNERS) or len(settings) != len(MODES) + len(CORNERS) + 1:
        fail(f"inputs.stamp: settings '{stamp[0]}' are not the modes {MODES} and corners {CORNERS} with a stage")
    stage = settings[-1]
    inputs = []
    for line in stamp[1:]:
        match = re.match(r"^([0-9a-f]{64})  (\S+)$", line)
        if not match:
            fail(f"inputs.stamp: can't read '{line}'")
        inputs.append((match.group(1), match.group(2)))
    stamped = [(digest[:12], path) for digest, path in inputs]
    if stamped != report["inputs"]:
        fail("budgets.txt lists other inputs than inputs.stamp")
    databases = [path for _, path in inputs if path.endswith(f"/{stage}.odb")]
    if len(databases) != 1:
        fail(f"inputs.stamp names {len(databases)} databases of stage {stage}")
    build_folder = os.path.dirname(os.path.dirname(databases[0]))

    run_line, commit = report["run"]
    values["run_line"] = run_line
    values["run_name"] = run_name
    values["cite"] = f"``make budgets`` in {run_name}, commit {commit}"

    layout_rows = []
    extraction = {}
    for digest, path in inputs:
        if not (path.endswith(".odb") or path.endswith(".v") or path.endswith(".spef")):
            continue
        relative = os.path.relpath(path, build_folder) if path.startswith(build_folder + "/") else path
        row = [relative, digest[:12]]
        if row not in layout_rows:
            layout_rows.append(row)
        if path.endswith(".spef"):
            match = re.search(r"/signoff/([^/]+)/parasitics/[^/]+\.spef$", path)
            level = match.group(1) if match else os.path.basename(os.path.dirname(path))
            extraction.setdefault(level, set()).add("sign-off's" if match else "the flow's own")
    tables["inputs"] = layout_rows
    if not extraction:
        fail("inputs.stamp names no parasitics")
    kinds = {kind for found in extraction.values() for kind in found}
    if kinds == {"sign-off's"}:
        values["parasitics"] = "the parasitics that sign-off extracted from them"
    else:
        parts = [f"{' and '.join(sorted(found))} extraction for ``{level}``" for level, found in sorted(extraction.items())]
        values["parasitics"] = "the parasitics of " + joined(parts)


def read_layout(folder, report, values):
    layout = records(folder, "layout.txt", {"die": (3,), "partition": (7,), "pin": (8,), "cell": (5,), "port": (4,)})
    die = [number(value, "layout.txt die") for value in layout["die"][0][1:]] if len(layout["die"]) == 1 else None
    if die is None:
        fail("layout.txt has no single die record")
    if abs(die[0] - report["die"][0]) > 0.01 or abs(die[1] - report["die"][1]) > 0.01:
        fail("layout.txt and budgets.txt give different outlines")
    values["die"] = f"{grouped(die[0], 2)} x {grouped(die[1], 2)}"
    periods = set()
    for mode_corner in ("func_slow", "func_fast"):
        text = read_text(folder, f"top_{mode_corner}.sdc")
        periods |= set(re.findall(r"create_clock -name clk -period ([0-9.]+)", text))
    if len(periods) != 1:
        fail("the top's functional constraints give no single period for clk")
    values["period"] = f"{float(periods.pop()):.3f}"
    cells = {}
    for _, name, x, y, master in layout["cell"]:
        cells[name] = (number(x, f"layout.txt cell {name}"), number(y, f"layout.txt cell {name}"), master)
    pins = {}
    for _, copy, port, x, y, length, drivers, loads in layout["pin"]:
        where = f"layout.txt pin {copy}/{port}"
        if (copy, port) in pins:
            fail(f"{where} listed twice")
        pins[(copy, port)] = (number(x, where), number(y, where), number(length, where),
                              tcl_list(drivers, where), tcl_list(loads, where))
    partitions = {}
    for _, copy, orient, x1, y1, x2, y2 in layout["partition"]:
        partitions[copy] = (orient,) + tuple(number(value, f"layout.txt partition {copy}") for value in (x1, y1, x2, y2))
    for copy in COPIES:
        if copy not in partitions:
            fail(f"layout.txt places no {copy}")
    return die, cells, pins, partitions


def read_sessions(folder):
    """The partition's own sessions: its ports by group and its budgets."""
    partition_records = {}
    for mode in MODES:
        for corner in CORNERS:
            partition_records[(mode, corner)] = records(
                folder, f"partition_{mode}_{corner}.txt",
                {"mean": (4,), "condition": (6, 7), "budget": (5,), "slack": (6,)})
    port_groups = {}
    output_limits = defaultdict(set)
    for fields in partition_records[(MODES[0], CORNERS[0])]["condition"]:
        port_groups[fields[2]] = (fields[1], fields[3])
        if fields[3] == "output":
            output_limits[fields[1]].add(number(fields[5], f"partition load of {fields[2]}"))
    if not port_groups:
        fail("the partition's session lists no port")
    return partition_records, port_groups, output_limits


def describe_layout(report, layout, port_groups, values, tables):
    die, cells, pins, partitions = layout

    # Placement
    rows = []
    edges = defaultdict(set)
    for copy in COPIES:
        x, y, orient, edge = report["partitions"][copy]
        if orient != partitions[copy][0]:
            fail(f"{copy} is {orient} in budgets.txt and {partitions[copy][0]} in layout.txt")
        rows.append([copy, f"({grouped(x, 2)}, {grouped(y, 2)})", orient, grouped(edge, 2)])
        edges[orient].add(round(edge, 2))
    tables["partitions"] = rows
    if set(edges) != {"R0", "MX"} or any(len(found) != 1 for found in edges.values()):
        fail(f"the copies' pin edges are not one R0 row and one MX row: {dict(edges)}")
    values["spine_low"] = grouped(min(edges["R0"]), 2)
    values["spine_high"] = grouped(min(edges["MX"]), 2)
    west = sorted(COPIES, key=lambda copy: report["partitions"][copy][0])[:2]
    east = [copy for copy in COPIES if copy not in west]
    offsets = {round(report["partitions"][e][0] - report["partitions"][w][0], 2)
               for w, e in zip(sorted(west), sorted(east))}
    if len(offsets) != 1:
        fail(f"the east copies do not stand one offset from the west ones: {offsets}")
    values["east_offset"] = grouped(offsets.pop(), 2)

    # Pin spans of each group, west and east
    spans = defaultdict(lambda: defaultdict(list))
    for (copy, port), place in pins.items():
        if port not in port_groups:
            continue
        spans[port_groups[port][0]][copy].append((port, place[0]))
    span_rows = []
    for group, by_copy in spans.items():
        sides = []
        for side in (west, east):
            positions = [sorted(by_copy[copy]) for copy in side]
            if len(positions[0]) != len(positions[1]) or any(
                    a[0] != b[0] or abs(a[1] - b[1]) > 0.005 for a, b in zip(*positions)):
                fail(f"the pins of {group} differ in x between {side[0]} and {side[1]}")
            xs = [x for _, x in positions[0]]
            sides.append((min(xs), max(xs)))
        span_rows.append((sides[0][0], [group] + [
            grouped(low, 2) if low == high else f"{grouped(low, 2)} to {grouped(high, 2)}" for low, high in sides]))
    tables["pin_spans"] = [row for _, row in sorted(span_rows)]

    # Mouth buffers, from the cells on each pin's net in the top
    def master(name, where):
        if name not in cells:
            fail(f"layout.txt has no cell {name}, on {where}")
        return cells[name][2]

    signal_pins = 0
    buffered = 0
    input_masters = defaultdict(int)
    output_masters = defaultdict(int)
    clock_masters = defaultdict(int)
    reach = 0.0
    for (copy, port), (x, y, _, drivers, loads) in pins.items():
        if port not in port_groups:
            continue
        where = f"{copy}/{port}"
        driver_masters = [master(name, where) for name in drivers if not name.startswith("port:")]
        if any(item.startswith("sg13g2_tie") for item in driver_masters):
            continue
        signal_pins += 1
        for name in drivers + loads:
            if not name.startswith("port:"):
                master(name, where)
                reach = max(reach, abs(cells[name][0] - x) + abs(cells[name][1] - y))

        # A mouth buffer is the only cell on the pin's net in the top besides
        # the pin's diode, and it drives an input or takes an output.
        direction = port_groups[port][1]
        found = [master(name, where) for name in drivers + loads if not name.startswith("port:")]
        found = [item for item in found if "antenna" not in item]
        side = drivers if direction == "input" else loads
        if len(found) == 1 and found[0].startswith("sg13g2_buf_") and any(
                not name.startswith("port:") and "antenna" not in cells[name][2] for name in side):
            buffered += 1
            target = clock_masters if port == "clk" else input_masters if direction == "input" else output_masters
            target[found[0]] += 1
    for label, found in (("input", input_masters), ("output", output_masters), ("clock", clock_masters)):
        if not found:
            fail(f"no {label} pin of the partitions has a buffer at its mouth")
        values[f"{label}_mouth"] = "an " + " or ".join(sorted(found))
    if buffered == signal_pins:
        values["mouth_buffers"] = (f"Every signal pin of every copy that is not tied off has a buffer at its mouth "
                                   f"in the top, {values['input_mouth']} that drives each input and "
                                   f"{values['output_mouth']} that takes each output.")
    else:
        values["mouth_buffers"] = (f"Of the {signal_pins:,} signal pins of the four copies that are not tied off, "
                                   f"{buffered:,} have a buffer at their mouth in the top "
                                   f"({values['input_mouth']} at an input, {values['output_mouth']} at an output) "
                                   f"and {signal_pins - buffered:,} have none.")
    values["mouth_reach"] = f"{math.ceil(reach):,}"

    # Stage cells
    stage_rows = []
    stage_counts = []
    stage_reach = 0.0
    reset_offsets = []
    for copy in COPIES:
        for label in ("broadcast, config", "reset register"):
            if (copy, label) not in report["stages"]:
                fail(f"budgets.txt has no {label} cells of {copy}")
        if copy not in report["rst_drivers"]:
            fail(f"budgets.txt has no rst_n driver of {copy}")
        x1, y1, x2, y2, count = report["stages"][(copy, "broadcast, config")]
        stage_counts.append(count)
        orient, edge = report["partitions"][copy][2:]
        stage_reach = max(stage_reach, y2 - edge if orient == "R0" else edge - y1)
        rx1, ry1, rx2, ry2, reset_count = report["stages"][(copy, "reset register")]
        if reset_count != 1:
            fail(f"{copy} has {reset_count} reset registers")
        if (copy, "rst_n") not in pins:
            fail(f"layout.txt has no rst_n pin of {copy}")
        reset_offsets.append(rx1 - pins[(copy, "rst_n")][0])
        driver = report["rst_drivers"][copy]
        stage_rows.append([copy, f"x {grouped(x1, 0)} to {grouped(x2, 0)}, y {grouped(y1, 0)} to {grouped(y2, 0)}",
                           f"({grouped(rx1, 0)}, {grouped(ry1, 0)})",
                           f"({grouped(driver[0], 0)}, {grouped(driver[1], 0)})"])
    tables["stage_cells"] = stage_rows
    values["stage_count"] = count_range(stage_counts)
    values["stage_reach"] = f"{math.ceil(stage_reach):,}"
    values["reset_span"] = span_phrase(min(reset_offsets), max(reset_offsets), 0, "um", "west of", "east of")
    for key, label in (("collector", "profile collector"), ("ready", "collector ready_q"),
                       ("sum", "log converter sums")):
        if ("top", label) not in report["top_cells"]:
            fail(f"budgets.txt has no {label} cells")
        x1, y1, x2, y2, count = report["top_cells"][("top", label)]
        values[f"{key}_count"] = count_words(count) if key == "ready" else f"{count:,}"
        values[f"{key}_x_low"] = grouped(x1, 0)
        values[f"{key}_x_high"] = grouped(x2, 0)
        if key == "ready":
            values["ready_y_low"] = grouped(y1, 0)
            values["ready_y_high"] = grouped(y2, 0)

    # Wires and worst paths
    wire_rows = []
    for group in PATH_GROUPS:
        if group not in report["far"]:
            fail(f"budgets.txt has no worst path of {group}")
        lengths = [report["pin_groups"][(copy, group)][2] for copy in COPIES if (copy, group) in report["pin_groups"]]
        if len(lengths) != len(COPIES):
            fail(f"budgets.txt lacks the wires of {group} for some copy")
        copy, pin, register, distance, stage_cells = report["far"][group]
        wire_rows.append([group, f"{max(lengths):.1f}", copy, far_end(register), grouped(distance, 1),
                          wrapped_list(cells_list(stage_cells, False).split(", "), 40)])
        if group in ("pw_valid", "pw_ready", "pw_data", "scan_in", "scan_out", "rst_n"):
            values[f"far_copy_{group}"] = copy
            values[f"far_distance_{group}"] = grouped(distance, 0)
            if group == "pw_valid":
                values["far_count_pw_valid"] = str(cell_total(stage_cells))
            else:
                values[f"far_cells_{group}"] = cells_list(stage_cells, True)
    values["wire_bc"] = grouped(report["far"]["bc_*"][3], 0)
    values["wire_cfg"] = grouped(report["far"]["cfg_*"][3], 0)
    tables["wires"] = wire_rows


def describe_clocks(report, values):
    for corner in CORNERS:
        if corner not in report["means"]:
            fail(f"budgets.txt has no mean arrival at the {corner} corner")
    flop_counts = {count for corner in CORNERS for _, count in [report["means"][corner][0]] + report["means"][corner][2:]}
    values["partition_flops"] = count_range(flop_counts)
    values["top_flops"] = count_range({report["means"][corner][1][1] for corner in CORNERS})
    spread = 0.0
    for corner in CORNERS:
        figures = report["means"][corner]
        for label, (mean, _) in zip(("p", "t", "0", "1", "2", "3"), figures):
            values[f"mean_{corner}_{label}"] = f"{mean:.3f} ns"
        copies = [mean for mean, _ in figures[2:]]
        spread = max(spread, max(copies) - min(copies))
        leads = [figures[1][0] - mean for mean in copies]
        values[f"top_lead_{corner}"] = span_phrase(min(leads), max(leads), 3, "ns", "ahead of", "behind")
    values["copy_spread"] = f"{spread:.3f}"
    values["partition_mean_slow"] = f"{report['means']['slow'][0][0]:.3f}"


def read_rows(folder, report):
    """Budget rows of budgets.csv, joined with the same rows of the report."""
    table = read_csv(folder, "budgets.csv", ["path_group", "mode", "check", "corner", "budget_ns", "top_delay_ns",
                                             "top_slack_ns", "partition_slack_ns"])
    rows = {}
    for line_number, row in enumerate(table, 2):
        where = f"budgets.csv line {line_number}"
        key = (row["path_group"], row["mode"], row["corner"], row["check"])
        if key in rows:
            fail(f"{where}: {key} given twice")
        figures = {name: number(row[f"{name}_ns"], where) for name in ("top_delay", "top_slack", "partition_slack")}
        budget_text(row["budget_ns"])
        figures["budget"] = row["budget_ns"]
        if key not in report["rows"]:
            fail(f"{where}: {key} is not in budgets.txt")
        for name in ("top_delay", "top_slack", "partition_slack"):
            if abs(report["rows"][key][name] - figures[name]) > 0.0015:
                fail(f"{where}: {name} differs from budgets.txt")
        rows[key] = dict(report["rows"][key], **figures)
    for group in PATH_GROUPS:
        for mode in MODES:
            for corner in CORNERS:
                for check in ("max", "min"):
                    if (group, mode, corner, check) not in rows:
                        fail(f"budgets.csv has no row {group} {mode} {corner} {check}")
    if len(rows) != len(report["rows"]):
        fail("budgets.txt holds rows that budgets.csv does not")
    return rows


def row_of(rows, group, check="max", corner="slow", mode="func"):
    return rows[(group, mode, corner, check)]


def describe_delays(rows, values, tables):
    offsets = [row["offset"] for row in rows.values() if row["offset"] is not None]
    if not offsets:
        fail("budgets.txt gives no clock offset of any far-end register")
    values["far_offsets"] = span_phrase(min(offsets), max(offsets), 3, "ns", "before", "after")
    values["far_offset_worst"] = f"{max(abs(value) for value in offsets):.3f}"

    # Top delays, one row where both modes agree
    delay_rows = []
    largest_match = 0.0
    for group in PATH_GROUPS:
        figures = {mode: [rows[(group, mode, corner, check)]["top_delay"]
                          for check in ("max", "min") for corner in CORNERS] for mode in MODES}
        differences = [abs(a - b) for a, b in zip(figures["func"], figures["shift"])]
        if max(differences) < 0.0015:
            largest_match = max(largest_match, max(differences))
            worst = [max(a, b) for a, b in zip(figures["func"][:2], figures["shift"][:2])] + \
                    [min(a, b) for a, b in zip(figures["func"][2:], figures["shift"][2:])]
            delay_rows.append([group, "both"] + [f"{value:.3f}" for value in worst])
        else:
            for mode in MODES:
                delay_rows.append([group, mode] + [f"{value:.3f}" for value in figures[mode]])
    tables["top_delays"] = delay_rows
    values["shift_match"] = f"{largest_match:.3f}"

    for group, key in (("bc_*", "bc"), ("cfg_*", "cfg"), ("pw_valid", "pw_valid"), ("pw_ready", "pw_ready"),
                       ("pw_data", "pw_data"), ("scan_in", "scan_in"), ("scan_out", "scan_out"), ("rst_n", "rst_n")):
        values[f"delay_{key}"] = f"{row_of(rows, group)['top_delay']:.3f}"
    values["delay_scan_in_shift"] = f"{row_of(rows, 'scan_in', mode='shift')['top_delay']:.3f}"
    for group in ("pw_valid", "scan_out", "rst_n", "pw_data", "pw_ready", "scan_in"):
        values[f"top_{group}"] = signed(row_of(rows, group)["top_slack"])
    for group in ("pw_ready", "rst_n", "pw_valid", "scan_out"):
        values[f"partition_{group}"] = signed(row_of(rows, group)["partition_slack"])
    for group in ("pw_ready", "rst_n", "pw_data", "pw_valid", "scan_in"):
        values[f"budget_{group}"] = budget_text(row_of(rows, group)["budget"])
    for group in ("pw_valid", "scan_out"):
        flat = row_of(rows, group)["flat"]
        if flat is None:
            fail(f"budgets.txt gives no flat slack of {group}")
        values[f"flat_{group}"] = signed(flat)


def describe_margins(report, rows, values, tables):
    slack_rows = []
    for mode in MODES:
        for group in PATH_GROUPS:
            for corner in CORNERS:
                late = row_of(rows, group, "max", corner, mode)
                early = row_of(rows, group, "min", corner, mode)
                slack_rows.append([group, mode, corner, budget_text(late["budget"]), f"{late['top_delay']:.3f}",
                                   signed(late["top_slack"]), signed(late["partition_slack"]),
                                   budget_text(early["budget"]), f"{early['top_delay']:.3f}",
                                   signed(early["top_slack"]), signed(early["partition_slack"])])
    tables["slacks"] = slack_rows

    # Worst margins and the verdict
    short = {"top": [], "partition": []}
    for key, item in rows.items():
        for side in short:
            if item[f"{side}_slack"] < 0:
                short[side].append(key)
    for (corner, check), pair in report["worst"].items():
        for side, (slack, group, mode) in zip(("top", "partition"), pair):
            candidates = [item[f"{side}_slack"] for key, item in rows.items() if key[2] == corner and key[3] == check]
            if abs(min(candidates) - slack) > 0.0015:
                fail(f"budgets.txt's worst {side} margin at {corner} {check} differs from budgets.csv")
            values[f"worst_{side}_{check}_{corner}"] = f"{signed(slack)} ns, ``{group}`` in {mode}"
    for corner in CORNERS:
        for check in ("max", "min"):
            if (corner, check) not in report["worst"]:
                fail(f"budgets.txt has no worst margin at {corner} {check}")
    if not short["top"] and not short["partition"]:
        values["budget_verdict"] = "Both sides meet every budget at both corners and in both modes."
    else:
        parts = []
        for side, name in (("top", "The top's side"), ("partition", "the partition's")):
            keys = sorted(short[side])
            if keys:
                listed = joined([f"``{group}`` {mode} {corner} {'setup' if check == 'max' else 'hold'}"
                                 for group, mode, corner, check in keys])
                parts.append(f"{name} misses {len(keys)} of the {len(rows)} checks ({listed})")
            else:
                parts.append(f"{name} meets every one")
        sentence = ", and ".join(parts) + "."
        values["budget_verdict"] = sentence[0].upper() + sentence[1:]

    def worst_of(side, check):
        key = min(rows, key=lambda key: (rows[key][f"{side}_slack"], list(rows).index(key))
                  if key[3] == check else (math.inf, 0))
        return key, rows[key]

    for check, label in (("max", "setup"), ("min", "hold")):
        for side in ("top", "partition"):
            (group, mode, corner, _), item = worst_of(side, check)
            slack = f"{signed(item[f'{side}_slack'])} ns"
            values[f"summary_{label}_{side}"] = f"{slack} (``{group}``, {mode}, {corner} corner)"
            if side == "top":
                values[f"least_{label}_top"] = (f"{slack}, on ``{item['pin']}`` of {item['copy']} "
                                                f"(``{group}``, {mode}, {corner} corner)")
            else:
                values[f"least_{label}_partition"] = f"{slack}, on ``{group}`` in {mode} at the {corner} corner"
    scan_hold = min((row_of(rows, "scan_in", "min", corner) for corner in CORNERS), key=lambda item: item["top_slack"])
    values["hold_copy_scan_in"] = scan_hold["copy"]
    values["hold_scan_in"] = signed(scan_hold["top_slack"])


def describe_budgets(folder, sessions, values, tables):
    partition_records, port_groups, output_limits = sessions
    clocks = {}
    for mode in MODES:
        for corner in CORNERS:
            found = records(folder, f"top_{mode}_{corner}.txt",
                            {"clock": (4,), "mean": (4,), "pin": (13,), "condition": (7,), "port": (4,)})
            if len(found["clock"]) != 1:
                fail(f"top_{mode}_{corner}.txt has {len(found['clock'])} clock records")
            clock = tuple(number(value, f"top_{mode}_{corner}.txt clock") for value in found["clock"][0][1:])
            if mode in clocks and clocks[mode] != clock:
                fail(f"the clock of {mode} differs between corners")
            clocks[mode] = clock
    for mode in MODES:
        values[f"usable_{mode}"] = f"{clocks[mode][0] - clocks[mode][1]:.2f}"
    budgets = {}
    for mode in MODES:
        for corner in CORNERS:
            for _, group, port, late, early in partition_records[(mode, corner)]["budget"]:
                where = f"partition_{mode}_{corner}.txt budget of {port}"
                figure = (number(late, where), number(early, where))
                previous = budgets.setdefault((group, mode), {}).setdefault(port, figure)
                if previous != figure:
                    fail(f"{where} differs between corners")
    budget_rows = []
    for group in PATH_GROUPS:
        by_mode = {}
        for mode in MODES:
            if (group, mode) not in budgets:
                fail(f"the partition's sessions give {group} no budget in {mode}")
            figures = set(budgets[(group, mode)].values())
            if len(figures) != 1:
                fail(f"the ports of {group} have different budgets in {mode}")
            by_mode[mode] = figures.pop()
        direction = {"input": "in", "output": "out"}[port_groups[next(iter(budgets[(group, MODES[0])]))][1]]
        modes = [("both", by_mode["func"])] if by_mode["func"] == by_mode["shift"] else list(by_mode.items())
        for mode, (late, early) in modes:
            clock = clocks["func" if mode == "both" else mode]
            entry = [group, mode, direction, late, early, clock[0] - clock[1] - late]
            same = [item for item in budget_rows if item[1] == mode and item[3:] == entry[3:]]
            if same:
                same[0][0] = f"{same[0][0]}, {group}"
                same[0][2] = same[0][2] if same[0][2] == direction else "both"
                continue
            budget_rows.append(entry)
    ordered = sorted(budget_rows, key=lambda entry: entry[1] == "shift")
    tables["partition_budgets"] = [[entry[0], entry[1], entry[2], budget_text(f"{entry[3]}"),
                                    budget_text(f"{entry[4]}"), f"{entry[5]:.2f}"] for entry in ordered]
    loads = []
    for group in PATH_GROUPS:
        if group in output_limits:
            figures = sorted(output_limits.pop(group))
            shown = " to ".join(f"{value:.3f}" for value in (figures[0], figures[-1])) if len(figures) > 1 \
                else f"{figures[0]:.3f}"
            loads.append(f"{shown} pF on ``{group}``")
    if output_limits or not loads:
        fail(f"the partition's output loads fall outside its path groups: {sorted(output_limits)}")
    values["output_loads"] = joined(loads)


def describe_pins(folder, report, values, tables):
    pin_table = read_csv(folder, "budgets_pins.csv", ["copy", "port", "pin_group", "direction", "mode", "corner",
                                                      "measure", "unit", "top", "partition", "margin", "status"])
    figures = {}
    for line_number, item in enumerate(pin_table, 2):
        where = f"budgets_pins.csv line {line_number}"
        key = (item["copy"], item["port"], item["mode"], item["corner"])
        if key in figures:
            fail(f"{where}: {key} given twice")
        if item["status"] in ("within", "over"):
            for name in ("top", "partition", "margin"):
                item[name] = number(item[name], where)
        elif item["status"] in ("tied", "constant", "unloaded"):
            if item["top"] or item["partition"] or item["margin"]:
                fail(f"{where}: a {item['status']} pin with figures")
        else:
            fail(f"{where}: unknown status '{item['status']}'")
        figures[key] = item
    checked = [item for item in figures.values() if item["status"] in ("within", "over")]
    over = [item for item in checked if item["status"] == "over"]
    if not checked:
        fail("budgets_pins.csv checks no pin")
    shift_match = defaultdict(float)
    for (copy, port, mode, corner), item in figures.items():
        if mode != MODES[0] or item["status"] not in ("within", "over"):
            continue
        other = figures.get((copy, port, MODES[1], corner))
        if other is None or other["status"] not in ("within", "over"):
            fail(f"budgets_pins.csv has no {MODES[1]} figure of {copy}/{port} at {corner}")
        shift_match[item["measure"]] = max(shift_match[item["measure"]], abs(item["top"] - other["top"]))
    for measure in ("slew", "load"):
        values[f"pin_shift_{measure}"] = f"{shift_match[measure]:.4f}"

    verdicts = [line.strip() for line in read_text(folder, "pins_verdict.txt").splitlines() if line.strip()]
    if verdicts != report["verdicts"]:
        fail("pins_verdict.txt differs from the verdict in budgets.txt")
    for verdict in verdicts:
        if not re.match(r"^(PASS loads and slews: every one of \d+ pin figures within the partition's"
                        r"|FAIL (load|slew) \S+: \d+ of \d+ pins over .*"
                        r"|PASS budgets: every one of \d+ rows met by both sides"
                        r"|FAIL budget, (top|partition) side: .*)$", verdict):
            fail(f"pins_verdict.txt: can't read '{verdict}'")
    budget_verdicts = [verdict for verdict in verdicts if re.match(r"^(PASS budgets|FAIL budget,)", verdict)]
    if not budget_verdicts:
        fail("pins_verdict.txt gives no verdict on the budgets")
    verdicts = [verdict for verdict in verdicts if verdict not in budget_verdicts]
    passed = len(verdicts) == 1 and verdicts[0].startswith("PASS loads and slews")
    if passed == bool(over):
        fail("pins_verdict.txt and budgets_pins.csv disagree on the pins over the partition's figures")
    pin_names = {(item["copy"], item["port"]) for item in checked}
    setting_count = len(MODES) * len(CORNERS)
    if passed:
        values["pins_verdict"] = f"Every one of the {len(checked):,} pin loads and slews is within the partition's."
        values["pins_count"] = (f"Every one of the {len(checked):,} figures of the {len(pin_names):,} checked pins, "
                                f"in {count_words(len(MODES))} modes at {count_words(len(CORNERS))} corners, is "
                                f"within the partition's, so the check passes.")
    else:
        values["pins_verdict"] = (f"{len(over):,} of the {len(checked):,} pin loads and slews exceed the "
                                  f"partition's, so the check fails.")
        values["pins_count"] = (f"{len(over):,} of the {len(checked):,} figures of the {len(pin_names):,} checked "
                                f"pins exceed the partition's, so the check fails. The run reports: "
                                + " ".join(f"``{verdict}``." for verdict in verdicts))
    if len(checked) != len(pin_names) * setting_count:
        fail("budgets_pins.csv does not check every pin in every mode and corner")
    first = [item for (copy, port, mode, corner), item in figures.items()
             if mode == MODES[0] and corner == CORNERS[0]]
    values["tied_pins"] = str(sum(item["status"] == "tied" for item in first))
    constant = sum(item["status"] == "constant" for item in first)
    unloaded = sum(item["status"] == "unloaded" for item in first)
    values["constant_pins"] = str(constant) if not unloaded else f"{constant} and the {unloaded} unloaded"

    def least(measure):
        item = min((item for item in checked if item["measure"] == measure), key=lambda item: item["margin"])
        return item

    for measure, digits_unit in (("load", "pF"), ("slew", "ns")):
        item = least(measure)
        values[f"least_{measure}"] = (f"{signed(item['margin'], 4)} {digits_unit}, on ``{item['port']}`` of "
                                      f"{item['copy']} at the {item['corner']} corner in {item['mode']}")
    item = min((item for item in checked if item["measure"] == "slew"), key=lambda item: item["margin"])
    values["summary_slew"] = f"{signed(item['margin'], 4)} ns (``{item['pin_group']}``, {item['corner']} corner)"
    item = max((item for item in checked if item["measure"] == "load"), key=lambda item: item["top"])
    values["summary_load"] = f"{item['top']:.4f} pF (``{item['port']}`` of {item['copy']}, {item['corner']} corner)"
    pw_valid = max((item for item in checked if item["pin_group"] == "pw_valid" and item["mode"] == "func"
                    and item["corner"] == "slow"), key=lambda item: item["top"])
    values["load_pw_valid"] = f"{pw_valid['top']:.4f}"
    values["limit_pw_valid"] = f"{pw_valid['partition']:.3f}"

    pin_rows = []
    groups_seen = []
    for (group, mode, corner), (measure, counts, worst) in report["conditions"].items():
        if group not in groups_seen:
            groups_seen.append(group)
    for group in groups_seen:
        cells_of_group = []
        totals = []
        for corner in CORNERS:
            if (group, "func", corner) not in report["conditions"]:
                fail(f"budgets.txt has no loads or slews of {group} at {corner}")
            measure, counts, worst = report["conditions"][(group, "func", corner)]
            totals.append((counts["within"], counts["within"] + counts["over"]))
            if worst is None:
                break
            cells_of_group += [f"{worst[1]:.4f}", f"{worst[2]:.4f}"]
        if worst is None:
            continue
        within = min(totals)
        pin_rows.append([group, measure, f"{within[0]} of {within[1]}"] + cells_of_group)
    tables["pin_groups"] = pin_rows


def describe_ports(report, die, values):
    for label in ("sample_in", "sample_out", "map_out", "map_in", "reg_in", "reg_out", "rst_n"):
        for mode in MODES:
            for corner in CORNERS:
                if (label, mode, corner) not in report["port_slacks"]:
                    fail(f"budgets.txt has no slack of the top's ports {label} in {mode} at {corner}")
        setup = report["port_slacks"][(label, "func", "slow")][0]
        hold = report["port_slacks"][(label, "func", "fast")][1]
        if setup is None:
            fail(f"budgets.txt gives {label} no setup slack")
        values[f"port_{label}_setup"] = f"{signed(setup)} ns"
        values[f"port_{label}_hold"] = "none" if hold is None else f"{signed(hold)} ns"

    def port_worst(labels, corner, index):
        found = [report["port_slacks"][(label, "shift", corner)][index] for label in labels]
        if None in found:
            fail(f"budgets.txt gives {labels} no {'setup' if index == 0 else 'hold'} slack in shift")
        return signed(min(found))

    data_ports = ("sample_in", "sample_out", "map_out", "map_in")
    values["shift_port_setup"] = port_worst(data_ports, "slow", 0)
    values["shift_port_hold"] = port_worst(data_ports, "fast", 1)
    values["shift_register_setup"] = port_worst(("reg_in", "reg_out"), "slow", 0)
    values["shift_rst_n_setup"] = port_worst(("rst_n",), "slow", 0)
    values["shift_rst_n_hold"] = port_worst(("rst_n",), "fast", 1)

    if "reg_*" not in report["top_ports"] or report["top_ports"]["reg_*"][1] is None:
        fail("budgets.txt has no span and cells of the register port")
    (x1, x2, y1, y2), (cx1, cx2, cy1, cy2, distance) = report["top_ports"]["reg_*"]
    edges = []
    if abs(y1 - die[1]) < 1 and abs(y2 - die[1]) < 1:
        edges.append("north")
    if y2 < 1:
        edges.append("south")
    if x2 < 1:
        edges.append("west")
    if abs(x1 - die[0]) < 1:
        edges.append("east")
    if len(edges) != 1:
        fail(f"the register port's pins stand on no single edge ({x1:.0f}..{x2:.0f}, {y1:.0f}..{y2:.0f})")
    values["register_edge"] = edges[0]
    values["register_x_low"] = grouped(x1, 0)
    values["register_x_high"] = grouped(x2, 0)
    values["register_cells_x_low"] = grouped(cx1, 0)
    values["register_cells_x_high"] = grouped(cx2, 0)
    values["register_distance"] = grouped(round(distance, -1), 0)


def build(folder, run_name):
    values = {}
    tables = {}
    report = read_report(folder)
    describe_inputs(folder, report, run_name, values, tables)
    layout = read_layout(folder, report, values)
    sessions = read_sessions(folder)
    describe_layout(report, layout, sessions[1], values, tables)
    describe_clocks(report, values)
    rows = read_rows(folder, report)
    describe_delays(rows, values, tables)
    describe_margins(report, rows, values, tables)
    describe_budgets(folder, sessions, values, tables)
    describe_pins(folder, report, values, tables)
    describe_ports(report, layout[0], values)
    return values, tables


# ============================================================================
# Template
# ============================================================================

def substitute(text, values, used, where):
    def replace(match):
        name = match.group(1)
        if name not in values:
            fail(f"{where}: no value for placeholder {{{{{name}}}}}")
        used.add(name)
        return values[name]
    return PLACEHOLDER.sub(replace, text)


def render_table(lines, values, tables, used, where):
    starts = [match.start() for match in re.finditer(r"=+", lines[0])]
    ends = [match.end() for match in re.finditer(r"=+", lines[0])]
    rows = []
    for line in lines:
        if BORDER.match(line):
            rows.append(None)
            continue
        match = re.match(r"^\{\{rows:([^{}]+)\}\}\s*$", line)
        if match:
            name = match.group(1)
            if name not in tables:
                fail(f"{where}: no rows for placeholder {{{{rows:{name}}}}}")
            used.add(f"rows:{name}")
            for row in tables[name]:
                if len(row) != len(starts):
                    fail(f"{where}: rows of {name} have {len(row)} cells for {len(starts)} columns")
                parts = [str(cell).split("\n") for cell in row]
                for index in range(max(len(part) for part in parts)):
                    rows.append([part[index] if index < len(part) else "" for part in parts])
            continue
        for column in range(1, len(starts)):
            if line[ends[column - 1]:starts[column]].strip():
                fail(f"{where}: '{line}' overflows the table's column {column}")
        cells = [line[start:(starts[column + 1] if column + 1 < len(starts) else None)].strip()
                 for column, start in enumerate(starts)]
        rows.append([substitute(cell, values, used, where) for cell in cells])
    widths = [max([len(row[column]) for row in rows if row] + [1]) for column in range(len(starts))]
    output = []
    for row in rows:
        if row is None:
            output.append("  ".join("=" * width for width in widths))
        else:
            output.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return output


def reflow(block):
    """Wrap a paragraph or bullet list again after its figures went in."""
    if any(line.startswith("..") or re.match(r"^[=\-~^]{3,}\s*$", line) for line in block):
        return block
    items = []
    for line in block:
        if line.startswith("* "):
            items.append(["* ", line[2:]])
        elif line.startswith("  ") and items and items[-1][0] == "* ":
            items[-1][1] += " " + line.strip()
        elif line.startswith(" "):
            return block
        elif items and items[-1][0] == "":
            items[-1][1] += " " + line.strip()
        elif not items:
            items.append(["", line])
        else:
            return block
    output = []
    for marker, text in items:
        protected = re.sub(r"``[^`]*``", lambda match: match.group(0).replace(" ", "\0"), text)
        wrapped = textwrap.fill(protected, width=WIDTH, initial_indent=marker, subsequent_indent=" " * len(marker),
                                break_long_words=False, break_on_hyphens=False)
        output += wrapped.replace("\0", " ").split("\n")
    return output


def render(template_text, values, tables, header):
    used = set()
    lines = template_text.splitlines()
    start = 0
    while start < len(lines) and lines[start].startswith(".."):
        start += 1
    while start < len(lines) and not lines[start].strip():
        start += 1
    lines = lines[start:]
    output = []
    block = []

    def flush():
        if block:
            output.extend(reflow([substitute(line, values, used, "template") for line in block]))
            block.clear()

    index = 0
    while index < len(lines):
        line = lines[index]
        if BORDER.match(line) and (index == 0 or not lines[index - 1].strip()):
            flush()
            end = index
            borders = 0
            while end < len(lines) and lines[end].strip():
                borders += bool(BORDER.match(lines[end]))
                end += 1

            # A title between two rules, not a table
            if borders == 2 and end - index == 3:
                output.extend(lines[index:end])
                index = end
                continue
            if borders != 3:
                fail(f"template line {index + 1}: a table with {borders} border lines in place of 3")
            output.extend(render_table(lines[index:end], values, tables, used, f"template line {index + 1}"))
            index = end
            continue
        if not line.strip():
            flush()
            output.append("")
        else:
            block.append(line)
        index += 1
    flush()

    left = [line for line in output if "{{" in line or "}}" in line]
    if left:
        fail(f"a placeholder was not replaced, perhaps broken across lines: '{left[0].strip()}'")

    unused = sorted(set(values) - used) + sorted(f"rows:{name}" for name in tables if f"rows:{name}" not in used)
    if unused:
        fail(f"values left unused by the template: {', '.join(unused)}")
    return "\n".join(header + output).rstrip() + "\n"


def check_rst(text):
    try:
        import docutils.core
    except ImportError:
        fail("docutils is not installed, so the document can't be checked")
    warnings = io.StringIO()
    docutils.core.publish_doctree(text, settings_overrides={"report_level": 2, "halt_level": 5,
                                                            "warning_stream": warnings})
    if warnings.getvalue().strip():
        fail(f"the document does not parse cleanly: {warnings.getvalue().strip().splitlines()[0]}")


def main():
    parser = argparse.ArgumentParser(description="Write the budgets document from a make budgets folder.")
    parser.add_argument("folder", help="output folder of make budgets")
    parser.add_argument("--template", required=True)
    parser.add_argument("--run", required=True, help="name of the run record, as the captions cite it")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        if not re.match(r"^run \d+$", arguments.run):
            fail(f"--run '{arguments.run}' is no run name such as 'run 28'")
        values, tables = build(arguments.folder, arguments.run)
        with open(arguments.template) as handle:
            template_text = handle.read()
        banner = re.match(r"^\.\. \S+ : (.+)$", template_text.splitlines()[1] if template_text.count("\n") > 1 else "")
        if not banner:
            fail(f"{arguments.template} has no banner on its second line")
        folder = os.path.normpath(arguments.folder)
        header = [
            ".. " + "=" * 75,
            f".. {os.path.basename(arguments.output)} : {banner.group(1)}",
            ".. " + "=" * 75,
            "..",
        ] + [".. " + line for line in textwrap.wrap(
            f"Generated by scripts/budgets_doc.py from {arguments.template} and the make budgets folder {folder} "
            f"of {arguments.run} ({values['run_line']}). Edit the template and generate it again.", WIDTH - 3,
            break_long_words=False, break_on_hyphens=False)] + [""]
        text = render(template_text, values, tables, header)
        check_rst(text)
        temporary = arguments.output + ".part"
        with open(temporary, "w") as handle:
            handle.write(text)
        os.replace(temporary, arguments.output)
    except (Failure, OSError, csv.Error) as error:
        print(f"budgets_doc: {error}", file=sys.stderr)
        return 1
    except (KeyError, IndexError, ValueError) as error:
        print(f"budgets_doc: can't read the folder, {type(error).__name__} {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
