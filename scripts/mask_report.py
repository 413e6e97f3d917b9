#!/usr/bin/env python3
# ============================================================================
# mask_report.py : layers that differ between two top GDS files
# ============================================================================

# A listing for the README and the mask order. Sign-off's frozen check is
# what holds the base layers and TopMetal2; this script judges nothing and
# exits 0 whatever it finds.

import argparse
import re
from collections import Counter

import klayout.db as db

# Datatypes that go onto a mask: drawing and fill
MASK_DATATYPES = (0, 22)


def layer_names(path):
    names = {}
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# An instance is known by its cell, its placement and, for an array, its
# steps and counts.
def instance_key(instance):
    array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
    return (instance.cell.name, str(instance.cplx_trans), array)


def instance_keys(cell):
    return Counter(instance_key(instance) for instance in cell.each_inst())


def instances_region(layout, cell, keys, layer_index):
    region = db.Region()
    for instance in cell.each_inst():
        if instance_key(instance) in keys:
            shapes = layout.cell(instance.cell_index).begin_shapes_rec(layer_index)
            region.insert(db.Region(shapes).transformed(instance.cplx_trans))
    return region


def own_region(cell, layer_index):
    return db.Region(cell.shapes(layer_index)) if layer_index is not None else db.Region()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties, for the layer names")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    released = read(arguments.released)
    changed = read(arguments.changed)
    dbu = released.dbu

    infos = sorted({(info.layer, info.datatype) for layout in (released, changed)
                    for info in (layout.get_info(i) for i in layout.layer_indexes())})

    # Cells of both files other than the top: own shapes and instances
    changed_cells = {}
    top_name = released.top_cell().name
    for cell in released.each_cell():
        if cell.name == top_name:
            continue
        other = changed.cell(cell.name)
        if other is None:
            changed_cells[cell.name] = "only in the released file"
            continue
        if instance_keys(cell) != instance_keys(other):
            changed_cells[cell.name] = "instances differ"
            continue
        for layer, datatype in infos:
            old = own_region(cell, released.find_layer(layer, datatype))
            new = own_region(other, changed.find_layer(layer, datatype))
            if not (old ^ new).is_empty():
                changed_cells[cell.name] = f"shapes differ on {layer}/{datatype}"
                break
    for cell in changed.each_cell():
        if cell.name != top_name and released.cell(cell.name) is None:
            changed_cells[cell.name] = "only in the changed file"

    # A changed cell touches the layers on which it, in either file, holds
    # shapes, its subcells' included. A via cell new to the changed file
    # had marked every layer (run 30).
    changed_layers = set()
    for name in changed_cells:
        for layout in (released, changed):
            cell = layout.cell(name)
            if cell is None:
                continue
            for layer, datatype in infos:
                index = layout.find_layer(layer, datatype)
                if index is not None and not cell.begin_shapes_rec(index).at_end():
                    changed_layers.add((layer, datatype))

    # The top: its own shapes and the instances that are not in both
    old_top, new_top = released.top_cell(), changed.top_cell()
    old_keys, new_keys = instance_keys(old_top), instance_keys(new_top)
    old_only = old_keys - new_keys
    new_only = new_keys - old_keys

    rows = []
    for layer, datatype in infos:
        old_index = released.find_layer(layer, datatype)
        new_index = changed.find_layer(layer, datatype)
        old = own_region(old_top, old_index)
        new = own_region(new_top, new_index)
        counts = (old.count(), new.count())
        if old_only and old_index is not None:
            old.insert(instances_region(released, old_top, old_only, old_index))
        if new_only and new_index is not None:
            new.insert(instances_region(changed, new_top, new_only, new_index))
        difference = (old ^ new).merged()
        differs = not difference.is_empty() or (layer, datatype) in changed_layers
        name = names.get((layer, datatype), "")
        rows.append((layer, datatype, name, *counts, difference.area() * dbu * dbu, differs))

    with open(arguments.out, "w") as report:
        report.write(f"released {arguments.released}\nchanged  {arguments.changed}\n\n")
        report.write(f"{'layer':<22} {'gds':>7} {'top shapes before':>18} {'after':>10} {'changed um2':>12}  result\n")
        for layer, datatype, name, before, after, area, differs in rows:
            report.write(f"{name:<22} {f'{layer}/{datatype}':>7} {before:>18} {after:>10} {area:>12.3f}  "
                         f"{'differs' if differs else 'same'}\n")
        report.write("\nTop shapes are the top cell's own; the changed area also counts the via and cell\n"
                     "instances that stand in one file only.\n")
        report.write(f"top instances only in the released file: {sum(old_only.values())}, "
                     f"only in the changed file: {sum(new_only.values())}\n")
        if changed_cells:
            for name, reason in sorted(changed_cells.items()):
                report.write(f"cell {name}: {reason}\n")
        else:
            report.write("every other cell is the same in both files\n")
        masks = sorted({name.split(".")[0] or f"{layer}/{datatype}" for layer, datatype, name, _, _, _, differs in rows
                        if differs and datatype in MASK_DATATYPES},
                       key=lambda stem: [row[0] for row in rows if (row[2].split(".")[0] or "") == stem][:1])
        report.write(f"\nmasks that differ: {', '.join(masks) if masks else 'none'}\n")
    print(open(arguments.out).read().splitlines()[-1])


if __name__ == "__main__":
    main()
