#!/usr/bin/env python3
"""Copy a top netlist with the ingress ready flop's D pin moved onto the raw rst_n port."""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "sim"))
import netlist  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()
top = netlist.Parser(text, source).modules()["fre_top"]
flops = [i for i in top.instances if i.name.startswith("u_ingress.in_ready$")]
if len(flops) != 1:
    sys.exit(f"plant: expected one u_ingress.in_ready flop, found {len(flops)}")
with open(target, "w") as stream:
    stream.write(netlist.rewire(text, flops[0], "D", "rst_n"))
print(f"plant: {flops[0].name} D now on rst_n in {target}")
