#!/usr/bin/env python3
"""Tables of the integration notes, from the hand-off views of dcc_top."""
import argparse
import os
import re
import statistics
import sys

CORNERS = ("slow", "typ", "fast")
EDGE_NAMES = {"S": "south", "W": "west", "N": "north", "E": "east"}
EDGE_ORDER = {"S": "west to east", "N": "west to east", "W": "south to north", "E": "south to north"}


class TableError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")


def number(value):
    return f"{value:.3f}"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        if len(row) != len(header):
            raise TableError(f"row {row} does not match header {header}")
        for index, cell in enumerate(row):
            prefix = "   * -" if index == 0 else "     -"
            lines.append(f"{prefix} {cell}" if str(cell) else prefix)
    return "\n".join(lines) + "\n"


def section(title, mark="~"):
    return f"{title}\n{mark * len(title)}\n"


# MANIFEST
def read_manifest(views):
    sources = {}
    files = set()
    for line in read(os.path.join(views, "MANIFEST.txt")).splitlines():
        match = re.match(r"# (\S+) from (\S+)$", line)
        if match:
            sources[match.group(1)] = match.group(2)
        elif line and not line.startswith("#"):
            files.add(line.split()[0])
    for level in ("dcc_top", "dcc_quadrant"):
        if level not in sources:
            raise TableError(f"the manifest names no source for {level}")
    return sources, files


# BUSES
def split_name(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def compress_names(names):
    """Port names with their buses written as ranges, in the given order."""
    groups = []
    for name in names:
        base, index = split_name(name)
        last = groups[-1] if groups else None
        if (last and index is not None and last[0] == base and last[2] is not None
                and abs(index - last[2]) == 1 and (last[3] is None or index - last[2] == last[3])):
            groups[-1] = (base, last[1], index, index - last[2])
        else:
            groups.append((base, index, index, None))
    return [base if first is None else (f"{base}[{first}]" if first == last else f"{base}[{first}:{last}]")
            for base, first, last, _ in groups]


def port_set(names):
    """Port names sorted by bus and index, then compressed."""
    return ", ".join(compress_names(sorted(names, key=lambda name: (split_name(name)[0],
                                                                   split_name(name)[1] or 0))))


# ABSTRACT
def read_abstract(path):
    text = read(path)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise TableError(f"no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        use = re.search(r"USE (\w+)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", body):
            for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
                shapes.append((layer, tuple(float(value) for value in rect)))
        if not shapes:
            raise TableError(f"pin {name} has no shape in {path}")
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL",
                     "direction": direction.group(1) if direction else "", "shapes": shapes})
    if not pins:
        raise TableError(f"no pins in {path}")
    blocked = {}
    obstruction = re.search(r"^  OBS\n(.*?)^  END", text, re.S | re.M)
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", obstruction.group(1) if obstruction else ""):
        for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
            x0, y0, x1, y1 = (float(value) for value in rect)
            box = blocked.get(layer, (x0, y0, x1, y1))
            blocked[layer] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    return width, height, pins, blocked


def pin_edge(shape, width, height):
    x0, y0, x1, y1 = shape
    edges = [edge for edge, touches in (("W", x0 == 0), ("E", x1 == width), ("S", y0 == 0), ("N", y1 == height))
             if touches]
    if len(edges) != 1:
        raise TableError(f"pin shape {shape} does not touch exactly one edge")
    return edges[0]


