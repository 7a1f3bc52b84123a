#!/usr/bin/env python3
"""Splice the rerouted nets of a metal-only ECO into the edited layout, and
hold everything else to the base layout."""
import argparse
import json
import re
import sys


def split_def(path):
    """Return the DEF as (head lines, {section: [(name, text)]}, order)."""
    sections = {}
    order = []
    current = None
    record = None
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    for line in lines:
        match = re.match(r'^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|NONDEFAULTRULES|BLOCKAGES|GROUPS|REGIONS)\s+\d+\s*;', line)
        if match:
            current = match.group(1)
            sections[current] = []
            order.append(("section", current))
            record = None
            continue
        if current and line.startswith(f"END {current}"):
            current = None
            order.append(("end", line))
            continue
        if current:
            start = re.match(r'^\s*-\s+(\S+)', line)
            if start:
                record = [start.group(1), [line]]
                sections[current].append(record)
            elif record is not None:
                record[1].append(line)
            else:
                sys.exit(f"ECO SPLICE FAIL: unparsed line in {current} of {path}: {line.strip()}")
            continue
        order.append(("line", line))
    for records in sections.values():
        for record in records:
            record[1] = "".join(record[1])
        records[:] = [tuple(record) for record in records]
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in sections:
            sys.exit(f"ECO SPLICE FAIL: {path} has no {name} section")
    return sections, order


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the routed DEF of the base release")
    parser.add_argument("--edited", required=True, help="the same after the netlist edit, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF with the changed nets routed")
    parser.add_argument("--plan", required=True, help="the ECO plan, which names the changed nets")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    nets = json.load(open(args.plan))["rerouted_nets"]
    def_name = {name: name.replace("[", r"\[").replace("]", r"\]") for name in nets}
    changed = set(def_name.values())
    base, _ = split_def(args.base)
    edited, order = split_def(args.edited)
    routed, _ = split_def(args.routed)
    failures = []

    # HELD SECTIONS
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS"):
        if base.get(section) != edited.get(section):
            failures.append(f"{section} differ from the base layout")

    # HELD NETS
    base_nets = dict(base["NETS"])
    edited_nets = dict(edited["NETS"])
    routed_nets = dict(routed["NETS"])
    new_nets = sorted(set(edited_nets) - set(base_nets))
    gone = sorted(set(base_nets) - set(edited_nets))
    if gone:
        failures.append(f"nets removed: {gone[:5]}")
    if not set(new_nets) <= changed:
        failures.append(f"new nets outside the plan: {sorted(set(new_nets) - changed)}")
    for name, text in edited_nets.items():
        if name not in changed and text != base_nets.get(name):
            failures.append(f"net {name} differs from the base layout but is not in the plan")
    for name in changed:
        if name not in edited_nets or name not in routed_nets:
            failures.append(f"changed net {name} is missing from the edited or routed layout")
        elif connections(edited_nets[name]) != connections(routed_nets[name]):
            failures.append(f"changed net {name} has other pins in the routed layout")
        elif "ROUTED" not in routed_nets[name] and len(connections(routed_nets[name])) > 1:
            failures.append(f"changed net {name} has no wiring")
    if failures:
        for failure in failures[:20]:
            print(f"ECO SPLICE FAIL: {failure}")
        sys.exit(1)

    # SPLICE
    with open(args.output, "w") as handle:
        for kind, value in order:
            if kind == "section":
                records = edited[value]
                handle.write(f"{value} {len(records)} ;\n")
                for name, text in records:
                    handle.write(routed_nets[name] if value == "NETS" and name in changed else text)
            else:
                handle.write(value)
    wires = sum(1 for name in changed if "ROUTED" in routed_nets[name])
    print(f"held {len(edited_nets) - len(changed)} nets and every other section; spliced {wires} routed nets "
          f"({len(new_nets)} new): {', '.join(sorted(nets))}")


if __name__ == "__main__":
    main()
