#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdfrbpq_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
TIE_CELL = re.compile(r"^\s*sg13g2_tie(?:hi|lo)\s+\S+\s*\(\s*\.L_(?:HI|LO)\(\s*(\S+?)\s*\)\s*\);", re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?:,|\s*$)", re.S)
LENGTHS = re.compile(r"^chain lengths:((?:\s+\d+)+)\s*$", re.M)


def fail(message):
    print(f"SCAN CHAINS FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Chain lengths from the stitch report, held against the netlist's scan flops")
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    try:
        report = open(args.report).read()
        netlist = open(args.netlist).read()
    except OSError as error:
        fail(str(error))

    # LENGTHS FROM THE STITCH REPORT
    found = LENGTHS.findall(report)
    if len(found) != 1:
        fail(f"{args.report} holds {len(found)} lines of chain lengths, not one")
    lengths = [int(value) for value in found[0].split()]
    if len(lengths) != args.chains:
        fail(f"{args.report} gives {len(lengths)} chains, not {args.chains}")

    # SCAN FLOPS OF THE NETLIST
    # Spare flops have their scan data tied and belong to no chain.
    tied = set(TIE_CELL.findall(netlist))
    on_chains = 0
    spare = 0
    for master, name, body in SCAN_FLOP.findall(netlist):
        pins = dict(PIN.findall(body))
        if "SCD" not in pins:
            fail(f"no scan data pin parsed on {name}")
        if pins["SCD"] in tied:
            spare += 1
        else:
            on_chains += 1
    if on_chains == 0:
        fail(f"no scan flops found in {args.netlist}")
    if on_chains != sum(lengths):
        fail(f"the report's chains hold {sum(lengths)} flops, the netlist {on_chains}")

    with open(args.plusargs, "w") as output:
        for chain, length in enumerate(lengths):
            output.write(f"+chain{chain}={length}\n")
        output.write(f"+flush_cycles={max(lengths)}\n")
    print(f"chain lengths {' '.join(map(str, lengths))}: {on_chains} scan flops on chains, {spare} spare")


if __name__ == "__main__":
    main()
