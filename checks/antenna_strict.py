#!/usr/bin/env python3
"""Antenna ratios on a GDS, counting a diode or driver only from the metal that joins it.

The kit's KLayout antenna deck credits a gate with its net's diode at every
layer once any layer joins them, so a gate whose wire on Metal3 reaches the
diode only through Metal4 passes it. This check writes a stricter copy of the
deck in its work folder at run time (the kit's file is read, not copied into
the project): the diode flag is cleared, and each layer's ratio counts as zero
only where a diode is joined to the gate by that layer and those below it. It
reads the GDS with the metal and gates inside the SRAMs and the quadrants,
which check_antennas does not see. Every item that the copy reports fails.
"""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

from check_util import CheckError, Verdicts, require, run

# (pattern, replacement, what it does): each must change the deck at least once.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", "the diode flag is cleared"),
    (r"\{ var =>", '{ "d" => diode, var =>', "each layer's ratio sees the diodes joined so far"),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", "a layer's ratio is zero where a diode is joined"),
]


def strict_deck(kit_folder, path):
    with open(os.path.join(kit_folder, "antenna.drc")) as handle:
        text = handle.read()
    for pattern, replacement, what in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count == 0:
            raise CheckError(f"the kit's antenna deck has no '{pattern}' ({what}); the strict copy cannot be made")
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{kit_folder}'", text, flags=re.MULTILINE)
    if count == 0:
        raise CheckError("the kit's antenna deck sets no script_dir")
    with open(path, "w") as handle:
        handle.write(text)


METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIAS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
LAYER_KEYS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5", "TopMetal1": "tm1",
              "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1",
              "TopVia2": "tv2"}


def cumulative_ratio(category, values):
    """The summed ratio that an Ant.b or Ant.d item breaks, from its per-layer values, else None."""
    ratios = {}
    for value in values:
        match = re.match(r"\[#(\w+)_ratio\] float: (\S+)", value)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    match = re.match(r"Ant\.[bdef]_(\w+)$", category)
    if not match or match.group(1) not in LAYER_KEYS:
        return None
    key = LAYER_KEYS[match.group(1)]
    order = METALS if key in METALS else VIAS
    if any(name not in ratios for name in order[:order.index(key) + 1]):
        return None
    return sum(ratios[name] for name in order[:order.index(key) + 1])


def read_report(path):
    """{category: [(item location, ratio or None), ...]} from a KLayout report database."""
    if not os.path.isfile(path):
        raise CheckError(f"no report {path}")
    root = ElementTree.parse(path).getroot()
    categories = [element.findtext("name") for element in root.iter("category")]
    if not categories:
        raise CheckError(f"{path} lists no rule")
    found = {}
    items = root.find("items")
    for item in (items if items is not None else []):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        found.setdefault(category, []).append((values[0] if values else "", cumulative_ratio(category, values)))
    return categories, found


def location(value):
    """The first point of a polygon or box value, in um."""
    match = re.search(r"\(?(-?[0-9.]+),(-?[0-9.]+)", value)
    return f"({float(match.group(1)):.2f}, {float(match.group(2)):.2f}) um" if match else value[:60]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--name", required=True, help="the item's name in the verdict lines")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()

    verdict = Verdicts()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    try:
        kit_folder = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                                  "drc", "rule_decks")
        require([arguments.gds, os.path.join(kit_folder, "antenna.drc")])
        deck = os.path.join(work, "strict.drc")
        strict_deck(kit_folder, deck)
        report = os.path.join(work, "antenna.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        run(["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(arguments.gds)}",
             "-rd", f"topcell={arguments.top}", "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"],
            os.path.join(work, "klayout.log"), arguments.timeout)
        categories, found = read_report(report)
        print(f"{arguments.name}: {os.path.abspath(arguments.gds)}, {len(categories)} report categories")
        for category in sorted(found):
            items = sorted(found[category], key=lambda item: -(item[1] or 0))
            shown = [f"{location(value)}{f' ratio {ratio:.1f}' if ratio is not None else ''}" for value, ratio in items[:5]]
            print(f"  {category}: {len(items)} items, the worst at {'; '.join(shown)}{' ...' if len(items) > 5 else ''}")
        total = sum(len(items) for items in found.values())
        verdict(total == 0, f"{arguments.name} antenna (strict)",
                f"{total} items over the deck's limits in {len(found)} rules" if total else
                "no item over the deck's limits")
    except (CheckError, ElementTree.ParseError, OSError) as error:
        verdict.could_not_run(f"{arguments.name} antenna (strict)", error)
    return verdict.exit_code()


if __name__ == "__main__":
    sys.exit(main())
