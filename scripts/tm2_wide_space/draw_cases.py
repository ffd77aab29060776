#!/usr/bin/env python3
# ============================================================================
# draw_cases.py : small TopMetal2 layouts for the wide-line space check
# ============================================================================
# draw_cases.py OUTDIR draws one GDS a case, each with the cell "case", and
# writes cases.txt: the case's name and the markers that the check must find.
# Sizes are in um; TopMetal2 is GDS layer 134/0 and the inductor region 27/0.
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)

# name, markers, boxes (layer, x1, y1, x2, y2)
CASES = [
    ("bands_4um_apart", 1, [(TOPMETAL2, 0, 0, 200, 20), (TOPMETAL2, 0, 24, 200, 44)]),
    ("bands_5um_apart", 0, [(TOPMETAL2, 0, 0, 200, 20), (TOPMETAL2, 0, 25, 200, 45)]),
    ("thin_beside_band", 1, [(TOPMETAL2, 0, 0, 200, 20), (TOPMETAL2, 0, 24, 200, 26)]),
    ("thin_lines", 0, [(TOPMETAL2, 0, 0, 200, 5), (TOPMETAL2, 0, 9, 200, 14)]),
    ("run_of_50um", 0, [(TOPMETAL2, 0, 0, 200, 20), (TOPMETAL2, 150, 24, 250, 44)]),
    ("run_of_51um", 1, [(TOPMETAL2, 0, 0, 200, 20), (TOPMETAL2, 149, 24, 250, 44)]),
    ("in_inductor", 0, [(TOPMETAL2, 0, 0, 200, 20), (TOPMETAL2, 0, 24, 200, 44),
                        (INDUCTOR, -10, -10, 210, 54)]),
    ("upright_bands", 1, [(TOPMETAL2, 0, 0, 20, 300), (TOPMETAL2, 23, 0, 43, 300)]),
]


def main():
    outdir = sys.argv[1]
    with open(f"{outdir}/cases.txt", "w") as table:
        for name, markers, boxes in CASES:
            layout = db.Layout()
            layout.dbu = 0.001
            cell = layout.create_cell("case")
            for (layer, datatype), x1, y1, x2, y2 in boxes:
                cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))
            layout.write(f"{outdir}/{name}.gds")
            table.write(f"{name} {markers}\n")


if __name__ == "__main__":
    main()
