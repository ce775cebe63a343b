#!/usr/bin/env python3
# Integration tables from a run's products

import argparse
import hashlib
import json
import re
import sys
from decimal import Decimal, InvalidOperation, ROUND_HALF_UP
from pathlib import Path

BLOCK = "acr_bank"
SCRIPT = "scripts/integration_tables.py"
SUPPLY_MV = Decimal("1800")
CORNERS = [
    ("ss_100C_1v60", "ss 1.60 V 100 C"),
    ("tt_025C_1v80", "tt 1.80 V 25 C"),
    ("ff_n40C_1v95", "ff 1.95 V -40 C"),
]
CLOCKS = ["core_clk", "hclk"]
PORT_TIMING_COLUMNS = ["port", "direction", "clock", "check", "budget_ns", "model_ns", "block_ns",
                       "difference_ns", "block_derated_ns", "block_slack_ns", "model_slack_ns", "result"]

# Interfaces of the pin map, by the base name of each pin
INTERFACES = [
    ("Clock and core reset", r"core_clk|core_rst_n"),
    ("Records", r"rec_\w+"),
    ("Updates", r"upd_\w+"),
    ("Test and scan", r"scan_en|scan_in|scan_out|test_mode"),
    ("AHB-Lite", r"h[a-z]+"),
]

# Port groups of the port timing tables: label, base name, direction
PORT_GROUPS_IN = [
    ("records in", r"rec_valid|rec_data", "input"),
    ("``upd_ready``", r"upd_ready", "input"),
    ("AHB-Lite in", r"h[a-z]+", "input"),
    ("``scan_in``", r"scan_in", "input"),
]
PORT_GROUPS_OUT = [
    ("``rec_ready``", r"rec_ready", "output"),
    ("updates out", r"upd_valid|upd_data", "output"),
    ("AHB-Lite out", r"h[a-z]+", "output"),
    ("``scan_out``", r"scan_out", "output"),
]

# Power groups as sign-off names them
POWER_GROUPS = [
    ("SRAM macros", "macro_power_mw"),
    ("Clock network", "clock_power_mw"),
    ("Registers", "sequential_power_mw"),
    ("Logic", "combinational_power_mw"),
]


class ReadError(Exception):
    pass


def fail(path, line, text):
    where = f"{path}:{line}" if line else str(path)
    raise ReadError(f"{where}: {text}")


def progress(text):
    print(f"integration_tables: {text}", file=sys.stderr)


def number(text, path, line):
    try:
        value = Decimal(text)
    except InvalidOperation:
        fail(path, line, f"'{text}' is not a number")
    if not value.is_finite():
        fail(path, line, f"'{text}' is not a finite number")
    return value


def fixed(value, places):
    step = Decimal(1).scaleb(-places)
    return str(Decimal(value).quantize(step, rounding=ROUND_HALF_UP))


def read_text(path):
    if not path.is_file():
        fail(path, 0, "file not found")
    return path.read_text()


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def run_of(path, line, text, run):
    match = re.search(r"\brun (\S+?),", text)
    if not match:
        fail(path, line, f"names no run: '{text.strip()}'")
    if match.group(1) != run:
        fail(path, line, f"was written for run {match.group(1)}, not {run}")


# Abstract

