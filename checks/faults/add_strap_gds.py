#!/usr/bin/env python3
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"add_strap_gds: {source} has {len(tops)} top cells")
    top = tops[0]
    layer = layout.layer(*TOPMETAL2)
    metal = db.Region(top.begin_shapes_rec(layer)).merged()
    widest = None
    for polygon in metal.each():
        box = polygon.bbox()
        if box.width() > box.height() and (widest is None or box.height() > widest.height()):
            widest = box
    if widest is None:
        sys.exit(f"add_strap_gds: no horizontal TopMetal2 line in {source}")
    gap = round(4.0 / layout.dbu)
    line = db.Box(widest.left, widest.top + gap, widest.right, widest.top + gap + widest.height())
    top.shapes(layer).insert(line)
    layout.write(target)
    print(f"add_strap_gds: {widest.height() * layout.dbu:.2f} um line 4 um above the one at "
          f"y = {widest.bottom * layout.dbu:.2f} um")


if __name__ == "__main__":
    main()
