#!/usr/bin/env python3
"""Fits per-layer wire resistance and capacitance to a routed, extracted block.

The platform's layer values (its setRC.tcl) come from small, sparse designs.
On the quadrant's routed q-route-15 the extracted wire capacitance of the
nets on its worst paths was 1.3 to 1.8 times the global-route estimate, so
that repair sized for loads that routing did not give. This script reads the
routed DEF and the nominal (factor 1.0) SPEF of one block and fits, by least
squares over its signal nets:

    total capacitance of a net = sum over layers of c_layer * routed length
    total resistance of a net  = sum over layers of r_layer * routed length
                                 + sum over cut layers of r_cut * cuts

and writes a Tcl file of set_layer_rc and set_wire_rc commands, one set per
corner, the nominal values scaled by the corner's RC factor (the same
factors as the final stage's extraction). Nets with a non-default rule, and
nets with fewer than MIN_LENGTH um of wire, are left out of the fit.

Each corner's commands stand in a block that runs only when the session has
loaded that corner (the variable CORNERS).

usage: rc_fit.py DEF SPEF "typ 1.0 slow 1.1 fast 0.9" OUT.tcl
"""

import re
import sys

import numpy

WIRE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
MIN_LENGTH = 20.0


def read_def(path):
    """Returns {net: (lengths by layer in um, cuts by cut layer)} for signal nets."""
    units = 1000.0
    nets = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if match:
        units = float(match.group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit("rc_fit: no NETS section in " + path)
    for record in section.group(1).split(";"):
        record = record.strip()
        if not record.startswith("-"):
            continue
        name = record.split()[1]
        if "NONDEFAULTRULE" in record or "+ USE" in record and "USE SIGNAL" not in record \
                and "USE CLOCK" not in record:
            continue
        if "ROUTED" not in record:
            continue
        lengths = dict.fromkeys(WIRE_LAYERS, 0.0)
        cuts = dict.fromkeys(CUT_LAYERS, 0)
        body = record[record.index("ROUTED") + len("ROUTED"):]
        for element in re.split(r"\bNEW\b", body):
            tokens = element.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            rest = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "(":
                    end = tokens.index(")", index)
                    points.append(tokens[index + 1:end])
                    index = end + 1
                else:
                    rest.append(tokens[index])
                    index += 1
            if "RECT" in rest:
                continue
            # route points, '*' repeats the previous coordinate
            previous = None
            for point in points:
                x = previous[0] if point[0] == "*" and previous else float(point[0])
                y = previous[1] if point[1] == "*" and previous else float(point[1])
                if previous is not None and layer in lengths:
                    lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
            for token in rest:
                via = re.match(r"(Via\d|TopVia\d)", token)
                if via and via.group(1) in cuts:
                    cuts[via.group(1)] += 1
        nets[name] = (lengths, cuts)
    return nets


def read_spef(path):
    """Returns {net: (total capacitance in pF, sum of resistors in ohm)}."""
    names = {}
    values = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*"):
                    names[parts[0]] = parts[1]
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                parts = line.split()
                current = names.get(parts[1], parts[1])
                values[current] = [float(parts[2]), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                section = None
                current = None
            elif section == "res" and current is not None:
                parts = line.split()
                if len(parts) == 4:
                    values[current][1] += float(parts[3])
    return {name.replace("\\", ""): tuple(value) for name, value in values.items()}


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    def_path, spef_path, factors_text, out_path = sys.argv[1:]
    factors = factors_text.split()
    factors = list(zip(factors[0::2], [float(value) for value in factors[1::2]]))
    routed = read_def(def_path)
    extracted = read_spef(spef_path)
    rows_c, rows_r, caps, ress = [], [], [], []
    for name, (lengths, cuts) in routed.items():
        key = name.replace("\\", "")
        if key not in extracted:
            continue
        total = sum(lengths.values())
        if total < MIN_LENGTH:
            continue
        cap, res = extracted[key]
        rows_c.append([lengths[layer] for layer in WIRE_LAYERS])
        caps.append(cap)
        rows_r.append([lengths[layer] for layer in WIRE_LAYERS] + [cuts[layer] for layer in CUT_LAYERS])
        ress.append(res)
    if len(caps) < 1000:
        raise SystemExit("rc_fit: only %d nets matched between DEF and SPEF" % len(caps))
    matrix_c = numpy.array(rows_c)
    matrix_r = numpy.array(rows_r)
    used = [index for index, layer in enumerate(WIRE_LAYERS) if matrix_c[:, index].sum() > 1000.0]
    cap_fit = numpy.zeros(len(WIRE_LAYERS))
    cap_fit[used] = numpy.linalg.lstsq(matrix_c[:, used], numpy.array(caps), rcond=None)[0]
    used_r = used + [len(WIRE_LAYERS) + index for index, layer in enumerate(CUT_LAYERS)
                     if matrix_r[:, len(WIRE_LAYERS) + index].sum() > 100]
    res_fit = numpy.zeros(len(WIRE_LAYERS) + len(CUT_LAYERS))
    res_fit[used_r] = numpy.linalg.lstsq(matrix_r[:, used_r], numpy.array(ress), rcond=None)[0]
    predicted = matrix_c @ cap_fit
    error = numpy.abs(predicted - numpy.array(caps)) / numpy.maximum(numpy.array(caps), 1e-6)
    for index in used:
        if cap_fit[index] <= 0 or res_fit[index] <= 0:
            raise SystemExit("rc_fit: non-positive fit on %s" % WIRE_LAYERS[index])
    lengths_total = matrix_c.sum(axis=0)
    share = {WIRE_LAYERS[index]: lengths_total[index] / lengths_total[used].sum() for index in used}
    lines = [
        "# Generated by flow/rc_fit.py from a routed, extracted block; do not edit.",
        "# source: %s, %s" % (def_path.split("build/")[-1], spef_path.split("build/")[-1]),
        "# %d signal nets fitted; capacitance error median %.1f%%, 90th percentile %.1f%%" % (
            len(caps), 100 * numpy.median(error), 100 * numpy.percentile(error, 90)),
        "# units: resistance kohm/um (cuts kohm each), capacitance pF/um",
        "# nominal per layer (length share):",
    ]
    for index in used:
        layer = WIRE_LAYERS[index]
        lines.append("#   %-9s r %.4e c %.4e (%.0f%% of length)" % (
            layer, res_fit[index] / 1000.0, cap_fit[index], 100 * share[layer]))
    # wires on layers the block does not use keep the closest fitted layer's values
    def value(fit, index):
        if index in used:
            return fit[index]
        nearest = min(used, key=lambda other: abs(other - index))
        return fit[nearest]
    signal_layers = [WIRE_LAYERS[index] for index in used if WIRE_LAYERS[index] != "Metal1"]
    for corner, factor in factors:
        lines.append("# corner %s, factor %.2f, set when the session loads it" % (corner, factor))
        lines.append("if {[lsearch -exact $::env(CORNERS) %s] >= 0} {" % corner)
        for index, layer in enumerate(WIRE_LAYERS):
            lines.append("set_layer_rc -corner %s -layer %s -resistance %.5e -capacitance %.5e" % (
                corner, layer, factor * value(res_fit, index) / 1000.0, factor * value(cap_fit, index)))
        for index, layer in enumerate(CUT_LAYERS):
            fitted = res_fit[len(WIRE_LAYERS) + index]
            if fitted <= 0:
                fitted = 2.0 if layer.startswith("Via") else 0.4
            lines.append("set_layer_rc -corner %s -via %s -resistance %.5e" % (corner, layer, factor * fitted / 1000.0))
        weight = sum(share[layer] for layer in signal_layers)
        avg_r = sum(share[layer] * res_fit[WIRE_LAYERS.index(layer)] for layer in signal_layers) / weight
        avg_c = sum(share[layer] * cap_fit[WIRE_LAYERS.index(layer)] for layer in signal_layers) / weight
        for kind in ("-signal", "-clock"):
            lines.append("set_wire_rc -corner %s %s -resistance %.5e -capacitance %.5e" % (
                corner, kind, factor * avg_r / 1000.0, factor * avg_c))
        lines.append("}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:5 + len(used)]))


if __name__ == "__main__":
    main()
