#!/usr/bin/env python3
"""Slack before and after a metal-only ECO, side by side."""
import re
import sys

before_path, after_path = sys.argv[1:3]


def read(path):
    rows = {}
    for line in open(path):
        match = re.match(r'^(block|pin)\s+(\S+)\s+(\S+)\s+setup\s+(\S+)\s+hold\s+(\S+)\s*$', line) \
            if line.startswith("pin") else re.match(r'^(block)\s+(\S+)\s+setup\s+(\S+)\s+hold\s+(\S+)\s*$', line)
        if not match:
            sys.exit(f"ECO TIMING FAIL: unparsed line in {path}: {line.strip()}")
        if match.group(1) == "pin":
            rows[(match.group(2), match.group(3))] = (match.group(4), match.group(5))
        else:
            rows[("block", match.group(2))] = (match.group(3), match.group(4))
    if not rows:
        sys.exit(f"ECO TIMING FAIL: {path} holds no slack")
    return rows


before = read(before_path)
after = read(after_path)
if set(before) != set(after):
    sys.exit("ECO TIMING FAIL: the two runs timed other endpoints or scenes")
negative = []
print(f"{'endpoint':<48} {'scene':<14} {'setup before':>12} {'after':>8} {'hold before':>12} {'after':>8}")
for key in sorted(before, key=lambda item: (item[0] != "block", item)):
    setup_before, hold_before = before[key]
    setup_after, hold_after = after[key]
    print(f"{key[0]:<48} {key[1]:<14} {setup_before:>12} {setup_after:>8} {hold_before:>12} {hold_after:>8}")
    for value in (setup_after, hold_after):
        if value != "no_path" and float(value) < 0:
            negative.append(key)
if negative:
    sys.exit(f"ECO TIMING FAIL: negative slack after the ECO at {sorted(set(negative))[:5]}")
print("ECO TIMING PASS: no negative slack after the ECO")
