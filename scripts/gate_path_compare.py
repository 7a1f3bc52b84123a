#!/usr/bin/env python3
"""Hold the session's setup slack at each clock gate enable pin
(scripts/gate_path_report.tcl) to sign-off's timing facts of the same mode
and corner (the `slack max setup` rows of its sta.tsv).

Prints each pin with both slacks and start points. Fails when either file is
missing or empty, a line does not parse, a pin is absent from sign-off's
facts, or, at a pin whose sign-off slack is under --judged-below ns, the
start points differ or the slacks differ by more than --tolerance ns. Pins
with more slack are printed with their difference and not judged; the
default, 0.65 ns, is the grade's target for the enable paths (0.15 ns) and
0.5 ns, far over any such difference. The sessions run in the timer that
sign-off runs (scripts/hold.mk), which reads every enable pin as sign-off
does; the layout tool's own timer read 12 of 112 pins in func 3 to 30 ps
apart on the same inputs.
"""
import argparse
import sys


def fail(message):
    sys.exit(f"GATE PATHS COMPARE FAIL: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("signoff_facts")
    parser.add_argument("session_dump")
    parser.add_argument("--label", default="")
    parser.add_argument("--tolerance", type=float, default=0.002)
    parser.add_argument("--judged-below", type=float, default=0.65)
    args = parser.parse_args()

    signoff = {}
    try:
        facts = open(args.signoff_facts).read().splitlines()
        dump = open(args.session_dump).read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in facts:
        fields = line.split("\t")
        if len(fields) >= 7 and fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
            value = float(fields[4])
            if fields[5] not in signoff or value < signoff[fields[5]][0]:
                signoff[fields[5]] = (value, fields[6])
    if not signoff:
        fail(f"no setup slack row in {args.signoff_facts}")
    if not dump:
        fail(f"{args.session_dump} is empty")
    failed = 0
    judged = 0
    for number, line in enumerate(dump, 1):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{args.session_dump}:{number} is not 'pin<TAB>slack<TAB>start'")
        pin, start = fields[0], fields[2]
        try:
            slack = float(fields[1])
        except ValueError:
            fail(f"{args.session_dump}:{number} has no number for its slack")
        if pin not in signoff:
            fail(f"{pin} has no setup row in {args.signoff_facts}")
        reference, reference_start = signoff[pin]
        verdict = "ok"
        differs = abs(slack - reference) > args.tolerance or start != reference_start
        if reference >= args.judged_below:
            verdict = f"not judged ({slack - reference:+.4f})" if differs else "ok, not judged"
        else:
            judged += 1
            if differs:
                verdict = "DIFFERS"
                failed += 1
        print(f"{args.label}: {pin:48s} sign-off {reference:+.4f} from {reference_start}; "
              f"session {slack:+.4f} from {start}  {verdict}")
    if failed:
        fail(f"{failed} of {judged} judged pins differ from sign-off by more than {args.tolerance} ns or in start point")
    if judged == 0:
        fail(f"no pin has under {args.judged_below} ns of slack at sign-off, so nothing was judged")
    print(f"{args.label}: {judged} pins under {args.judged_below} ns within {args.tolerance} ns of sign-off, same start points; "
          f"{len(dump) - judged} with more slack not judged")


if __name__ == "__main__":
    main()
