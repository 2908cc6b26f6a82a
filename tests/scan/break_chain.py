#!/usr/bin/env python3
"""Copy of a gate netlist with one scan chain connection broken."""
import argparse
import json
import re
import sys


def verilog_name(net):
    if net.startswith("'"):
        return "1'b" + net[1:]
    if net.startswith("\\"):
        return net + " "
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--fault", choices=("skip", "tie"), default="skip",
                        help="skip: SI takes the net that feeds the flop --count places back; tie: SI tied low")
    parser.add_argument("--count", type=int, default=1,
                        help="flops that a skip takes out (an even count keeps the chain's polarity)")
    parser.add_argument("--position", type=int, help="flop of the chain, counted from its scan input (default: middle)")
    args = parser.parse_args()

    with open(args.chains) as handle:
        traced = json.load(handle)
    chain = next((chain for chain in traced["chains"] if chain["index"] == args.chain), None)
    if chain is None or len(chain["flops"]) < 2:
        sys.exit(f"break chain: chain {args.chain} has fewer than two flops of its own in {args.chains}")
    flops = chain["flops"]
    position = len(flops) // 2 if args.position is None else args.position
    if args.count < 1 or not args.count <= position < len(flops):
        sys.exit(f"break chain: position {position} is outside {args.count} to {len(flops) - 1}")
    target = flops[position]
    new_net = flops[position - args.count]["feed"] if args.fault == "skip" else "'0"

    with open(args.netlist) as handle:
        lines = handle.readlines()

    # The instance starts on its recorded line and ends at the first ");" after it.
    start = target["line"] - 1
    end = start
    while end < len(lines) and ");" not in lines[end]:
        end += 1
    statement = "".join(lines[start:end + 1])
    if target["name"].lstrip("\\") not in statement:
        sys.exit(f"break chain: {target['name']} is not at line {target['line']} of {args.netlist}")
    changed, count = re.subn(r"\.SI\((?:\\\S+ |[^()]*)\)", lambda _: f".SI({verilog_name(new_net)})", statement)
    if count != 1:
        sys.exit(f"break chain: {target['name']} has {count} SI connections")
    lines[start:end + 1] = [changed]

    with open(args.out, "w") as handle:
        handle.write(f"// Written by tests/scan/break_chain.py from {args.netlist}: chain {args.chain}, "
                     f"flop {position} ({target['name']}), fault {args.fault}\n")
        handle.writelines(lines)
    dropped = ""
    if args.fault == "skip":
        dropped = f", {args.count} flops drop out: {', '.join(flop['name'] for flop in flops[position - args.count:position])}"
    print(f"break chain: chain {args.chain}, flop {position} of {len(flops)} ({target['name']}): "
          f"SI {target['si']} -> {verilog_name(new_net).strip()}{dropped}")


if __name__ == "__main__":
    main()
