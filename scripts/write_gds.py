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


def thinned_pieces(metal, area, die, dbu, width, largest, least_gap, space, wanted, threads):
    # Where the free space offers more than is wanted, the gaps grow so that
    # the density falls to the aim and not towards the kit's maximum.
    gap = least_gap
    pieces = fill_pieces(metal, area, die, dbu, width, largest, gap, space, threads)
    if pieces.area() > wanted > 0:
        share = wanted / pieces.area() * (largest / (largest + gap)) ** 2
        while (largest / (largest + gap)) ** 2 > share:
            gap += 0.01
        pieces = fill_pieces(metal, area, die, dbu, width, largest, gap, space, threads)
    return pieces


def windows(die, dbu, size, step):
    # The density windows: squares of the given size at the given step from
    # the die's lower left corner, cut at the die's edges.
    span = int(round(size / dbu))
    pitch = int(round(step / dbu))
    for x in range(die.left, die.right, pitch):
        for y in range(die.bottom, die.top, pitch):
            yield db.Box(x, y, min(x + span, die.right), min(y + span, die.top))


def fill_layer(layout, top, number, width, largest, least_gap, space, target, datatype, area, threads,
               window_size, window_step, window_floor):
    dbu = layout.dbu
    die = top.bbox()
    metal = read_metal(layout, top, number, datatype)
    existing = metal.area()
    wanted = target / 100.0 * die.area() - existing
    if wanted <= 0:
        return 0, 100.0 * existing / die.area(), 0, 100.0 * existing / die.area()

    pieces = thinned_pieces(metal, area, die, dbu, width, largest, least_gap, space, wanted, threads)

    # DENSITY WINDOWS
    # The gaps grow over the whole die, so a window whose free space is
    # scarce, or cut into parts narrower than a fill shape, can fall under
    # the kit's windowed minimum while the die meets the aim. Such windows
    # are filled again on their own, thinned to the aim over their union,
    # and the die's fill within their gap of the new fill is dropped.
    metal.merge()
    low = db.Region()
    for box in windows(die, dbu, window_size, window_step):
        if metal.area(box) + pieces.area(box) < window_floor / 100.0 * box.area():
            low.insert(box)
    low.merge()
    if not low.is_empty():
        wanted_low = target / 100.0 * low.area() - (metal & low).area()
        dense = thinned_pieces(metal, area & low, die, dbu, width, largest, least_gap, space, wanted_low, threads)
        apart = int(round(least_gap / dbu))
        pieces = pieces.not_interacting(low).not_interacting(dense.sized(apart - 1)) + dense
    least = min(((metal.area(box) + pieces.area(box)) / box.area() for box in windows(die, dbu, window_size,
                                                                                       window_step)))
    top.shapes(layout.layer(number, datatype)).insert(pieces)
    return pieces.count(), 100.0 * (existing + pieces.area()) / die.area(), len(list(low.each())), 100.0 * least


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    # Density windows: size and step in um, and the density in percent under
    # which a window is filled again on its own, over the kit's windowed
    # minimum of 25% (its density rules, 25 to 75% in every 800 um window).
    parser.add_argument("--window", nargs=3, type=float, default=[800.0, 400.0, 30.0],
                        metavar=("SIZE", "STEP", "FLOOR"))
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
    window_size, window_step, window_floor = args.window
    print(f"{'layer':<10} {'fill shapes':>12} {'density %':>10} {'low windows':>12} {'least window %':>15}")
    for offset in range(0, len(words), 8):
        name, number, width, largest, gap, space, target, over_macros = words[offset:offset + 8]
        added, density, low, least = fill_layer(layout, top, int(number), float(width), float(largest), float(gap),
                                                float(space), float(target), datatype,
                                                die if over_macros == "1" else area, threads,
                                                window_size, window_step, window_floor)
        print(f"{name:<10} {added:>12} {density:>10.1f} {low:>12} {least:>15.1f}")

    layout.write(args.gds_file)
    print(f"wrote {args.gds_file} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