def pin_map(width, height, pins):
    placed = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise TableError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        layer, shape = pin["shapes"][0]
        edge = pin_edge(shape, width, height)
        along = (shape[0] + shape[2]) / 2 if edge in "SN" else (shape[1] + shape[3]) / 2
        placed.setdefault(edge, []).append((along, pin["name"], layer))
    rows = []
    for edge in "SWNE":
        order = 0
        runs = []
        for along, name, layer in sorted(placed.get(edge, [])):
            base, index = split_name(name)
            last = runs[-1] if runs else None
            if (last and index is not None and last["base"] == base and last["layer"] == layer
                    and abs(index - last["last"]) == 1
                    and (last["step"] is None or (index - last["last"] == last["step"]
                                                   and abs(along - last["to"] - last["pitch"]) < 0.001))):
                last["pitch"] = along - last["to"]
                last["step"] = index - last["last"]
                last["last"], last["to"] = index, along
                last["count"] += 1
            else:
                runs.append({"base": base, "first": index, "last": index, "layer": layer, "from": along,
                             "to": along, "pitch": None, "step": None, "count": 1})
        for run in runs:
            order += 1
            if run["first"] is None:
                name = run["base"]
            elif run["count"] == 1:
                name = f"{run['base']}[{run['first']}]"
            else:
                name = f"{run['base']}[{run['first']}:{run['last']}]"
            axis = "x" if edge in "SN" else "y"
            position = (f"{axis} = {run['from']:.2f}" if run["count"] == 1 else
                        f"{axis} = {run['from']:.2f} to {run['to']:.2f}")
            pitch = f"{run['pitch']:.2f}" if run["pitch"] is not None else ""
            rows.append([EDGE_NAMES[edge], order, name, run["count"], run["layer"], position, pitch])
    return rows, {edge: len(items) for edge, items in placed.items()}


