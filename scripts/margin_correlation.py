#!/usr/bin/env python3
"""Gap between the flow's per-endpoint slack and the sign-off's on one routed layout."""

import argparse
import math
import os
import sys

CHECKS = {"min": "hold", "max": "setup"}
# Sign-off slack of the endpoints that a repair aims at, in ps
NEAR_AIM = {"min": (0.0, 30.0), "max": (0.0, 60.0)}
MIN_JOINED = 0.95
PERCENTILES = (1, 50, 99, 99.9)
WORST_LISTED = 5
# Share of the joined endpoints, lowest sign-off slack first, that make the critical set
CRITICAL_SHARE = 0.01
# Bands of the model's own slack (ps). An end keeps a positive sign-off slack while its gap stays
# under its own slack, so a band's worst gap is read against the band's lower edge.
BANDS = {"min": (0, 8, 10, 12, 15, 20, 30), "max": (0, 20, 40, 60, 100, 200)}
# Margins (ps) whose cover of the gaps is counted
TRIAL_MARGINS = {"min": (0, 2, 4, 6, 8, 10, 15, 20, 25), "max": (0, 5, 10, 15, 20, 30)}


class ParseError(Exception):
    pass


def read_signoff(path, delay):
    """Worst sign-off slack (ps) per endpoint pin of one check, and the startpoint of that path."""
    if not os.path.isfile(path):
        raise ParseError(f"{path}: no such file")
    slacks = {}
    starts = {}
    worst = None
    last = ""
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            last = line
            fields = line.split("\t")
            if fields[0] == "slack":
                if len(fields) < 6 or fields[1] not in CHECKS:
                    raise ParseError(f"{path}:{number}: slack row of {len(fields)} fields: {line[:120]}")
                if fields[1] != delay:
                    continue
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    raise ParseError(f"{path}:{number}: slack is no number: {fields[4]}") from None
                pin = fields[5]
                if not pin:
                    raise ParseError(f"{path}:{number}: slack row without an endpoint")
                if pin not in slacks or slack < slacks[pin]:
                    slacks[pin] = slack
                    starts[pin] = fields[6] if len(fields) > 6 else ""
            elif fields[0] == "worst" and len(fields) >= 3 and fields[1] == delay:
                try:
                    worst = float(fields[2]) * 1000.0
                except ValueError:
                    raise ParseError(f"{path}:{number}: worst slack is no number: {fields[2]}") from None
    if last != "end":
        raise ParseError(f"{path}: does not close with its end line, so it is cut short")
    if not slacks:
        raise ParseError(f"{path}: no {delay} slack rows")
    if worst is None:
        raise ParseError(f"{path}: no worst {delay} slack")
    if abs(min(slacks.values()) - worst) > 0.5:
        raise ParseError(f"{path}: worst {delay} slack {worst:.1f} ps, but its rows give {min(slacks.values()):.1f} ps")
    return slacks, starts


def read_session(path, expected):
    """Flow slack (ps) per endpoint pin from one session's table, and its header."""
    if not os.path.isfile(path):
        raise ParseError(f"{path}: no such file (did its session fail?)")
    header = {}
    slacks = {}
    closed = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if closed is not None:
                raise ParseError(f"{path}:{number}: text after the end line")
            if fields[0] == "endpoint" and len(fields) == 4:
                try:
                    slacks[fields[1]] = float(fields[2])
                except ValueError:
                    raise ParseError(f"{path}:{number}: slack is no number: {fields[2]}") from None
            elif fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
                closed = int(fields[1])
            elif len(fields) == 2 and fields[0] in ("model", "level", "stage", "corner", "delay", "unannotated"):
                header[fields[0]] = fields[1]
            else:
                raise ParseError(f"{path}:{number}: unknown line: {line.rstrip()[:120]}")
    if closed is None:
        raise ParseError(f"{path}: no end line, so it is cut short")
    if closed != len(slacks):
        raise ParseError(f"{path}: end line counts {closed} endpoints, the table holds {len(slacks)}")
    for key, value in expected.items():
        if header.get(key) != value:
            raise ParseError(f"{path}: {key} is {header.get(key)}, expected {value}")
    if "unannotated" not in header:
        raise ParseError(f"{path}: no count of unannotated drivers")
    return header, slacks


def percentile(values, share):
    """Linear interpolation between the closest ranks of sorted values."""
    position = (len(values) - 1) * share / 100.0
    low = math.floor(position)
    high = math.ceil(position)
    return values[low] + (values[high] - values[low]) * (position - low)


