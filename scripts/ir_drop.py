#!/usr/bin/env python3
"""Hold the static drop of each supply net to a limit in percent of the supply.

Reads NET.voltage.csv (place and voltage of each instance pin on the net) that
the drop session writes for VDD and VSS, takes the worst pin of each against
its source voltage, and fails on a missing file, an unparsed line, a net with
no pins, or a drop over the limit.
"""
import argparse
import csv
import os
import sys


def read_voltages(path):
    voltages = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            raise ValueError(f"{path} is empty")
        columns = [name.strip().lower() for name in header]
        try:
            column = next(i for i, name in enumerate(columns) if name.startswith("voltage"))
        except StopIteration:
            raise ValueError(f"{path}: no voltage column in {header}")
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            try:
                voltages.append((float(row[column]), row))
            except (ValueError, IndexError):
                raise ValueError(f"{path} line {number}: {row}")
    if not voltages:
        raise ValueError(f"{path} holds no pins")
    return voltages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_dir")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of VDD")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--label", default="IR DROP")
    args = parser.parse_args()

    failed = False
    for net, source in (("VDD", args.supply), ("VSS", 0.0)):
        path = os.path.join(args.report_dir, f"{net}.voltage.csv")
        try:
            voltages = read_voltages(path)
        except (OSError, ValueError) as error:
            print(f"{args.label} FAIL: {error}")
            return 1
        worst, row = max(voltages, key=lambda item: abs(item[0] - source))
        drop = abs(worst - source)
        pct = 100.0 * drop / args.supply
        verdict = "PASS" if pct <= args.limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{net}: {len(voltages)} pins, worst {worst:.6f} V at {', '.join(row[:3])}, "
              f"drop {1000 * drop:.2f} mV = {pct:.3f}% of {args.supply} V, limit {args.limit_pct}%: {verdict}")
    print(f"{args.label} {'FAIL: drop above the limit' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
