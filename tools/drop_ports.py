#!/usr/bin/env python3
"""Netlist copy with some output ports turned into inner wires."""
import re
import sys

source, target, *names = sys.argv[1:]
text = open(source).read()

for name in names:
    # take the port out of the module header
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port != name]
    if len(kept) == len(ports):
        sys.exit(f"drop_ports: {name} is no port of the netlist")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # declare it as a wire instead
    text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;",
                          rf"\1wire\2{name};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {name}")
    print(f"drop_ports: {name} is an inner wire in {target}")

open(target, "w").write(text)
