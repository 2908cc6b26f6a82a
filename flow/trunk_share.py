#!/usr/bin/env python3
"""Share of the clock trunks' routed wire on the trunk layers, read from a routed DEF.

A trunk is a clock net (USE CLOCK) that reaches no clock pin of a register, clock gate or macro.
Exits 1 when the share is under the limit or the DEF holds no routed trunk.
"""
import argparse
import re
import sys

SINK_MASTERS = re.compile(r"^(SDF|DFF|ICG|fakeram)")
SINK_PINS = {"CLK", "clk"}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M)) if components else {}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise SystemExit(f"trunk share: {path} has no NETS section")
    return units, masters, [entry for entry in nets.group(1).split(";") if entry.strip().startswith("-")]


def wire_by_layer(entry, units):
    lengths = {}
    for segment in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\s+|\bNEW\s+", entry)[1:]:
        tokens = re.sub(r"RECT\s*\([^)]*\)", " ", segment).split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", " ".join(tokens[1:])):
            x, y = match.groups()
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] = lengths.get(layer, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / units
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--layers", default="M5,M6")
    parser.add_argument("--min-share", type=float, default=0.90)
    args = parser.parse_args()
    layers = set(args.layers.split(","))

    units, masters, nets = read_def(args.def_file)
    total = 0.0
    on_layers = 0.0
    trunks = 0
    for entry in nets:
        if not re.search(r"\+\s*USE\s+CLOCK", entry):
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        if any(pin in SINK_PINS and SINK_MASTERS.match(masters.get(inst, "")) for inst, pin in pins):
            continue
        lengths = wire_by_layer(entry, units)
        trunks += bool(lengths)
        total += sum(lengths.values())
        on_layers += sum(length for layer, length in lengths.items() if layer in layers)

    if not total:
        print(f"trunk share: no routed trunk wire in {args.def_file}")
        return 1
    share = on_layers / total
    verdict = "PASS" if share >= args.min_share else "FAIL"
    print(f"trunk share {verdict}: {share:.1%} of {total:.0f} um on {'/'.join(sorted(layers))} "
          f"over {trunks} trunk nets, at least {args.min_share:.0%}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
