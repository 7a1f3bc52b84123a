#!/usr/bin/env python3
"""Draw the region of a metal-only ECO: wiring added and removed, and the
spare cell used, over the unchanged routing and cells."""
import argparse
import json
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(__file__))
from check_floorplan import read_settings
from eco_gds import cell_masters, layer_regions
from write_gds import read_layout

ADDED = (1000, 0)
REMOVED = (1001, 0)
SPARE = (1002, 0)
ROUTING = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--margin-um", type=float, default=25.0)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    base = read_layout(args.base_def, settings)
    eco = read_layout(args.eco_def, settings)
    masters = cell_masters(eco)
    before = layer_regions(base, masters)
    after = layer_regions(eco, masters)
    top = eco.top_cell()

    # CHANGES
    added = db.Region()
    removed = db.Region()
    for key in set(before) | set(after):
        if key[0] in (8, 10, 19, 29, 30, 49, 50) and key[1] == 0:
            added += after.get(key, db.Region()) - before.get(key, db.Region())
            removed += before.get(key, db.Region()) - after.get(key, db.Region())
    if added.is_empty():
        print("ECO PICTURE FAIL: the ECO layout adds no wiring")
        return 1
    top.shapes(eco.layer(*ADDED)).insert(added.merged())
    top.shapes(eco.layer(*REMOVED)).insert(removed.merged())
    plan = json.load(open(args.plan))
    x, y = plan["spare_location_um"]
    master = eco.cell(plan["spare_master"]) if "spare_master" in plan else eco.cell("sg13g2_mux2_1")
    size = master.bbox()
    spare_box = db.Box(int(round(x / eco.dbu)), int(round(y / eco.dbu)),
                       int(round(x / eco.dbu)) + size.width(), int(round(y / eco.dbu)) + size.height())
    top.shapes(eco.layer(*SPARE)).insert(spare_box)
    window = added.bbox() + removed.bbox() + spare_box
    window = window.enlarged(int(args.margin_um / eco.dbu))

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout_from_layout(eco) if hasattr(view, "load_layout_from_layout") else None
    if index is None:
        path = args.output + ".gds"
        eco.write(path)
        view.load_layout(path, True)
    view.max_hier()
    view.clear_layers()
    styles = [((8, 0), "#c8c8c8", 0), ((10, 0), "#a0b4d2", 0), ((30, 0), "#b4d2a0", 0),
              (REMOVED, "#1f4fff", 1), (ADDED, "#e8101a", 1), (SPARE, "#ffb000", 1)]
    for (layer, datatype), color, solid in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = 0 if solid else 5
        node.width = 2 if solid else 1
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(window.to_dtype(eco.dbu))
    height = int(args.width * window.height() / window.width())
    view.save_image(args.output, args.width, height)
    if index is None:
        os.remove(args.output + ".gds")
    print(f"window ({window.left * eco.dbu:.1f}, {window.bottom * eco.dbu:.1f}) to "
          f"({window.right * eco.dbu:.1f}, {window.top * eco.dbu:.1f}) um; "
          f"added {added.area() * eco.dbu ** 2:.1f} um2 and removed {removed.area() * eco.dbu ** 2:.1f} um2 of wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
