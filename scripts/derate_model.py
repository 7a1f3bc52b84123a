#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
from collections import defaultdict

# The model writer times its checks (setup, hold, recovery, removal, pulse
# width, period) with the session's derates in force, but evaluates its delay
# arcs (clock to output, combinational, clock tree) without them. Each delay
# of such an arc is a sum of cell and wire delays, and a design-wide derate
# scales every term by one factor, so the derated arc is the written arc times
# that factor. Transitions are not derated and stay as written.
DELAY_ARCS = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
              "three_state_enable", "three_state_disable", "three_state_enable_rise", "three_state_enable_fall",
              "three_state_disable_rise", "three_state_disable_fall", "preset", "clear"}
TREE_ARCS = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
CHECK_ARCS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising", "recovery_falling",
              "removal_rising", "removal_falling", "skew_rising", "skew_falling", "non_seq_setup_rising",
              "non_seq_setup_falling", "non_seq_hold_rising", "non_seq_hold_falling", "nochange_high_high",
              "nochange_high_low", "nochange_low_high", "nochange_low_low", "min_pulse_width", "minimum_period"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
MARK = "/* Delay arcs carry the block's derates: early {early}, late {late}. */"
NUMBER = re.compile(r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


class ModelError(Exception):
    pass


def sdc_commands(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


# Only design-wide derates with one factor for cells and wires are taken,
# since a whole arc mixes both kinds of delay.
def read_derates(path):
    factors = defaultdict(set)
    for line in sdc_commands(path):
        words = shlex.split(line)
        if words[0] != "set_timing_derate":
            continue
        side = [word for word in words[1:] if word in ("-early", "-late")]
        kinds = [word for word in words[1:] if word in ("-cell_delay", "-net_delay")]
        rest = [word for word in words[1:] if word not in ("-early", "-late", "-cell_delay", "-net_delay")]
        if len(side) != 1 or len(rest) != 1:
            raise ModelError(f"{path}: cannot scale the model for '{line}'")
        try:
            value = float(rest[0])
        except ValueError:
            raise ModelError(f"{path}: cannot scale the model for '{line}'") from None
        for kind in kinds or ["-cell_delay", "-net_delay"]:
            factors[(side[0][1:], kind)].add(value)
    derates = {}
    for side in ("early", "late"):
        values = factors[(side, "-cell_delay")] | factors[(side, "-net_delay")]
        if len(factors[(side, "-cell_delay")]) != 1 or len(factors[(side, "-net_delay")]) != 1 or len(values) != 1:
            raise ModelError(f"{path}: the {side} derate must be set once, equal on cells and nets "
                             f"(cells {sorted(factors[(side, '-cell_delay')])}, nets {sorted(factors[(side, '-net_delay')])})")
        derates[side] = values.pop()
    if not derates["early"] <= 1.0 <= derates["late"]:
        raise ModelError(f"{path}: early derate {derates['early']} and late derate {derates['late']} are reversed")
    return derates


def number_text(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def group_name(line):
    match = re.match(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$", line)
    return (match.group(1), match.group(2)) if match else None


def attribute(lines, name):
    for line in lines:
        match = re.match(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if match:
            return match.group(1)
    return None


# A timing group with its delay tables scaled by one factor, and the tables
# as read: {(table, template): values}.
def scale_timing(lines, factor):
    result = []
    tables = {}
    table = None
    in_values = False
    for line in lines:
        opened = group_name(line)
        if opened and opened[0] in DELAY_TABLES:
            table = opened
            tables[table] = []
        elif re.match(r"^\s*\}\s*$", line):
            table = None
        elif table and (in_values or re.match(r"^\s*values\s*\(", line)):
            in_values = not line.rstrip().endswith(");")
            parts = line.split('"')
            for index in range(1, len(parts), 2):
                numbers = [float(word) for word in NUMBER.findall(parts[index])]
                tables[table].extend(numbers)
                parts[index] = ",".join(number_text(number * factor) for number in numbers)
            line = '"'.join(parts)
        result.append(line)
    return result, tables


def scale_model(lines, derates):
    output = []
    pairs = defaultdict(dict)
    stack = []
    index = 0
    counts = defaultdict(int)
    while index < len(lines):
        line = lines[index]
        opened = group_name(line)
        if opened and opened[0] == "timing":
            depth = 0
            block = []
            while True:
                block.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
                if index == len(lines):
                    raise ModelError("a timing group does not close")
            kind = attribute(block, "timing_type") or "combinational"
            related = attribute(block, "related_pin")
            pin = next((name for group, name in reversed(stack) if group in ("pin", "bus", "bundle")), None)
            if kind in CHECK_ARCS:
                counts["checks"] += 1
                output.extend(block)
                continue
            if kind in TREE_ARCS:
                side = TREE_ARCS[kind]
            elif kind in DELAY_ARCS:
                # Of each arc pair, the writer puts the early delays in the
                # group with an sdf_cond and the late ones in the other.
                side = "early" if attribute(block, "sdf_cond") is not None else "late"
            else:
                raise ModelError(f"pin {pin}: unknown timing type {kind}")
            block, tables = scale_timing(block, derates[side])
            key = (pin, related, kind.replace("min_", "").replace("max_", ""))
            if side in pairs[key]:
                raise ModelError(f"pin {pin} from {related}: two {side} {kind} arcs")
            pairs[key][side] = tables
            counts[kind] += 1
            output.extend(block)
            continue
        if opened:
            stack.append(opened)
        elif re.match(r"^\s*\}\s*$", line):
            if not stack:
                raise ModelError(f"line {index + 1}: unbalanced brace")
            stack.pop()
        elif re.search(r"[{}]", line.split('"')[0]):
            raise ModelError(f"line {index + 1}: cannot read '{line.strip()}'")
        output.append(line)
        index += 1

    for (pin, related, kind), sides in sorted(pairs.items(), key=lambda item: str(item[0])):
        if set(sides) != {"early", "late"}:
            raise ModelError(f"pin {pin} from {related}: {kind} has no {({'early', 'late'} - set(sides)).pop()} arc")
        early, late = sides["early"], sides["late"]
        if set(early) != set(late) or not early:
            raise ModelError(f"pin {pin} from {related}: the {kind} arcs have different tables")
        for table in early:
            if len(early[table]) != len(late[table]) or not early[table]:
                raise ModelError(f"pin {pin} from {related}: {kind} {table[0]} tables differ in size")
            # Early and late differ by the spread of their own paths, so an
            # early delay over the late one means the pairs are swapped.
            if any(a > b + 1e-6 for a, b in zip(early[table], late[table])):
                raise ModelError(f"pin {pin} from {related}: {kind} {table[0]} early arc exceeds the late one")
    return output, counts, len(pairs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="Liberty model as written")
    parser.add_argument("output")
    parser.add_argument("--sdc", required=True, help="constraints the model was written under")
    parser.add_argument("--remove", action="store_true", help="take the derates out of a model that carries them")
    args = parser.parse_args()

    try:
        derates = read_derates(args.sdc)
        mark = MARK.format(early=number_text(derates["early"]), late=number_text(derates["late"]))
        with open(args.model) as handle:
            lines = handle.read().splitlines()
        carried = any(line.strip() == mark for line in lines)
        if carried != args.remove:
            raise ModelError(f"{args.model} {'does not carry' if args.remove else 'already carries'} the derates")
        factors = {side: 1.0 / value if args.remove else value for side, value in derates.items()}
        lines, counts, pairs = scale_model(lines, factors)
        if not pairs:
            raise ModelError(f"{args.model} has no delay arc")
        if args.remove:
            lines = [line for line in lines if line.strip() != mark]
        else:
            library = next(number for number, line in enumerate(lines) if line.startswith("library"))
            lines.insert(library + 1, "  " + mark)
    except (OSError, ValueError, StopIteration, ModelError) as error:
        print(f"MODEL DERATE FAIL: {error}")
        return 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    arcs = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    action = "removed" if args.remove else "applied"
    print(f"derates early {number_text(derates['early'])}, late {number_text(derates['late'])} {action} "
          f"on {pairs} arc pairs ({arcs})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
