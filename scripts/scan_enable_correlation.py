#!/usr/bin/env python3
"""Gap between the flow's hold slack at the top's scan-enable pins and the flat timing's.

The flat timing of the enable's tree (make scan-enable-tree) writes each scan-enable pin's hold
slack; the flow's live-enable scenes (scripts/scan_enable_correlation.tcl) write theirs, once
without the flow's early arrival on clk_core and once with it. For every pin whose flat slack is
under the band, the gap is the flow's slack less the flat one: a positive gap means that the flow
is kinder. Without the early arrival the worst gap is what SCAN_ENABLE_EARLY must cover; with it,
the worst gap must stay within the flow's hold margin, or the check fails.
"""

import argparse
import math
import os
import sys


class ParseError(Exception):
    pass


def read_flat(path):
    """Hold slack (ps) of every scan-enable pin in the flat timing; '-' is a pin with no hold check."""
    if not os.path.isfile(path):
        raise ParseError(f"{path}: no flat table")
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ParseError(f"{path}:{number}: unknown line {line.rstrip()!r}")
            pin, slack = fields
            if slack == "-":
                continue
            try:
                value = float(slack)
            except ValueError:
                raise ParseError(f"{path}:{number}: no slack in {line.rstrip()!r}")
            if not math.isfinite(value):
                raise ParseError(f"{path}:{number}: slack {slack}")
            slacks[pin] = value
    if not slacks:
        raise ParseError(f"{path}: no scan-enable pin with a hold slack")
    return slacks


def read_flow(path, corner, early):
    """Hold slack (ps) of the pins within the session's limit, and the limit."""
    if not os.path.isfile(path):
        raise ParseError(f"{path}: no flow table")
    head = {}
    slacks = {}
    ended = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if ended is not None:
                raise ParseError(f"{path}:{number}: line after the end")
            if fields[0] in ("stage", "corner", "early", "limit") and len(fields) == 2:
                head[fields[0]] = fields[1]
            elif fields[0] == "pin" and len(fields) == 3:
                try:
                    slacks[fields[1]] = float(fields[2])
                except ValueError:
                    raise ParseError(f"{path}:{number}: no slack in {line.rstrip()!r}")
            elif fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
                ended = int(fields[1])
            else:
                raise ParseError(f"{path}:{number}: unknown line {line.rstrip()!r}")
    if ended is None or ended != len(slacks):
        raise ParseError(f"{path}: cut short ({len(slacks)} pins, end line {ended})")
    if head.get("corner") != corner or head.get("early") != str(early) or "limit" not in head:
        raise ParseError(f"{path}: header {head} is not corner {corner}, early {early}")
    return slacks, float(head["limit"])


def gaps(flat, flow, limit, band):
    """Gap (ps) of each pin under the band; a pin that the flow puts beyond its limit cannot be read."""
    found = []
    for pin, slack in flat.items():
        if slack >= band:
            continue
        if pin not in flow:
            raise ParseError(f"{pin}: flat hold slack {slack:+.1f} ps, but beyond the flow's {limit:.0f} ps")
        found.append((flow[pin] - slack, pin, slack))
    if not found:
        raise ParseError(f"no scan-enable pin under {band:.0f} ps of flat hold slack")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", required=True, help="folder of the flat tree's tables")
    parser.add_argument("--sessions", required=True, help="folder of the flow's tables")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--band", type=float, default=60.0, help="flat hold slack (ps) under which pins count")
    parser.add_argument("--margin", type=float, required=True, help="the flow's hold margin (ps)")
    parser.add_argument("--checked", default="1", help="the session whose gaps must stay within the margin")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["Scan-enable pins: flow's hold slack against the flat timing's", ""]
    failures = []
    try:
        for corner in args.corners.split():
            flat = read_flat(os.path.join(args.flat, f"flat_shift_{corner}.scan_enable.tsv"))
            lines.append(f"{corner}: {len(flat)} pins with a flat hold slack, worst {min(flat.values()):+.1f} ps")
            for early in (0, 1):
                flow, limit = read_flow(os.path.join(args.sessions, f"early{early}_{corner}.tsv"), corner, early)
                found = gaps(flat, flow, limit, args.band)
                worst, pin, slack = found[-1]
                middle = found[len(found) // 2][0]
                lines.append(f"  early {early}: {len(found)} pins under {args.band:.0f} ps, gap {found[0][0]:+.1f} to "
                             f"{worst:+.1f} ps (median {middle:+.1f}), worst at {pin} (flat {slack:+.1f} ps)")
                if str(early) == args.checked and worst > args.margin:
                    failures.append(f"{corner}: the flow is {worst:.1f} ps kinder than the flat timing at {pin}, "
                                    f"over its {args.margin:.0f} ps margin")
    except ParseError as error:
        failures.append(str(error))
    verdict = "PASS" if not failures else "FAIL: " + "; ".join(failures)
    lines += ["", f"scan-enable correlation {verdict}"]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
