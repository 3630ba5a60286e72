# Layer faults for the metal-only comparison

import argparse
import sys

import klayout.db as db

from gds_layers import CheckError, KitLayers

FAULTS = ("metal2_shape", "metal5_shape", "via4_moved", "cell_moved")
SHIFT_UM = 0.48
PIN_DATATYPE = 2


def leaf_instances(layout, top, numbers, back_end_numbers, vias, pins=0):
    """Return the top's instances of leaf cells with shapes on the given layer numbers.

    With vias set, only cells drawn on the metal and via layers alone are
    taken, and otherwise only cells with other layers too and more than the
    given number of pin shapes.
    """
    pin_counts = {}
    used_numbers = {}
    found = []
    for instance in top.each_inst():
        cell = instance.cell
        if cell.child_cells():
            continue
        if cell.cell_index() not in used_numbers:
            used_numbers[cell.cell_index()] = {layout.get_info(index).layer for index in layout.layer_indexes()
                                               if not cell.shapes(index).is_empty()}
        used = used_numbers[cell.cell_index()]
        if not used & numbers or vias != (used <= back_end_numbers):
            continue
        if cell.cell_index() not in pin_counts:
            pin_counts[cell.cell_index()] = sum(cell.shapes(index).size() for index in layout.layer_indexes()
                                                if layout.get_info(index).datatype == PIN_DATATYPE)
        if vias or pin_counts[cell.cell_index()] > pins:
            found.append(instance)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    args = parser.parse_args()

    try:
        kit = KitLayers(args.layers)
    except CheckError as error:
        sys.exit(f"gds_fault: {error}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    shift = db.Trans(int(round(SHIFT_UM / dbu)), 0)
    center = top.bbox().center()

    # Add a 2 um square on Metal5 or a 0.2 um by 1 um piece on Metal2 at the centre
    if args.fault in ("metal2_shape", "metal5_shape"):
        layer_name = "Metal5" if args.fault == "metal5_shape" else "Metal2"
        number = min(kit.numbers[layer_name])
        width, height = (2.0, 2.0) if layer_name == "Metal5" else (0.2, 1.0)
        box = db.Box(center.x, center.y, center.x + int(round(width / dbu)), center.y + int(round(height / dbu)))
        top.shapes(layout.layer(number, 0)).insert(box)
        detail = f"{width} by {height} um on {layer_name} {number}/0 at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) um"

    # Move the lowest Via4, or the lowest cell with a signal pin, one site east
    # Fill and tap cells have only their two supply pins, so they are passed over.
    else:
        numbers = kit.numbers["Via4"] if args.fault == "via4_moved" else kit.numbers["Metal1"]
        candidates = leaf_instances(layout, top, numbers, kit.back_end_numbers, args.fault == "via4_moved", pins=2)
        if not candidates:
            sys.exit(f"gds_fault: {args.gds} has no instance to move for {args.fault}")
        instance = min(candidates, key=lambda item: (item.trans.disp.y, item.trans.disp.x, item.cell.name))
        before = instance.trans.disp
        instance.transform(shift)
        detail = (f"{instance.cell.name} moved {SHIFT_UM} um east from "
                  f"({before.x * dbu:.2f}, {before.y * dbu:.2f}) um")

    layout.write(args.output)
    print(f"gds_fault: {args.fault}: {detail}, in {args.output}")


if __name__ == "__main__":
    main()
