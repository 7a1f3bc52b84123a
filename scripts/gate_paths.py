#!/usr/bin/env python3
"""Setup slack of the clock gates' enable paths, from sign-off's timing facts.

Reads the `slack` rows of sign-off's sta.tsv for each mode at one corner (a
folder OUT/timing/MODE/CORNER per mode) and lists every clock gate enable pin
(GATE of the gate cell, named by the instance pattern) whose setup slack is
under a bound in any mode, with its worst mode, slack and start point.

Fails when a mode's file is missing or holds no setup slack row, or when no
gate enable pin is found at all.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("timing", help="sign-off's timing folder (OUT/timing)")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--modes", default="func,mbist,capture,shift")
    parser.add_argument("--pin", default=r"\.u_cell(_east)?/GATE$")
    parser.add_argument("--under", type=float, default=0.35)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    pin_pattern = re.compile(args.pin)
    worst = {}
    for mode in args.modes.split(","):
        path = f"{args.timing}/{mode}/{args.corner}/sta.tsv"
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"gate paths: {error}")
        rows = 0
        for line in lines:
            fields = line.split("\t")
            if len(fields) < 7 or fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
                continue
            rows += 1
            end, start = fields[5], fields[6]
            if not pin_pattern.search(end):
                continue
            slack = float(fields[4])
            if end not in worst or slack < worst[end][0]:
                worst[end] = (slack, mode, start)
        if rows == 0:
            sys.exit(f"gate paths: no setup slack row in {path}")
    if not worst:
        sys.exit("gate paths: no clock gate enable pin found")
    shown = sorted((v[0], k, v[1], v[2]) for k, v in worst.items() if v[0] < args.under)
    print(f"gate paths {args.label}: {len(worst)} gate enable pins, {len(shown)} under {args.under} ns at {args.corner}")
    for slack, end, mode, start in shown:
        print(f"  {slack:+.3f} ns  {mode:<7} {end}  from {start}")


if __name__ == "__main__":
    main()
