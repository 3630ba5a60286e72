# GDS layer digests and metal-only comparison

import argparse
import collections
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ECO_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4")
FROZEN_BACK_END = ("Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
PRINT_LIMIT = 10
EXAMPLE_LIMIT = 2

# Raise with any change to the text form of shapes or instances, which
# changes every digest
DIGEST_FORM = 1


class CheckError(Exception):
    pass


class KitLayers:
    """GDS layer names of the kit's KLayout layer properties."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
        self.names = {}
        self.numbers = collections.defaultdict(set)
        for properties in ElementTree.parse(path).getroot().iter("properties"):
            name = properties.findtext("name") or ""
            source = (properties.findtext("source") or "").split("@")[0]
            if "/" not in source or "." not in name:
                continue
            number, datatype = (int(field) for field in source.split("/"))
            self.names[(number, datatype)] = name
            self.numbers[name.split(".")[0]].add(number)

        # Find the layer numbers that the ECO may change
        missing = [layer for layer in ECO_LAYERS + FROZEN_BACK_END if layer not in self.numbers]
        if missing:
            raise CheckError(f"{path} names no layer {', '.join(missing)}")
        self.eco_numbers = set().union(*(self.numbers[layer] for layer in ECO_LAYERS))
        frozen_numbers = set().union(*(self.numbers[layer] for layer in FROZEN_BACK_END))
        if self.eco_numbers & frozen_numbers:
            raise CheckError(f"{path} gives layer numbers {sorted(self.eco_numbers & frozen_numbers)} "
                             "to both ECO and frozen layers")
        self.back_end_numbers = self.eco_numbers | frozen_numbers

    def label(self, key):
        number, datatype = key
        return f"{self.names.get(key, 'unnamed')} {number}/{datatype}"

    def eco_summary(self):
        return ", ".join(f"{layer} ({', '.join(f'{number}/*' for number in sorted(self.numbers[layer]))})"
                         for layer in ECO_LAYERS)


def geometry_key(item):
    """Return a text form of one shape that does not depend on how it was written."""
    if isinstance(item, (db.Polygon, db.SimplePolygon)) and item.is_box():
        item = item.bbox()
    if isinstance(item, db.Box):
        return f"B {item.left} {item.bottom} {item.right} {item.top}"
    if isinstance(item, (db.Polygon, db.SimplePolygon)):
        return f"P {item}"
    if isinstance(item, db.Path):
        return f"W {item}"
    if isinstance(item, db.Text):
        return f"T {item.string!r} {item.trans} {item.size} {item.font} {item.halign} {item.valign}"
    return f"{type(item).__name__} {item}"


def shape_geometry(shape):
    if shape.is_box():
        return shape.box
    if shape.is_path():
        return shape.path
    if shape.is_text():
        return shape.text
    if shape.is_polygon() or shape.is_simple_polygon():
        return shape.polygon
    if shape.is_edge():
        return shape.edge
    if shape.is_edge_pair():
        return shape.edge_pair
    if shape.is_point():
        return shape.point
    raise CheckError(f"shape of unknown type: {shape}")


class LayoutDigest:
    """Per-layer and hierarchy digests of one GDS file.

    A leaf cell with shapes only on the metal and via layers is a via that the
    router placed. Its instances are counted as shapes of the cell that places
    them, so a via is compared layer by layer like a wire, and the hierarchy
    holds every other cell.
    """

    def __init__(self, path, kit, label):
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
        start = time.time()
        self.path = path
        self.kit = kit
        self.property_keys = {}
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"cannot read {path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top cells")
        self.top = tops[0].name
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

        # Find the via cells
        self.vias = {}
        for cell in self.layout.each_cell():
            if cell.child_cells() or cell.is_empty():
                continue
            used = [key for key, index in self.layers.items() if not cell.shapes(index).is_empty()]
            if all(number in kit.back_end_numbers for number, _ in used):
                self.vias[cell.cell_index()] = {key: [shape_geometry(shape)
                                                      for shape in cell.shapes(self.layers[key]).each()]
                                                for key in used}
        self.cells = sorted((cell.name, cell.cell_index()) for cell in self.layout.each_cell()
                            if cell.cell_index() not in self.vias)

        # Collect the via placements of each cell
        self.via_placements = collections.defaultdict(lambda: collections.defaultdict(list))
        for _, index in self.cells:
            for instance in self.layout.cell(index).each_inst():
                if instance.cell_index in self.vias:
                    self.via_placements[index][instance.cell_index].extend(instance.cell_inst.each_cplx_trans())

        # Digest each layer, cell by cell
        self.cell_digests = {}
        self.layer_digests = {}
        for key in sorted(self.layers):
            per_cell = {}
            layer_hash = hashlib.sha256()
            for name, index in self.cells:
                shapes = self.shape_keys(index, key)
                if shapes:
                    digest = hashlib.sha256("\n".join(sorted(shapes)).encode()).hexdigest()
                    per_cell[name] = (len(shapes), digest)
                    layer_hash.update(f"{name}\t{len(shapes)}\t{digest}\n".encode())
            if per_cell:
                self.cell_digests[key] = per_cell
                self.layer_digests[key] = (sum(count for count, _ in per_cell.values()), layer_hash.hexdigest())

        # Digest the hierarchy
        self.instance_digests = {}
        hierarchy_hash = hashlib.sha256(f"dbu {self.layout.dbu}\ntop {self.top}\n".encode())
        for name, index in self.cells:
            instances = self.instance_keys(index)
            digest = hashlib.sha256("\n".join(sorted(instances)).encode()).hexdigest()
            self.instance_digests[name] = (len(instances), digest)
            hierarchy_hash.update(f"{name}\t{len(instances)}\t{digest}\n".encode())
        self.instances = sum(count for count, _ in self.instance_digests.values())
        self.hierarchy_digest = hierarchy_hash.hexdigest()
        self.shapes = sum(count for count, _ in self.layer_digests.values())
        self.seconds = time.time() - start
        print(f"gds_layers: {label} {path}: top {self.top}, {len(self.cells)} cells and {len(self.vias)} via cells, "
              f"{self.instances} instances, {self.shapes} shapes on {len(self.layer_digests)} layers, "
              f"digested in {self.seconds:.0f} s", flush=True)

    def properties_key(self, prop_id):
        if not prop_id:
            return ""
        if prop_id not in self.property_keys:
            self.property_keys[prop_id] = \
                f" | {sorted((str(name), str(value)) for name, value in self.layout.properties(prop_id))}"
        return self.property_keys[prop_id]

    def shape_keys(self, cell_index, key):
        """Return the text form of each shape of a cell on one layer, vias flattened in."""
        shapes = []
        layer_index = self.layers.get(key)
        if layer_index is None:
            return shapes
        for shape in self.layout.cell(cell_index).shapes(layer_index).each():
            shapes.append(geometry_key(shape_geometry(shape)) + self.properties_key(shape.prop_id))
        for via_index, placements in self.via_placements.get(cell_index, {}).items():
            items = self.vias[via_index].get(key)
            if not items:
                continue
            for trans in placements:
                shapes.extend(geometry_key(item.transformed(trans)) for item in items)
        return shapes

    def instance_keys(self, cell_index):
        keys = []
        for instance in self.layout.cell(cell_index).each_inst():
            if instance.cell_index in self.vias:
                continue
            key = f"{instance.cell.name} {instance.cplx_trans}"
            if instance.is_regular_array():
                key += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
            keys.append(key + self.properties_key(instance.prop_id))
        return keys

    def cell_index(self, name):
        cell = self.layout.cell(name)
        return None if cell is None else cell.cell_index()

    def write(self, stream):
        stream.write(f"hierarchy {len(self.cells)} {self.instances} {self.hierarchy_digest}\n")
        for key, (count, digest) in sorted(self.layer_digests.items()):
            name = self.kit.names.get(key, "unnamed")
            stream.write(f"layer {key[0]}/{key[1]} {name} {count} {digest}\n")


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def multiset_difference(old, new, examples):
    """Return how many items only the old and only the new list hold, and add a few to the examples."""
    old_count = collections.Counter(old)
    new_count = collections.Counter(new)
    removed = old_count - new_count
    added = new_count - old_count
    examples.extend(f"removed {item}" for item in sorted(removed)[:EXAMPLE_LIMIT])
    examples.extend(f"added {item}" for item in sorted(added)[:EXAMPLE_LIMIT])
    return sum(removed.values()), sum(added.values())


def compare(base, eco, kit):
    failures = []
    changed = []
    changed_cells = set()
    equal = 0

    # Compare each layer, cell by cell where the digests differ
    print(f"gds_layers: the ECO may change {kit.eco_summary()}; every other layer must be equal")
    print(f"gds_layers: {'layer':<28} {'base':>9} {'eco':>9} {'removed':>8} {'added':>8}  verdict")
    for key in sorted(set(base.layer_digests) | set(eco.layer_digests)):
        base_count, base_digest = base.layer_digests.get(key, (0, None))
        eco_count, eco_digest = eco.layer_digests.get(key, (0, None))
        may_change = key[0] in kit.eco_numbers
        removed = added = 0
        cells = []
        examples = []
        if base_digest == eco_digest:
            equal += 1
            verdict = "equal"
        else:
            base_cells = base.cell_digests.get(key, {})
            eco_cells = eco.cell_digests.get(key, {})
            for name in sorted(set(base_cells) | set(eco_cells)):
                if base_cells.get(name) == eco_cells.get(name):
                    continue
                cell_removed, cell_added = multiset_difference(
                    base.shape_keys(base.cell_index(name), key) if name in base_cells else [],
                    eco.shape_keys(eco.cell_index(name), key) if name in eco_cells else [], examples)
                removed += cell_removed
                added += cell_added
                cells.append(name)
            verdict = "changed, allowed" if may_change else "FAIL"
            if may_change:
                changed.append(key)
                changed_cells.update(cells)
            else:
                failures.append(f"layer {kit.label(key)}: {plural(removed + added, 'shape')} "
                                f"{'differs' if removed + added == 1 else 'differ'} "
                                f"({removed} removed, {added} added) in {', '.join(cells[:PRINT_LIMIT])}")
                failures.extend(f"    {example}" for example in examples[:2 * EXAMPLE_LIMIT])
        print(f"gds_layers: {kit.label(key):<28} {base_count:>9} {eco_count:>9} {removed:>8} {added:>8}  {verdict}")

    # Compare the cells and their placements
    base_names = {name for name, _ in base.cells}
    eco_names = {name for name, _ in eco.cells}
    for name in sorted(base_names - eco_names)[:PRINT_LIMIT]:
        failures.append(f"hierarchy: cell {name} only in the base")
    for name in sorted(eco_names - base_names)[:PRINT_LIMIT]:
        failures.append(f"hierarchy: cell {name} only in the ECO")
    if base.top != eco.top or base.layout.dbu != eco.layout.dbu:
        failures.append(f"hierarchy: top {base.top} at {base.layout.dbu} um against {eco.top} at {eco.layout.dbu} um")
    for name in sorted(base_names & eco_names):
        if base.instance_digests[name] == eco.instance_digests[name]:
            continue
        examples = []
        removed, added = multiset_difference(base.instance_keys(base.cell_index(name)),
                                             eco.instance_keys(eco.cell_index(name)), examples)
        failures.append(f"hierarchy: cell {name}: {plural(removed + added, 'instance')} "
                        f"{'differs' if removed + added == 1 else 'differ'} "
                        f"({removed} removed, {added} added)")
        failures.extend(f"    {example}" for example in examples[:2 * EXAMPLE_LIMIT])
    hierarchy = "equal" if base.hierarchy_digest == eco.hierarchy_digest else "FAIL"
    print(f"gds_layers: hierarchy: {len(base.cells)} and {len(eco.cells)} cells, {base.instances} and {eco.instances} "
          f"instances besides vias, {hierarchy}")
    if hierarchy == "FAIL" and not failures:
        failures.append("hierarchy: digests differ, but no cell was found that differs")

    compared = len(set(base.layer_digests) | set(eco.layer_digests))
    if changed_cells:
        print(f"gds_layers: cells changed on the ECO's layers: {', '.join(sorted(changed_cells)[:PRINT_LIMIT])}"
              + (f" and {len(changed_cells) - PRINT_LIMIT} more" if len(changed_cells) > PRINT_LIMIT else ""))
    if failures:
        print("gds_layers: coordinates below are in database units "
              f"({base.layout.dbu} um), shapes after the vias are flattened")
        for failure in failures:
            print(f"gds_layers: {failure}" if failure.startswith(" ") else f"gds_layers: FAIL: {failure}")
        count = sum(1 for failure in failures if not failure.startswith(" "))
        print(f"gds_layers: FAIL: {plural(count, 'difference')} outside the ECO's layers, {compared} layers compared")
        return 1
    print(f"gds_layers: PASS: hierarchy and placements equal, {compared} layers compared, {equal} equal and "
          f"{len(changed)} changed on the ECO's layers ({', '.join(kit.label(key) for key in changed) or 'none'})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    commands = parser.add_subparsers(dest="command", required=True)
    digest_command = commands.add_parser("digest", help="write the digest of every layer and of the hierarchy")
    digest_command.add_argument("gds")
    digest_command.add_argument("--out", help="file for the digests, else standard output")
    compare_command = commands.add_parser("compare", help="fail on any difference outside Metal1 to Metal4")
    compare_command.add_argument("base")
    compare_command.add_argument("eco")
    args = parser.parse_args()

    try:
        kit = KitLayers(args.layers)
        if args.command == "digest":
            layout = LayoutDigest(args.gds, kit, "layout")
            if args.out:
                with open(args.out, "w") as stream:
                    layout.write(stream)
                print(f"gds_layers: wrote {args.out}")
            else:
                layout.write(sys.stdout)
            return 0
        base = LayoutDigest(args.base, kit, "base")
        eco = LayoutDigest(args.eco, kit, "eco")
        return compare(base, eco, kit)
    except CheckError as error:
        print(f"gds_layers: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
