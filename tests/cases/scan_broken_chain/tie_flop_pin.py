#!/usr/bin/env python3
# Tie one pin of a scan flop low
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../sim"))
import netlist  # noqa: E402
import scan_chains  # noqa: E402

parser = argparse.ArgumentParser(description="Tie one pin of the middle flop of a scan chain low")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--cells", action="append", default=[])
parser.add_argument("--pin", default="SI", help="pin of the flop to tie low")
args = parser.parse_args()

# find the middle flop of the chain
with open(args.netlist) as stream:
    text = stream.read()
modules = netlist.Parser(text, args.netlist).modules()
tracer = scan_chains.Tracer(modules, netlist.read_cell_outputs(args.cells))
chain = tracer.trace(args.top, args.chain)
position = len(chain.flops) // 2
flop = chain.flops[position]

# tie its pin low in a copy
with open(args.output, "w") as stream:
    stream.write(netlist.rewire(text, flop, args.pin, "1'b0"))
print(f"test: {args.pin} of {flop.name}, flop {position + 1} of {len(chain.flops)} in chain {args.chain},"
      f" tied low in {args.output}")
