#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS_DUMP = """
source [lindex $argv 0]
foreach name [lsort [info globals]] {
    if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive tcl_library tcl_patchLevel tcl_version tcl_pkgPath auto_path errorInfo errorCode}} {
        continue
    }
    puts "$name\\t[string map {\\n { }} [set $name]]"
}
"""

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, item, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
        if not passed:
            self.failures += 1


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP,
                            capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise RuntimeError(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    return text.split()


def tcl_dict(text):
    words = text.split()
    return dict(zip(words[0::2], words[1::2]))


def tcl_words(text):
    # The elements of a Tcl list whose nested lists are braced.
    words = []
    depth = 0
    word = None
    for character in text:
        if depth == 0 and character.isspace():
            if word is not None:
                words.append(word)
                word = None
            continue
        if character == "{":
            depth += 1
            if depth == 1:
                word = ""
                continue
        elif character == "}":
            depth -= 1
            if depth < 0:
                raise RuntimeError(f"unbalanced braces in '{text}'")
            if depth == 0:
                continue
        word = (word or "") + character
    if depth != 0:
        raise RuntimeError(f"unbalanced braces in '{text}'")
    if word is not None:
        words.append(word)
    return words


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            cells[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": "CLASS BLOCK" in body,
                "pins": pins,
            }
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    design["rows"] = [
        (float(x) / units, float(y) / units, int(count), float(step) / units)
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    ]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[unescape(name)] = {
                "master": master, "status": status,
                "x": int(x) / units, "y": int(y) / units, "orient": orient,
            }
        elif entry.strip().startswith("-"):
            name = entry.split()[1]
            components[unescape(name)] = {"master": entry.split()[2], "status": "UNPLACED"}
    design["components"] = components

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = unescape(match.group(1))
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        boxes = []
        for layer, x0, y0, x1, y1, px, py in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, (int(px) + (int(x0) + int(x1)) / 2) / units, (int(py) + (int(y0) + int(y1)) / 2) / units))
            boxes.append(((int(px) + int(x0)) / units, (int(py) + int(y0)) / units, (int(px) + int(x1)) / units, (int(py) + int(y1)) / units))
        pins[name] = {"net": unescape(match.group(2)), "use": use.group(1) if use else "SIGNAL", "shapes": shapes, "boxes": boxes}
    design["pins"] = pins

    nets = {}
    routed_layers = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        connections = [(unescape(a), b) for a, b in re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry)
                       if not re.fullmatch(r"-?\d+|\*", a)]
        nets[unescape(match.group(1))] = connections
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


def component_box(component, cells):
    cell = cells[component["master"]]
    width, height = cell["width"], cell["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def macro_pairs(components, cells):
    pairs = defaultdict(dict)
    for name, component in components.items():
        if not cells.get(component["master"], {}).get("block"):
            continue
        match = re.fullmatch(r"(u_slice\d)[./]u_(bank1_)?way(\d)[./]u_macro", name)
        if match:
            pair = match.group(1) + ("_bank1" if match.group(2) else "")
            pairs[pair]["top" if match.group(3) == "0" else "bottom"] = name
            continue
        match = re.fullmatch(r"(u_export_queue)[./]u_queue_(low|high)[./]u_macro", name)
        if match:
            pairs[match.group(1)]["top" if match.group(2) == "low" else "bottom"] = name
            continue
        pairs["unknown"]["macro"] = name
    return pairs


# COLUMN PLAN
# The columns from west to east, each with its pairs from south to north, and
# the channels between them. The 1,024-flow part names a west and an east
# column; the 2,048-flow part names its columns in macro_columns, each with
# the pairs that stand from the south band up and those from the north band
# down, and names a pair by slice and bank.
def pair_name(name):
    match = re.fullmatch(r"slice(\d)_bank([01])", name)
    if match:
        return f"u_slice{match.group(1)}" + ("_bank1" if match.group(2) == "1" else "")
    if name == "queue":
        return "u_export_queue"
    raise RuntimeError(f"no pair named {name} in the column plan")


def column_plan(settings):
    if "macro_columns" not in settings:
        columns = [(side, tcl_list(settings[f"{side}_column"])) for side in ("west", "east")]
        return columns, [float(settings["column_channel"])]
    words = tcl_words(settings["macro_columns"])
    columns = []
    for column, stacks in zip(words[0::2], words[1::2]):
        stack = dict(zip(tcl_words(stacks)[0::2], tcl_words(stacks)[1::2]))
        order = tcl_words(stack.get("south", "")) + list(reversed(tcl_words(stack.get("north", ""))))
        columns.append((column, [pair_name(name) for name in order]))
    channels = [float(value) for value in tcl_words(settings["column_channels"])]
    if len(channels) != len(columns) - 1:
        raise RuntimeError(f"{len(columns)} columns and {len(channels)} channels in the settings")
    return columns, channels


def pair_strip(pair, settings):
    if pair == "u_export_queue":
        return float(settings["queue_strip_height"])
    match = re.fullmatch(r"u_slice(\d)(?:_bank1)?", pair)
    if match and "slice_strip_heights" in settings:
        heights = tcl_dict(settings["slice_strip_heights"])
        if match.group(1) in heights:
            return float(heights[match.group(1)])
    return float(settings["strip_height"])


def check_outline(report, design, start, cells, settings):
    die = design["die"]
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    width, height = core[2] - core[0], core[3] - core[1]
    report.check("outline", abs(width - float(settings["core_width"])) < 0.01
                 and abs(height - float(settings["core_height"])) < 0.01,
                 f"core {width:.2f} x {height:.2f} um, settings {settings['core_width']} x {settings['core_height']}")
    report.check("aspect", 1.35 <= width / height <= 1.65, f"width over height {width / height:.3f}, about 3:2")

    # The target holds for the starting utilization: the synthesized netlist
    # as the floorplan reads it, before scan, repair and the clock trees.
    areas = {}
    for name, layout in (("start", start), ("placed", design)):
        cell_area = macro_area = 0.0
        for component in layout["components"].values():
            cell = cells.get(component["master"])
            if cell is None:
                report.check("views", False, f"no LEF view of {component['master']}")
                continue
            area = cell["width"] * cell["height"]
            if cell["block"]:
                macro_area += area
            else:
                cell_area += area
        areas[name] = (cell_area, macro_area, 100.0 * (cell_area + macro_area) / (width * height))
    cell_area, macro_area, utilization = areas["start"]
    target = float(settings["target_utilization"])
    band = float(settings["utilization_band"])
    report.check("utilization", abs(utilization - target) <= band and cell_area > 0,
                 f"starting {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), "
                 f"target {target:.0f} +/- {band:.0f}; placed {areas['placed'][2]:.1f}% (cells {areas['placed'][0]:.0f} um2)")
    return core


def check_macros(report, design, cells, settings, core):
    components = design["components"]
    pairs = macro_pairs(components, cells)
    plan, channels = column_plan(settings)
    planned = sorted(pair for _, order in plan for pair in order)
    report.check("macro names", "unknown" not in pairs and sorted(pairs) == planned
                 and all(len(pair) == 2 for pair in pairs.values()),
                 f"pairs {sorted(pairs)}")
    halo = float(settings["macro_halo"])
    row = float(settings["row_height"])
    boxes = {}
    for pair, ways in pairs.items():
        if set(ways) != {"top", "bottom"}:
            continue
        top, bottom = components[ways["top"]], components[ways["bottom"]]
        boxes[ways["top"]] = component_box(top, cells)
        boxes[ways["bottom"]] = component_box(bottom, cells)
        # DEF orientation N is R0 and FS is MX
        report.check(f"{pair} facing", top["orient"] == "N" and bottom["orient"] == "FS",
                     f"top {top['orient']} (N, pins down), bottom {bottom['orient']} (FS, pins up)")
        gap = boxes[ways["top"]][1] - boxes[ways["bottom"]][3]
        strip = pair_strip(pair, settings)
        report.check(f"{pair} strip", strip - 0.01 <= gap <= strip + row + 0.01 and top["x"] == bottom["x"],
                     f"{gap:.2f} um between the pin edges, x {top['x']:.2f} and {bottom['x']:.2f}")

    for name, component in components.items():
        if cells.get(component["master"], {}).get("block"):
            report.check(f"{name} placement",
                         component["status"] in ("FIXED", "FIRM", "COVER")
                         and component["orient"] in ("N", "FS", "FN", "S"),
                         f"{component['status']} {component['orient']}")

    columns = {}
    for side, order in plan:
        names = [pairs[pair][way] for pair in order for way in ("bottom", "top") if pair in pairs and way in pairs[pair]]
        xs = {components[name]["x"] for name in names}
        ys = [boxes[name][1] for name in names if name in boxes]
        report.check(f"{side} column", len(xs) == 1 and ys == sorted(ys) and len(names) == 2 * len(order),
                     f"{' '.join(order)} from south to north at x {sorted(xs)}")
        columns[side] = [boxes[name] for name in names if name in boxes]
    if all(columns.values()):
        sides = list(columns)
        for west, east, expected in zip(sides, sides[1:], channels):
            channel = min(box[0] for box in columns[east]) - max(box[2] for box in columns[west])
            report.check("channel" if len(sides) == 2 else f"channel {west} to {east}",
                         expected - 0.01 <= channel <= expected + 1.0, f"{channel:.2f} um between the columns")
        band = min(box[0] for box in columns[sides[0]]) - core[0]
        expected = float(settings["west_band_width"])
        report.check("west band", expected - 0.01 <= band <= expected + 1.0, f"{band:.2f} um wide")

    inside = all(core[0] <= b[0] and core[1] <= b[1] and b[2] <= core[2] and b[3] <= core[3] for b in boxes.values())
    report.check("macros inside core", inside, f"{len(boxes)} macros")

    # KEEP-OUTS
    halos = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    intruders = []
    for name, component in components.items():
        cell = cells.get(component["master"])
        if cell is None or cell["block"] or component["status"] == "UNPLACED":
            continue
        box = component_box(component, cells)
        for keep_out in halos:
            if box[0] < keep_out[2] - 1e-6 and keep_out[0] < box[2] - 1e-6 and box[1] < keep_out[3] - 1e-6 and keep_out[1] < box[3] - 1e-6:
                intruders.append(name)
                break
    report.check("halos", not intruders,
                 f"{len(intruders)} cells inside the {halo:g} um halos" + (f", such as {intruders[0]}" if intruders else ""))
    rows_in_halo = 0
    for x, y, count, step in design["rows"]:
        row_box = (x, y, x + count * step, y + row)
        for keep_out in halos:
            if row_box[0] < keep_out[2] - 1e-6 and keep_out[0] < row_box[2] - 1e-6 and row_box[1] < keep_out[3] - 1e-6 and keep_out[1] < row_box[3] - 1e-6:
                rows_in_halo += 1
                break
    report.check("rows", rows_in_halo == 0 and len(design["rows"]) > 0,
                 f"{len(design['rows'])} rows, {rows_in_halo} inside halos")
    return columns


def pin_side(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design, settings, columns):
    die = design["die"]
    groups = {side: tcl_list(settings[f"{side}_pins"]) for side in ("west", "north", "south", "east")}
    top_layer = settings["signal_layers"].split("-")[-1]
    misplaced = []
    grouped = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            misplaced.append(f"{name} unplaced")
            continue
        port = re.sub(r"\[\d+\]$", "", name)
        sides = [side for side, patterns in groups.items() if any(fnmatch.fnmatchcase(port, p) or fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(sides) != 1:
            misplaced.append(f"{name} in {len(sides)} groups")
            continue
        grouped += 1
        layer, x, y = pin["shapes"][0]
        side = pin_side(x, y, die)
        if side != sides[0]:
            misplaced.append(f"{name} on the {side} edge")
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
            misplaced.append(f"{name} on {layer}")
        # Export pins stand over the channel east of the column that
        # export_channel counts from the west, the first one by default.
        sides = list(columns)
        channel = int(settings.get("export_channel", 0))
        if side == "north" and channel + 1 < len(sides) and columns[sides[channel]] and columns[sides[channel + 1]]:
            west = max(box[2] for box in columns[sides[channel]])
            east = min(box[0] for box in columns[sides[channel + 1]])
            if not west <= x <= east:
                misplaced.append(f"{name} outside the channel")
    report.check("pin sides", not misplaced and grouped > 0,
                 f"{grouped} signal pins in their groups" + (f"; {len(misplaced)} misplaced, such as {misplaced[0]}" if misplaced else ""))

    taps = int(settings["supply_taps"])
    for net in ("VDD", "VSS"):
        pin = design["pins"].get(net)
        shapes = pin["shapes"] if pin else []
        sides = defaultdict(int)
        for layer, x, y in shapes:
            if layer == LAYER_ORDER[-1]:
                sides[pin_side(x, y, die)] += 1
        report.check(f"{net} taps", sides.get("north") == taps and sides.get("south") == taps and len(shapes) == 2 * taps,
                     f"{dict(sides)} on {LAYER_ORDER[-1]}")
        # The chip's ring joins each tap at the die edge.
        inside = [box for box in (pin["boxes"] if pin else []) if box[1] > die[1] and box[3] < die[3]]
        report.check(f"{net} taps at the edge", pin is not None and not inside,
                     f"{len(inside)} of {len(shapes)} taps stop short of the north or south die edge")


def check_layers(report, design, settings):
    low, high = settings["signal_layers"].split("-")
    report.check("signal layers", high == "Metal5" and LAYER_ORDER.index(low) < LAYER_ORDER.index(high),
                 f"{settings['signal_layers']} in the settings")
    above = sorted(layer for layer in design["routed_layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index("Metal5"))
    report.check("routed layers", not above, f"signal wires above Metal5: {above or 'none'}")


def check_chains(report, design, cells, settings):
    components = design["components"]
    nets = design["nets"]
    scan_masters = set(tcl_dict(settings["scan_flop_map"]).values())
    lockup = settings["lockup_cell"]
    count = int(settings["scan_chain_count"])
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def outputs(instance):
        master = components[instance]["master"]
        return [pin for pin, direction in cells[master]["pins"].items() if direction == "OUTPUT"]

    def next_links(net, scan_out, depth=0):
        direct = []
        buffered = []
        for instance, pin in nets.get(net, []):
            if instance == "PIN" or instance not in components:
                continue
            master = components[instance]["master"]
            if master in scan_masters and pin == "SCD":
                direct.append((instance, "flop"))
            elif master == lockup and pin == "D":
                direct.append((instance, "lockup"))
            # Up to eight single-output cells between links: on the 2,048-flow part the last flop of
            # a chain can stand 3 mm from its scan_out pin, behind six inverters and the port buffer.
            elif depth < 8 and master not in scan_masters and cells[master]["pins"].get(pin) == "INPUT" \
                    and len(outputs(instance)) == 1 and len(cells[master]["pins"]) <= 4:
                onward = net_of.get((instance, outputs(instance)[0]))
                if onward and (next_links(onward, scan_out, depth + 1)
                               or ("PIN", scan_out) in nets.get(onward, [])):
                    buffered.append((instance, "buffer"))
        return direct or buffered

    lengths = []
    problems = []
    seen = set()
    for chain in range(count):
        scan_in = design["pins"].get(f"{settings['scan_in_port']}[{chain}]")
        scan_out = f"{settings['scan_out_port']}[{chain}]"
        if not scan_in:
            problems.append(f"no port for chain {chain}")
            lengths.append(0)
            continue
        net = scan_in["net"]
        length = 0
        while True:
            if ("PIN", scan_out) in nets.get(net, []):
                break
            links = next_links(net, scan_out)
            if len(links) != 1:
                problems.append(f"chain {chain} has {len(links)} ways on after {length} flops")
                break
            instance, kind = links[0]
            if instance in seen:
                problems.append(f"chain {chain} meets {instance} twice")
                break
            seen.add(instance)
            if kind == "flop":
                length += 1
                net = net_of.get((instance, "Q"))
            else:
                net = net_of.get((instance, outputs(instance)[0]))
            if net is None:
                problems.append(f"chain {chain} ends at {instance}")
                break
        lengths.append(length)
    flops = sum(1 for c in components.values() if c["master"] in scan_masters)
    plain = sorted({c["master"] for c in components.values() if c["master"] in tcl_dict(settings["scan_flop_map"])})
    report.check("scan flops", not plain and flops > 0, f"{flops} scan flops, unswapped masters: {plain or 'none'}")
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1 and sum(lengths) == flops
    report.check("scan chains", balanced and not problems and len(lengths) == count,
                 f"lengths {lengths} of {flops} flops" + (f"; {problems[0]}" if problems else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed design")
    parser.add_argument("start_def", help="the floorplan with the synthesized netlist")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        lefs = [settings["tech_lef"], settings["cell_lef"]] + tcl_list(settings["macro_lefs"])
        cells = read_lef_cells(lefs[1:])
        design = read_def(args.def_file)
        start = read_def(args.start_def)
    except (OSError, RuntimeError, AttributeError, KeyError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    core = check_outline(report, design, start, cells, settings)
    columns = check_macros(report, design, cells, settings, core)
    check_pins(report, design, settings, columns)
    check_layers(report, design, settings)
    check_chains(report, design, cells, settings)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
