#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)


def fail(message):
    print(f"FAULT FAIL: {message}")
    sys.exit(1)


def instances(text):
    for match in INSTANCE.finditer(text):
        yield match, match.group(2), match.group(3), dict(PIN.findall(match.group(4)))


def set_pin(text, match, pin, net):
    body = re.sub(rf"\.{pin}\(\s*.*?\s*\)(?=\s*,|\s*$)", lambda _: f".{pin}({net} )", match.group(4), count=1, flags=re.S)
    return text[:match.start(4)] + body + text[match.end(4):]


# SCAN FAULTS
def scan_flops(text):
    return [(match, name, pins) for match, master, name, pins in instances(text)
            if master.startswith("sg13g2_sdfrbpq") and "SCD" in pins]


def swap_scan(text, position):
    flops = scan_flops(text)
    first, second = flops[position], flops[position + len(flops) // 2]
    nets = (first[2]["SCD"], second[2]["SCD"])
    for (match, name, pins), net in sorted(((second, nets[0]), (first, nets[1])), key=lambda item: -item[0][0].start()):
        text = set_pin(text, match, "SCD", net)
    print(f"swapped the scan data of {first[1]} ({nets[0]}) and {second[1]} ({nets[1]})")
    return text


def cut_scan(text, position, tie_net):
    match, name, pins = scan_flops(text)[position]
    print(f"cut the scan data of {name} from {pins['SCD']}, tied to {tie_net}")
    return set_pin(text, match, "SCD", tie_net)


# RESET FAULT
# The flop that drives the output port through buffers and inverters loses
# its reset, which is tied inactive.
def tie_reset(text, port, tie_net):
    drivers = {}
    for match, master, name, pins in instances(text):
        for pin, net in pins.items():
            if pin in ("Q", "X", "Y"):
                drivers[net] = (match, master, name, pins)
    net = port
    for _ in range(16):
        if net not in drivers:
            fail(f"no driver found for {net}")
        match, master, name, pins = drivers[net]
        if "RESET_B" in pins:
            print(f"tied the reset of {name}, which drives {port}, to {tie_net}")
            return set_pin(text, match, "RESET_B", tie_net)
        if set(pins) != {"A", "X"} and set(pins) != {"A", "Y"}:
            fail(f"{port} is driven through {master} {name}, not a buffer")
        net = pins["A"]
    fail(f"no flop found behind {port}")


def main():
    parser = argparse.ArgumentParser(description="A copy of a netlist with one fault, for showing that a check fails")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["swap-scan", "cut-scan", "tie-reset"], required=True)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--port", default="meta_ready")
    args = parser.parse_args()

    text = open(args.netlist).read()
    tie_high = re.search(r"sg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(\s*(\S+?)\s*\)", text)
    if tie_high is None:
        fail("no tie-high cell in the netlist")
    if args.fault == "swap-scan":
        text = swap_scan(text, args.position)
    elif args.fault == "cut-scan":
        text = cut_scan(text, args.position, tie_high.group(1))
    else:
        text = tie_reset(text, args.port, tie_high.group(1))
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
