#!/usr/bin/env python3
################################################################################
# check_stack_layers.py : GDS copy with one layer dropped or added
################################################################################
# Usage: $PYTHON_EXE tests/cases/check_stack_layers.py IN_GDS OUT_GDS (--drop | --add) LAYER/DATATYPE
import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a GDS with the shapes of one layer removed,"
                                                 " or with a square on one layer in the top cell.")
    parser.add_argument("source")
    parser.add_argument("target")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--drop", metavar="LAYER/DATATYPE")
    action.add_argument("--add", metavar="LAYER/DATATYPE")
    arguments = parser.parse_args()

    layout = kdb.Layout()
    layout.read(arguments.source)
    top = layout.top_cell()
    number, datatype = (int(part) for part in (arguments.drop or arguments.add).split("/"))

    # Dropped layer
    if arguments.drop:
        index = layout.find_layer(number, datatype)
        if index is None:
            print(f"check_stack_layers: {arguments.source} has no layer {number}/{datatype}")
            return 1
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        layout.delete_layer(index)
        print(f"check_stack_layers: removed {shapes} shapes on {number}/{datatype}")

    # Added square
    if arguments.add:
        index = layout.layer(number, datatype)
        corner = top.bbox().p1
        side = int(round(1.0 / layout.dbu))
        top.shapes(index).insert(kdb.Box(corner.x, corner.y, corner.x + side, corner.y + side))
        print(f"check_stack_layers: added a 1 um square on {number}/{datatype} in {top.name}")

    layout.write(arguments.target)
    print(f"check_stack_layers: wrote {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
