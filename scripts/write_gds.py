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


def read_metal(layout, top, number, datatype):
    metal = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != datatype:
            metal += db.Region(top.begin_shapes_rec(index))
    return metal


def fill_pieces(metal, area, die, dbu, width, largest, gap, space, threads):
    # Free space is cut into cells of the largest allowed size on a grid whose
    # gaps are the fill spacing, and every part narrower than the least fill
    # width is opened away. Opening can leave two parts of a cell closer than
    # the gap where the free space narrows for a short length, and such parts
    # are dropped. Tiles are whole multiples of the grid with their edges
    # inside the gaps, so no piece is split between tiles.
    pitch = int(round((largest + gap) / dbu))
    size = int(round(largest / dbu))
    offset = int(round(gap / 2 / dbu))
    cells = db.Region()
    for x in range(die.left, die.right, pitch):
        for y in range(die.bottom, die.top, pitch):
            cells.insert(db.Box(x + offset, y + offset, x + offset + size, y + offset + size))
    tile = 20 * pitch
    half = int(round(width / 2 / dbu)) - 1
    wide = int(round(width / dbu))
    keep = int(round(space / dbu))
    apart = int(round(gap / dbu))

    pieces = db.Region()
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile * dbu, tile * dbu)
    processor.tiles(-(-die.width() // tile), -(-die.height() // tile))
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tile_border(space + 1.0, space + 1.0)
    processor.input("metal", metal)
    processor.input("area", area)
    processor.input("cells", cells)
    processor.output("fill", pieces)
    # Opening leaves necks where two parts of a piece meet only across a
    # corner of the free space, narrower than the least width measured
    # corner to corner; pieces with such a neck are dropped too.
    processor.queue(f"var free = (area & cells & _tile) - metal.sized({keep}); "
                    f"var pieces = free.sized(-{half}).sized({half}); "
                    f"var spaced = pieces.not_interacting(pieces.space_check({apart}).edges()); "
                    f"_output(fill, spaced.not_interacting(spaced.width_check({wide}).edges()))")
    processor.execute("metal fill")
    return pieces


def fill_layer(layout, top, number, width, largest, least_gap, space, target, datatype, area, threads):
    dbu = layout.dbu
    die = top.bbox()
    metal = read_metal(layout, top, number, datatype)
    existing = metal.area()
    wanted = target / 100.0 * die.area() - existing
    if wanted <= 0:
        return 0, 100.0 * existing / die.area()

    # Where the free space offers more than the aim, the gaps grow so that
    # the density falls to the aim and not towards the kit's maximum.
    gap = least_gap
    pieces = fill_pieces(metal, area, die, dbu, width, largest, gap, space, threads)
    if pieces.area() > wanted:
        share = wanted / pieces.area() * (largest / (largest + gap)) ** 2
        while (largest / (largest + gap)) ** 2 > share:
            gap += 0.01
        pieces = fill_pieces(metal, area, die, dbu, width, largest, gap, space, threads)
    top.shapes(layout.layer(number, datatype)).insert(pieces)
    return pieces.count(), 100.0 * (existing + pieces.area()) / die.area()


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
    die = db.Region(top.bbox())
    macros = db.Region()
    macro_names = {name for name in (os.path.splitext(os.path.basename(path))[0] for path in tcl_list(settings["macro_gds"]))}
    for instance in top.each_inst():
        if instance.cell.name in macro_names:
            macros.insert(instance.bbox())
    area = die - macros
    datatype = int(settings["fill_datatype"])
    threads = int(settings["thread_count"])
    words = tcl_list(settings["metal_fill"])
    print(f"{'layer':<10} {'fill shapes':>12} {'density %':>10}")
    for offset in range(0, len(words), 8):
        name, number, width, largest, gap, space, target, over_macros = words[offset:offset + 8]
        added, density = fill_layer(layout, top, int(number), float(width), float(largest), float(gap),
                                    float(space), float(target), datatype, die if over_macros == "1" else area,
                                    threads)
        print(f"{name:<10} {added:>12} {density:>10.1f}")

    layout.write(args.gds_file)
    print(f"wrote {args.gds_file} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
