#!/usr/bin/env python3
"""Cells and cell area of each unit of a netlist synthesized with its hierarchy kept."""
import argparse
import re
import sys
from collections import defaultdict


def liberty_areas(paths):
    areas = {}
    macros = set()
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*area\s*:\s*([0-9.eE+-]+)', line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                if cell and re.match(r'\s*memory\s*\(', line):
                    macros.add(cell)
    return areas, macros


def modules_of(netlist):
    text = open(netlist).read()
    modules = {}
    for name, body in re.findall(r'^module\s+([\w$\\.]+)\s*\(.*?\);(.*?)^endmodule', text, re.S | re.M):
        instances = re.findall(r'^\s*([\w$\\]+)\s+(\\?\S+)\s*\(', body, re.M)
        modules[name] = [(master, instance) for master, instance in instances
                         if master not in ("input", "output", "inout", "wire", "assign", "reg")]
    return modules


def totals(module, modules, areas, macros, memo):
    if module in memo:
        return memo[module]
    cells, area, macro_count = 0, 0.0, 0
    for master, _ in modules[module]:
        if master in modules:
            sub = totals(master, modules, areas, macros, memo)
            cells += sub[0]
            area += sub[1]
            macro_count += sub[2]
        elif master in macros:
            macro_count += 1
        elif master in areas:
            cells += 1
            area += areas[master]
        else:
            raise SystemExit(f"UNIT CELLS FAIL: {master} in {module} is neither a module nor a Liberty cell")
    memo[module] = (cells, area, macro_count)
    return memo[module]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="flow_tracker")
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()

    areas, macros = liberty_areas(args.liberty)
    modules = modules_of(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"UNIT CELLS FAIL: no module {args.top} in {args.netlist}")
    if len(modules) < 2:
        raise SystemExit(f"UNIT CELLS FAIL: {args.netlist} holds no hierarchy")

    # Units are the top's instances of modules; the top's own cells and the
    # wrappers at the top (clock gates, muxes, reset synchronizers) count apart.
    rows = defaultdict(lambda: [0, 0.0, 0])
    memo = {}
    for master, instance in modules[args.top]:
        instance = instance.lstrip("\\")
        if master in modules:
            cells, area, macro_count = totals(master, modules, areas, macros, memo)
            key = instance if instance.startswith("u_") and master not in ("clock_gate", "clock_mux", "reset_sync") \
                else "top clock gates, muxes and reset synchronizers"
        elif master in macros:
            cells, area, macro_count = 0, 0.0, 1
            key = "top glue"
        elif master in areas:
            cells, area, macro_count = 1, areas[master], 0
            key = "top glue"
        else:
            raise SystemExit(f"UNIT CELLS FAIL: {master} at the top is neither a module nor a Liberty cell")
        rows[key][0] += cells
        rows[key][1] += area
        rows[key][2] += macro_count

    print(f"{'unit':48s} {'cells':>7s} {'area_um2':>11s} {'macros':>6s}")
    for key in sorted(rows):
        cells, area, macro_count = rows[key]
        print(f"{key:48s} {cells:7d} {area:11.1f} {macro_count:6d}")
    all_cells = sum(row[0] for row in rows.values())
    all_area = sum(row[1] for row in rows.values())
    all_macros = sum(row[2] for row in rows.values())
    print(f"{'total':48s} {all_cells:7d} {all_area:11.1f} {all_macros:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
