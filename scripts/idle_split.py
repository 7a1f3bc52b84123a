#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

from idle_power_ratio import NUMBER, ReportError, annotated_share, power_groups

PARTS = ("pin_to_gates", "gate_pins", "macro_branches", "free_registers", "gated_branches",
         "macros_and_registers", "ungated_other")
COLUMNS = ("internal", "switching", "leakage", "total")
INSTANCE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s*$")
# Parts that every routed tree of this design has. A root mux is the first
# cell of its domain's pin_to_gates.
REQUIRED = {
    "core_clk": ("pin_to_gates", "gate_pins", "macro_branches", "free_registers", "gated_branches"),
    "exp_clk": ("pin_to_gates",),
    "ring_clk": ("pin_to_gates",),
}


def instance_table(path):
    powers = {}
    for line in path.read_text().splitlines():
        match = INSTANCE.match(line)
        if match:
            # The table escapes brackets in names, the cell list does not.
            name = re.sub(r"\\(.)", r"\1", match.group(5))
            powers[name] = [float(match.group(index)) for index in range(1, 5)]
    if not powers:
        raise ReportError(f"{path}: no instance rows")
    return powers


def read_tsv(path):
    with path.open() as source:
        return list(csv.DictReader(source, delimiter="\t"))


def add(sums, values):
    return [total + value for total, value in zip(sums, values)]


