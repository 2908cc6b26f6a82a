#!/usr/bin/env python3
"""Hold diagnosis of a clock-tree stage built without hold repair.

Reads the worst hold path of every endpoint (scripts/hold_links.tcl, one file per corner), splits
each slack into its parts and counts the endpoints that would need no hold cell under a smaller
flow margin, under a scan order whose capture clock never comes later than its launch clock, and
with one delay cell of the right size in place of a string of small ones.
"""
import argparse
import gzip
import json
import math
import re
import sys
from pathlib import Path

PS = 1e12
BINS = [-60, -40, -30, -20, -15, -10, -5, 0, 4, 8, 12, 20, 40, 100, 200]


def fail(message):
    print(f"hold diagnosis FAIL: {message}")
    sys.exit(1)


# Delay cells from the kit's Liberty, at a short wire's load and a leaf's input slew
def lut_value(block, slew, load):
    index_1 = re.search(r'index_1\s*\("([^"]+)"\)', block)
    index_2 = re.search(r'index_2\s*\("([^"]+)"\)', block)
    values = re.search(r'values\s*\(([^;]+)\)\s*;', block, re.S)
    if not (index_1 and index_2 and values):
        raise ValueError("table without its indices")
    xs = [float(v) for v in index_1.group(1).split(",")]
    ys = [float(v) for v in index_2.group(1).split(",")]
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', values.group(1))]

    def bracket(axis, value):
        for i in range(len(axis) - 1):
            if value <= axis[i + 1]:
                return i
        return len(axis) - 2

    i, j = bracket(xs, slew), bracket(ys, load)
    tx = (slew - xs[i]) / (xs[i + 1] - xs[i])
    ty = (load - ys[j]) / (ys[j + 1] - ys[j])
    low = rows[i][j] + ty * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + ty * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + tx * (high - low)


def cell_delays(liberty, cells, slew=10.0, load=1.44):
    text = gzip.open(liberty, "rt").read() if str(liberty).endswith(".gz") else open(liberty).read()
    delays = {}
    for cell in cells:
        start = text.find(f"cell ({cell})")
        if start < 0:
            fail(f"{cell} is not in {liberty}")
        end = text.find("\n  cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        tables = [lut_value(body[m.end():body.find("}", m.end())], slew, load)
                  for m in re.finditer(r'cell_(rise|fall)\s*\([^)]*\)\s*\{', body)]
        if len(tables) < 2:
            fail(f"{cell} has no delay tables in {liberty}")
        delays[cell] = min(tables)
    return delays


# One endpoint's hold slack in parts, in ps
def parts(check):
    source_clock = check.get("source_clock_path") or []
    target_clock = check.get("target_clock_path") or []
    source = check.get("source_path") or []
    if not source or not target_clock:
        return None
    launch = source_clock[-1]["arrival"] * PS if source_clock else 0.0
    capture = target_clock[-1]["arrival"] * PS
    start = source[0]["arrival"] * PS
    arrival = check["data_arrival_time"] * PS
    hold = -check["margin"] * PS
    required = check["required_time"] * PS
    crpr = -check.get("crpr", 0.0) * PS
    return {
        "launch": launch, "clock_to_output": start - launch, "path": arrival - start, "capture": capture,
        "hold": hold, "crpr": crpr, "uncertainty": required - capture - hold + crpr,
        "slack": check["slack"] * PS,
    }


def kind_of(endpoint):
    pin = endpoint.rsplit("/", 1)[-1]
    if pin == "SI":
        return "scan link"
    if pin == "D":
        return "register D"
    return "other"


def histogram(values):
    counts = [0] * (len(BINS) + 1)
    for value in values:
        slot = 0
        while slot < len(BINS) and value >= BINS[slot]:
            slot += 1
        counts[slot] += 1
    labels = [f"< {BINS[0]}"] + [f"{BINS[i]} .. {BINS[i + 1]}" for i in range(len(BINS) - 1)] + [f">= {BINS[-1]}"]
    return list(zip(labels, counts))


def cells_for(need, delay):
    return 0 if need <= 0 else math.ceil(need / delay)


def single_cell(need, delays):
    """Fewest cells of one size that cover the need, the largest cell taken first."""
    if need <= 0:
        return 0
    for delay in sorted(delays):
        if delay >= need:
            return 1
    return math.ceil(need / max(delays))


