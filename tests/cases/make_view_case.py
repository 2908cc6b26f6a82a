#!/usr/bin/env python3
"""Copy a Liberty view of csp_top with the setup arcs of the weight engine's inputs 20 ps smaller.

usage: make_view_case.py VIEW.lib OUT.lib
"""
import re
import sys

PINS = re.compile(r"we_req_valid|we_req_tag\[\d+\]|we_egr_ready")
SHIFT = 20.0


def shifted(match):
    return "%.2f" % (float(match.group(0)) - SHIFT)


source, target = sys.argv[1:3]
pin = None
in_setup = False
changed = 0
lines = []
with open(source) as view:
    for line in view:
        opened = re.match(r'\s*pin\("([^"]+)"\)', line)
        if opened:
            pin = opened.group(1)
            in_setup = False
        elif re.match(r"\s*timing\(\)", line):
            in_setup = False
        elif "timing_type : setup_rising;" in line:
            in_setup = bool(pin and PINS.fullmatch(pin))
        elif in_setup and '"' in line:
            # Only the quoted numbers of the constraint tables change.
            head, quoted, tail = line.partition('"')
            numbers, close, rest = tail.rpartition('"')
            if close and re.fullmatch(r"[-0-9.,\s]*", numbers):
                line = head + quoted + re.sub(r"-?\d+(?:\.\d+)?", shifted, numbers) + close + rest
                changed += 1
        lines.append(line)

if not changed:
    sys.exit("make_view_case.py: no setup arc of the weight engine's inputs in %s" % source)
with open(target, "w") as out:
    out.writelines(lines)
print("make_view_case.py: %d table rows of setup arcs %.0f ps smaller" % (changed, SHIFT))
