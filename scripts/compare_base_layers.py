import argparse
import sys
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    print("CHECK base_layers FAIL: run it with a Python that has the klayout module ($PYTHON_EXE)")
    sys.exit(1)

# The metal stack, which a metal-only change may redraw: Metal1 to TopMetal2
# and the cuts between them, in every datatype. Every other layer is a base
# layer, Cont among them.
METAL_STACK = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}


def base_layers(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes()) if info.layer not in METAL_STACK}


# cells whose tree holds a shape on a base layer
def drawn_cells(layout, layers):
    drawn = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if any(not cell.shapes(layer).is_empty() for layer in layers.values()) or \
                any(child in drawn for child in cell.each_child_cell()):
            drawn.add(cell.cell_index())
    return drawn


def placements(layout, cell, drawn):
    found = []
    for instance in cell.each_inst():
        if instance.cell_index not in drawn:
            continue
        array = instance.cell_inst
        found.append((layout.cell(instance.cell_index).name, str(array.trans if not array.is_complex() else array.cplx_trans),
                      str(array.a), str(array.b), array.na, array.nb))
    return sorted(found)


# Every layer of both files, each judged equal or redrawn: a cell's own shapes
# on the layer, and the places of the cells below it that draw the layer.
def mask_table(reference, changed, top):
    def layer_map(layout):
        return {(info.layer, info.datatype): index for index, info in
                ((index, layout.get_info(index)) for index in layout.layer_indexes())}

    def children(layout):
        found = {}
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            entries = []
            for instance in cell.each_inst():
                array = instance.cell_inst
                entries.append((instance.cell_index, str(array.trans if not array.is_complex() else array.cplx_trans),
                                str(array.a), str(array.b), array.na, array.nb))
            found[index] = entries
        return found

    maps = [layer_map(reference), layer_map(changed)]
    kids = [children(reference), children(changed)]
    rows = []
    for key in sorted(set(maps[0]) | set(maps[1])):
        name = METAL_STACK.get(key[0], "base")
        if key not in maps[0] or key not in maps[1]:
            rows.append((key, name, "differs", "in one file only"))
            continue
        drawn = [drawn_cells(layout, {key: layers[key]}) for layout, layers in zip((reference, changed), maps)]
        names = [{layout.cell(index).name for index in cells} for layout, cells in zip((reference, changed), drawn)]
        notes = []
        if names[0] != names[1]:
            notes.append(f"{len(names[0] ^ names[1])} cells draw it in one file only")
        shapes = 0
        for cell_name in sorted(names[0] & names[1]):
            cells = (reference.cell(cell_name), changed.cell(cell_name))
            before = db.Region(cells[0].shapes(maps[0][key]))
            after = db.Region(cells[1].shapes(maps[1][key]))
            shapes += before.count()
            if not (before ^ after).is_empty():
                notes.append(f"{cell_name} redrawn ({before.count()} to {after.count()} shapes)")
            places = []
            for layout, cell, cells_drawn, found in zip((reference, changed), cells, drawn, kids):
                places.append(sorted((layout.cell(entry[0]).name,) + entry[1:]
                                     for entry in found[cell.cell_index()] if entry[0] in cells_drawn))
            if places[0] != places[1]:
                notes.append(f"{cell_name} places {len(set(places[0]) ^ set(places[1]))} drawing cells differently")
        rows.append((key, name, "differs" if notes else "equal", "; ".join(notes[:3]) or f"{shapes} shapes of cells' own"))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of pewee_wfr on every layer below Metal1.",
                                     usage="$PYTHON_EXE scripts/compare_base_layers.py [-h] [--top CELL] [--masks] reference changed")
    parser.add_argument("reference", help="GDS of the release")
    parser.add_argument("changed", help="GDS after a metal-only change")
    parser.add_argument("--top", default="pewee_wfr")
    parser.add_argument("--masks", action="store_true",
                        help="also list every layer, metal and via layers among them, as equal or redrawn")
    args = parser.parse_args()

    layouts = []
    for path in (args.reference, args.changed):
        if not Path(path).is_file():
            print(f"CHECK base_layers FAIL: no file {path}")
            sys.exit(1)
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            print(f"CHECK base_layers FAIL: {path} has no cell {args.top}")
            sys.exit(1)
        layouts.append(layout)
    reference, changed = layouts

    problems = []
    layers = base_layers(reference)
    changed_layers = base_layers(changed)
    for key in sorted(set(layers) ^ set(changed_layers)):
        problems.append(f"layer {key[0]}/{key[1]} is in only one of the files")
    keys = sorted(set(layers) & set(changed_layers))
    drawn = [drawn_cells(reference, layers), drawn_cells(changed, changed_layers)]
    names = [{reference.cell(index).name for index in drawn[0]}, {changed.cell(index).name for index in drawn[1]}]
    for name in sorted(names[0] ^ names[1]):
        problems.append(f"cell {name} draws base layers in only one of the files")

    # Each cell is compared on its own shapes and on the places of its
    # children that draw base layers, which together give the flat layers.
    shapes = 0
    for name in sorted(names[0] & names[1]):
        cells = (reference.cell(name), changed.cell(name))
        for key in keys:
            before = db.Region(cells[0].shapes(layers[key]))
            after = db.Region(cells[1].shapes(changed_layers[key]))
            shapes += before.count()
            difference = before ^ after
            if not difference.is_empty():
                box = difference.bbox()
                problems.append(f"{name} differs on layer {key[0]}/{key[1]} over {box.width() * reference.dbu:.3f} x "
                                f"{box.height() * reference.dbu:.3f} um at ({box.left * reference.dbu:.3f}, {box.bottom * reference.dbu:.3f})")
        before = placements(reference, cells[0], drawn[0])
        after = placements(changed, cells[1], drawn[1])
        if before != after:
            moved = sorted(set(before) ^ set(after))
            problems.append(f"{name} places its base-layer cells differently ({len(moved)} placements, "
                            f"for example {'; '.join(' '.join(map(str, entry[:2])) for entry in moved[:3])})")

    layer_names = ", ".join(f"{layer}/{datatype}" for layer, datatype in keys)
    if args.masks:
        for key, name, state, note in mask_table(reference, changed, args.top):
            print(f"MASK  {key[0]:3d}/{key[1]:<3d} {name:10s} {state:8s} {note}")
            if name == "base" and state != "equal":
                problems.append(f"layer {key[0]}/{key[1]} differs in the mask table")
    if problems:
        for problem in problems[:20]:
            print(f"FAIL  {problem}")
        if len(problems) > 20:
            print(f"      and {len(problems) - 20} more")
        print(f"CHECK base_layers FAIL: {len(problems)} differences on the base layers")
        sys.exit(1)
    print(f"PASS  {len(names[0])} cells drawing base layers, {shapes} shapes of their own, on layers {layer_names}")
    print("CHECK base_layers PASS")


main()