def read_lef(path, run):
    lines = read_text(path).split("\n")
    if not lines[0].startswith("#"):
        fail(path, 1, "the first line does not name the run")
    run_of(path, 1, lines[0], run)

    pins = {}
    obstructions = []
    size = None
    stack = []
    pin = None
    layer = None
    for number_of_line, raw in enumerate(lines, 1):
        text = raw.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        context = stack[-1] if stack else None
        keyword = words[0]

        # Close a block
        if text == "END LIBRARY" and context is None:
            continue
        if keyword == "END":
            if context is None:
                fail(path, number_of_line, f"END without an open block: '{text}'")
            kind, name = context
            if kind in ("PIN", "MACRO", "UNITS") and words[1:] != [name]:
                fail(path, number_of_line, f"'{text}' does not close {kind} {name}")
            if kind in ("PORT", "OBS") and len(words) != 1:
                fail(path, number_of_line, f"'{text}' does not close {kind}")
            if kind == "LIBRARY":
                fail(path, number_of_line, "unexpected END LIBRARY")
            stack.pop()
            layer = None
            if kind == "PIN":
                pin = None
            continue

        # Open a block
        if keyword == "UNITS" and len(words) == 1 and context is None:
            stack.append(("UNITS", "UNITS"))
            continue
        if keyword == "MACRO" and len(words) == 2 and context is None:
            if words[1] != BLOCK:
                fail(path, number_of_line, f"macro {words[1]}, not {BLOCK}")
            stack.append(("MACRO", words[1]))
            continue
        if keyword == "PIN" and len(words) == 2 and context == ("MACRO", BLOCK):
            pin = {"name": words[1], "line": number_of_line, "shapes": [], "direction": None, "use": None}
            if words[1] in pins:
                fail(path, number_of_line, f"pin {words[1]} appears twice")
            pins[words[1]] = pin
            stack.append(("PIN", words[1]))
            continue
        if keyword == "PORT" and len(words) == 1 and context and context[0] == "PIN":
            stack.append(("PORT", ""))
            continue
        if keyword == "OBS" and len(words) == 1 and context == ("MACRO", BLOCK):
            stack.append(("OBS", ""))
            continue

        # Statements
        if not text.endswith(";"):
            fail(path, number_of_line, f"cannot read '{text}'")
        words = text[:-1].split()
        if context is None and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            continue
        if context and context[0] == "UNITS" and words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
            continue
        if context and context[0] == "MACRO":
            if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                continue
            if keyword == "ORIGIN" and len(words) == 3:
                if number(words[1], path, number_of_line) or number(words[2], path, number_of_line):
                    fail(path, number_of_line, "the origin is not at the lower-left corner")
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (number(words[1], path, number_of_line), number(words[3], path, number_of_line))
                continue
        if context and context[0] == "PIN" and keyword in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
            pin[keyword.lower()] = words[1]
            continue
        if context and context[0] in ("PORT", "OBS"):
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if keyword == "RECT" and len(words) == 5:
                if layer is None:
                    fail(path, number_of_line, "a RECT before any LAYER")
                box = tuple(number(word, path, number_of_line) for word in words[1:])
                shape = {"layer": layer, "box": box, "line": number_of_line}
                if context[0] == "PORT":
                    pin["shapes"].append(shape)
                else:
                    obstructions.append(shape)
                continue
        fail(path, number_of_line, f"cannot read '{text}'")

    if stack:
        fail(path, len(lines), f"{stack[-1][0]} {stack[-1][1]} is not closed (truncated file?)")
    if size is None:
        fail(path, 0, f"no SIZE for macro {BLOCK}")
    if not pins:
        fail(path, 0, "no PIN")
    for name, pin in pins.items():
        if not pin["shapes"]:
            fail(path, pin["line"], f"pin {name} has no shape")
        if pin["use"] is None:
            fail(path, pin["line"], f"pin {name} has no USE")
    progress(f"read {len(pins)} pins and {len(obstructions)} obstructions from {path}")
    return {"path": path, "size": size, "pins": pins, "obstructions": obstructions}


def check_buses(names, path):
    buses = {}
    for name in names:
        base, index = split_bus(name)
        if index is not None:
            buses.setdefault(base, set()).add(index)
    for base, indices in sorted(buses.items()):
        missing = sorted(set(range(max(indices) + 1)) - indices)
        if missing:
            fail(path, 0, f"bus {base} lacks bit {', '.join(str(index) for index in missing)}")


def pin_position(lef, pin):
    path = lef["path"]
    width, height = lef["size"]
    if len(pin["shapes"]) != 1:
        fail(path, pin["line"], f"pin {pin['name']} has {len(pin['shapes'])} shapes, the pin map expects one")
    shape = pin["shapes"][0]
    x1, y1, x2, y2 = shape["box"]
    if x1 == 0:
        return "west", shape["layer"], "y", (y1 + y2) / 2
    if x2 == width:
        return "east", shape["layer"], "y", (y1 + y2) / 2
    if y1 == 0:
        return "south", shape["layer"], "x", (x1 + x2) / 2
    if y2 == height:
        return "north", shape["layer"], "x", (x1 + x2) / 2
    fail(path, shape["line"], f"pin {pin['name']} does not touch the die edge")


def literal(text):
    return f"``{text}``"


def pin_runs(names):
    runs = []
    for name in names:
        base, index = split_bus(name)
        last = runs[-1] if runs else None
        if last and index is not None and last[0] == base and last[2] is not None and index == last[2] + 1:
            last[2] = index
        else:
            runs.append([base, index, index])
    return runs


