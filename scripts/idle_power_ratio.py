#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%\s*$")
ANNOTATION = re.compile(r"^(vcd|unannotated)\s+(\d+)\s*$")


class ReportError(Exception):
    pass


def power_groups(path):
    # Each group's total power in watts; every group must be present once.
    groups = {}
    for line in path.read_text().splitlines():
        match = ROW.match(line)
        if match and match.group(1) in GROUPS:
            if match.group(1) in groups:
                raise ReportError(f"{path}: group {match.group(1)} appears twice")
            groups[match.group(1)] = float(match.group(5))
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ReportError(f"{path}: no line for {', '.join(missing)}")
    return groups


def annotated_share(path):
    counts = {}
    for line in path.read_text().splitlines():
        match = ANNOTATION.match(line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if set(counts) != {"vcd", "unannotated"}:
        raise ReportError(f"{path}: annotation counts not found")
    total = counts["vcd"] + counts["unannotated"]
    if total == 0:
        raise ReportError(f"{path}: no pins counted")
    return counts["vcd"] / total


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power from the power reports")
    parser.add_argument("report_dir", type=Path)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "typical"])
    parser.add_argument("--min-annotated", type=float, default=0.99)
    parser.add_argument("--estimate", action="store_true")
    args = parser.parse_args()

    try:
        # ACTIVITY
        for workload in ("full", "idle"):
            share = annotated_share(args.report_dir / f"annotation_{workload}.txt")
            print(f"{workload}: {100 * share:.2f}% of pins take their activity from the simulation")
            if share < args.min_annotated:
                raise ReportError(f"{workload}: only {100 * share:.2f}% of pins annotated, at least "
                                  f"{100 * args.min_annotated:.0f}% needed")

        # POWER
        # Standard-cell power is the total without the macros; the clock
        # network and the clock gates stay in.
        failures = []
        print(f"{'corner':<10}{'full (mW)':>12}{'idle (mW)':>12}{'clock idle':>12}{'ratio':>9}{'limit':>8}")
        for corner in args.corners:
            cells = {}
            clock = {}
            for workload in ("full", "idle"):
                groups = power_groups(args.report_dir / f"power_{workload}_{corner}.txt")
                cells[workload] = groups["Total"] - groups["Macro"]
                clock[workload] = groups["Clock"]
            if cells["full"] <= 0:
                raise ReportError(f"{corner}: full-load standard-cell power is {cells['full']} W")
            ratio = 100 * cells["idle"] / cells["full"]
            print(f"{corner:<10}{1e3 * cells['full']:>12.3f}{1e3 * cells['idle']:>12.3f}"
                  f"{1e3 * clock['idle']:>12.3f}{ratio:>8.1f}%{args.limit_pct:>7.0f}%")
            if ratio > args.limit_pct:
                failures.append(f"{corner} corner {ratio:.1f}%")
    except (OSError, ReportError) as error:
        print(f"IDLE POWER FAIL: {error}")
        sys.exit(1)

    if args.estimate:
        print("These figures are estimates: placed netlist, wire loads estimated from the placement, ideal clocks without a tree.")
    if failures:
        print(f"IDLE POWER FAIL: idle above {args.limit_pct:.0f}% of full load ({', '.join(failures)})")
        sys.exit(1)
    print(f"IDLE POWER PASS: idle standard-cell power within {args.limit_pct:.0f}% of full load at every corner")


if __name__ == "__main__":
    main()
