#!/usr/bin/env python3
"""A GDS that breaks the antenna rule: one kit inverter whose input joins
1,600 um2 of Metal1 and no diode (ratio over 6,000 against the kit's 200),
or, with --clean, the inverter alone."""
import argparse
import os

import klayout.db as db

METAL1 = (8, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--clean", action="store_true")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds",
                             "sg13g2_stdcell.gds"))
    inverter = layout.cell("sg13g2_inv_1")
    top = layout.create_cell("antenna_fault")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    if not arguments.clean:
        metal1 = layout.layer(*METAL1)
        # From pin A (Metal1 0.31..0.625 by 1.52..1.85 um in the cell) west to a plate.
        top.shapes(metal1).insert(db.DBox(-10.0, 1.52, 0.625, 1.85))
        top.shapes(metal1).insert(db.DBox(-50.0, -20.0, -10.0, 20.0))
    options = db.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    layout.write(arguments.output, options)
    print(f"wrote {arguments.output} ({'clean' if arguments.clean else 'Metal1 plate on the inverter input'})")


if __name__ == "__main__":
    main()
