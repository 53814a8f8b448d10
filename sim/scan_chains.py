#!/usr/bin/env python3
# Scan chain tracer
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF([HL])x")
OTHER_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)x")
CLOCK_GATE = re.compile(r"^ICG")


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.clocks = set()
        self.latches = 0
        self.end = None
        self.flops = []
        self.blocks = []


class Tracer:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.connectivity = {}
        self.chains = {}
        self.clock_roots = {}

    def connect(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = netlist.Connectivity(self.modules[name], self.modules, self.cell_outputs)
        return self.connectivity[name]

    def clock_root(self, name, net):
        """Port that clocks a net, and the number of inversions on the way."""
        key = (name, net)
        if key in self.clock_roots:
            return self.clock_roots[key]
        connectivity = self.connect(name)
        inversions = 0
        visited = set()
        while True:
            if net in visited:
                raise ChainError(f"clock loop at net {net}")
            visited.add(net)
            driver = connectivity.drivers.get(net)
            if driver is None:
                port = net.split("[")[0]
                if self.modules[name].ports.get(port, ("",))[0] == "input":
                    root = (net, inversions)
                    break
                raise ChainError(f"clock net {net} has no driver")
            instance, _ = driver
            if BUFFER.match(instance.master):
                net = instance.nets.get("A")
            elif INVERTER.match(instance.master):
                net = instance.nets.get("A")
                inversions += 1
            elif CLOCK_GATE.match(instance.master):
                net = instance.nets.get("CLK")
            else:
                raise ChainError(f"clock net {net} is driven by {instance.master} {instance.name}")
        self.clock_roots[key] = root
        return root

    def successors(self, name, net):
        """Scan inputs, scan outputs and lockups that a net reaches through buffers and inverters."""
        connectivity = self.connect(name)
        found = []
        pending = [(net, 0, 0)]
        visited = set()
        while pending:
            net, inversions, latches = pending.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for port in connectivity.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions, latches))
            for instance, bit in connectivity.loads.get(net, []):
                master = instance.master
                if SCAN_FLOP.match(master) and bit == "SI":
                    found.append(("flop", instance, inversions, latches))
                elif master in self.modules and bit.startswith("scan_in["):
                    found.append(("block", (instance, bit), inversions, latches))
                elif BUFFER.match(master) and bit == "A":
                    pending.append((instance.nets.get("Y"), inversions, latches))
                elif INVERTER.match(master) and bit == "A":
                    pending.append((instance.nets.get("Y"), inversions + 1, latches))
                elif LATCH.match(master) and bit == "D":
                    pending.append((instance.nets.get("Q"), inversions, latches + 1))
        return found

    def trace(self, name, index):
        """Follow the chain that starts at scan_in[index] of a module."""
        key = (name, index)
        if key in self.chains:
            return self.chains[key]
        connectivity = self.connect(name)
        chain = Chain(index)
        net = connectivity.resolve(f"scan_in[{index}]")
        visited = set()
        while True:
            found = self.successors(name, net)
            if not found:
                raise ChainError(f"broken after {chain.length} flops, net {net} reaches no scan input")
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:4])
                raise ChainError(f"forks after {chain.length} flops at net {net}: {names}")
            kind, target, inversions, latches = found[0]
            chain.inversions += inversions
            chain.latches += latches
            if kind == "port":
                chain.end = int(target[len("scan_out["):-1])
                break
            if kind == "flop":
                if target.name in visited:
                    raise ChainError(f"loops back to {target.name}")
                visited.add(target.name)
                edge = SCAN_FLOP.match(target.master).group(1)
                port, clock_inversions = self.clock_root(name, target.nets.get("CLK"))
                rising = (clock_inversions + (edge == "L")) % 2 == 0
                chain.clocks.add((port, rising))
                chain.length += 1
                chain.inversions += 1
                chain.flops.append(target)
                net = target.nets.get("QN")
                if net is None:
                    raise ChainError(f"flop {target.name} has no output net")
                continue
            instance, bit = target
            inner = self.trace(instance.master, int(bit[len("scan_in["):-1]))
            chain.blocks.append((instance.name, inner.index))
            chain.length += inner.length
            chain.inversions += inner.inversions
            chain.latches += inner.latches
            for port, rising in inner.clocks:
                outer, clock_inversions = self.clock_root(name, instance.nets.get(port))
                chain.clocks.add((outer, rising == (clock_inversions % 2 == 0)))
            net = instance.nets.get(f"scan_out[{inner.end}]")
            if net is None:
                raise ChainError(f"scan_out[{inner.end}] of {instance.name} is not connected")
        self.chains[key] = chain
        return chain

    def flop_counts(self, name):
        """Scan flops and other flops of a module, blocks included."""
        scan = other = 0
        for instance in self.modules[name].instances:
            if SCAN_FLOP.match(instance.master):
                scan += 1
            elif OTHER_FLOP.match(instance.master):
                other += 1
            elif instance.master in self.modules:
                inner_scan, inner_other = self.flop_counts(instance.master)
                scan += inner_scan
                other += inner_other
        return scan, other