def main():
    parser = argparse.ArgumentParser(description="Idle clock power split by part of the tree")
    parser.add_argument("report_dir", type=Path)
    parser.add_argument("--corners", nargs="+", default=["slow", "typical"])
    parser.add_argument("--tolerance-pct", type=float, default=0.1)
    parser.add_argument("--min-annotated", type=float, default=0.99)
    parser.add_argument("--estimate", action="store_true")
    args = parser.parse_args()
    folder = args.report_dir

    try:
        # ACTIVITY
        for workload in ("full", "idle"):
            share = annotated_share(folder / f"annotation_{workload}.txt")
            if share < args.min_annotated:
                raise ReportError(f"{workload}: only {100 * share:.2f}% of pins annotated")

        # CELLS AND PARTS
        cells = read_tsv(folder / "split_cells.tsv")
        sinks = read_tsv(folder / "split_sinks.tsv")
        clock_cells = [row for row in cells if row["part"] != "without_outputs"]
        outputless = [row["cell"] for row in cells if row["part"] == "without_outputs"]
        if not clock_cells:
            raise ReportError("the layout has no clock cells")
        unknown = {row["part"] for row in clock_cells} - set(PARTS)
        if unknown:
            raise ReportError(f"unknown part {sorted(unknown)[0]}")
        domains = sorted({row["domain"] for row in clock_cells}, key=lambda name: (name != "core_clk", name))
        counts = defaultdict(int)
        for row in clock_cells:
            counts[row["domain"], row["part"]] += 1

        failures = []
        for domain, parts in REQUIRED.items():
            for part in parts:
                if counts[domain, part] == 0:
                    failures.append(f"{domain} has no cell in {part}")

        summary = [("corner", "domain", "part", "cells", *COLUMNS, "share_of_full_pct")]
        for corner in args.corners:
            full = power_groups(folder / f"power_full_{corner}.txt")
            idle = power_groups(folder / f"power_idle_{corner}.txt")
            cells_full = full["Total"] - full["Macro"]
            cells_idle = idle["Total"] - idle["Macro"]
            if cells_full <= 0:
                raise ReportError(f"{corner}: full-load standard-cell power is {cells_full} W")
            powers = instance_table(folder / f"instances_idle_{corner}.txt")

            # The instance table must hold the whole idle total, or it was cut.
            table_total = sum(values[3] for values in powers.values())
            if abs(table_total - idle["Total"]) > args.tolerance_pct / 100 * idle["Total"]:
                raise ReportError(f"{corner}: instance table sums to {1e3 * table_total:.4f} mW, "
                                  f"the report's total is {1e3 * idle['Total']:.4f} mW")

            def power_of(name):
                if name not in powers:
                    raise ReportError(f"{corner}: {name} is not in the instance table")
                return powers[name]

            # PARTS
            parts = defaultdict(lambda: [0.0] * 4)
            for row in clock_cells:
                key = (row["domain"], row["part"])
                parts[key] = add(parts[key], power_of(row["cell"]))
            network = [0.0] * 4
            for values in parts.values():
                network = add(network, values)
            without_outputs = [0.0] * 4
            for name in outputless:
                without_outputs = add(without_outputs, power_of(name))

            # SINK CLOCK PINS
            # Internal power of the ungated registers and macros with every
            # pin but their clock pins still.
            clock_pins = {}
            if sinks:
                still = instance_table(folder / f"instances_clock_pins_{corner}.txt")
                for row in sinks:
                    # A macro can hang on two domains, so its clock pins are
                    # summed once over all of them.
                    if row["kind"] == "register":
                        key = (row["domain"], "register", row["part"])
                    else:
                        key = ("all", "macro", "ungated branches")
                    pins, names = clock_pins.get(key, (0, set()))
                    clock_pins[key] = (pins + 1, names | {row["cell"]})
                for key, (pins, names) in clock_pins.items():
                    missing = names - still.keys()
                    if missing:
                        raise ReportError(f"{corner}: {sorted(missing)[0]} has no clock-pin power")
                    clock_pins[key] = (pins, len(names), sum(still[name][0] for name in names))

            # REPORT
            def share(watts):
                return 100 * watts / cells_full

            print(f"{corner} corner: standard cells {1e3 * cells_full:.3f} mW at full load, "
                  f"{1e3 * cells_idle:.3f} mW idle ({share(cells_idle):.2f}% of full load)")
            print(f"{'domain':<10}{'part':<22}{'cells':>7}{'internal':>10}{'switching':>11}{'leakage':>9}"
                  f"{'total mW':>10}{'of full':>9}")
            for domain in domains:
                subtotal = [0.0] * 4
                cell_count = 0
                for part in PARTS:
                    values = parts[domain, part]
                    subtotal = add(subtotal, values)
                    cell_count += counts[domain, part]
                    if counts[domain, part] == 0 and part == "ungated_other":
                        continue
                    print(f"{domain:<10}{part:<22}{counts[domain, part]:>7}" +
                          "".join(f"{1e3 * value:>{width}.4f}" for value, width in zip(values, (10, 11, 9, 10))) +
                          f"{share(values[3]):>8.2f}%")
                    summary.append((corner, domain, part, counts[domain, part],
                                    *(f"{value:.6e}" for value in values), f"{share(values[3]):.3f}"))
                print(f"{domain:<10}{'all parts':<22}{cell_count:>7}" +
                      "".join(f"{1e3 * value:>{width}.4f}" for value, width in zip(subtotal, (10, 11, 9, 10))) +
                      f"{share(subtotal[3]):>8.2f}%")
            for (domain, kind, part), (pins, instances, watts) in sorted(clock_pins.items()):
                group = "sequential" if kind == "register" else "macro"
                print(f"{domain:<10}{kind + ' clock pins':<22}{pins:>7}{1e3 * watts:>10.4f}{'':>30}"
                      f"{share(watts):>8.2f}%  below {part}, {instances} cells, in the {group} group")
                summary.append((corner, domain, f"{kind}_clock_pins_below_{part}", pins, f"{watts:.6e}", "0", "0",
                                f"{watts:.6e}", f"{share(watts):.3f}"))
            print(f"clock network, all parts: {len(clock_cells)} cells, {1e3 * network[3]:.4f} mW "
                  f"({share(network[3]):.2f}% of full load)")

            # CHECK
            closed = network[3] + without_outputs[3]
            error_pct = 100 * abs(closed - idle["Clock"]) / idle["Clock"]
            print(f"check: parts {1e3 * network[3]:.4f} + cells without outputs ({len(outputless)}) "
                  f"{1e3 * without_outputs[3]:.4f} = {1e3 * closed:.4f} mW against the analysis's clock group "
                  f"{1e3 * idle['Clock']:.4f} mW, {error_pct:.3f}% apart")
            if error_pct > args.tolerance_pct:
                failures.append(f"{corner}: the parts miss the clock group by {error_pct:.3f}%")
            print()

        with (folder / "split_summary.tsv").open("w") as output:
            for row in summary:
                output.write("\t".join(str(value) for value in row) + "\n")
    except (OSError, KeyError, ValueError, ReportError) as error:
        print(f"IDLE SPLIT FAIL: {error}")
        sys.exit(1)

    if args.estimate:
        print("These figures are estimates: placed netlist, wire loads estimated from the placement, no clock tree.")
    if failures:
        print(f"IDLE SPLIT FAIL: {'; '.join(failures)}")
        sys.exit(1)
    print(f"IDLE SPLIT PASS: every part found, and the parts close the clock group within {args.tolerance_pct}%")


if __name__ == "__main__":
    main()
