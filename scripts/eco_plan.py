#!/usr/bin/env python3
"""Plan a metal-only ECO from two synthesized netlists and the routed layout."""
import argparse
import itertools
import json
import math
import re
import sys

sys.setrecursionlimit(200000)

SUPPORT_LIMIT = 8


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cells[cell] = {"dirs": {}, "functions": {}, "sequential": False}
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r'\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', line)
            if match:
                cells[cell]["sequential"] = True
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin:
                cells[cell]["dirs"][pin] = match.group(1)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin:
                cells[cell]["functions"][pin] = match.group(1)
    return cells


def python_expression(function):
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return compile(text.strip(), function, "eval")


# NETLIST
def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, cells):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', body):
            value = pin.group(2).strip()
            if value.startswith("{"):
                value = [clean(bit) for bit in value.strip("{}").split(",")]
            elif value:
                value = clean(value)
            else:
                value = None
            pins[pin.group(1)] = value
        instances[clean(name)] = (master, pins)
    if not instances:
        sys.exit(f"ECO PLAN FAIL: no instance read from {path}")
    return Netlist(instances, cells)


class Netlist:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            if master not in cells:
                sys.exit(f"ECO PLAN FAIL: cell {master} of {name} is in no Liberty file")
            for pin, nets in pins.items():
                direction = cells[master]["dirs"].get(pin)
                for net in nets if isinstance(nets, list) else [nets]:
                    if net is None:
                        continue
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, pin))
        self.support_memo = {}

    def is_source(self, net):
        # registers, macros, clock gates, ties and ports start a cone
        if net not in self.driver:
            return True
        master = self.instances[self.driver[net][0]][0]
        cell = self.cells[master]
        return cell["sequential"] or master.startswith("RM_") or not cell["functions"]

    def source_name(self, net):
        if net not in self.driver:
            return f"port:{net}"
        name, pin = self.driver[net]
        return f"{name}/{pin}"

    def gate_inputs(self, net):
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        return [(input_pin, value) for input_pin, value in pins.items()
                if self.cells[master]["dirs"].get(input_pin) == "input"]

    def support(self, net):
        if net in self.support_memo:
            return self.support_memo[net]
        self.support_memo[net] = frozenset()
        if self.is_source(net):
            result = frozenset([self.source_name(net)])
        else:
            result = frozenset().union(*[self.support(value) for _, value in self.gate_inputs(net)])
        self.support_memo[net] = result
        return result

    def cone(self, net, nets=None):
        nets = set() if nets is None else nets
        if net in nets:
            return nets
        nets.add(net)
        if not self.is_source(net):
            for _, value in self.gate_inputs(net):
                self.cone(value, nets)
        return nets

    def evaluate(self, net, assignment, memo):
        if net in memo:
            return memo[net]
        if self.is_source(net):
            value = assignment[self.source_name(net)]
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            function = self.cells[master]["functions"][pin]
            values = {input_pin: bool(self.evaluate(value, assignment, memo))
                      for input_pin, value in self.gate_inputs(net)}
            value = bool(eval(python_expression(function), {}, values))
        memo[net] = value
        return value

    def truth_table(self, net, variables):
        rows = []
        for bits in itertools.product([False, True], repeat=len(variables)):
            rows.append(self.evaluate(net, dict(zip(variables, bits)), {}))
        return tuple(rows)

    def registers(self):
        for name, (master, pins) in self.instances.items():
            if self.cells[master]["sequential"] and "D" in pins and pins["D"] is not None:
                yield name, pins["D"]


def register_of(source):
    return source.split("/")[0]