def describe(item):
    kind, target, _, _ = item
    if kind == "port":
        return target
    if kind == "flop":
        return target.name
    return f"{target[0].name}/{target[1]}"


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", default=[], help="behavioural models, for pin directions")
    parser.add_argument("--clocks", default="clk", help="clock ports in the order of their codes in the table")
    parser.add_argument("--limit", type=int, default=1000, help="most flops a chain may hold")
    parser.add_argument("--blocks", default="", help="block instances whose chains come first, in order")
    parser.add_argument("--block-chains", type=int, default=0, help="chains of each block")
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    args = parser.parse_args()

    # read the netlists and the cells' pin directions
    print(f"scan: reading {', '.join(args.netlist)}", flush=True)
    modules = netlist.read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"scan: FAIL no module {args.top} in the netlists")
    tracer = Tracer(modules, netlist.read_cell_outputs(args.cells))
    top = modules[args.top]
    ports = len(top.port_bits("scan_in"))
    outputs = len(top.port_bits("scan_out"))
    clocks = args.clocks.split(",")
    blocks = [name for name in args.blocks.split(",") if name]

    # trace each chain from its scan input
    failures = 0
    rows = []
    ends = {}
    on_chains = 0
    for index in range(ports):
        try:
            chain = tracer.trace(args.top, index)
        except ChainError as error:
            print(f"scan: chain {index:3d} FAIL {error}")
            failures += 1
            continue
        problems = []
        if chain.end != index:
            problems.append(f"ends at scan_out[{chain.end}]")
        if chain.length == 0:
            problems.append("holds no flop")
        if chain.length > args.limit:
            problems.append(f"holds more than {args.limit} flops")
        if len(chain.clocks) != 1:
            problems.append(f"mixes clocks {sorted(chain.clocks)}")
        clock, rising = next(iter(chain.clocks)) if chain.clocks else ("none", True)
        if not rising:
            problems.append(f"shifts on the falling edge of {clock}")
        if clock not in clocks:
            problems.append(f"shifts on {clock}, which the testbench does not drive")

        # chain k of the level is chain k % n of the (k / n)th block
        expected = []
        if index < len(blocks) * args.block_chains:
            expected = [(blocks[index // args.block_chains], index % args.block_chains)]
        if blocks and chain.blocks != expected:
            passes = " and ".join(f"{name} chain {inner}" for name, inner in chain.blocks) or "no block"
            problems.append(f"runs through {passes}")
        ends.setdefault(chain.end, []).append(index)
        on_chains += chain.length
        status = "FAIL " + ", ".join(problems) if problems else "traced"
        via = "".join(f" via {name}/{inner}" for name, inner in chain.blocks)
        print(f"scan: chain {index:3d} {clock:7s} length {chain.length:4d} inversions {chain.inversions:4d}"
              f" lockups {chain.latches}{via} {status}")
        if problems:
            failures += 1
        else:
            rows.append(f"{index} {clocks.index(clock)} {chain.length} {chain.inversions} {clock}")

    # compare with the ports and the flops of the netlist
    for end, starts in sorted(ends.items()):
        if len(starts) > 1:
            print(f"scan: FAIL scan_out[{end}] ends chains {starts}")
            failures += 1
    if outputs != ports:
        print(f"scan: FAIL {ports} scan inputs and {outputs} scan outputs")
        failures += 1
    scan_flops, other_flops = tracer.flop_counts(args.top)
    print(f"scan: {len(rows)} of {ports} chains traced, {on_chains} of {scan_flops} scan flops on chains,"
          f" {other_flops} flops without scan")
    if on_chains != scan_flops:
        print(f"scan: FAIL {scan_flops - on_chains} scan flops are on no traced chain")
        failures += 1

    # write the table for the testbench
    with open(args.table, "w") as stream:
        stream.write("\n".join(rows) + "\n")
    if failures:
        print(f"scan: FAIL {failures} problems in the netlist of {args.top}")
        sys.exit(1)
    print(f"scan: table of {len(rows)} chains written to {args.table}")


if __name__ == "__main__":
    main()
