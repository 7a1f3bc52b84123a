#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

import numpy

from check_floorplan import Report, component_box, read_def, read_lef_cells, read_settings, tcl_dict, tcl_list


def core_box(design, settings):
    die = design["die"]
    margin = float(settings["core_margin"])
    return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def check_spares(report, design, cells, settings):
    prefix = settings["spare_prefix"]
    roles = tcl_dict(settings["spare_cells"])
    groups = defaultdict(dict)
    for name, component in design["components"].items():
        match = re.fullmatch(rf"{re.escape(prefix)}_(\d+)_(\w+)", name)
        if match and match.group(2) in roles:
            groups[int(match.group(1))][match.group(2)] = component

    centres = []
    for number, members in sorted(groups.items()):
        missing = sorted(set(roles) - set(members))
        wrong = sorted(role for role, component in members.items() if component["master"] != roles[role])
        unplaced = sorted(role for role, component in members.items() if component["status"] == "UNPLACED")
        if missing or wrong or unplaced:
            report.check(f"spare group {number}", False, f"missing {missing}, other cells {wrong}, unplaced {unplaced}")
            continue
        boxes = [component_box(component, cells) for component in members.values()]
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    report.check("spare groups", len(centres) > 0, f"{len(centres)} complete groups of {len(roles)} cells")
    if not centres:
        return

    core = core_box(design, settings)
    step = 5.0
    xs = numpy.arange(core[0], core[2] + step / 2, step)
    ys = numpy.arange(core[1], core[3] + step / 2, step)
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    nearest = numpy.full(grid_x.shape, numpy.inf)
    for x, y in centres:
        nearest = numpy.minimum(nearest, numpy.hypot(grid_x - x, grid_y - y))
    worst = numpy.unravel_index(numpy.argmax(nearest), nearest.shape)
    limit = float(settings["spare_limit"])
    report.check("spare spacing", nearest[worst] <= limit,
                 f"farthest point of the core ({grid_x[worst]:.1f}, {grid_y[worst]:.1f}) um lies "
                 f"{nearest[worst]:.1f} um from a group centre, limit {limit:.0f} um, sampled every {step:.0f} um")


def spacer_cells(lef_path):
    with open(lef_path) as lef:
        text = lef.read()
    return {name for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
            if re.search(r"CLASS CORE SPACER", body)}


def check_fill(report, design, cells, settings):
    # Any spacer cell but the decaps counts as plain filler, listed or not.
    decaps = set(tcl_list(settings["decap_cells"]))
    fillers = spacer_cells(settings["cell_lef"]) - decaps
    site = float(settings["site_width"])
    smallest_decap = min(round(cells[name]["width"] / site) for name in decaps)

    by_row = defaultdict(list)
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None or cell["block"] or component["status"] == "UNPLACED":
            continue
        box = component_box(component, cells)
        by_row[round(box[1], 3)].append((round((box[0]) / site), round(box[2] / site), component["master"]))

    counts = defaultdict(int)
    empty = []
    long_fill = []
    for x, y, count, step in design["rows"]:
        start = round(x / site)
        end = start + count
        position = start
        fill_run = 0
        for left, right, master in sorted(item for item in by_row[round(y, 3)] if item[1] > start and item[0] < end):
            if left > position:
                empty.append((position * site, y, left - position))
            position = max(position, right)
            if master in fillers:
                fill_run += right - left
            else:
                if fill_run >= smallest_decap:
                    long_fill.append((left * site, y, fill_run))
                fill_run = 0
            counts["decap" if master in decaps else "filler" if master in fillers else "logic"] += 1
        if position < end:
            empty.append((position * site, y, end - position))
        if fill_run >= smallest_decap:
            long_fill.append((end * site, y, fill_run))

    report.check("fill cells", counts["decap"] > 0 and counts["filler"] > 0,
                 f"{counts['decap']} decap and {counts['filler']} filler cells beside {counts['logic']} others")
    report.check("row gaps", not empty,
                 f"{len(empty)} gaps hold no cell" + (f", first {empty[0][2]} sites at ({empty[0][0]:.2f}, {empty[0][1]:.2f})" if empty else ""))
    report.check("decap in gaps", not long_fill,
                 f"{len(long_fill)} runs of plain filler hold {smallest_decap} sites or more, room for a decap"
                 + (f", first {long_fill[0][2]} sites ending at ({long_fill[0][0]:.2f}, {long_fill[0][1]:.2f})" if long_fill else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["spares", "fill"])
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        cells = read_lef_cells([settings["cell_lef"]] + tcl_list(settings["macro_lefs"]))
        design = read_def(args.def_file)
    except (OSError, RuntimeError, AttributeError, KeyError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    if args.check == "spares":
        check_spares(report, design, cells, settings)
    else:
        check_fill(report, design, cells, settings)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