def corner_summary(path, margin, small, delays, capped, total_links, total_registers):
    checks = json.load(open(path))["checks"]
    if not checks:
        fail(f"{path} holds no path")
    groups = {"scan link": [], "register D": [], "other": []}
    for check in checks:
        if check.get("type") != "check":
            continue
        item = parts(check)
        if item is None:
            fail(f"{path}: {check.get('endpoint')} has no launch or capture clock path")
        item["endpoint"] = check["endpoint"]
        item["startpoint"] = check.get("startpoint", "")
        groups[kind_of(check["endpoint"])].append(item)
    lines = []
    for kind, items in groups.items():
        if kind == "other" and not items:
            continue
        listed = len(items)
        count = {"scan link": total_links, "register D": total_registers}.get(kind, listed)
        lines.append(f"\n{kind}s: {count} in the design, {listed} under {capped:g} ps of slack")
        if not items:
            continue
        fields = ["launch", "clock_to_output", "path", "capture", "hold", "uncertainty", "crpr", "slack"]
        needy = [item for item in items if item["slack"] < margin]
        lines.append(f"  below the flow margin of {margin:g} ps: {len(needy)}")
        if needy:
            lines.append("  mean parts of those (ps): " + ", ".join(
                f"{field} {sum(item[field] for item in needy) / len(needy):.1f}" for field in fields))
            skews = [item["capture"] - item["launch"] for item in needy]
            later = sum(1 for skew in skews if skew > 0)
            lines.append(f"  capture later than launch: {later} of {len(needy)}, "
                         f"by {sum(max(0, s) for s in skews) / max(1, later):.1f} ps on average")
        lines.append("  hold slack histogram (ps):")
        for label, number in histogram([item["slack"] for item in items]):
            lines.append(f"    {label:>12}  {number}")
        lines.append("  needing no cell:")
        for trial in sorted({margin, margin / 2, 0.0}, reverse=True):
            lines.append(f"    flow margin {trial:g} ps: {count - sum(1 for i in items if i['slack'] < trial)}")
        aligned = sum(1 for i in items if i["slack"] + max(0.0, i["capture"] - i["launch"]) < margin)
        lines.append(f"    capture no later than launch, margin {margin:g} ps: {count - aligned}")
        needs = [margin - i["slack"] for i in items if i["slack"] < margin]
        string = sum(cells_for(need, delays[small]) for need in needs)
        best = sum(single_cell(need, list(delays.values())) for need in needs)
        strings = sum(1 for need in needs if cells_for(need, delays[small]) >= 2)
        freed = sum(1 for need in needs if cells_for(need, delays[small]) >= 2 and single_cell(need, list(delays.values())) == 1)
        lines.append(f"    cells as strings of {small}: {string}; as the best single size: {best}; "
                     f"{strings} ends take two or more small cells, {freed} of them one larger cell")
        worst = sorted(items, key=lambda item: item["slack"])[:5]
        lines.append("  worst ends:")
        for item in worst:
            lines.append(f"    {item['slack']:7.1f}  {item['endpoint']}  from {item['startpoint']}  "
                         f"(launch {item['launch']:.1f}, clock-to-output {item['clock_to_output']:.1f}, path {item['path']:.1f}, "
                         f"capture {item['capture']:.1f}, hold {item['hold']:.1f}, uncertainty {item['uncertainty']:.1f}, "
                         f"pessimism removed {item['crpr']:.1f})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", action="append", required=True, help="CORNER=PREFIX of hold_links.tcl's files")
    parser.add_argument("--liberty", action="append", required=True, help="CORNER=FILE of the delay cells")
    parser.add_argument("--cells", default="HB1xp67_ASAP7_75t_R,HB2xp67_ASAP7_75t_R,HB3xp67_ASAP7_75t_R,HB4xp67_ASAP7_75t_R")
    parser.add_argument("--margin", type=float, default=8.0)
    parser.add_argument("--slack-max", type=float, default=200.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    libraries = dict(item.split("=", 1) for item in args.liberty)
    cells = args.cells.split(",")
    lines = [f"hold diagnosis of {args.level}: clock-tree stage without hold repair, func mode"]
    for entry in args.corner:
        corner, prefix = entry.split("=", 1)
        registers = Path(prefix + ".registers.tsv")
        rows = [line.split("\t") for line in registers.read_text().splitlines()[1:]]
        if not rows:
            fail(f"{registers} lists no register")
        total_links = sum(1 for row in rows if len(row) == 6 and row[5])
        total_registers = len(rows)
        if corner not in libraries:
            fail(f"no Liberty named for corner {corner}")
        delays = cell_delays(libraries[corner], cells)
        lines.append(f"\n== {corner}: {len(rows)} registers, {total_links} scan links; delay cells "
                     + ", ".join(f"{cell.split('_')[0]} {delay:.1f} ps" for cell, delay in delays.items()))
        lines += corner_summary(prefix + ".json", args.margin, cells[0], delays, args.slack_max, total_links, total_registers)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
