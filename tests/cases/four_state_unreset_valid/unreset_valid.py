#!/usr/bin/env python3
# Drive a control output from a flop without reset
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../sim"))
import netlist  # noqa: E402

parser = argparse.ArgumentParser(description="Make the flop behind an output port hold its own inverse")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", required=True)
parser.add_argument("--cells", action="append", default=[])
args = parser.parse_args()

# walk back from the port through buffers to its flop
with open(args.netlist) as stream:
    text = stream.read()
modules = netlist.Parser(text, args.netlist).modules()
connectivity = netlist.Connectivity(modules[args.top], modules, netlist.read_cell_outputs(args.cells))
net = connectivity.resolve(args.port)
while True:
    driver = connectivity.drivers.get(net)
    if driver is None:
        sys.exit(f"test: {args.port} has no flop behind it")
    instance, _ = driver
    if re.match(r"^(BUF|HB|INV)", instance.master):
        net = instance.nets["A"]
        continue
    if not re.match(r"^S?DFF?", instance.master):
        sys.exit(f"test: {args.port} is driven by {instance.master} {instance.name}")
    break

# feed the flop its own output, so that it toggles from X and never resets
output = netlist.escaped(instance.pins["QN"][0])
with open(args.output, "w") as stream:
    stream.write(netlist.rewire(text, instance, "D", output))
print(f"test: D of {instance.name}, behind {args.port}, fed from its own QN in {args.output}")
