#!/usr/bin/env python3
"""Scan chains of a gate netlist, traced from its scan input ports."""
import argparse
import json
import re
import sys

from gate_netlist import NetlistError, read

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF([HL])x")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class ChainError(Exception):
    pass


class Level:
    """One module with its load and driver maps."""

    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        self.driver = {}
        self.scan_flops = []
        self.plain_flops = 0
        for instance in module.instances:
            sub = modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if sub:
                    names = sub.port_bits(pin)
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}#{bit}" for bit in range(len(bits))]
                if len(names) != len(bits):
                    raise ChainError(f"{instance.name}: pin {pin} has {len(bits)} bits, the port {len(names)}")
                for name, net in zip(names, bits):
                    if net.startswith("'"):
                        continue
                    output = sub.direction.get(pin) == "output" if sub else pin in OUTPUT_PINS
                    if output:
                        self.driver[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))
            if SCAN_FLOP.match(instance.cell):
                self.scan_flops.append(instance)
            elif PLAIN_FLOP.match(instance.cell):
                self.plain_flops += 1
        self.inputs = {bit for port in module.ports if module.direction.get(port) == "input"
                       for bit in module.port_bits(port)}
        self.outputs = {bit for port in module.ports if module.direction.get(port) == "output"
                        for bit in module.port_bits(port)}
        self.clock_memo = {}

    def net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            raise ChainError(f"{instance.name} ({instance.cell}): pin {pin} is not connected to one net")
        return bits[0]

    def clock_root(self, net):
        """Input port behind a clock net, through buffers, inverters and clock gates."""
        path = []
        while net not in self.inputs:
            if net in self.clock_memo:
                break
            path.append(net)
            if net not in self.driver:
                raise ChainError(f"{self.module.name}: clock net {net} has no driver and is no input")
            instance, pin = self.driver[net]
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = self.net(instance, "A")
            elif CLOCK_GATE.match(instance.cell):
                net = self.net(instance, "CLK")
            else:
                raise ChainError(f"{self.module.name}: clock net {net} is driven by {instance.name} ({instance.cell})")
        root = self.clock_memo.get(net, net)
        for step in path:
            self.clock_memo[step] = root
        return root


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.levels = {}
        self.chains = {}
        self.on_chain = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.modules)
        return self.levels[name]

    def successors(self, level, net):
        """Chain ends reached from a net through buffers and inverters, with their inversion."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in level.outputs and net.startswith(self.scan_out + "["):
                found.append(("out", net, inverted))
            for instance, pin in level.loads.get(net, []):
                if BUFFER.match(instance.cell) and pin == "A":
                    stack.append((level.net(instance, "Y"), inverted))
                elif INVERTER.match(instance.cell) and pin == "A":
                    stack.append((level.net(instance, "Y"), inverted ^ 1))
                elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif instance.cell in self.modules and pin.startswith(self.scan_in + "["):
                    found.append(("partition", (instance, pin), inverted))
        return found

    def trace(self, name, index):
        """Walk chain `index` of module `name` from scan_in[index] to scan_out[index].

        Each net must lead, through buffers and inverters, to exactly one SI pin, partition scan
        input or scan output. A fork, a dead end, a loop or another exit stops the trace.
        """
        key = (name, index)
        if key in self.chains:
            return self.chains[key]
        level = self.level(name)
        start = f"{self.scan_in}[{index}]"
        finish = f"{self.scan_out}[{index}]"
        if start not in level.inputs or finish not in level.outputs:
            raise ChainError(f"{name}: no port {start} or {finish}")

        segments = []
        flops = []
        clocks = set()
        length = 0
        inverted = 0
        net = start
        while True:
            ends = self.successors(level, net)
            if len(ends) != 1:
                described = ", ".join(describe(end) for end in ends) or "nothing"
                where = f"after {flops[-1]['name']}" if flops else f"at {start}"
                raise ChainError(f"{name} chain {index}: {where} the net {net} feeds {described}")
            kind, target, flip = ends[0]
            inverted ^= flip
            if kind == "out":
                if target != finish:
                    raise ChainError(f"{name} chain {index}: leaves at {target}, not {finish}")
                break
            if kind == "flop":
                if target.name in self.on_chain.setdefault(name, {}):
                    raise ChainError(f"{name} chain {index}: {target.name} is reached twice")
                self.on_chain[name][target.name] = index
                edge = SCAN_FLOP.match(target.cell).group(1)
                clock = level.clock_root(level.net(target, "CLK"))
                clocks.add(("rise" if edge == "H" else "fall", clock))
                flops.append({"name": target.name, "cell": target.cell, "line": target.line,
                              "si": level.net(target, "SI"), "feed": net})
                if not segments or segments[-1][0] != "flops":
                    segments.append(["flops", 0])
                segments[-1][1] += 1
                length += 1
                pin = "QN" if "QN" in target.pins else "Q"
                inverted ^= 1 if pin == "QN" else 0
                net = level.net(target, pin)
                continue
            instance, pin = target
            part_index = int(pin[len(self.scan_in) + 1:-1])
            inner = self.trace(instance.cell, part_index)
            for edge, port in inner["clocks"]:
                outer = self.net_of_port(instance, port)
                clocks.add((edge, level.clock_root(outer)))
            segments.append([instance.name, inner["length"]])
            length += inner["length"]
            inverted ^= inner["inverted"]
            net = self.net_of_port(instance, f"{self.scan_out}[{part_index}]")

        chain = {"module": name, "index": index, "length": length, "inverted": inverted,
                 "clocks": sorted(clocks), "segments": segments, "flops": flops}
        self.chains[key] = chain
        return chain

    def net_of_port(self, instance, port_bit):
        sub = self.modules[instance.cell]
        base = port_bit.split("[")[0]
        bits = instance.pins.get(base)
        names = sub.port_bits(base)
        if not bits or port_bit not in names:
            raise ChainError(f"{instance.name}: port {port_bit} is not connected")
        return bits[names.index(port_bit)]

    def coverage(self):
        """Scan flops of every traced module that no chain passes through."""
        missing = {}
        for name, level in self.levels.items():
            placed = self.on_chain.get(name, {})
            left = [flop.name for flop in level.scan_flops if flop.name not in placed]
            if left:
                missing[name] = left
        return missing


def describe(end):
    kind, target, _ = end
    if kind == "flop":
        return f"SI of {target.name}"
    if kind == "partition":
        return f"{target[1]} of {target[0].name}"
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--package", required=True, help="SystemVerilog package of lengths and polarities")
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True, help="chains with their flop order")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        modules = read(args.netlists)
        if args.top not in modules:
            raise ChainError(f"no module {args.top} in {', '.join(args.netlists)}")
        top = modules[args.top]
        tracer = Tracer(modules, args.scan_in, args.scan_out)
        count = len(top.port_bits(args.scan_in))
        if count != len(top.port_bits(args.scan_out)):
            raise ChainError(f"{args.top}: {args.scan_in} and {args.scan_out} differ in width")
        chains = [tracer.trace(args.top, index) for index in range(count)]
        missing = tracer.coverage()
        for chain in chains:
            if len(chain["clocks"]) != 1:
                raise ChainError(f"chain {chain['index']} runs on {len(chain['clocks'])} clock edges: {chain['clocks']}")
    except (NetlistError, ChainError, OSError) as error:
        print(f"scan chains FAIL: {error}")
        return 1

    lines = [f"Scan chains of {args.top} traced from {', '.join(args.netlists)}", ""]
    lines.append(f"{'chain':<6} {'length':>7}  {'polarity':<9} {'clock':<14} segments")
    for chain in chains:
        edge, clock = chain["clocks"][0]
        parts = " + ".join(f"{name} {count}" if name != "flops" else f"{count} flops" for name, count in chain["segments"])
        polarity = "inverted" if chain["inverted"] else "true"
        lines.append(f"{chain['index']:<6} {chain['length']:>7}  {polarity:<9} {clock + ' ' + edge:<14} {parts}")
    lines.append("")
    for name, level in tracer.levels.items():
        on_chain = len(tracer.on_chain.get(name, {}))
        lines.append(f"{name}: {len(level.scan_flops)} scan flops, {on_chain} on chains, "
                     f"{level.plain_flops} plain flops out of the chains")
    for name, left in missing.items():
        lines.append(f"{name}: {len(left)} scan flops on no chain, such as {', '.join(left[:5])}")
    verdict = "FAIL" if missing else "PASS"
    lines.append(f"scan chains {verdict}: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops in all")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missing:
        return 1

    with open(args.json, "w") as handle:
        json.dump({"top": args.top, "netlists": args.netlists,
                   "chains": chains}, handle)
    with open(args.package, "w") as handle:
        handle.write(f"// Written by tests/scan/trace_chains.py from {' '.join(args.netlists)}\n")
        handle.write("package scan_chains;\n\n")
        handle.write(f"  localparam int CHAINS = {len(chains)};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};\n")
        handle.write(f"  localparam int LONGEST = {max(chain['length'] for chain in chains)};\n")
        handle.write(f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(chain['inverted']) for chain in chains)}}};\n")
        handle.write("\nendpackage\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