def statistics(gaps):
    if not gaps:
        return None
    values = sorted(gaps)
    mean = sum(values) / len(values)
    spread = math.sqrt(sum((value - mean) ** 2 for value in values) / (len(values) - 1)) if len(values) > 1 else 0.0
    return [len(values), mean, spread] + [percentile(values, share) for share in PERCENTILES] + [values[-1]]


def stats_table(title, rows):
    lines = [title, f"{'model':<20}{'count':>7}{'mean':>8}{'std':>8}{'p1':>8}{'p50':>8}{'p99':>8}{'p99.9':>8}{'worst':>8}"]
    for model, gaps in rows:
        figures = statistics(gaps)
        if figures is None:
            lines.append(f"{model:<20}{0:>7}   no endpoints")
            continue
        lines.append(f"{model:<20}{figures[0]:>7}" + "".join(f"{value:>8.1f}" for value in figures[1:]))
    return lines + [""]


def band_table(title, rows, edges):
    heads = [f"{low}-{high}" for low, high in zip(edges, edges[1:])]
    lines = [title, f"{'model':<20}" + "".join(f"{head:>16}" for head in heads),
             f"{'':<20}" + "".join(f"{'count  worst':>16}" for head in heads)]
    for model, pairs in rows:
        cells = []
        for low, high in zip(edges, edges[1:]):
            gaps = [gap for own, gap in pairs if low <= own < high]
            cells.append(f"{len(gaps):>7} {max(gaps):>+7.1f}" if gaps else f"{0:>7} {'-':>7}")
        lines.append(f"{model:<20}" + "".join(f"{cell:>16}" for cell in cells))
    return lines + [""]


