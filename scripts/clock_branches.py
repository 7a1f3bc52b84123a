#!/usr/bin/env python3
"""Branch table of a split clock on sign-off's extraction.

A branch starts at a head (a clock gate, a root mux or a head buffer laid by
the clock tree stage) and holds the tree cells and register clock pins below
it, down to the next head (floorplan notes, Clock structure of release 2.1).
This script finds the branches in a routed netlist, reads every register's
clock arrival from sign-off's timing facts (the `sink` rows of a corner's
sta.tsv, one corner a file, as sign-off times them), or from the rows of the
same form that the project's clock check writes (`make layout-checks`) and gives, per branch, the
number of registers, their mean, least and latest arrival at each corner and
the clock tree stage's prediction for the slow corner (its `branch` lines).

It also names the branches that hold the earliest and the latest registers of
each corner, since those set the register skew.

Fails when a file is missing, when no branch or no arrival is found, or when a
register of the clock has no branch.
"""
import argparse
import re
import statistics
import sys

TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_[0-9]+$")
REGISTER_PINS = {"CLK", "GATE", "GATE_N"}
HEAD_PREFIXES = ("clock_free_", "clock_macro_", "clock_mux_")


def parse_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: net})."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text.split("endmodule")[0]
    insts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for match in pattern.finditer(body):
        cell, name, pins = match.group(1), match.group(2), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\").strip()
        connections = {}
        for pin, net in pin_pattern.findall(pins):
            net = net.strip().lstrip("\\")
            if net:
                connections[pin] = net
        insts[name] = (cell, connections)
    return insts


def read_sinks(path, clock):
    arrivals = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"clock branches: {error}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) >= 4 and fields[1] == clock:
                arrivals[fields[2]] = float(fields[3])
    if not arrivals:
        sys.exit(f"clock branches: no sink arrival of {clock} in {path}")
    return arrivals


