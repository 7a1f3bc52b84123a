#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys


def strip_outputs(text, ports):
    # The ports leave the module header and become plain wires, so the cells that drive them stay legal.
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"the netlist has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    return text


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder).resolve()
    inputs = folder / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)

    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "netlist.v").write_text(strip_outputs(netlist, args.remove_port))

    hints = inputs / "hints"
    if hints.exists():
        shutil.rmtree(hints)
    shutil.copytree(args.hints, hints)

    reference = pathlib.Path(args.reference).resolve().relative_to(folder)
    boxes = f"{reference}.boxes"
    resets = ", ".join(f"{item.split('=')[0]}: {item.split('=')[1]}" for item in args.reset)
    constants = ", ".join(f"{item.split('=')[0]}: {item.split('=')[1]}" for item in args.constant)
    lines = [
        "input_paths:",
        f"  - {yaml_list([reference, boxes])}",
        f"  - {yaml_list(['inputs/netlist.v', boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clock)}",
        f"reset: {{{resets}}}",
        f"reset_cycles: {args.reset_cycles}",
        # Several clocks: glitches and crossings are left to the crossing check of sign-off.
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['inputs/hints']",
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