def cover_table(title, rows, margins):
    lines = [title, f"{'model':<20}{'count':>7}" + "".join(f"{'>' + str(margin):>7}" for margin in margins)]
    for model, gaps in rows:
        lines.append(f"{model:<20}{len(gaps):>7}" + "".join(f"{sum(gap > margin for gap in gaps):>7}" for margin in margins))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--signoff", required=True, help="sign-off output folder, holding LEVEL/timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--sessions", required=True, help="folder of the sessions' tables, CORNER_MODEL.tsv")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--models", required=True, help="parasitic models, in the order to report them")
    parser.add_argument("--runs", default="FF:min SS:max", help="CORNER:DELAY pairs")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    models = args.models.split()
    runs = [tuple(run.split(":")) for run in args.runs.split()]
    failures = []
    lines = [f"Margin correlation of {args.level}, stage {args.stage}, mode {args.mode}", ""]
    count_lines = [f"{'check':<10}{'model':<20}{'flow':>7}{'sign-off':>10}{'joined':>8}{'flow only':>11}"
                   f"{'sign-off only':>15}{'unannotated':>13}"]
    sections = []
    covers = []
    worst_lines = []

    try:
        for corner, delay in runs:
            if delay not in CHECKS:
                raise ParseError(f"run {corner}:{delay}: the delay is min or max")
            check = f"{corner} {CHECKS[delay]}"
            signoff, starts = read_signoff(os.path.join(args.signoff, args.level, "timing", args.mode, corner, "sta.tsv"), delay)
            low, high = NEAR_AIM[delay]
            everything, near, critical, links, rest, from_ports, from_cells = [], [], [], [], [], [], []
            near_flow = []
            banded = []
            critical_bound = math.nan
            for model in models:
                expected = {"model": model, "level": args.level, "stage": args.stage, "corner": corner, "delay": delay}
                header, flow = read_session(os.path.join(args.sessions, f"{corner}_{model}.tsv"), expected)
                joined = [pin for pin in signoff if pin in flow]
                flow_only = sorted(pin for pin in flow if pin not in signoff)
                signoff_only = sorted(pin for pin in signoff if pin not in flow)
                count_lines.append(f"{check:<10}{model:<20}{len(flow):>7}{len(signoff):>10}{len(joined):>8}"
                                   f"{len(flow_only):>11}{len(signoff_only):>15}{header['unannotated']:>13}")
                for pin in (flow_only[:3] + signoff_only[:3]):
                    side = "flow only" if pin in flow else "sign-off only"
                    count_lines.append(f"{'':<10}{'':<20}  {side}: {pin}")
                if not flow:
                    failures.append(f"{check} {model}: no endpoints")
                if len(joined) < MIN_JOINED * len(signoff):
                    failures.append(f"{check} {model}: {len(joined)} of {len(signoff)} sign-off endpoints joined, "
                                    f"under {MIN_JOINED:.0%}")

                gaps = {pin: flow[pin] - signoff[pin] for pin in joined}
                everything.append((model, list(gaps.values())))
                near.append((model, [gap for pin, gap in gaps.items() if low <= signoff[pin] <= high]))
                # A stage's repair acts by its own estimate, so these are the ends it brings to its margin.
                near_flow.append((model, [gap for pin, gap in gaps.items() if low <= flow[pin] <= high]))
                banded.append((model, [(flow[pin], gap) for pin, gap in gaps.items()]))
                lowest = sorted(joined, key=lambda pin: signoff[pin])[:math.ceil(CRITICAL_SHARE * len(joined))]
                critical.append((model, [gaps[pin] for pin in lowest]))
                if lowest:
                    critical_bound = signoff[lowest[-1]]
                if delay == "min":
                    links.append((model, [gap for pin, gap in gaps.items() if pin.endswith("/SI")]))
                    rest.append((model, [gap for pin, gap in gaps.items() if not pin.endswith("/SI")]))
                    near_pins = [pin for pin in gaps if low <= signoff[pin] <= high]
                    from_ports.append((model, [gaps[pin] for pin in near_pins if "/" not in starts[pin]]))
                    from_cells.append((model, [gaps[pin] for pin in near_pins if "/" in starts[pin]]))

                worst_lines.append(f"{check}, {model}")
                ranked = sorted(gaps, key=lambda pin: gaps[pin], reverse=True)[:WORST_LISTED]
                for pin in ranked:
                    worst_lines.append(f"  {gaps[pin]:+7.1f}  flow {flow[pin]:7.1f}  sign-off {signoff[pin]:7.1f}  {pin}")
                near_ranked = sorted((pin for pin in gaps if low <= signoff[pin] <= high),
                                     key=lambda pin: gaps[pin], reverse=True)[:WORST_LISTED]
                if near_ranked:
                    worst_lines.append(f"  near the aim ({low:.0f} to {high:.0f} ps at sign-off):")
                for pin in near_ranked:
                    worst_lines.append(f"  {gaps[pin]:+7.1f}  flow {flow[pin]:7.1f}  sign-off {signoff[pin]:7.1f}  {pin}")

            sections += stats_table(f"{check}, every joined endpoint", everything)
            sections += stats_table(f"{check}, sign-off slack {low:.0f} to {high:.0f} ps", near)
            sections += stats_table(f"{check}, the model's own slack {low:.0f} to {high:.0f} ps", near_flow)
            sections += band_table(f"{check}, worst gap by the model's own slack (ps)", banded, BANDS[delay])
            sections += stats_table(f"{check}, lowest {CRITICAL_SHARE:.0%} of sign-off slack "
                                    f"(up to {critical_bound:.1f} ps)", critical)
            covers += cover_table(f"{check}, sign-off slack {low:.0f} to {high:.0f} ps", near, TRIAL_MARGINS[delay])
            covers += cover_table(f"{check}, the model's own slack {low:.0f} to {high:.0f} ps", near_flow, TRIAL_MARGINS[delay])
            covers += cover_table(f"{check}, lowest {CRITICAL_SHARE:.0%} of sign-off slack", critical, TRIAL_MARGINS[delay])
            if delay == "min":
                sections += stats_table(f"{check}, scan-shift links (SI pins)", links)
                sections += stats_table(f"{check}, other endpoints", rest)
                sections += stats_table(f"{check}, sign-off slack {low:.0f} to {high:.0f} ps, paths from input ports", from_ports)
                sections += stats_table(f"{check}, sign-off slack {low:.0f} to {high:.0f} ps, paths from registers and macros",
                                        from_cells)
    except ParseError as error:
        print(f"margin correlation {args.level} FAIL: {error}")
        return 1

    lines += ["Endpoints", ""] + count_lines + [""]
    lines += ["Gap is the flow's slack less the sign-off's, in ps. A positive gap means the flow is optimistic.", ""]
    lines += sections
    lines += ["Endpoints whose gap is larger than a margin, in ps", ""] + covers
    lines += ["Largest optimistic gaps (gap, flow and sign-off slack in ps, endpoint)", ""] + worst_lines + [""]
    verdict = (f"margin correlation {args.level} FAIL: " + "; ".join(failures)) if failures else \
              f"margin correlation {args.level} PASS: {len(models)} models at {len(runs)} corners joined"
    lines.append(verdict)
    with open(args.report, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
