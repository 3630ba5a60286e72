# TopMetal2 fault for the spacing check

import argparse
import sys

import klayout.db as db

from check_tm2_spacing import kit_layers

# A 6 um bar, 100 um long, 3 um beside the first TopMetal2 strap
BAR_WIDTH_UM = 6.0
BAR_LENGTH_UM = 100.0
GAP_UM = 3.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    args = parser.parse_args()

    number, datatype = kit_layers(args.layers, "TopMetal2")["drawing"]
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit(f"tm2_fault: {args.gds} has no layer {number}/{datatype}")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        sys.exit(f"tm2_fault: {args.gds} has no shape on {number}/{datatype}")

    # Lay the bar above the lowest strap, 100 um in from its left end
    strap = min(metal.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left)).bbox()
    dbu = layout.dbu
    left = strap.left + int(BAR_LENGTH_UM / dbu)
    bottom = strap.top + int(GAP_UM / dbu)
    bar = db.Box(left, bottom, left + int(BAR_LENGTH_UM / dbu), bottom + int(BAR_WIDTH_UM / dbu))
    top.shapes(index).insert(bar)
    layout.write(args.output)
    print(f"tm2_fault: {BAR_WIDTH_UM} um bar at ({bar.left * dbu:.2f}, {bar.bottom * dbu:.2f}) um, "
          f"{GAP_UM} um above a strap, in {args.output}")


if __name__ == "__main__":
    main()
