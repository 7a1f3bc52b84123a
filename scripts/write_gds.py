#!/usr/bin/env python3
import argparse
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(__file__))
from check_floorplan import read_settings, tcl_list


def read_layout(def_file, settings):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = settings["layer_map"]
    lefdef.lef_files = [settings["tech_lef"], settings["cell_lef"]] + tcl_list(settings["macro_lefs"])
    lefdef.macro_layout_files = [settings["cell_gds"]] + tcl_list(settings["macro_gds"])
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def check_cells(layout, top):
    # Every cell below the top must come from a GDS file, not from a LEF
    # abstract, or the stream would hold pins and obstructions in place of
    # the cell's layout.
    abstract = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            abstract.append(cell.name)
    return abstract


def fill_layer(layout, top, store, number, width, height, least_gap, space, target, datatype, area):
    dbu = layout.dbu
    shapes = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != datatype:
            shapes += db.Region(top.begin_shapes_rec(index), store)
    die = top.bbox().area()
    existing = shapes.area()

    # The squares are spread so that the layer reaches its aim over the die,
    # never closer than the least gap.
    free = (area - shapes.sized(int(round((space - least_gap / 2) / dbu)))).flatten()
    wanted = target / 100.0 * die - existing
    if wanted <= 0 or free.is_empty():
        return 0, 100.0 * existing / die
    # Both gaps grow alike, which is close enough for bars as for squares.
    share = min(wanted / free.area(), width * height / ((width + least_gap) * (height + least_gap)))
    gap = least_gap
    while width * height / ((width + gap) * (height + gap)) > share:
        gap += 0.01
    free = (area - shapes.sized(int(round((space - gap / 2) / dbu)))).flatten()

    cell = layout.create_cell(f"FILL_{number}_{datatype}")
    size_x = int(round(width / dbu))
    size_y = int(round(height / dbu))
    cell.shapes(layout.layer(number, datatype)).insert(db.Box(0, 0, size_x, size_y))
    half_gap = int(round(gap / 2 / dbu))
    footprint = db.Box(-half_gap, -half_gap, size_x + half_gap, size_y + half_gap)

    # Each polygon of free space gets a grid of its own, and a second pass
    # fills what the first left over.
    for attempt in range(2):
        remaining = db.Region()
        top.fill_region(free, cell.cell_index(), footprint, None, remaining, db.Vector(0, 0))
        free = remaining
    added = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    return added, 100.0 * (existing + added * size_x * size_y) / die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    start = time.time()
    layout = read_layout(args.def_file, settings)
    top = layout.top_cell()
    if top is None or top.name != settings["design_name"]:
        print(f"FAIL top cell {top.name if top else None}, expected {settings['design_name']}")
        return 1
    abstract = check_cells(layout, top)
    if abstract:
        print(f"FAIL {len(abstract)} cells have no layout, first {sorted(abstract)[:5]}")
        return 1
    print(f"read {args.def_file}: {top.child_instances()} instances in {time.time() - start:.0f} s")

    # METAL FILL
    # Fill stays inside the die, and off the macros on the layers that the
    # settings keep for their arrays.
    dbu = layout.dbu
    die = db.Region(top.bbox())
    macros = db.Region()
    macro_names = {name for name in (os.path.splitext(os.path.basename(path))[0] for path in tcl_list(settings["macro_gds"]))}
    for instance in top.each_inst():
        if instance.cell.name in macro_names:
            macros.insert(instance.bbox())
    area = die - macros
    datatype = int(settings["fill_datatype"])
    store = db.DeepShapeStore()
    store.threads = 4
    words = tcl_list(settings["metal_fill"])
    print(f"{'layer':<10} {'fill shapes':>12} {'density %':>10}")
    for offset in range(0, len(words), 8):
        name, number, width, height, gap, space, target, over_macros = words[offset:offset + 8]
        added, density = fill_layer(layout, top, store, int(number), float(width), float(height), float(gap),
                                    float(space), float(target), datatype, die if over_macros == "1" else area)
        print(f"{name:<10} {added:>12} {density:>10.1f}")

    layout.write(args.gds_file)
    print(f"wrote {args.gds_file} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