def supply_rows(width, height, pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        # Each strap comes with two short shapes at the edges, on the same track.
        for layer in sorted({layer for layer, _ in pin["shapes"]}):
            shapes = [shape for name, shape in pin["shapes"] if name == layer]
            longest = max(shapes, key=lambda shape: max(shape[2] - shape[0], shape[3] - shape[1]))
            horizontal = longest[2] - longest[0] >= longest[3] - longest[1]
            straps = {}
            for x0, y0, x1, y1 in shapes:
                low, high, length = (y0, y1, x1 - x0) if horizontal else (x0, x1, y1 - y0)
                straps[(low, high)] = max(length, straps.get((low, high), 0.0))
            lines = sorted((low, high, length) for (low, high), length in straps.items())
            widths = {round(high - low, 3) for low, high, _ in lines}
            centres = [(low + high) / 2 for low, high, _ in lines]
            pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            full = all(abs(length - (width if horizontal else height)) < 0.001 for _, _, length in lines)
            axis = "y" if horizontal else "x"
            rows.append([pin["name"], layer, "horizontal" if horizontal else "vertical", len(lines),
                         ", ".join(f"{value:.2f}" for value in sorted(widths)),
                         ", ".join(f"{value:.2f}" for value in sorted(pitches)),
                         f"{axis} = {centres[0]:.2f} to {centres[-1]:.2f}",
                         "edge to edge" if full else "partial"])
    if not rows:
        raise TableError("no supply pins in the abstract")
    return rows


# CONSTRAINTS
def sdc_statements(path):
    text = read(path)
    return [line for line in re.sub(r"\\\n\s*", " ", text).splitlines() if line and not line.startswith("#")]


def port_budgets(path):
    budgets = {}
    for line in sdc_statements(path):
        match = re.match(r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
                         r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$", line)
        if line.startswith(("set_input_delay", "set_output_delay")) and not match:
            raise TableError(f"unparsed line in {path}: {line[:120]}")
        if not match:
            continue
        kind, value, clock, side, reference, port = match.groups()
        entry = budgets.setdefault((kind, port), {"clock": clock, "reference": reference})
        if entry["clock"] != clock:
            raise TableError(f"{port} has delays against {entry['clock']} and {clock} in {path}")
        entry[side] = float(value)
    groups = {}
    for (kind, port), entry in budgets.items():
        if "min" not in entry or "max" not in entry:
            raise TableError(f"{port} lacks a min or max delay in {path}")
        key = (kind, entry["clock"], entry["max"], entry["min"], entry["reference"])
        groups.setdefault(key, []).append(port)
    rows = []
    for (kind, clock, high, low, reference), ports in sorted(groups.items(), key=lambda item: (item[0][1],
                                                                                            item[0][0], item[1])):
        rows.append([port_set(ports), kind, clock, f"{high:.2f}", f"{low:.2f}",
                     f"``{reference}``" if reference else "clock edge"])
    return rows


def reference_pins(path):
    pins = set()
    for line in sdc_statements(path):
        match = re.search(r"-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{(\S+)\}\]", line)
        if match:
            pins.add((match.group(2), match.group(1)))
    return sorted(pins)


def mode_settings(path):
    cases, bounds = [], []
    for line in sdc_statements(path):
        match = re.match(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$", line)
        if match:
            cases.append(f"{match.group(2)} = {match.group(1)}")
        if line.startswith("set_max_delay") and "get_ports" in line:
            ports = re.findall(r"get_ports \{(\S+)\}", line)
            bound = re.search(r"\] ([\d.]+)$", line)
            if not bound:
                raise TableError(f"unparsed line in {path}: {line[:120]}")
            bounds.append((", ".join(sorted(ports)), float(bound.group(1)),
                           "-ignore_clock_latency" in line))
    return sorted(cases), bounds


def clock_periods(path):
    periods = {}
    for line in sdc_statements(path):
        match = re.match(r"create_clock -name (\S+) -period ([\d.]+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
    return periods


# CLOCK ARRIVALS
def read_clocks(paths):
    sessions = {}
    for path in paths:
        lines = read(path).splitlines()
        header = re.match(r"corner (\S+) sdc (\S+) clocks (.+)$", lines[0]) if lines else None
        if not header:
            raise TableError(f"{path} has no session header")
        corner, sdc, clocks = header.group(1), header.group(2), header.group(3).split()
        mode = re.sub(r"^.*_(\w+)\.sdc$", r"\1", sdc)
        arrivals = {"register": {}, "latch": {}, "macro": {}}
        for line in lines[1:]:
            fields = line.split()
            if len(fields) != 5 or fields[0] not in arrivals:
                raise TableError(f"unparsed line in {path}: {line}")
            kind, pin, master, clock, time = fields
            arrivals[kind].setdefault(clock, []).append((pin, master, float(time)))
        sessions[(corner, mode)] = {"clocks": clocks, "arrivals": arrivals, "path": path}
    for corner in CORNERS:
        for mode in ("func", "shift"):
            if (corner, mode) not in sessions:
                raise TableError(f"no clock session for {corner} {mode}")
    return sessions


def tree_paths(path):
    """Minimum and maximum rising clock tree path of clk_core in a timing view."""
    text = read(path)
    pin = re.search(r'pin\("clk_core"\) \{(.*?)\n    \}', text, re.S)
    values = {}
    for kind in ("min", "max"):
        match = pin and re.search(kind + r"_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-\d.eE+]+)\"\)",
                                  pin.group(1))
        if not match:
            raise TableError(f"no {kind}_clock_tree_path on clk_core in {path}")
        values[kind] = float(match.group(1))
    return values


def own_registers(path):
    """The quadrant's own register arrivals from its clock pin, by corner."""
    if not os.path.exists(path):
        return {}
    figures = {}
    for match in re.finditer(r"^registers (\S+) mean ([\d.]+) earliest ([\d.]+) latest ([\d.]+)", read(path), re.M):
        figures[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
    return figures


def spread_row(times):
    return [len(times), number(statistics.fmean(times)), number(min(times)), number(max(times)),
            number(max(times) - min(times))]


def clock_tables(sessions, views, quadrant_clocks, quadrant_registers):
    functional = {"clk_core": "func", "pclk": "func", "scan_clk": "shift"}
    own_rows, macro_rows, hierarchy_rows = [], [], []
    for clock, mode in functional.items():
        for corner in CORNERS:
            session = sessions[(corner, mode)]
            registers = [time for _, _, time in session["arrivals"]["register"].get(clock, [])]
            if not registers:
                raise TableError(f"no register arrival of {clock} in {session['path']}")
            own_rows.append([clock, mode, corner] + spread_row(registers))
    for clock, mode in (("clk_core", "func"), ("scan_clk", "shift")):
        for corner in CORNERS:
            session = sessions[(corner, mode)]
            macros = session["arrivals"]["macro"].get(clock, [])
            quadrant_pins = [time for pin, master, time in macros if master == "dcc_quadrant"]
            sram_pins = [time for pin, master, time in macros if master != "dcc_quadrant"]
            if len(quadrant_pins) != 4:
                raise TableError(f"{len(quadrant_pins)} quadrant clock pins for {clock} in {session['path']}")
            paths = tree_paths(os.path.join(views, "dcc_quadrant", f"dcc_quadrant_{corner}.lib"))
            own = quadrant_registers.get(corner)
            inside = "not measured at this corner"
            registers = [time for _, _, time in session["arrivals"]["register"][clock]]
            if own:
                mean, early, late = own
                inside = (f"{number(min(quadrant_pins) + early)} to {number(max(quadrant_pins) + late)}, "
                          f"mean {number(statistics.fmean(quadrant_pins) + mean)}")
                count = len(registers) + 4 * quadrant_clocks
                total = sum(registers) + quadrant_clocks * sum(time + mean for time in quadrant_pins)
                earliest = min(min(registers), min(quadrant_pins) + early)
                latest = max(max(registers), max(quadrant_pins) + late)
                hierarchy_rows.append([clock, corner, count, number(total / count), number(earliest),
                                       number(latest), number(latest - earliest)])
            macro_rows.append([clock, corner, f"{number(min(quadrant_pins))} to {number(max(quadrant_pins))}",
                               f"{number(paths['min'])}, {number(paths['max'])}", inside,
                               f"{number(min(sram_pins))} to {number(max(sram_pins))}"])
    return own_rows, macro_rows, hierarchy_rows


# SCAN CHAINS
def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",")]
    return [text]


def quadrant_scan_ports(netlist):
    """Top scan ports of each quadrant chain, traced through the port buffers."""
    driver, loads, quadrants = {}, {}, {}
    for cell, name, body in re.findall(r"^ (\S+) (\S+) \((.*?)\);$", netlist, re.S | re.M):
        pins = dict(re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*?)\)\s*(?=,|$)", body.strip(), re.S))
        if cell == "dcc_quadrant":
            quadrants[name] = pins
        elif re.match(r"sg13g2_(buf|dlygate)\w*$", cell) and "A" in pins and "X" in pins:
            source, target = pins["A"].strip(), pins["X"].strip()
            driver[target] = source
            loads.setdefault(source, []).append(target)
    ports = {}
    for name, pins in quadrants.items():
        index = int(re.search(r"(\d+)$", name).group(1))
        # Concatenations list the most significant bit first.
        for bit, net in enumerate(reversed(split_nets(pins.get("scan_in", "")))):
            while net in driver:
                net = driver[net]
            ports.setdefault((index, bit), {})["in"] = net
        for bit, net in enumerate(reversed(split_nets(pins.get("scan_out", "")))):
            while len(loads.get(net, [])) == 1 and not net.startswith("scan_out["):
                net = loads[net][0]
            ports.setdefault((index, bit), {})["out"] = net
    return ports


def scan_rows(top_report, quadrant_report, views):
    chains = []
    for match in re.finditer(r"^chain (\d+) (\S+) -> (\S+) clock (\S+) cells (\d+) groups \d+ lockups (\d+) "
                             r"length (\d+) um", read(top_report), re.M):
        index, scan_in, scan_out, clock, cells, lockups, length = match.groups()
        chains.append([int(index), f"{scan_in} to {scan_out}", f"top, {clock} registers", int(cells),
                       int(lockups), int(length)])
    quadrant = []
    for match in re.finditer(r"^chain (\d+) (\S+) -> (\S+) cells (\d+) falling (\d+) length (\d+) um",
                             read(quadrant_report), re.M):
        quadrant.append(tuple(int(match.group(group)) for group in (1, 4, 5, 6)))
    if len(quadrant) != 2 or len(chains) != 2:
        raise TableError(f"expected two chains in each of {top_report} and {quadrant_report}")
    # The netlists must hold exactly the scan flops of the reports.
    top_flops = len(re.findall(r"^\s*sg13g2_sdf\w+ ", read(os.path.join(views, "dcc_top", "dcc_top.v")), re.M))
    quadrant_flops = len(re.findall(r"^\s*sg13g2_sdf\w+ ",
                                    read(os.path.join(views, "dcc_quadrant", "dcc_quadrant.v")), re.M))
    if top_flops != sum(chain[3] for chain in chains):
        raise TableError(f"dcc_top.v holds {top_flops} scan flops, its chains {sum(c[3] for c in chains)}")
    if quadrant_flops != sum(chain[1] for chain in quadrant):
        raise TableError(f"dcc_quadrant.v holds {quadrant_flops} scan flops, its chains "
                         f"{sum(chain[1] for chain in quadrant)}")
    ports = quadrant_scan_ports(read(os.path.join(views, "dcc_top", "dcc_top.v")))
    for bit, cells, falling, length in quadrant:
        if falling:
            raise TableError(f"quadrant chain {bit} holds {falling} falling-edge flops")
        for index in range(4):
            traced = ports.get((index, bit), {})
            scan_in = re.match(r"scan_in\[(\d+)\]$", traced.get("in", ""))
            scan_out = re.match(r"scan_out\[(\d+)\]$", traced.get("out", ""))
            if not scan_in or not scan_out or scan_in.group(1) != scan_out.group(1):
                raise TableError(f"chain {bit} of u_quadrant_{index} does not reach one pair of scan ports: {traced}")
            chain = int(scan_in.group(1))
            chains.append([chain, f"scan_in[{chain}] to scan_out[{chain}]", f"u_quadrant_{index}, its chain {bit}",
                           cells, "", length])
    if sorted(chain[0] for chain in chains) != list(range(10)):
        raise TableError(f"the chains do not cover scan ports 0 to 9 once each: {sorted(c[0] for c in chains)}")
    return sorted(chains), max(chain[3] for chain in chains)


# OUTPUT
def generate(args):
    sources, files = read_manifest(args.views)
    for name in ("dcc_top/dcc_top.lef", "dcc_top/dcc_top_func.sdc", "dcc_top/dcc_top_shift.sdc",
                 "dcc_top/dcc_top.v", "dcc_quadrant/dcc_quadrant.v"):
        if name not in files:
            raise TableError(f"{name} is not in the manifest")
    width, height, pins, blocked = read_abstract(os.path.join(args.views, "dcc_top", "dcc_top.lef"))
    pin_rows, edge_counts = pin_map(width, height, pins)
    sessions = read_clocks(args.clocks)
    quadrant_dir = sources["dcc_quadrant"]
    scan, longest = scan_rows(args.top_scan, args.quadrant_scan, args.views)
    quadrant_clocks = sum(row[3] for row in scan if row[2].startswith("u_quadrant_0,"))
    own_rows, macro_rows, hierarchy_rows = clock_tables(
        sessions, args.views, quadrant_clocks, own_registers(os.path.join(quadrant_dir, "reports", "15_final_clocks.txt")))
    func_sdc = os.path.join(args.views, "dcc_top", "dcc_top_func.sdc")
    shift_sdc = os.path.join(args.views, "dcc_top", "dcc_top_shift.sdc")
    periods = {**clock_periods(func_sdc), **clock_periods(shift_sdc)}

    out = []
    out.append(f".. Written by flow/integration_tables.py from {args.views} (dcc_top from {sources['dcc_top']},\n"
               f"   dcc_quadrant from {sources['dcc_quadrant']}) for run {args.run}. Do not edit.\n")
    out.append(f"The tables below belong to run {args.run}.\n")

    out.append(section("Outline and signal pins"))
    counts = ", ".join(f"{count} on the {EDGE_NAMES[edge]} edge" for edge, count in sorted(edge_counts.items()))
    out.append(f"The abstract's outline is {width:.2f} x {height:.2f} um, with signal pins {counts}.\n")
    boxes = {}
    for layer, box in blocked.items():
        boxes.setdefault(box, []).append(layer)
    for box, layers in sorted(boxes.items()):
        out.append(f"Its obstruction on {', '.join(layers)} spans x = {box[0]:.2f} to {box[2]:.2f} and "
                   f"y = {box[1]:.2f} to {box[3]:.2f} um.\n")
    out.append("Pins are listed along each edge from "
               + " and ".join(f"{EDGE_ORDER[edge]} on the {EDGE_NAMES[edge]} edge" for edge in sorted(edge_counts))
               + ". Positions are pin centres in um from the macro's lower left corner.\n")
    out.append(list_table(["edge", "order", "pins", "count", "layer", "position (um)", "pitch (um)"], pin_rows,
                          [8, 6, 26, 7, 11, 28, 10]))

    out.append(section("Supply pins"))
    out.append(list_table(["net", "layer", "direction", "straps", "width (um)", "pitch (um)", "centres (um)", "extent"],
                          supply_rows(width, height, pins)))

    out.append(section("Clock arrival at the top's registers"))
    out.append("Arrival of the rising edge from the clock port, in ns, with extracted parasitics and without the\n"
               "constraints' derates, at the clock pins of the top's own edge-triggered registers.\n")
    out.append(list_table(["clock", "mode", "corner", "registers", "mean", "earliest", "latest", "spread"], own_rows))

    out.append(section("Clock arrival at the hard macros"))
    out.append("The quadrant's timing view gives its clock pin a minimum and a maximum clock tree path. The\n"
               "registers inside the quadrants are the pin arrival plus the quadrant's own register arrivals from\n"
               f"its pin, measured on its final database ({quadrant_dir}), which exist for the slow and fast\n"
               "corners only.\n")
    out.append(list_table(["clock", "corner", "quadrant clock pins", "view's tree path, min and max",
                           "registers inside the quadrants", "event-buffer SRAM clock pins"], macro_rows))

    out.append(section("Clock arrival across the hierarchy"))
    out.append("The top's registers and the registers inside the four quadrants, counted as one set. The SRAM\n"
               "clock pins are left out.\n")
    out.append(list_table(["clock", "corner", "registers", "mean", "earliest", "latest", "spread"], hierarchy_rows))

    out.append(section("Port budgets"))
    out.append("Delays in ns outside the macro, from the hand-off constraints. A reference pin means that the\n"
               "delay counts from the clock's arrival at that register clock pin, which the constraints take as the\n"
               "mean arrival at the port registers.\n")
    for mode, path in (("func", func_sdc), ("shift", shift_sdc)):
        out.append(f"Mode {mode}:\n")
        out.append(list_table(["ports", "kind", "clock", "max", "min", "counted from"], port_budgets(path),
                              [34, 8, 10, 7, 7, 34]))
    out.append("Arrival at the reference pins, in ns from the clock port, measured as in the clock tables:\n")
    rows = []
    for mode, path in (("func", func_sdc), ("shift", shift_sdc)):
        for reference, clock in reference_pins(path):
            times = []
            for corner in CORNERS:
                # the reference may be a lockup latch's clock pin as well as a register's
                found = [time for kind in sessions[(corner, mode)]["arrivals"].values()
                         for pin, _, time in kind.get(clock, []) if pin == reference]
                if len(found) != 1:
                    raise TableError(f"no arrival of {clock} at {reference} at the {corner} corner")
                times.append(number(found[0]))
            rows.append([f"``{reference}``", mode, clock] + times)
    out.append(list_table(["reference pin", "mode", "clock", "slow", "typ", "fast"], rows, [46, 8, 10, 12, 12, 12]))
    rows = []
    for mode, path in (("func", func_sdc), ("shift", shift_sdc)):
        cases, bounds = mode_settings(path)
        clocks = ", ".join(f"{name} ({periods[name]:g} ns)" for name in clock_periods(path))
        rows.append([mode, clocks, ", ".join(cases) or "none",
                     "; ".join(f"{ports} within {bound:g} ns" + (", clock latency ignored" if ignore else "")
                               for ports, bound, ignore in bounds) or "none"])
    out.append(list_table(["mode", "clocks", "held ports", "reset ports"], rows))

    out.append(section("Scan chains"))
    out.append(f"Chain lengths in scan flops, from the stitching reports, checked against the flop counts of the\n"
               f"netlists in the views. The longest chain takes {longest} shift cycles.\n")
    out.append(list_table(["chain", "ports", "where", "flops", "lockup latches", "wire length (um)"], scan))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--top-scan", required=True)
    parser.add_argument("--quadrant-scan", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("clocks", nargs="+")
    args = parser.parse_args()
    try:
        text = generate(args)
    except TableError as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1
    with open(args.output + ".partial", "w") as handle:
        handle.write(text)
    os.replace(args.output + ".partial", args.output)
    print(f"integration_tables: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