# Name a sequence of pins in the page's manner: a bus run by its end bits, with the full
# name at the far end only where the row holds a single bus
def pin_list(names):
    runs = pin_runs(names)
    buses = {base for base, first, last in runs if first is not None}
    words = []
    for base, first, last in runs:
        if first is None:
            words.append(literal(base))
            continue
        far = f"{base}[{last}]" if len(buses) == 1 else f"[{last}]"
        if first == last:
            words.append(literal(f"{base}[{first}]"))
        elif last == first + 1:
            words.append(f"{literal(f'{base}[{first}]')} and {literal(far)}")
        else:
            words.append(f"{literal(f'{base}[{first}]')} to {literal(far)}")
    return ", ".join(words)


def pin_map(lef):
    path = lef["path"]
    rows = []
    grouped = {label: [] for label, _ in INTERFACES}
    for name, pin in lef["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        base = split_bus(name)[0]
        labels = [label for label, pattern in INTERFACES if re.fullmatch(pattern, base)]
        if len(labels) != 1:
            fail(path, pin["line"], f"pin {name} falls in {len(labels)} interfaces of the pin map, not one")
        grouped[labels[0]].append(pin)

    for label, _ in INTERFACES:
        pins = grouped[label]
        if not pins:
            fail(path, 0, f"no pin of the {label} interface")
        placed = [(pin_position(lef, pin), pin) for pin in pins]
        sides = {(edge, layer, axis) for (edge, layer, axis, _), _ in placed}
        if len(sides) != 1:
            fail(path, 0, f"the {label} pins lie on {len(sides)} edges or layers: "
                          f"{', '.join(sorted(f'{edge} {layer}' for edge, layer, _ in sides))}")
        edge, layer, axis = sides.pop()
        placed.sort(key=lambda item: item[0][3])
        positions = [position for (_, _, _, position), _ in placed]
        names = [pin["name"] for _, pin in placed]
        steps = sorted({later - earlier for earlier, later in zip(positions, positions[1:])})
        if steps and steps[0] <= 0:
            fail(path, 0, f"two {label} pins share one position")
        if len(steps) > 1:
            fail(path, 0, f"the {label} pins are not at one pitch: steps of "
                          f"{', '.join(fixed(step, 3) for step in steps)} um")
        rows.append([label, f"{edge}, {layer}", pin_list(names),
                     f"{axis} {fixed(positions[0], 2)} to {fixed(positions[-1], 2)}",
                     fixed(steps[0], 2) if steps else "one pin"])
    return rows


def supply_straps(lef):
    path = lef["path"]
    width, height = lef["size"]
    rows = []
    straps = []
    for net, use in (("VGND", "GROUND"), ("VPWR", "POWER")):
        pin = lef["pins"].get(net)
        if pin is None:
            fail(path, 0, f"no supply pin {net}")
        if pin["use"] != use:
            fail(path, pin["line"], f"{net} has USE {pin['use']}, not {use}")
        shapes = [shape for shape in pin["shapes"] if shape["layer"] == "met5"]
        if not shapes:
            fail(path, pin["line"], f"{net} has no met5 strap")
        boxes = sorted(shape["box"] for shape in shapes)
        widths = {y2 - y1 for _, y1, _, y2 in boxes}
        extents = {(x1, x2) for x1, _, x2, _ in boxes}
        if len(widths) != 1:
            fail(path, pin["line"], f"the {net} straps have {len(widths)} widths")
        if len(extents) != 1:
            fail(path, pin["line"], f"the {net} straps have {len(extents)} extents in x")
        pitches = {later[1] - earlier[1] for earlier, later in zip(boxes, boxes[1:])}
        if len(pitches) > 1:
            fail(path, pin["line"], f"the {net} straps are not at one pitch: "
                                    f"{', '.join(fixed(pitch, 3) for pitch in sorted(pitches))} um")
        x1, x2 = extents.pop()
        rows.append([literal(net), str(len(boxes)), fixed(boxes[0][1], 2),
                     fixed(pitches.pop(), 2) if pitches else "one strap", fixed(widths.pop(), 2),
                     f"{fixed(x1, 2)} to {fixed(x2, 2)}"])
        straps.extend(boxes)

    # Free met5 bands over the whole width, from straps and obstructions together
    spans = sorted((box[1], box[3]) for box in straps)
    spans += sorted((shape["box"][1], shape["box"][3]) for shape in lef["obstructions"] if shape["layer"] == "met5")
    spans.sort()
    merged = []
    for low, high in spans:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    gaps = sorted({later[0] - earlier[1] for earlier, later in zip(merged, merged[1:])})
    if not gaps:
        fail(path, 0, "met5 holds fewer than two straps")
    bands = {
        "between": fixed(gaps[0], 2) if len(gaps) == 1 else f"{fixed(gaps[0], 2)} to {fixed(gaps[-1], 2)}",
        "below": fixed(merged[0][0], 2),
        "above": fixed(height - merged[-1][1], 2),
        "straps": len(straps),
        "shapes": len(merged),
    }
    return rows, bands


# Liberty models

def liberty_tokens(text, path):
    pattern = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
    line = 1
    position = 0
    tokens = []
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            fail(path, line, f"cannot read '{text[position:position + 20]}'")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


# Parse Liberty into groups of {name, args, attributes, groups, line}
def read_liberty(path, run):
    tokens = liberty_tokens(read_text(path), path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            fail(path, tokens[-1][1] if tokens else 0, "ends inside a group (truncated file?)")
        token, line = tokens[index]
        if expected is not None and token != expected:
            fail(path, line, f"'{expected}' expected, found '{token}'")
        index += 1
        return token, line

    def arguments():
        take("(")
        values = []
        while True:
            token, line = take()
            if token == ")":
                return values
            if token != ",":
                values.append(token.strip('"'))

    def group(name, args, line):
        node = {"name": name, "args": args, "attributes": {}, "groups": [], "line": line}
        while True:
            token, token_line = take()
            if token == "}":
                return node
            if token in "(){}:;,":
                fail(path, token_line, f"cannot read '{token}'")
            following = tokens[index][0] if index < len(tokens) else None
            if following == ":":
                take(":")
                value, value_line = take()

                # Accept a simple attribute that ends with its line, as OpenSTA writes the cell area
                if index < len(tokens) and tokens[index][0] == ";":
                    take(";")
                elif index < len(tokens) and tokens[index][1] == value_line:
                    fail(path, value_line, f"';' expected after {token} : {value}")
                node["attributes"][token] = (value.strip('"'), token_line)
            elif following == "(":
                values = arguments()
                after, after_line = take()
                if after == "{":
                    node["groups"].append(group(token, values, token_line))
                elif after == ";":
                    node["attributes"][token] = (values, token_line)
                else:
                    fail(path, after_line, f"'{{' or ';' expected after {token}(...), found '{after}'")
            else:
                fail(path, token_line, f"cannot read '{token}'")

    name, line = take()
    if name != "library":
        fail(path, line, f"'library' expected, found '{name}'")
    args = arguments()
    take("{")
    library = group(name, args, line)
    if index != len(tokens):
        fail(path, tokens[index][1], f"text after the end of the library: '{tokens[index][0]}'")

    comment = library["attributes"].get("comment")
    if comment is None:
        fail(path, library["line"], "the library has no comment naming the run")
    run_of(path, comment[1], comment[0], run)
    cells = [cell for cell in library["groups"] if cell["name"] == "cell"]
    if len(cells) != 1 or cells[0]["args"] != [BLOCK]:
        fail(path, library["line"], f"holds {len(cells)} cells, not one {BLOCK}")
    pins = {}
    for member in cells[0]["groups"]:
        bits = member["groups"] if member["name"] == "bus" else [member]
        for pin in bits:
            if pin["name"] != "pin":
                continue
            if len(pin["args"]) != 1 or pin["args"][0] in pins:
                fail(path, pin["line"], f"pin {', '.join(pin['args'])} is unnamed or appears twice")
            pins[pin["args"][0]] = pin
    progress(f"read {len(pins)} pins from {path}")
    return {"path": path, "pins": pins}


def tree_path(model, clock, side):
    path = model["path"]
    pin = model["pins"].get(clock)
    if pin is None:
        fail(path, 0, f"no pin {clock}")
    timing_type = f"{side}_clock_tree_path"
    arcs = [timing for timing in pin["groups"] if timing["name"] == "timing"
            and timing["attributes"].get("timing_type", ("",))[0] == timing_type]
    if len(arcs) != 1:
        fail(path, pin["line"], f"{clock} has {len(arcs)} {timing_type} arcs, not one")
    tables = [table for table in arcs[0]["groups"] if table["name"] == "cell_rise"]
    if len(tables) != 1 or "values" not in tables[0]["attributes"]:
        fail(path, arcs[0]["line"], f"the {timing_type} arc of {clock} has no cell_rise values")
    values, line = tables[0]["attributes"]["values"]
    if len(values) != 1 or "," in values[0]:
        fail(path, line, f"the {timing_type} arc of {clock} is not a single value")
    return number(values[0], path, line)


# Sign-off output

class Report:
    def __init__(self, signoff_dir):
        self.path = signoff_dir / "report.json"
        try:
            self.data = json.loads(read_text(self.path))
        except json.JSONDecodeError as error:
            fail(self.path, error.lineno, f"not JSON: {error.msg}")
        for key in ("figures", "checks", "inputs"):
            if not isinstance(self.data.get(key), dict):
                fail(self.path, 0, f"no '{key}' section")

    def figure(self, name):
        value = self.data["figures"].get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(self.path, 0, f"no figure {name}")
        return Decimal(repr(value))

    def item(self, check, name):
        entry = self.data["checks"].get(check)
        if not isinstance(entry, dict):
            fail(self.path, 0, f"no check '{check}'")
        items = [item for item in entry.get("items", []) if item.get("name") == name]
        if len(items) != 1:
            fail(self.path, 0, f"check '{check}' has {len(items)} items '{name}', not one")
        return items[0]


def check_database(report, block_dir):
    inputs = [name for name in report.data["inputs"] if name.endswith("/6_final.odb")]
    if len(inputs) != 1:
        fail(report.path, 0, f"names {len(inputs)} final databases among its inputs, not one")
    database = block_dir / "6_final.odb"
    if not database.is_file():
        fail(database, 0, "file not found")
    digest = hashlib.sha256()
    with database.open("rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    if digest.hexdigest() != report.data["inputs"][inputs[0]]:
        fail(report.path, 0, f"was made from another database than {database}")
    progress(f"{report.path} was made from {database}")


def ir_drop(report):
    rows = []
    for net in ("VPWR", "VGND"):
        item = report.item("ir", f"drop/{net}")
        text = item.get("text", "")
        match = re.match(r"(\S+) % \(at most (\S+)\), (\S+) mV", text)
        if not match:
            fail(report.path, 0, f"cannot read the ir item drop/{net}: '{text}'")
        share, limit, stated = (number(word, report.path, 0) for word in match.groups())

        # Take the drop from the share, which sign-off gives to five digits, and hold it to the stated millivolts
        drop = share * SUPPLY_MV / 100
        if abs(drop - stated) > Decimal("0.006"):
            fail(report.path, 0, f"drop/{net}: {share} % of 1.8 V is {drop} mV, but the item states {stated} mV")
        left = limit * SUPPLY_MV / 100 - drop
        rows.append([literal(net), fixed(drop, 2), f"{fixed(share, 3)}%", fixed(left, 1)])
    return rows


def power_groups(report):
    rows = []
    total = report.figure("power_mw")
    groups = [(label, report.figure(name)) for label, name in POWER_GROUPS]
    remainder = total - sum(value for _, value in groups) - report.figure("pad_power_mw")
    if abs(remainder) > Decimal("0.01"):
        fail(report.path, 0, f"the power groups leave {fixed(remainder, 3)} mW of power_mw unaccounted")
    for label, value in groups:
        rows.append([label, fixed(value, 1)])
    rows.append(["Total", fixed(total, 1)])
    return rows


# Port timing tables

def read_port_timing(path):
    lines = read_text(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != PORT_TIMING_COLUMNS:
        fail(path, 1, "the header is not the one scripts/port_timing.tcl writes")
    rows = []
    for number_of_line, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(PORT_TIMING_COLUMNS):
            fail(path, number_of_line, f"{len(fields)} fields, not {len(PORT_TIMING_COLUMNS)}")
        row = dict(zip(PORT_TIMING_COLUMNS, fields))
        row["line"] = number_of_line
        if row["direction"] not in ("input", "output"):
            fail(path, number_of_line, f"direction '{row['direction']}'")
        expected = {"input": {"setup", "hold", "min_tree", "max_tree"}, "output": {"late", "early"}}
        if row["check"] not in expected[row["direction"]]:
            fail(path, number_of_line, f"check '{row['check']}' on an {row['direction']}")
        result = row["result"]
        row["missed"] = result.startswith("MISS")
        if row["missed"]:
            progress(f"{path}:{number_of_line}: the comparison missed on {row['port']} {row['check']} "
                     f"({row['difference_ns']} ns); the tables list it")
            result = row["result"] = "ok"
        if result == "ok":
            for column in PORT_TIMING_COLUMNS[4:11]:
                row[column] = number(row[column], path, number_of_line)
        elif result not in ("untimed in both", "clock tree path of the model, not compared",
                            "no budget in the constraints, not compared"):
            fail(path, number_of_line, f"cannot read the result '{result}'")
        rows.append(row)
    progress(f"read {len(rows)} rows from {path}")
    return {"path": path, "rows": rows}


def check_port_rows(table, model, supplies):
    path = table["path"]
    checks = {}
    for row in table["rows"]:
        key = (row["port"], row["check"])
        if key in checks:
            fail(path, row["line"], f"{row['port']} {row['check']} appears twice")
        checks[key] = row
        if row["port"] not in model["pins"]:
            fail(path, row["line"], f"{row['port']} is not a pin of {model['path']}")
        if row["result"] == "no budget in the constraints, not compared" and row["port"] != "core_rst_n":
            fail(path, row["line"], f"{row['port']} has no budget, which the port tables do not allow")
        if row["result"].startswith("clock tree path") and row["port"] not in CLOCKS:
            fail(path, row["line"], f"{row['port']} has a clock tree path but is not a clock of the block")
    for pin in model["pins"]:
        if pin in supplies:
            continue
        direction = model["pins"][pin]["attributes"].get("direction", ("",))[0]
        expected = {"input": ("setup", "hold"), "output": ("late", "early")}.get(direction)
        if expected is None:
            fail(model["path"], model["pins"][pin]["line"], f"pin {pin} has direction '{direction}'")
        if pin in CLOCKS:
            expected = ("min_tree", "max_tree")
        for check in expected:
            if (pin, check) not in checks:
                fail(path, 0, f"no {check} row for {pin}, a pin of {model['path']} (truncated file?)")


# Derate share: the part of the block's derated figure that the model, timed without derates,
# leaves out. An early clock-to-output gets earlier with the derate, the others get later.
def derate_share(row):
    if row["check"] == "early":
        return row["block_ns"] - row["block_derated_ns"]
    return row["block_derated_ns"] - row["block_ns"]


def budget_text(value):
    text = format(value.normalize(), "f")
    return text if "." in text else text + ".0"


def port_rows(table, groups, check, with_budget):
    path = table["path"]
    rows = []
    claimed = set()
    for label, pattern, direction in groups:
        matched = [row for row in table["rows"] if row["result"] == "ok" and row["check"] == check
                   and row["direction"] == direction and re.fullmatch(pattern, split_bus(row["port"])[0])]
        if not matched:
            fail(path, 0, f"no compared {check} row for {label}")
        claimed.update(row["line"] for row in matched)
        earliest = check == "early"
        figures = [row["model_ns"] for row in matched]
        worst_figure = min(figures) if earliest else max(figures)
        cells = [f"{label}, {check if check in ('setup', 'hold') else 'clock to output'}"]
        if with_budget:
            budgets = sorted({row["budget_ns"] for row in matched})
            cells.append(", ".join(budget_text(budget) for budget in budgets))
        cells += [fixed(worst_figure, 3),
                  fixed(min(row["block_slack_ns"] for row in matched), 3),
                  fixed(min(row["model_slack_ns"] for row in matched), 3),
                  fixed(max(derate_share(row) for row in matched), 3)]
        rows.append(cells)
    for row in table["rows"]:
        if row["result"] == "ok" and row["check"] == check and row["line"] not in claimed:
            fail(path, row["line"], f"{row['port']} {check} belongs to no row of the port tables")
    return rows


def port_summary(table):
    compared = [row for row in table["rows"] if row["result"] == "ok"]
    inputs = [derate_share(row) for row in compared if row["direction"] == "input"]
    if not compared or not inputs:
        fail(table["path"], 0, "no compared row")
    missed = [f"{row['port']} {row['check']}" for row in compared if row["missed"]]
    return (len(compared), max(abs(row["difference_ns"]) for row in compared), max(inputs), missed)


# Scan chains

def scan_chains(path, lef):
    chains = []
    for number_of_line, line in enumerate(read_text(path).split("\n"), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line.strip())
        if not match:
            fail(path, number_of_line, f"cannot read '{line}'")
        index, clock, flops = int(match.group(1)), match.group(2), int(match.group(3))
        if index != len(chains):
            fail(path, number_of_line, f"chain {index} where chain {len(chains)} was expected")
        if clock not in CLOCKS:
            fail(path, number_of_line, f"clock {clock} is not a clock of the block")
        if flops == 0:
            fail(path, number_of_line, f"chain {index} holds no flip-flop")
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in lef["pins"]:
                fail(path, number_of_line, f"chain {index} has no port {port} in {lef['path']}")
        chains.append((index, clock, flops))
    if not chains:
        fail(path, 0, "no chain")
    progress(f"read {len(chains)} chains from {path}")

    # Join neighbouring chains of one clock and length into a row
    groups = []
    for index, clock, flops in chains:
        if groups and groups[-1][1] == clock and groups[-1][2] == flops:
            groups[-1][0].append(index)
        else:
            groups.append([[index], clock, flops])
    rows = []
    for indices, clock, flops in groups:
        first, last = indices[0], indices[-1]
        if first == last:
            rows.append([str(first), literal(clock), f"{flops:,}",
                         f"{literal(f'scan_in[{first}]')}, {literal(f'scan_out[{first}]')}"])
            continue
        joint = "and" if last == first + 1 else "to"
        rows.append([f"{first} {joint} {last}", literal(clock), f"{flops:,} each",
                     f"{literal(f'scan_in[{first}]')} {joint} {literal(f'[{last}]')}, "
                     f"{literal(f'scan_out[{first}]')} {joint} {literal(f'[{last}]')}"])
    return rows


# reStructuredText output

def cell_lines(text, indent, width=79):
    words = text.split(" ")
    lines = []
    current = ""
    for word in words:
        if current and len(indent) + 4 + len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    lines.append(current)
    return lines


def list_table(run, header, rows, caption=None):
    for row in rows:
        if len(row) != len(header):
            raise RuntimeError(f"a row of {len(row)} cells under {len(header)} columns")
        for cell in row:
            if cell is None or str(cell).strip() == "":
                raise RuntimeError(f"an empty cell in row {row}")
    output = [f".. Generated by {SCRIPT} from run {run}.", ""]
    output.append(f".. list-table:: {caption}" if caption else ".. list-table::")
    output += ["   :header-rows: 1", ""]
    for row in [header] + rows:
        for position, cell in enumerate(row):
            lead = "   * - " if position == 0 else "     - "
            lines = cell_lines(str(cell), "   ")
            output.append(lead + lines[0])
            output += ["       " + line for line in lines[1:]]
    output.append("")
    return "\n".join(output)


def main():
    parser = argparse.ArgumentParser(description="Print the tables of the integration notes from one run.")
    parser.add_argument("--block-dir", required=True, type=Path, help="the run's build/acr_bank")
    parser.add_argument("--signoff-dir", required=True, type=Path, help="the run's sign-off output")
    parser.add_argument("--run", required=True, help="the run name that the views carry")
    parser.add_argument("--port-timing-dir", type=Path,
                        help="folder of port_timing_CORNER.tsv (default: BLOCK_DIR/views)")
    arguments = parser.parse_args()
    views = arguments.block_dir / "views"
    port_timing_dir = arguments.port_timing_dir or views
    run = arguments.run

    try:
        # Read every product before printing anything
        lef = read_lef(views / f"{BLOCK}.lef", run)
        signals = {name for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
        supplies = set(lef["pins"]) - signals
        check_buses(signals, lef["path"])

        models = {}
        tables = {}
        for corner, _ in CORNERS:
            model = read_liberty(views / f"{BLOCK}_{corner}.lib", run)
            if set(model["pins"]) != set(lef["pins"]):
                only_model = sorted(set(model["pins"]) - set(lef["pins"]))
                only_lef = sorted(set(lef["pins"]) - set(model["pins"]))
                fail(model["path"], 0, f"its pins differ from {lef['path']}: only in the model "
                                       f"{only_model[:5] or 'none'}, only in the abstract {only_lef[:5] or 'none'}")
            models[corner] = model
            table = read_port_timing(port_timing_dir / f"port_timing_{corner}.tsv")
            check_port_rows(table, model, supplies)
            tables[corner] = table
        pins = pin_map(lef)
        straps, bands = supply_straps(lef)

        report = Report(arguments.signoff_dir)
        check_database(report, arguments.block_dir)
        clocks = []
        for corner, label in CORNERS:
            row = [label]
            for clock in CLOCKS:
                earliest = tree_path(models[corner], clock, "min")
                latest = tree_path(models[corner], clock, "max")
                row += [f"{fixed(earliest, 3)} to {fixed(latest, 3)}",
                        fixed(report.figure(f"clock_arrival_{clock}_func_{corner}_ns"), 3)]
            clocks.append(row)
        drops = ir_drop(report)
        power = power_groups(report)
        ss_ports = port_rows(tables["ss_100C_1v60"], PORT_GROUPS_IN, "setup", True) + \
            port_rows(tables["ss_100C_1v60"], PORT_GROUPS_OUT, "late", True)
        ff_ports = port_rows(tables["ff_n40C_1v95"], PORT_GROUPS_IN, "hold", False) + \
            port_rows(tables["ff_n40C_1v95"], PORT_GROUPS_OUT, "early", False)
        chains = scan_chains(arguments.block_dir / "3_scan.chains", lef)

        # Figures that the page quotes in its text
        figures = [
            ["Free met5 band between two straps (um)", bands["between"], "Outline, pins and keep-outs"],
            ["Free met5 below the first strap (um)", bands["below"], "Outline, pins and keep-outs"],
            ["Free met5 above the last strap (um)", bands["above"], "Outline, pins and keep-outs"],
            ["Supply straps on met5", str(bands["straps"]), "Outline, pins and keep-outs"],
        ]
        for corner, label in CORNERS:
            compared, difference, share, missed = port_summary(tables[corner])
            name = label.split()[0]
            figures += [
                [f"Port figures compared at {name}", str(compared), "Port timing of the model"],
                [f"Largest difference at {name} (ns)", fixed(difference, 3), "Port timing of the model"],
                [f"Figures beyond the comparison's tolerance at {name}",
                 f"{len(missed)} ({', '.join(missed)})" if missed else "0", "Port timing of the model"],
                [f"Input derate share left out at {name}, largest (ns)", fixed(share, 3),
                 "Port timing of the model"],
            ]
        figures += [
            ["Scan shift setup slack at ss (ns)", fixed(report.figure("setup_slack_shift_ss_100C_1v60_ns"), 3), "Test"],
            ["Scan shift hold slack at ff (ns)", fixed(report.figure("hold_slack_shift_ff_n40C_1v95_ns"), 3), "Test"],
            ["Workload (us)", fixed(report.figure("workload_ns") / 1000, 1), "Power"],
            ["Workload energy (uJ)", fixed(report.figure("workload_energy_nj") / 1000, 1), "Power"],
        ]
    except ReadError as error:
        print(f"integration_tables: FAIL {error}", file=sys.stderr)
        return 1

    sections = [
        list_table(run, ["Interface", "Edge and layer", "Pins, in order of increasing position", "Span (um)",
                         "Pitch (um)"], pins),
        list_table(run, ["Net", "Straps", "Lower edge of the first strap (um)", "Pitch (um)", "Width (um)",
                         "Extent in x (um)"], straps),
        list_table(run, ["Rail", "Worst drop inside the block (mV)", "Share of 1.8 V", "Left for the chip (mV)"],
                   drops),
        list_table(run, ["Corner", "``core_clk`` tree path, model, rising edge (ns)",
                         "``core_clk`` mean arrival, sign-off (ns)", "``hclk`` tree path, model, rising edge (ns)",
                         "``hclk`` mean arrival, sign-off (ns)"], clocks),
        list_table(run, ["Ports", "Budget", "Model figure, worst", "Slack, block with derates", "Slack, model",
                         "Derate share left out"], ss_ports,
                   f"Ports at ss, setup and latest clock-to-output ({run})"),
        list_table(run, ["Ports", "Model figure, worst", "Slack, block with derates", "Slack, model",
                         "Derate share left out"], ff_ports,
                   f"Ports at ff, hold and earliest clock-to-output ({run})"),
        list_table(run, ["Chain", "Clock", "Flip-flops", "Ports"], chains),
        list_table(run, ["Group", "Power (mW)"], power),
        list_table(run, ["Figure", "Value", "Section"], figures, f"Figures quoted in the text ({run})"),
    ]
    print("\n".join(sections), end="")
    missed = sum(row["missed"] for table in tables.values() for row in table["rows"])
    listed = f", listing {missed} port figures that the comparison missed" if missed else ""
    progress(f"PASS {len(sections)} tables from run {run}{listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
