#!/usr/bin/env python3
"""Write a bad case for the pad window DRC check: a supply via array over a vdd pad's rail.

The layout has one of the kit's vdd pads (sg13g2_IOPadVdd, read from the
platform's GDS when the case is written) on the south edge of a 600 um die,
and a TopVia2 array of 7 by 33 cuts over the pad's TopMetal1 and TopMetal2
rail, centred on it as the grid step's second pass drew it, over the pad's own
TopVia2 cuts. The check must fail on TV2.a or TV2.b in the pad's window.
"""

import argparse

import klayout.db as db

TOP_VIA2 = (133, 0)
PAD_ORIGIN = (260.0, 20.0)
RAIL_CENTRE = (40.0, 149.0)   # the centre of the vdd rail's TopMetal2 shape in the pad cell
CUT, PITCH, ROWS, COLUMNS = 0.9, 1.96, 7, 33


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--io-gds", required=True, help="the platform's GDS of the I/O cells")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    library = db.Layout()
    library.read(args.io_gds)
    pad = library.cell("sg13g2_IOPadVdd")
    if pad is None:
        raise SystemExit(f"no sg13g2_IOPadVdd in {args.io_gds}")

    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell("octans")
    pad_copy = layout.create_cell("sg13g2_IOPadVdd")
    pad_copy.copy_tree(pad)
    top.insert(db.DCellInstArray(pad_copy.cell_index(), db.DTrans(*PAD_ORIGIN)))

    # The die's corners, on the boundary layer, set the die box that the check tiles
    boundary = layout.layer(189, 4)
    top.shapes(boundary).insert(db.DBox(0.0, 0.0, 600.0, 600.0))

    cuts = layout.layer(*TOP_VIA2)
    x0 = PAD_ORIGIN[0] + RAIL_CENTRE[0] - ((COLUMNS - 1) * PITCH + CUT) / 2.0
    y0 = PAD_ORIGIN[1] + RAIL_CENTRE[1] - ((ROWS - 1) * PITCH + CUT) / 2.0
    for row in range(ROWS):
        for column in range(COLUMNS):
            x = x0 + column * PITCH
            y = y0 + row * PITCH
            top.shapes(cuts).insert(db.DBox(x, y, x + CUT, y + CUT))
    layout.write(args.output)
    print(f"drc pad vias: wrote {args.output}")


if __name__ == "__main__":
    main()