def read_predicted(path):
    """The clock tree stage's branch lines: head -> (mean arrival, registers, pads)."""
    predicted = {}
    line_pattern = re.compile(
        r"^branch\s+(\S+)\s+(-?[0-9.]+) ns from\s+(-?[0-9.]+) ns\s+(\d+) registers\s+(\d+) buffers")
    for line in open(path):
        match = line_pattern.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            predicted[name] = (float(match.group(2)) + float(match.group(3)), int(match.group(4)), int(match.group(5)))
    return predicted


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--slow", required=True, help="sign-off's sta.tsv at the slow corner")
    parser.add_argument("--fast", required=True, help="sign-off's sta.tsv at the fast corner")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--spare-prefix", default="spare")
    parser.add_argument("--predicted", help="the clock tree stage's log")
    parser.add_argument("--label", default="")
    parser.add_argument("--source", default="sign-off's sink rows",
                        help="what wrote the sink rows, for the heading (the project's clock check writes them too)")
    args = parser.parse_args()

    insts = parse_netlist(args.netlist)
    if not insts:
        sys.exit("clock branches: no instance in the netlist")
    loads = {}
    for name, (cell, pins) in insts.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK", "GATE", "GATE_N", "A0", "A1", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"):
                loads.setdefault(net, []).append((name, pin))

    def is_head(name, cell):
        return cell == args.gate_cell or name.startswith(HEAD_PREFIXES) or cell.startswith("sg13g2_mux2")

    def output_net(name, cell, pins):
        for pin in ("GCLK", "X", "Y"):
            if pin in pins:
                return pins[pin]
        return None

    heads = []
    for name, (cell, pins) in insts.items():
        if cell == args.gate_cell or (name.startswith(HEAD_PREFIXES) and TREE_CELL.match(cell)):
            heads.append(name)
        elif cell.startswith("sg13g2_mux2") and name.endswith(".u_cell") and "clock_mux" in name:
            heads.append(name)
    if not heads:
        sys.exit("clock branches: no head found")

    branch_of = {}
    pads = {}
    for head in heads:
        cell, pins = insts[head]
        net = output_net(head, cell, pins)
        front = [net] if net else []
        seen = set()
        while front:
            following = []
            for n in front:
                if n in seen:
                    continue
                seen.add(n)
                for load, pin in loads.get(n, []):
                    load_cell, load_pins = insts[load]
                    if TREE_CELL.match(load_cell) and not load.startswith(HEAD_PREFIXES):
                        if load.startswith("clock_pad_"):
                            pads[head] = pads.get(head, 0) + 1
                        out = output_net(load, load_cell, load_pins)
                        if out:
                            following.append(out)
                    elif pin in REGISTER_PINS and load_cell != args.gate_cell and not load.startswith(args.spare_prefix + "_"):
                        branch_of[f"{load}/{pin}"] = head
            front = following

    corners = {"slow": read_sinks(args.slow, args.clock), "fast": read_sinks(args.fast, args.clock)}
    predicted = read_predicted(args.predicted) if args.predicted else {}

    table = {}
    unplaced = []
    for corner, arrivals in corners.items():
        for pin, value in arrivals.items():
            inst = pin.rsplit("/", 1)[0]
            if inst not in insts:
                continue
            cell = insts[inst][0]
            if cell == args.gate_cell or cell.startswith("RM_") or inst.startswith(args.spare_prefix + "_"):
                continue
            head = branch_of.get(pin)
            if head is None:
                unplaced.append(pin)
                continue
            table.setdefault(head, {}).setdefault(corner, []).append((value, pin))
    if unplaced:
        sys.exit(f"clock branches: {len(unplaced)} {args.clock} register pins in no branch, for example {unplaced[0]}")
    if not table:
        sys.exit("clock branches: no register arrival in any branch")

    print(f"clock branches {args.label}: {args.clock}, {len(table)} branches, arrivals from {args.source} (ns)")
    print(f"{'branch':<46} {'regs':>5} {'pads':>4} {'slow mean':>9} {'spread':>7} {'fast mean':>9} {'spread':>7}"
          f" {'tree stage':>10} {'drift':>7}")
    rows = []
    for head, by_corner in table.items():
        slow = [v for v, _ in by_corner.get("slow", [])]
        fast = [v for v, _ in by_corner.get("fast", [])]
        if not slow or not fast:
            sys.exit(f"clock branches: branch {head} lacks a corner")
        rows.append((statistics.mean(slow), head, slow, fast))
    for mean_slow, head, slow, fast in sorted(rows):
        guess = predicted.get(head)
        guess_text = f"{guess[0]:10.3f} {mean_slow - guess[0]:+7.3f}" if guess else f"{'-':>10} {'-':>7}"
        print(f"{head:<46} {len(slow):5d} {pads.get(head, 0):4d} {mean_slow:9.3f} {max(slow) - min(slow):7.3f}"
              f" {statistics.mean(fast):9.3f} {max(fast) - min(fast):7.3f} {guess_text}")
    for corner in ("slow", "fast"):
        values = [(v, p, head) for head, by in table.items() for v, p in by[corner]]
        low = min(values)
        high = max(values)
        means = [statistics.mean([v for v, _ in by[corner]]) for by in table.values()]
        print(f"{corner}: register skew {1000 * (high[0] - low[0]):.0f} ps over {len(values)} registers;"
              f" branch means {min(means):.3f} to {max(means):.3f} ns;"
              f" earliest {low[1]} {low[0]:.3f} ns in {low[2]}; latest {high[1]} {high[0]:.3f} ns in {high[2]}")
        for name, chosen in (("earliest", sorted(values)[:20]), ("latest", sorted(values)[-20:])):
            counts = {}
            for _, _, head in chosen:
                counts[head] = counts.get(head, 0) + 1
            text = ", ".join(f"{h} {c}" for h, c in sorted(counts.items(), key=lambda item: -item[1]))
            print(f"{corner}: the 20 {name} registers lie in {text}")


if __name__ == "__main__":
    main()
