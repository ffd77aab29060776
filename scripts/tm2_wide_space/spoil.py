#!/usr/bin/env python3
# ============================================================================
# spoil.py : a copy of a layout with its own TopMetal2 grown on every side
# ============================================================================
# spoil.py GDS CELL OUT grows the TopMetal2 shapes (134/0) that CELL itself
# holds by 0.5 um a side and writes the copy to OUT, so that a space of 5.0 um
# between two of them becomes 4.0 um. The cells below CELL stay as they are.
import sys

import klayout.db as db


def main():
    source, name, target = sys.argv[1:4]
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(name)
    if cell is None:
        print(f"spoil.py: no cell {name} in {source}")
        return 1
    layer = layout.find_layer(134, 0)
    if layer is None:
        print(f"spoil.py: no TopMetal2 in {source}")
        return 1
    shapes = cell.shapes(layer)
    region = db.Region(shapes)
    if region.is_empty():
        print(f"spoil.py: {name} holds no TopMetal2 of its own")
        return 1
    grown = region.sized(int(round(0.5 / layout.dbu)))
    shapes.clear()
    shapes.insert(grown)
    layout.write(target)
    print(f"spoil.py: {region.count()} TopMetal2 shapes of {name} grown by 0.5 um into {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
