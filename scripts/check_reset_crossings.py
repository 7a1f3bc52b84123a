#!/usr/bin/env python3
"""Reset crossings of a flat netlist.

A register whose asynchronous clear or set comes, through logic, from a
register of another clock domain changes at a moment that its own clock does
not choose. Such a register is called foreign-cleared here; so is every
register cleared, through logic, by a foreign-cleared one. The rule: the
output of a foreign-cleared register may reach, through logic, only

* data pins of registers cleared by exactly the same sources, which change
  with it, and
* the first stage of a synchronizer: a register that is not foreign-cleared
  and whose output feeds the data pin of one register and nothing else.

Anything else (a data pin of another register, a clock gate's enable, a
macro pin or an output port) is reported with the path's two ends. Clock
domains are the sets of clock ports that reach a register's clock pin through
buffers, clock gates and muxes. Scan pins are left out, as in functional mode.

Exit status: 0 when no path breaks the rule, 1 when one does, 2 when the
netlist or a Liberty file can't be read.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_macro_inputs import Netlist, strip_comments  # noqa: E402

SCAN_PINS = {"SCE", "SCD", "SI", "SE"}


class CellLibrary:
    """Pin directions and the sequential roles of each cell's pins."""

    def __init__(self):
        self.directions = defaultdict(dict)
        self.clock_pins = defaultdict(set)
        self.async_pins = defaultdict(set)
        self.sequential = set()
        self.clock_gates = set()

    def read(self, path):
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        with open(path) as handle:
            for line in handle:
                text = strip_comments(line).strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    cell = match.group(1)
                    pin = None
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                if match and cell:
                    pin = match.group(2)
                    pin_depth = depth
                if cell:
                    match = re.match(r'direction\s*:\s*"?(\w+)', text)
                    if match and pin:
                        self.directions[cell][pin] = match.group(1)
                    if re.match(r'(clock|clock_gate_clock_pin)\s*:\s*"?true', text) and pin:
                        self.clock_pins[cell].add(pin)
                    if re.match(r'clock_gating_integrated_cell\s*:', text):
                        self.clock_gates.add(cell)
                        self.sequential.add(cell)
                    if re.match(r'(ff|latch|ff_bank|latch_bank|statetable)\s*\(', text):
                        self.sequential.add(cell)
                    match = re.match(r'(clocked_on|enable)\s*:\s*"?([^";]+)', text)
                    if match:
                        self.clock_pins[cell].update(re.findall(r"[A-Za-z_][\w]*", match.group(2)))
                    match = re.match(r'(clear|preset)\s*:\s*"?([^";]+)', text)
                    if match:
                        self.async_pins[cell].update(re.findall(r"[A-Za-z_][\w]*", match.group(2)))
                depth += text.count("{") - text.count("}")
                if pin_depth is not None and depth <= pin_depth:
                    pin = None
                    pin_depth = None
                if depth <= 1 and cell and "}" in text and depth == 1:
                    cell = None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True, help="a clock port")
    parser.add_argument("--show", action="store_true", help="list the foreign-cleared registers")
    arguments = parser.parse_args()

    library = CellLibrary()
    for path in arguments.liberty:
        if not os.path.isfile(path):
            print(f"error: no Liberty file {path}")
            return 2
        library.read(path)
    if not os.path.isfile(arguments.netlist):
        print(f"error: no netlist {arguments.netlist}")
        return 2
    netlist = Netlist(open(arguments.netlist).read())
    clocks = set(arguments.clock)
    for clock in clocks:
        if clock not in netlist.ports:
            print(f"error: clock {clock} is no port of the netlist")
            return 2

    cells = {}
    drivers = {}
    loads = defaultdict(list)
    for cell, name, pins in netlist.instances:
        if cell not in library.directions:
            print(f"error: cell {cell} of {name} has no Liberty view")
            return 2
        cells[name] = (cell, pins)
        for pin, expression in pins.items():
            direction = library.directions[cell].get(pin)
            if direction is None:
                print(f"error: pin {pin} of {cell} ({name}) is not in its Liberty view")
                return 2
            for bit in netlist.bits(expression):
                if direction == "output":
                    drivers[bit] = (name, pin)
                else:
                    loads[bit].append((name, pin))
    aliases = dict(netlist.assigns)
    alias_loads = defaultdict(list)
    for left, right in netlist.assigns:
        alias_loads[right].append(left)

    def resolve(bit):
        seen = set()
        while bit in aliases and bit not in seen:
            seen.add(bit)
            bit = aliases[bit]
        return bit

    def is_sequential(name):
        cell = cells[name][0]
        return cell in library.sequential

    def input_bits(name, pin_filter):
        cell, pins = cells[name]
        for pin, expression in pins.items():
            if library.directions[cell].get(pin) == "input" and pin_filter(cell, pin):
                for bit in netlist.bits(expression):
                    yield bit

    def output_bits(name):
        cell, pins = cells[name]
        for pin, expression in pins.items():
            if library.directions[cell].get(pin) == "output":
                for bit in netlist.bits(expression):
                    yield bit

    # CLOCK DOMAINS
    domain_cache = {}

    def net_clocks(bit, visiting):
        bit = resolve(bit)
        if bit.startswith("const:"):
            return frozenset()
        base = bit.split("[")[0]
        if base in netlist.ports:
            return frozenset([bit]) & frozenset(clocks) if bit in clocks else (
                frozenset([base]) if base in clocks else frozenset())
        driver = drivers.get(bit)
        if driver is None or driver[0] in visiting:
            return frozenset()
        name = driver[0]
        cell = cells[name][0]
        if cell in library.clock_gates:
            return domain_of(name, visiting)
        if is_sequential(name):
            return domain_of(name, visiting)
        result = frozenset()
        for source in input_bits(name, lambda c, p: True):
            result |= net_clocks(source, visiting | {name})
        return result

    def domain_of(name, visiting=frozenset()):
        if name in domain_cache:
            return domain_cache[name]
        cell, _ = cells[name]
        result = frozenset()
        for bit in input_bits(name, lambda c, p: p in library.clock_pins[c]):
            result |= net_clocks(bit, visiting | {name})
        domain_cache[name] = result
        return result

    # CLEAR SOURCES
    def cone_sources(bits):
        """Registers and ports that reach these nets through logic."""
        found = set()
        stack = list(bits)
        visited = set()
        while stack:
            bit = resolve(stack.pop())
            if bit in visited or bit.startswith("const:"):
                continue
            visited.add(bit)
            base = bit.split("[")[0]
            if base in netlist.ports:
                found.add(("port", base))
                continue
            driver = drivers.get(bit)
            if driver is None:
                continue
            name = driver[0]
            if is_sequential(name):
                found.add(("register", name))
                continue
            stack.extend(input_bits(name, lambda c, p: True))
        return found

    registers = [name for name in cells if is_sequential(name)]
    clear_sources = {}
    for name in registers:
        cell = cells[name][0]
        bits = list(input_bits(name, lambda c, p: p in library.async_pins[c]))
        clear_sources[name] = frozenset(cone_sources(bits)) if bits else frozenset()

    foreign = set()
    changed = True
    while changed:
        changed = False
        for name in registers:
            if name in foreign:
                continue
            for kind, source in clear_sources[name]:
                if kind != "register":
                    continue
                if source in foreign or domain_of(source) != domain_of(name):
                    foreign.add(name)
                    changed = True
                    break

    # FORWARD PATHS
    def reached(name):
        """(register or port, pin) pairs that this register's outputs reach through logic."""
        ends = set()
        stack = list(output_bits(name))
        visited = set()
        while stack:
            bit = stack.pop()
            if bit in visited:
                continue
            visited.add(bit)
            stack.extend(alias_loads.get(bit, []))
            base = bit.split("[")[0]
            if base in netlist.ports and netlist.ports[base] == "output":
                ends.add(("port", bit))
            for load, pin in loads.get(bit, []):
                cell = cells[load][0]
                if is_sequential(load):
                    ends.add((load, pin))
                else:
                    stack.extend(output_bits(load))
        return ends

    def first_stage(name):
        if name in foreign or cells[name][0] in library.clock_gates:
            return False
        data_loads = [(load, pin) for load, pin in reached(name)]
        return len(data_loads) == 1 and data_loads[0][0] != "port" \
            and data_loads[0][1] not in library.async_pins[cells[data_loads[0][0]][0]] \
            and data_loads[0][1] not in library.clock_pins[cells[data_loads[0][0]][0]]

    violations = []
    for name in sorted(foreign):
        for load, pin in sorted(reached(name)):
            if load == "port":
                violations.append(f"{name} reaches output port {pin}")
                continue
            cell = cells[load][0]
            if pin in SCAN_PINS:
                continue
            if pin in library.async_pins[cell]:
                continue  # the load is foreign-cleared itself, and judged on its own outputs
            if pin in library.clock_pins[cell] and cell not in library.clock_gates:
                violations.append(f"{name} reaches the clock pin {load}/{pin}")
                continue
            if load in foreign and clear_sources[load] == clear_sources[name]:
                continue
            if first_stage(load) and pin not in library.clock_pins[cell]:
                continue
            kind = "clock gate" if cell in library.clock_gates else ("macro" if cell.startswith("RM_") else "register")
            violations.append(f"{name} reaches {kind} {load}/{pin} (not cleared with it, not a synchronizer's first stage)")

    print(f"registers: {len(registers)}; foreign-cleared: {len(foreign)}")
    if arguments.show or violations:
        for name in sorted(foreign):
            sources = ", ".join(sorted(source for kind, source in clear_sources[name] if kind == "register"))
            print(f"  foreign-cleared {name} ({'/'.join(sorted(domain_of(name)))}), cleared by {sources}")
    for line in violations:
        print(f"VIOLATION {line}")
    if violations:
        print(f"RESET CROSSINGS FAIL: {len(violations)} paths")
        return 1
    print("RESET CROSSINGS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
