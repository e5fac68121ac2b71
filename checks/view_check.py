#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_util import CheckError, Verdicts

LEVELS = ("dcc_quadrant", "dcc_top")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
# The Liberty views are written with the functional constraints.
TIMING_MODE = "func"


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def nanometres(text, path):
    try:
        return round(float(text) * 1000)
    except ValueError:
        raise CheckError(f"unparsed number '{text}' in {path}")


def box_text(box):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*(value / 1000 for value in box))


def merge_box(box, other):
    if box is None or other is None:
        return other if box is None else box
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


class Count(Verdicts):
    def __init__(self, prefix):
        super().__init__(prefix)
        self.total = 0

    def __call__(self, ok, item, figure):
        self.total += 1
        super().__call__(ok, item, figure)


# LEF
class Tokens:
    def __init__(self, items, path):
        self.items = items
        self.path = path
        self.index = 0

    def next(self):
        if self.index >= len(self.items):
            raise CheckError(f"unparsed {self.path}: ends inside a statement")
        self.index += 1
        return self.items[self.index - 1]

    def expect(self, value):
        token = self.next()
        if token != value:
            raise CheckError(f"unparsed {self.path}: '{value}' expected, '{token}' found")

    def skip_statement(self):
        while self.next() != ";":
            pass

    def done(self):
        return self.index >= len(self.items)


def lef_shapes(tokens):
    """LAYER and RECT statements up to END, as {layer: box}."""
    shapes = {}
    layer = None
    while True:
        token = tokens.next()
        if token == "END":
            return shapes
        if token == "LAYER":
            layer = tokens.next()
            shapes.setdefault(layer, None)
            tokens.skip_statement()
        elif token in ("RECT", "POLYGON"):
            values = []
            while True:
                value = tokens.next()
                if value == ";":
                    break
                if value == "MASK":
                    tokens.next()
                else:
                    values.append(value)
            if layer is None or len(values) < 4 or len(values) % 2:
                raise CheckError(f"unparsed {tokens.path}: {token} without a layer or corners")
            xs = [nanometres(value, tokens.path) for value in values[0::2]]
            ys = [nanometres(value, tokens.path) for value in values[1::2]]
            shapes[layer] = merge_box(shapes[layer], (min(xs), min(ys), max(xs), max(ys)))
        else:
            tokens.skip_statement()


