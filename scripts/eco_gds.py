#!/usr/bin/env python3
"""Stream a metal-only ECO: fill is redone on the layers whose wiring changed,
and taken from the base release's GDS on every other layer."""
import argparse
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(__file__))
from check_floorplan import read_settings, tcl_list
from write_gds import check_cells, fill_layer, read_layout


def layer_regions(layout, masters):
    # Cells are held by the placement checks, so the routing and fill of the
    # top cell and its vias are compared, not the cells' own layers.
    regions = {}
    top = layout.top_cell()
    skip = [layout.cell(index).cell_index() for index in top.each_child_cell()
            if layout.cell(index).name in masters]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = db.RecursiveShapeIterator(layout, top, index)
        iterator.unselect_cells(skip)
        regions[(info.layer, info.datatype)] = db.Region(iterator)
    return regions


def differences(first, second):
    changed = {}
    for key in sorted(set(first) | set(second)):
        xor = first.get(key, db.Region()) ^ second.get(key, db.Region())
        if not xor.is_empty():
            changed[key] = xor.merged().area()
    return changed


def cell_masters(layout):
    # The reader names the cells of vias VIA_*; every other child of the top
    # is the master of a placed component.
    return {layout.cell(index).name for index in layout.top_cell().each_child_cell()
            if not layout.cell(index).name.lower().startswith("via")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    start = time.time()
    base = read_layout(args.base_def, settings)
    eco = read_layout(args.eco_def, settings)
    top = eco.top_cell()
    if top is None or top.name != settings["design_name"] or base.top_cell().name != top.name:
        print("ECO GDS FAIL: top cells differ from the design")
        return 1
    abstract = check_cells(eco, top)
    if abstract:
        print(f"ECO GDS FAIL: {len(abstract)} cells have no layout, first {sorted(abstract)[:5]}")
        return 1
    masters = cell_masters(eco)

    # CHANGED WIRING
    # Layers are compared as drawn, fill aside.
    wiring = differences(layer_regions(base, masters), layer_regions(eco, masters))
    changed_numbers = {layer for layer, _ in wiring}
    print(f"layers whose drawn shapes changed: {sorted(wiring)} in {time.time() - start:.0f} s")

    # FILL
    datatype = int(settings["fill_datatype"])
    threads = int(settings["thread_count"])
    base_gds = db.Layout()
    base_gds.read(args.base_gds)
    base_top = base_gds.top_cell()
    die = db.Region(top.bbox())
    macros = db.Region()
    macro_names = {os.path.splitext(os.path.basename(path))[0] for path in tcl_list(settings["macro_gds"])}
    for instance in top.each_inst():
        if instance.cell.name in macro_names:
            macros.insert(instance.bbox())
    area = die - macros
    words = tcl_list(settings["metal_fill"])
    lines = [f"{'layer':<10} {'fill':<8} {'shapes':>8} {'density %':>10}"]
    for offset in range(0, len(words), 8):
        name, number, width, largest, gap, space, target, over_macros = words[offset:offset + 8]
        number = int(number)
        if number in changed_numbers:
            added, density = fill_layer(eco, top, number, float(width), float(largest), float(gap), float(space),
                                        float(target), datatype, die if over_macros == "1" else area, threads)
            lines.append(f"{name:<10} {'redone':<8} {added:>8} {density:>10.1f}")
        else:
            source = base_gds.find_layer(number, datatype)
            if source is None:
                print(f"ECO GDS FAIL: the base GDS has no fill on {name}")
                return 1
            shapes = db.Region(base_top.shapes(source))
            top.shapes(eco.layer(number, datatype)).insert(shapes)
            lines.append(f"{name:<10} {'held':<8} {shapes.count():>8} {'':>10}")
    print("\n".join(lines))
    eco.write(args.output)

    # MASKS
    # The stream as written against the base release's, every layer with
    # its fill.
    written = db.Layout()
    written.read(args.output)
    masks = differences(layer_regions(base_gds, masters), layer_regions(written, masters))
    with open(args.report, "w") as handle:
        handle.write("layer datatype xor_area_um2\n")
        for (layer, kind), xor_area in masks.items():
            handle.write(f"{layer} {kind} {xor_area * eco.dbu * eco.dbu:.3f}\n")
    print("masks changed (layer/datatype, XOR area um2): "
          + ", ".join(f"{layer}/{kind} {xor_area * eco.dbu * eco.dbu:.1f}" for (layer, kind), xor_area in masks.items()))
    print(f"wrote {args.output} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