# DEF PLACEMENT
def read_placement(path):
    places = {}
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = pattern.match(line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)), match.group(2))
    if not places:
        sys.exit(f"ECO PLAN FAIL: no placed component read from {path}")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--routed-netlist", required=True)
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--spare-prefix", default="spare")
    parser.add_argument("--output", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--rank", type=int, default=0, help="take the spare of this rank, 0 the nearest")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    base = read_netlist(args.base_synth, cells)
    patched = read_netlist(args.patched_synth, cells)

    # CHANGED REGISTERS
    # A register changes where its next state reads another set of sources.
    base_registers = dict(base.registers())
    patched_registers = dict(patched.registers())
    if set(base_registers) != set(patched_registers):
        added = sorted(set(patched_registers) - set(base_registers))
        removed = sorted(set(base_registers) - set(patched_registers))
        sys.exit(f"ECO PLAN FAIL: registers differ (added {added[:5]}, removed {removed[:5]})")
    changed = {}
    for register, data in patched_registers.items():
        old = base.support(base_registers[register])
        new = patched.support(data)
        if old != new:
            changed[register] = (sorted(new - old), sorted(old - new))
    # A cone that only lost sources is synthesis dropping redundant logic in
    # one run and not the other; the equivalence proofs of the patched netlist
    # decide those.
    print(f"registers compared: {len(patched_registers)}")
    for register, (gained, lost) in sorted(changed.items()):
        kind = "reads a new source" if gained else "lost sources only"
        print(f"cone differs ({kind}): {register} gains {gained}, loses {len(lost)}")
    changed = {register: sources for register, sources in changed.items() if sources[0]}
    if len(changed) != 1:
        sys.exit(f"ECO PLAN FAIL: this plan handles one changed register, found {len(changed)}")
    register, (gained, lost) = next(iter(changed.items()))
    if len(gained) != 1 or lost:
        sys.exit("ECO PLAN FAIL: this plan handles one new source and none lost")
    new_source = gained[0]

    # ENTRY GATE
    # The first gate of the new cone that reads the new source, as a function
    # of its own sources.
    patched_cone = patched.cone(patched_registers[register])
    entries = [net for net in patched_cone if not patched.is_source(net)
               and any(patched.is_source(value) and patched.source_name(value) == new_source
                       for _, value in patched.gate_inputs(net))]
    entries = [net for net in entries if len(patched.support(net)) <= SUPPORT_LIMIT]
    if len(entries) != 1:
        sys.exit(f"ECO PLAN FAIL: {len(entries)} gates read {new_source} in the new cone")
    entry = entries[0]
    variables = sorted(patched.support(entry))
    old_variables = [name for name in variables if name != new_source]
    table = patched.truth_table(entry, variables)
    index = variables.index(new_source)
    cofactors = []
    for value in (False, True):
        rows = tuple(row for bits, row in zip(itertools.product([False, True], repeat=len(variables)), table)
                     if bits[index] == value)
        cofactors.append(rows)
    print(f"entry gate: {patched.driver[entry][0]} ({patched.instances[patched.driver[entry][0]][0]}) "
          f"over {variables}")

    # COFACTORS IN THE ROUTED NETLIST
    # The 1.0 netlist must hold each cofactor of the entry gate as a net of
    # the register's cone, or as a constant.
    routed = read_netlist(args.routed_netlist, cells)
    routed_cone = routed.cone(routed.instances[register][1]["D"])
    tables = {}
    for net in routed_cone:
        support = routed.support(net)
        if support and support <= frozenset(old_variables):
            tables.setdefault(routed.truth_table(net, old_variables), []).append(net)
    width = 2 ** len(old_variables)
    constants = {tuple([False] * width): "0", tuple([True] * width): "1"}
    picks = []
    for value, rows in enumerate(cofactors):
        if rows in constants:
            picks.append({"constant": constants[rows]})
        elif rows in tables:
            picks.append({"net": sorted(tables[rows], key=lambda net: (len(routed.loads.get(net, [])), net))[0]})
        else:
            sys.exit(f"ECO PLAN FAIL: no net of the 1.0 cone gives the entry gate with {new_source} = {value}")
    print(f"cofactor {new_source} = 0: {picks[0]}")
    print(f"cofactor {new_source} = 1: {picks[1]}")

    # REDIRECTED LOADS
    # The old node is the cofactor for which the 1.0 behaviour holds; its
    # loads in the register's cone take the new node, where they reach no
    # other register.
    if "net" not in picks[0]:
        sys.exit("ECO PLAN FAIL: the 1.0 node of the entry gate is a constant")
    old_node = picks[0]["net"]
    reach_memo = {}

    def reaches(net):
        if net in reach_memo:
            return reach_memo[net]
        reach_memo[net] = set()
        found = set()
        for name, pin in routed.loads.get(net, []):
            master, pins = routed.instances[name]
            if cells[master]["sequential"] or master.startswith("RM_"):
                found.add(name)
                continue
            for output, value in pins.items():
                if cells[master]["dirs"].get(output) == "output" and value:
                    found |= reaches(value)
        reach_memo[net] = found
        return found

    redirect = []
    for name, pin in routed.loads.get(old_node, []):
        master, pins = routed.instances[name]
        outputs = [value for output, value in pins.items() if cells[master]["dirs"].get(output) == "output"]
        reached = set().union(*[reaches(value) for value in outputs]) if outputs else {name}
        if reached == {register}:
            redirect.append([name, pin])
        elif register in reached:
            sys.exit(f"ECO PLAN FAIL: load {name}/{pin} of {old_node} also reaches {sorted(reached - {register})[:3]}")
    if not redirect:
        sys.exit(f"ECO PLAN FAIL: no load of {old_node} reaches {register} alone")
    source_instance, source_pin = new_source.rsplit("/", 1)
    source_net = routed.instances[source_instance][1][source_pin]
    print(f"old node: {old_node}, loads taking the new node: {redirect}")

    # SPARE GROUP
    # The patch is the Shannon expansion on the new source, one multiplexer:
    # S takes the new source, A0 the old node, A1 the other cofactor.
    places = read_placement(args.routed_def)
    points = [places[name][:2] for name, _ in redirect]
    points.append(places[routed.driver[old_node][0]][:2])
    points.append(places[source_instance][:2])
    if "net" in picks[1]:
        points.append(places[routed.driver[picks[1]["net"]][0]][:2])
    spares = []
    for name, (x, y, master) in places.items():
        match = re.fullmatch(rf"{args.spare_prefix}_(\d+)_mux2", name)
        if not match:
            continue
        free = all(value is None or value.startswith(f"{args.spare_prefix}_")
                   for value in routed.instances[name][1].values())
        if free:
            spares.append((sum(abs(x - px) + abs(y - py) for px, py in points), name, x, y))
    if not spares:
        sys.exit("ECO PLAN FAIL: no free spare multiplexer")
    spares.sort()
    if args.rank >= len(spares):
        sys.exit(f"ECO PLAN FAIL: only {len(spares)} free spare multiplexers")
    cost, spare, spare_x, spare_y = spares[args.rank]
    spare_pins = routed.instances[spare][1]
    print(f"spare of rank {args.rank}: {spare} at ({spare_x / 1000:.2f}, {spare_y / 1000:.2f}) um, "
          f"{cost / 1000:.1f} um to its {len(points)} pins")

    connections = {"S": source_net, "A0": old_node}
    if "net" in picks[1]:
        connections["A1"] = picks[1]["net"]
    elif picks[1]["constant"] == "1":
        sys.exit("ECO PLAN FAIL: a constant 1 cofactor needs a tie-high, which the plan does not take")
    ties = sorted({spare_pins[pin] for pin in connections})
    new_net = f"eco1_{spare}_X"
    plan = {
        "changed_registers": sorted(changed),
        "new_source": new_source,
        "entry_variables": variables,
        "old_node": old_node,
        "other_cofactor": picks[1],
        "spare": spare,
        "spare_location_um": [spare_x / 1000, spare_y / 1000],
        "connect": connections,
        "output": {"pin": "X", "net": new_net},
        "redirect": redirect,
        "untied_from": ties,
        "rerouted_nets": sorted({source_net, old_node, new_net, *ties}
                                | ({picks[1]["net"]} if "net" in picks[1] else set())),
    }
    with open(args.output, "w") as handle:
        json.dump(plan, handle, indent=2)
        handle.write("\n")
    with open(args.tcl, "w") as handle:
        def words(items):
            return " ".join("{" + item + "}" for item in items)
        handle.write(f"set eco_spare {{{spare}}}\n")
        handle.write(f"set eco_connect [list {words(itertools.chain(*sorted(connections.items())))}]\n")
        handle.write(f"set eco_output [list X {{{new_net}}}]\n")
        handle.write(f"set eco_redirect [list {' '.join('[list ' + words(load) + ']' for load in redirect)}]\n")
        handle.write(f"set eco_rerouted [list {words(plan['rerouted_nets'])}]\n")
    print(f"nets to reroute: {len(plan['rerouted_nets'])}: {plan['rerouted_nets']}")


if __name__ == "__main__":
    main()
