#!/usr/bin/env python3
"""Sign-off's power by part of the design, from its instance table.

Reads OUT/power/instances.tsv of a sign-off run (instance, cell, internal,
switching, leakage and total power in watts) and sums the total by part,
named by the instance and cell names that the flow gives:

  macros          the SRAM macros (cells RM_*)
  tree            clock tree cells that the tree builder laid (clkbuf*, clkload*)
  hand            clock cells laid by the clock tree stage (clock_free_*,
                  clock_macro_*, clock_mux_*, clock_chain*, clock_group*)
  pads            padding buffers below the heads (clock_pad_*, clock_trim_*)
  gates           clock gates (sg13g2_slgcp_1)
  hold            hold buffers (hold*, final_hold_*)
  registers       flip-flops and latches (sg13g2_*df*, sg13g2_*dl*)
  repair          buffers of the repairs (rebuffer*, fanout*, load_slew*,
                  input*, output*, wire*, split*)
  logic           every other cell with power

The macros' added power of the configuration is not in the table, so the sum
of the parts is the analysis' own figure. Fails when the file is missing, a
line does not parse, or the table is empty.
"""
import argparse
import re
import sys

PARTS = [
    ("macros", lambda i, c: c.startswith("RM_")),
    ("hand", lambda i, c: re.match(r"clock_(free|macro|mux|chain|group)", i) is not None),
    ("pads", lambda i, c: re.match(r"clock_(pad|trim)_", i) is not None),
    ("tree", lambda i, c: re.match(r"clk(buf|load|net)", i) is not None),
    ("gates", lambda i, c: c == "sg13g2_slgcp_1"),
    ("hold", lambda i, c: re.match(r"(hold[0-9]+|final_hold_)", i) is not None),
    ("registers", lambda i, c: re.match(r"sg13g2_(s?df|dl)", c) is not None),
    ("repair", lambda i, c: re.match(r"(rebuffer|fanout|load_slew|input|output|wire|split)[0-9]+$", i) is not None),
    ("logic", lambda i, c: True),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("table", help="sign-off's OUT/power/instances.tsv")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    sums = {name: 0.0 for name, _ in PARTS}
    counts = {name: 0 for name, _ in PARTS}
    rows = 0
    try:
        lines = open(args.table).read().splitlines()
    except OSError as error:
        sys.exit(f"power parts: {error}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"power parts: line {number} does not parse: {line[:80]}")
        instance, cell = fields[0], fields[1]
        try:
            total = float(fields[5])
        except ValueError:
            sys.exit(f"power parts: line {number} has no number: {line[:80]}")
        rows += 1
        for name, test in PARTS:
            if test(instance, cell):
                sums[name] += total
                if total > 0:
                    counts[name] += 1
                break
    if rows == 0:
        sys.exit("power parts: the table is empty")
    print(f"power parts {args.label}: {rows} instances, {1000 * sum(sums.values()):.3f} mW in all (without the added macro power)")
    for name, _ in PARTS:
        print(f"  {name:<10} {1000 * sums[name]:8.3f} mW  {counts[name]:6d} cells")


if __name__ == "__main__":
    main()
