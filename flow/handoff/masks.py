"""Lists the masks that differ between two GDS files of one block, by a layer-by-layer XOR. Cells are
compared one by one, each with its own shapes and its placements of other cells, so that the result is
that of the flattened layouts without flattening them. The vias of the routing, which the GDS holds as
placed cells (VIA_*), count as shapes on the layers of their cell. Exits 1 if a layer outside
--allowed differs, or if any other placement differs. A layer that the kit's layer map does not name
is a base layer and is named by its number."""

import argparse
import re
import sys

import klayout.db as db


def layer_names(technology):
    text = open(technology).read()
    found = re.search(r"layer_map\(('[^)]+)\)</layer-map>", text)
    if not found:
        sys.exit(f"masks: no layer map in {technology}")
    names = {}
    for entry in re.findall(r"'([^']+)'", found.group(1)):
        name, number = [part.strip() for part in entry.split(":")]
        layer, datatype = number.split("/")
        names[(int(layer), int(datatype))] = name
    return names


def local_region(layout, cell_name, info):
    index = layout.find_layer(info)
    cell = layout.cell(cell_name)
    if index is None or cell is None:
        return db.Region()
    region = db.Region(cell.shapes(index))
    region.merge()
    return region


def placements(layout, cell_name, vias):
    cell = layout.cell(cell_name)
    if cell is None:
        return []
    found = []
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA_") == vias:
            found.extend(f"{name} {transformation}" for transformation in instance.cell_inst.each_cplx_trans())
    return sorted(found)


def via_layers(layout, name):
    cell = layout.cell(name)
    layers = set()
    if cell is not None:
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                layers.add((info.layer, info.datatype))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--allowed", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = layer_names(args.technology)
    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)

    if before.top_cell().name != after.top_cell().name:
        sys.exit(f"masks: top cells differ, {before.top_cell().name} and {after.top_cell().name}")

    layers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    cells = sorted({cell.name for cell in before.each_cell()} | {cell.name for cell in after.each_cell()})
    failed = 0
    lines = []
    via_changes = {}
    for cell in cells:
        if placements(before, cell, False) != placements(after, cell, False):
            failed += 1
            lines.append(f"FAIL placements: the cells placed in {cell} differ")
        old_vias = set(placements(before, cell, True))
        new_vias = set(placements(after, cell, True))
        for entry in old_vias ^ new_vias:
            name = entry.split()[0]
            for layer in via_layers(before, name) | via_layers(after, name):
                via_changes[layer] = via_changes.get(layer, 0) + 1
    for layer, datatype in sorted(layers):
        name = names.get((layer, datatype))
        info = db.LayerInfo(layer, datatype)
        shapes = 0
        area = 0.0
        for cell in cells:
            difference = local_region(before, cell, info) ^ local_region(after, cell, info)
            shapes += difference.count()
            area += difference.area() * before.dbu * before.dbu
        shapes += via_changes.get((layer, datatype), 0)
        changed = shapes > 0
        if name is None:
            name = f"base_{layer}_{datatype}"
        if changed and name not in args.allowed:
            verdict = "FAIL"
            failed += 1
            note = "changed outside the allowed layers"
        else:
            verdict = "PASS"
            note = "changed" if changed else "unchanged"
        lines.append(f"{verdict} {layer}/{datatype} {name}: {note}, {shapes} shapes and vias, {area:.4f} um2 of shapes")

    changed_names = [line.split()[2].rstrip(":") for line in lines if ": changed," in line]
    with open(args.output, "w") as handle:
        handle.write(f"# masks of {args.after} against {args.before}, by flow/handoff/masks.py\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(f"changed: {' '.join(changed_names) if changed_names else 'none'}\n")
    print("\n".join(lines))
    print(f"changed: {' '.join(changed_names) if changed_names else 'none'}")
    print(f"masks: {len(lines) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