def read_lef(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    tokens = Tokens(re.findall(r";|[^\s;]+", text), path)
    macros = {}
    finished = False
    while not tokens.done():
        token = tokens.next()
        if token == "MACRO":
            name = tokens.next()
            macros[name] = read_lef_macro(tokens, name)
        elif token == "END":
            if tokens.next() == "LIBRARY":
                finished = True
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            while not (tokens.next() == "END" and tokens.next() == token):
                pass
        elif not finished:
            tokens.skip_statement()
    if not finished:
        raise CheckError(f"unparsed {path}: no END LIBRARY")
    return macros


def read_lef_macro(tokens, name):
    macro = {"size": None, "origin": (0, 0), "pins": {}, "obstructions": {}}
    while True:
        token = tokens.next()
        if token == "END":
            closing = tokens.next()
            if closing != name:
                raise CheckError(f"unparsed {tokens.path}: MACRO {name} closed by END {closing}")
            if macro["size"] is None:
                raise CheckError(f"unparsed {tokens.path}: MACRO {name} has no SIZE")
            return macro
        if token == "SIZE":
            width = tokens.next()
            tokens.expect("BY")
            height = tokens.next()
            tokens.expect(";")
            macro["size"] = (nanometres(width, tokens.path), nanometres(height, tokens.path))
        elif token == "ORIGIN":
            x, y = tokens.next(), tokens.next()
            tokens.expect(";")
            macro["origin"] = (nanometres(x, tokens.path), nanometres(y, tokens.path))
        elif token == "PIN":
            pin_name = tokens.next()
            pin = {"use": "SIGNAL", "direction": None, "shapes": {}}
            while True:
                word = tokens.next()
                if word == "END":
                    closing = tokens.next()
                    if closing != pin_name:
                        raise CheckError(f"unparsed {tokens.path}: PIN {pin_name} closed by END {closing}")
                    break
                if word == "PORT":
                    for layer, box in lef_shapes(tokens).items():
                        pin["shapes"][layer] = merge_box(pin["shapes"].get(layer), box)
                elif word in ("USE", "DIRECTION"):
                    pin[word.lower()] = tokens.next()
                    tokens.skip_statement()
                else:
                    tokens.skip_statement()
            macro["pins"][pin_name] = pin
        elif token == "OBS":
            macro["obstructions"] = lef_shapes(tokens)
        else:
            tokens.skip_statement()


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pin(statement, scale, path):
    tokens = re.findall(r"[()]|[^\s()]+", statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise CheckError(f"unparsed {path}: pin statement '{statement[:60]}'")
    name = tokens[1]
    ports = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "PORT":
            ports.append({"shapes": [], "place": None})
            index += 1
        elif token == "LAYER":
            if not ports:
                ports.append({"shapes": [], "place": None})
            layer = tokens[index + 1]
            index += 2
            while index < len(tokens) and tokens[index] != "(":
                index += 2 if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            point = tokens[index:index + 8]
            if len(point) < 8 or point[0] != "(" or point[3] != ")" or point[4] != "(" or point[7] != ")":
                raise CheckError(f"unparsed {path}: LAYER of pin {name}")
            ports[-1]["shapes"].append((layer, [int(point[1]), int(point[2]), int(point[5]), int(point[6])]))
            index += 8
        elif token in ("PLACED", "FIXED", "COVER"):
            point = tokens[index + 1:index + 5]
            if len(point) < 4 or point[0] != "(" or point[3] != ")":
                raise CheckError(f"unparsed {path}: placement of pin {name}")
            orientation = tokens[index + 5] if index + 5 < len(tokens) else ""
            if orientation not in ORIENTATIONS:
                raise CheckError(f"unparsed {path}: orientation '{orientation}' of pin {name}")
            if not ports:
                raise CheckError(f"unparsed {path}: pin {name} placed before its shapes")
            ports[-1]["place"] = (int(point[1]), int(point[2]), orientation)
            index += 6
        else:
            index += 1
    shapes = {}
    for port in ports:
        if port["place"] is None:
            raise CheckError(f"unparsed {path}: pin {name} has a port without placement")
        x0, y0, orientation = port["place"]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            corners = [ORIENTATIONS[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
            box = tuple(round(value * scale) for value in (
                x0 + min(c[0] for c in corners), y0 + min(c[1] for c in corners),
                x0 + max(c[0] for c in corners), y0 + max(c[1] for c in corners)))
            shapes[layer] = merge_box(shapes.get(layer), box)
    return name, shapes


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    scale = None
    die = None
    pins = None
    expected = None
    statement = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            if pins is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = 1000 / int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    if scale is None or len(values) < 4 or len(values) % 2:
                        raise CheckError(f"unparsed {path}: {line.strip()}")
                    xs, ys = values[0::2], values[1::2]
                    die = tuple(round(value * scale) for value in (min(xs), min(ys), max(xs), max(ys)))
                elif re.match(r"PINS \d+ ;", line):
                    expected = int(line.split()[1])
                    pins = {}
                continue
            if line.startswith("END PINS"):
                if statement.strip():
                    raise CheckError(f"unparsed {path}: pin statement without ';' before END PINS")
                break
            statement += line
            if statement.rstrip().endswith(";"):
                name, shapes = def_pin(statement.rstrip()[:-1], scale, path)
                pins[name] = shapes
                statement = ""
        else:
            raise CheckError(f"unparsed {path}: no {'PINS' if pins is None else 'END PINS'}")
    if die is None:
        raise CheckError(f"unparsed {path}: no DIEAREA")
    if len(pins) != expected:
        raise CheckError(f"unparsed {path}: PINS {expected} lists {len(pins)} pins")
    return die, pins


# GDS
def read_gds(path, level):
    if not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise CheckError(f"{path} has top cells {' '.join(tops) or 'none'}, not {level} alone")
    box = layout.top_cell().dbbox()
    return tuple(round(value * 1000) for value in (box.left, box.bottom, box.right, box.top))


# VERILOG
def bits(name, bus):
    if bus is None:
        return [name]
    high, low = bus
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path, level):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    header = re.search(r"\bmodule\s+" + re.escape(level) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise CheckError(f"unparsed {path}: no module {level}")
    names = [name.strip().lstrip("\\").strip() for name in header.group(1).split(",") if name.strip()]
    end = text.find("endmodule", header.end())
    if end < 0:
        raise CheckError(f"unparsed {path}: module {level} has no endmodule")
    declared = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
                             text[header.end():end], re.M):
        bus = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
        for name in match.group(4).split(","):
            declared[name.strip().lstrip("\\").strip()] = (match.group(1), bus)
    if set(names) != set(declared):
        odd = sorted(set(names) ^ set(declared))
        raise CheckError(f"unparsed {path}: header and declarations of {level} differ in {' '.join(odd[:5])}")
    ports = {}
    for name in names:
        direction, bus = declared[name]
        for bit in bits(name, bus):
            ports[bit] = direction
    return ports


# LIBERTY
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_statements(tokens, index, path, closing):
    """Statements up to the closing brace, as (name, arguments, value, body)."""
    statements = []
    while True:
        while index < len(tokens) and tokens[index] in ("\n", ";"):
            index += 1
        if index >= len(tokens):
            if closing:
                raise CheckError(f"unparsed {path}: ends inside a group")
            return statements, index
        name = tokens[index]
        if name == "}":
            if not closing:
                raise CheckError(f"unparsed {path}: unmatched '}}'")
            return statements, index + 1
        index += 1
        while tokens[index] == "\n":
            index += 1
        if tokens[index] == ":":
            index += 1
            value = []
            while tokens[index] not in (";", "\n", "}"):
                value.append(tokens[index])
                index += 1
            statements.append((name, None, " ".join(value).strip('"'), None))
        elif tokens[index] == "(":
            index += 1
            arguments = []
            while tokens[index] != ")":
                if tokens[index] not in (",", "\n"):
                    arguments.append(tokens[index].strip('"'))
                index += 1
            index += 1
            while index < len(tokens) and tokens[index] == "\n":
                index += 1
            if index < len(tokens) and tokens[index] == "{":
                body, index = liberty_statements(tokens, index + 1, path, True)
                statements.append((name, arguments, None, body))
            else:
                statements.append((name, arguments, None, None))
        else:
            raise CheckError(f"unparsed {path}: '{tokens[index]}' after '{name}'")


def read_liberty(path, level):
    text = read_text(path)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    try:
        top, _ = liberty_statements(tokens, 0, path, False)
    except IndexError:
        raise CheckError(f"unparsed {path}: ends inside a statement")
    libraries = [statement for statement in top if statement[0] == "library" and statement[3] is not None]
    if len(libraries) != 1:
        raise CheckError(f"unparsed {path}: {len(libraries)} library groups")
    library_name, body = libraries[0][1][0], libraries[0][3]
    types = {}
    for name, arguments, _, group in body:
        if name == "type" and group is not None:
            fields = {key: value for key, _, value, _ in group if value is not None}
            if "bit_from" not in fields or "bit_to" not in fields:
                raise CheckError(f"unparsed {path}: type {arguments[0]} without bit_from and bit_to")
            types[arguments[0]] = (int(fields["bit_from"]), int(fields["bit_to"]))
    cells = [statement for statement in body if statement[0] == "cell" and statement[3] is not None]
    if [cell[1][0] for cell in cells] != [level]:
        raise CheckError(f"unparsed {path}: cells {' '.join(cell[1][0] for cell in cells)}, not {level} alone")
    pins = {}
    for name, arguments, _, group in cells[0][3]:
        if name == "pin" and group is not None:
            pins[arguments[0]] = liberty_pin(group)
        elif name == "bus" and group is not None:
            fields = {key: value for key, _, value, _ in group if value is not None}
            bus_type = fields.get("bus_type")
            if bus_type not in types:
                raise CheckError(f"unparsed {path}: bus {arguments[0]} of unknown type {bus_type}")
            declared = bits(arguments[0], types[bus_type])
            listed = {inner[1][0]: liberty_pin(inner[3]) for inner in group if inner[0] == "pin" and inner[3]}
            if listed and set(listed) != set(declared):
                raise CheckError(f"unparsed {path}: bus {arguments[0]} lists pins outside {bus_type}")
            for bit in declared:
                pins[bit] = listed.get(bit, liberty_pin(group))
    if not pins:
        raise CheckError(f"unparsed {path}: cell {level} has no pins")
    return library_name, pins


def liberty_pin(group):
    fields = {key: value for key, _, value, _ in group if value is not None}
    return {"direction": fields.get("direction"), "clock": fields.get("clock") == "true"}


# SDC
def sdc_clock_ports(path):
    ports = {}
    text = read_text(path).replace("\\\n", " ")
    lines = [line for line in text.splitlines() if re.match(r"\s*create_clock\b", line)]
    if not lines:
        raise CheckError(f"unparsed {path}: no create_clock")
    for line in lines:
        name = re.search(r"-name\s+\{?([^\s}]+)", line)
        source = re.search(r"\[get_ports\s+\{?([^}\]]+)\}?\s*\]", line)
        if not name:
            raise CheckError(f"unparsed {path}: {line.strip()}")
        if source:
            for port in source.group(1).split():
                ports[port] = name.group(1)
    return ports


def spef_design(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    with open(path, errors="replace") as handle:
        for _, line in zip(range(50), handle):
            match = re.match(r'\*DESIGN\s+"?([^"\s]+)"?', line)
            if match:
                return match.group(1)
    raise CheckError(f"unparsed {path}: no *DESIGN in its header")


# CHECKS
def check_level(level, folder, def_path, verdict):
    stem = os.path.join(folder, level)

    def attempt(item, action):
        try:
            return action()
        except CheckError as error:
            verdict.could_not_run(item, error)
            return None

    def pin_list(names):
        names = sorted(names)
        return " ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")

    lef = attempt("LEF", lambda: read_lef(stem + ".lef"))
    if lef is not None and list(lef) != [level]:
        verdict(False, "LEF", f"macros {' '.join(lef) or 'none'}, not {level} alone")
        lef = None
    macro = lef[level] if lef else None
    gds = attempt("GDS", lambda: read_gds(stem + ".gds", level))
    layout = attempt("DEF", lambda: read_def(def_path))
    netlist = attempt("netlist", lambda: read_netlist(stem + ".v", level))

    # Outline
    if macro:
        width, height = macro["size"]
        outline = (-macro["origin"][0], -macro["origin"][1], width - macro["origin"][0], height - macro["origin"][1])
        if gds:
            verdict(gds == outline, "LEF size against GDS top cell",
                    f"LEF {box_text(outline)}, GDS {box_text(gds)}")
        if layout:
            verdict(layout[0] == outline, "LEF size against DEF die area",
                    f"LEF {box_text(outline)}, DEF {box_text(layout[0])}")

    # Pins
    if macro:
        supplies = {name: pin for name, pin in macro["pins"].items() if name in SUPPLY_PINS}
        wrong = [f"{name} ({supplies[name]['use'] if name in supplies else 'absent'})" for name, use in
                 SUPPLY_PINS.items() if name not in supplies or supplies[name]["use"] != use
                 or not supplies[name]["shapes"]]
        verdict(not wrong, "LEF supply pins",
                f"wrong {' '.join(wrong)}" if wrong else " ".join(
                    f"{name} on {' '.join(sorted(pin['shapes']))}" for name, pin in sorted(supplies.items())))
        obstructed = sorted(layer for layer, box in macro["obstructions"].items() if box)
        verdict(bool(obstructed), "LEF obstructions", f"on {' '.join(obstructed) or 'no layer'}")
        signals = set(macro["pins"]) - set(SUPPLY_PINS)
        if netlist is not None:
            missing, extra = set(netlist) - signals, signals - set(netlist)
            verdict(not missing and not extra, "LEF pins against netlist ports",
                    f"{len(signals)} LEF signal pins, {len(netlist)} ports"
                    + (f", not in LEF: {pin_list(missing)}" if missing else "")
                    + (f", not in netlist: {pin_list(extra)}" if extra else ""))
        if layout:
            def_pins = layout[1]
            absent = set(macro["pins"]) - set(def_pins)
            layers = [name for name, pin in macro["pins"].items()
                      if name in def_pins and set(pin["shapes"]) != set(def_pins[name])]
            verdict(not absent and not layers, "LEF pin layers against DEF pins",
                    f"{len(macro['pins'])} pins"
                    + (f", not in DEF: {pin_list(absent)}" if absent else "")
                    + (f", other layers: " + " ".join(
                        f"{name} LEF {'/'.join(sorted(macro['pins'][name]['shapes']))} DEF "
                        f"{'/'.join(sorted(def_pins[name]))}" for name in sorted(layers)[:4]) if layers else ""))
            moved = [name for name, pin in macro["pins"].items() if name in def_pins
                     and set(pin["shapes"]) == set(def_pins[name])
                     and any(pin["shapes"][layer] != def_pins[name][layer] for layer in pin["shapes"])]
            verdict(not moved, "LEF pin shapes against DEF pins",
                    f"{len(macro['pins']) - len(moved)} pins match" + (f", moved: {pin_list(moved)}" if moved else ""))

    # Timing views
    clocks = attempt(f"SDC {TIMING_MODE} clocks", lambda: sdc_clock_ports(f"{stem}_{TIMING_MODE}.sdc"))
    for mode in MODES:
        mode_clocks = clocks if mode == TIMING_MODE else attempt(f"SDC {mode} clocks",
                                                                 lambda: sdc_clock_ports(f"{stem}_{mode}.sdc"))
        if mode_clocks is not None and netlist is not None:
            strays = sorted(set(mode_clocks) - set(netlist))
            verdict(not strays, f"SDC {mode} clock ports against netlist",
                    " ".join(f"{clock} on {port}" for port, clock in sorted(mode_clocks.items()))
                    + (f", not ports: {' '.join(strays)}" if strays else ""))
    for corner in CORNERS:
        library = attempt(f"Liberty {corner}", lambda: read_liberty(f"{stem}_{corner}.lib", level))
        if library is None:
            continue
        name, pins = library
        if name != f"{level}_{corner}":
            verdict(False, f"Liberty {corner} library name", f"{name}, not {level}_{corner}")
        if netlist is not None:
            # write_timing_model lists the supply nets as plain input pins.
            signals = set(pins) - set(SUPPLY_PINS)
            missing, extra = set(netlist) - signals, signals - set(netlist)
            turned = sorted(pin for pin in signals & set(netlist) if pins[pin]["direction"] != netlist[pin])
            verdict(not missing and not extra and not turned, f"Liberty {corner} pins against netlist ports",
                    f"{len(signals)} signal pins, {len(netlist)} ports"
                    + (f", not in Liberty: {pin_list(missing)}" if missing else "")
                    + (f", not in netlist: {pin_list(extra)}" if extra else "")
                    + (f", other direction: {pin_list(turned)}" if turned else ""))
        if clocks is not None:
            clock_pins = {pin for pin, fields in pins.items() if fields["clock"]}
            verdict(clock_pins == set(clocks), f"Liberty {corner} clock pins against SDC {TIMING_MODE} clocks",
                    f"Liberty {' '.join(sorted(clock_pins)) or 'none'}, SDC {' '.join(sorted(clocks))}")
        design = attempt(f"SPEF {corner}", lambda: spef_design(f"{stem}_{corner}.spef"))
        if design is not None:
            verdict(design == level, f"SPEF {corner} design", design)


def main():
    parser = argparse.ArgumentParser(description="Check the handed-off views of each level against each other.")
    parser.add_argument("--views", required=True, help="folder with a subfolder of views per level")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=PATH of its final DEF")
    arguments = parser.parse_args()
    defs = dict(entry.split("=", 1) for entry in arguments.defs)

    failed = 0
    total = 0
    for level in LEVELS:
        verdict = Count(f"{level} ")
        if level not in defs:
            verdict.could_not_run("DEF", CheckError(f"missing input: no --def for {level}"))
        else:
            check_level(level, os.path.join(arguments.views, level), defs[level], verdict)
        failed += verdict.failed
        total += verdict.total
    print(f"view_check: {'FAIL' if failed else 'PASS'}, {failed} of {total} items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
