# TopMetal2 spacing beside wide lines (TM2.bR)

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
PURPOSES = ("drawing", "filler")
PRINT_LIMIT = 10


def kit_layers(layer_file, layer_name):
    """Return the GDS layer and datatype of each purpose of a layer, from the kit's layer properties."""
    found = {}
    for properties in ElementTree.parse(layer_file).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        layer, _, purpose = name.partition(".")
        if layer == layer_name and purpose in PURPOSES and "/" in source:
            number, datatype = source.split("@")[0].split("/")
            found[purpose] = (int(number), int(datatype))
    missing = [purpose for purpose in PURPOSES if purpose not in found]
    if missing:
        sys.exit(f"tm2_spacing: {layer_file} gives no {layer_name} layer for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--expect-empty", action="store_true", help="fail on any TopMetal2 shape")
    args = parser.parse_args()

    for path in (args.gds, args.layers):
        if not os.path.isfile(path):
            sys.exit(f"tm2_spacing: {path} does not exist")
    layers = kit_layers(args.layers, "TopMetal2")
    print("tm2_spacing: TopMetal2 " + ", ".join(f"{purpose} {number}/{datatype}"
                                              for purpose, (number, datatype) in layers.items()))

    # Read the layout and flatten TopMetal2
    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"tm2_spacing: {args.gds} has {len(tops)} top cells")
    top = tops[0]
    metal = db.Region()
    for number, datatype in layers.values():
        index = layout.find_layer(number, datatype)
        if index is not None:
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    metal.merge()
    print(f"tm2_spacing: {top.name}: {metal.count()} merged TopMetal2 shapes, read in {time.time() - start:.0f} s")

    if args.expect_empty:
        if metal.is_empty():
            print("tm2_spacing: PASS, no TopMetal2")
            return
        box = metal.bbox()
        sys.exit(f"tm2_spacing: FAIL, {metal.count()} TopMetal2 shapes where none may be, "
                 f"within ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) "
                 f"to ({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f}) um")

    # Keep the parts of each shape that are wider than the limit
    # Sizing in and out by half the width drops every part of 5 um or less.
    half = int(round(WIDE_UM / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half) & metal
    print(f"tm2_spacing: {wide.count()} shapes wider than {WIDE_UM} um")

    # Measure space and notches over a parallel run above the limit, then keep
    # the pairs where a wide part lines one side for that run
    space = int(round(SPACE_UM / layout.dbu))
    run = int(round(RUN_UM / layout.dbu)) + 1
    wide_edges = wide.edges()
    pairs = []
    for pair in metal.space_check(space, min_projection=run).each():
        lined = [part.length() for edge in (pair.first, pair.second) for part in (db.Edges([edge]) & wide_edges).each()]
        if lined and max(lined) >= run:
            pairs.append(pair)
    for pair in pairs[:PRINT_LIMIT]:
        box = pair.bbox()
        print(f"tm2_spacing: {pair.distance() * layout.dbu:.2f} um apart at "
              f"({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) to "
              f"({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f}) um")
    print(f"tm2_spacing: checked in {time.time() - start:.0f} s")
    if pairs:
        sys.exit(f"tm2_spacing: FAIL, {len(pairs)} TopMetal2 pairs closer than {SPACE_UM} um "
                 f"beside a line wider than {WIDE_UM} um over more than {RUN_UM} um")
    print("tm2_spacing: PASS")


if __name__ == "__main__":
    main()
