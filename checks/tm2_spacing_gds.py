#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


def load(arguments):
    layout = db.Layout()
    if arguments.gds:
        layout.read(arguments.gds)
        source = arguments.gds
    else:
        # A DEF is read through its LEFs and the platform's layer map.
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.map_file = arguments.map
        config.lef_files = arguments.lef
        config.read_lef_with_def = False
        config.produce_cell_outlines = False
        layout.read(arguments.def_file, options)
        source = arguments.def_file
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            raise RuntimeError(f"no cell {arguments.top} in {source}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError(f"{source} has {len(tops)} top cells, name one")
        top = tops[0]
    return layout, top, source


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines (TM2.bR) on a layout.")
    parser.add_argument("--gds")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map")
    parser.add_argument("--top")
    parser.add_argument("--wide-um", type=float, default=5.0)
    parser.add_argument("--space-um", type=float, default=5.0)
    parser.add_argument("--run-um", type=float, default=50.0)
    arguments = parser.parse_args()

    try:
        if bool(arguments.gds) == bool(arguments.def_file):
            raise RuntimeError("give either --gds or --def")
        missing = [path for path in [arguments.gds or arguments.def_file] + arguments.lef if not os.path.isfile(path)]
        if missing:
            print(f"FAIL TM2.bR: missing input {' '.join(missing)}")
            return 1
        layout, top, source = load(arguments)
        dbu = layout.dbu
        print(f"layout {source}, cell {top.name}: lines wider than {arguments.wide_um} um keep "
              f"{arguments.space_um} um over a parallel run of more than {arguments.run_um} um")

        # WIDE LINES
        # As in the deck: TopMetal2 without inductors, shrunk and regrown by
        # half the width, keeps only what is wider than the width.
        metal = db.Region(top.begin_shapes_rec(layout.layer(*TOPMETAL2)))
        metal.merged_semantics = True
        inductor = db.Region(top.begin_shapes_rec(layout.layer(*INDUCTOR)))
        lines = metal - inductor
        half = round(arguments.wide_um / 2 / dbu)
        wide = lines.sized(-half).sized(half)
        polygons = metal.merged().count()
        if polygons == 0:
            raise RuntimeError("no TopMetal2 in the layout")
        print(f"PASS TopMetal2 shapes read: {polygons} merged polygons, {wide.count()} wide parts")

        # FACING PAIRS
        # Pairs are looked for out to twice the space, so the nearest one is
        # reported even when it passes. Shielding is off: the wide part lies
        # inside the metal it came from, and its own edges would otherwise
        # hide every neighbour.
        run = round(arguments.run_um / dbu) + 1
        pairs = metal.separation_check(wide, round(2 * arguments.space_um / dbu), False, db.Region.Projection,
                                       None, run, None, False)
        space = round(arguments.space_um / dbu)
        # A pair of wide lines is found from each side.
        unique = {}
        for pair in pairs.each():
            unique.setdefault(str(pair.bbox()), pair)
        distances = sorted(((pair.distance(), pair) for pair in unique.values()), key=lambda item: item[0])
        violations = [(distance, pair) for distance, pair in distances if distance < space]
        if distances:
            distance, pair = distances[0]
            box = pair.bbox()
            nearest = (f"nearest {distance * dbu:.3f} um near ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}), "
                       f"pairs under {arguments.space_um} um: {len(violations)}")
        else:
            nearest = f"no pair within {2 * arguments.space_um} um"
        ok = wide.count() > 0 and not violations
        print(f"{'PASS' if ok else 'FAIL'} TM2.bR: {wide.count()} wide parts, {nearest}")
        for distance, pair in violations[:5]:
            box = pair.bbox()
            print(f"note: {distance * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
                  f"({box.right * dbu:.2f}, {box.top * dbu:.2f})")
        return 0 if ok else 1
    except Exception as error:
        print(f"FAIL TM2.bR: could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
