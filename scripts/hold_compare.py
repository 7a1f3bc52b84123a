#!/usr/bin/env python3
"""Compare hold slack per endpoint between sign-off's timing facts and the
layout tool's dumps (scripts/hold_sessions.tcl), for one mode and corner.

Prints the endpoints that sign-off and the layout share, the largest amount
by which the layout reads an endpoint better than sign-off (over all
endpoints and over those under --near ns at sign-off), and the rows of the
endpoints that match --show. Fails when either file is missing or empty, or
when the two do not name the same endpoints.
"""
import argparse
import fnmatch
import sys


def signoff_slacks(path):
    slacks = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "min":
                endpoint = fields[5]
                value = float(fields[4])
                slacks[endpoint] = min(value, slacks.get(endpoint, value))
    return slacks


def layout_slacks(path):
    slacks = {}
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"HOLD COMPARE FAIL: {path}:{number} is not 'pin<TAB>slack'")
            slacks[fields[0]] = float(fields[1])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_facts")
    parser.add_argument("layout_dump")
    parser.add_argument("--label", default="")
    parser.add_argument("--near", type=float, default=0.4)
    parser.add_argument("--show", default="")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    signoff = signoff_slacks(args.signoff_facts)
    layout = layout_slacks(args.layout_dump)
    if not signoff or not layout:
        sys.exit(f"HOLD COMPARE FAIL: no hold slack in {args.signoff_facts if not signoff else args.layout_dump}")
    if set(signoff) != set(layout):
        only_signoff = len(set(signoff) - set(layout))
        only_layout = len(set(layout) - set(signoff))
        sys.exit(f"HOLD COMPARE FAIL: {only_signoff} endpoints only at sign-off, {only_layout} only in the layout")

    def gaps(names):
        return sorted((layout[name] - signoff[name], name) for name in names)

    everything = gaps(signoff)
    near = gaps(name for name in signoff if signoff[name] < args.near)
    print(f"{args.label}: {len(signoff)} endpoints, worst hold sign-off {min(signoff.values()):.4f} ns, "
          f"layout {min(layout.values()):.4f} ns")
    print(f"{args.label}: layout better than sign-off by at most {everything[-1][0]:+.4f} ns "
          f"({everything[-1][1]}), at least {everything[0][0]:+.4f} ns")
    if near:
        print(f"{args.label}: under {args.near} ns at sign-off: {len(near)} endpoints, layout better by at most "
              f"{near[-1][0]:+.4f} ns ({near[-1][1]})")
    if args.show:
        rows = sorted((signoff[name], name) for name in signoff if fnmatch.fnmatchcase(name, args.show))
        for value, name in rows[:args.count]:
            print(f"{args.label}: {name:44s} sign-off {value:8.4f}  layout {layout[name]:8.4f}  "
                  f"difference {layout[name] - value:+.4f}")


if __name__ == "__main__":
    main()
