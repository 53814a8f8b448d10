#!/usr/bin/env python3
"""Where an asynchronous reset input can reach registers in one mode.

Stands in for the sign-off crossing search on the core reset (see signoff/pending).
The search holds the mode's constants cell by cell, so a hazard-free multiplexer's
consensus term, (a | b) beside (~s | a) and (s | b), reads as a path from a even
with s held. This check holds the same constants, and at each cell takes pins
that share a net as one variable, so a term that the cell's own function cancels
is no path.

  check_reset_paths.py --netlist N --liberty L... --source rst_n \
      --hold scan_mode=0 --hold scan_en=0 --allow u_reset_ctrl.u_core_sync.meta

Passes when the source reaches a register only at the allowed first stages, and
each allowed stage is reached. Fails on a cell whose function was not read, a
register pin that it does not know, or a source that is not in the netlist.
"""
import argparse
import gzip
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "sim"))
import netlist  # noqa: E402

# register pins through which data enters a kit register, and the pins that select them
DATA_PINS = {"D": None, "SI": ("SE", 1), "SE": None, "ENA": None}


def read_liberty(paths, wanted):
    """Output pin, its function and input pins of each wanted cell; None for a register."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text))
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            if re.search(r"\b(ff|latch|ff_bank|clock_gating_integrated_cell)\b\s*[(:]", body):
                cells[name] = None
                continue
            inputs = []
            output = None
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                block = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                function = re.search(r'function\s*:\s*"([^"]+)"', block)
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output" and function:
                    output = (pin.group(1), function.group(1))
            if output:
                cells[name] = (output[0], compile_function(output[1]), inputs)
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over a dict of pin values."""
    expression = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("and", "or", "not") else f'v["{m.group(1)}"]', expression)
    expression = expression.replace("1'b1", "True").replace("1'b0", "False")
    return compile(expression.strip(), text, "eval")


def evaluate(function, values):
    return bool(eval(function, {}, {"v": values}))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--allow", action="append", default=[])
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        print(f"reset: FAIL no netlist {args.netlist}")
        return 1
    modules = netlist.read_modules([args.netlist])
    if args.top not in modules:
        print(f"reset: FAIL no module {args.top} in {args.netlist}")
        return 1
    top = modules[args.top]
    masters = {instance.master for instance in top.instances}
    cells = read_liberty(args.liberty, masters)
    outputs = {name: ({cell[0]} if cell else {"Q", "QN", "GCLK"}) for name, cell in cells.items()}
    wiring = netlist.Connectivity(top, modules, outputs)

    # constants: held ports and tie cells, then every cell output that they fix
    constant = {}
    for hold in args.hold:
        port, value = hold.split("=")
        if port not in top.ports:
            print(f"reset: FAIL held port {port} is not in the netlist")
            return 1
        constant[wiring.resolve(port)] = int(value)
    constant["1'b0"] = 0
    constant["1'b1"] = 1
    work = list(constant)
    for instance in top.instances:
        cell = cells.get(instance.master)
        if cell and not cell[2]:
            net = instance.nets.get(cell[0])
            if net is not None:
                constant[net] = int(evaluate(cell[1], {}))
                work.append(net)
    while work:
        net = work.pop()
        for instance, pin in wiring.loads.get(net, []):
            cell = cells.get(instance.master)
            if not cell:
                continue
            out = instance.nets.get(cell[0])
            if out is None or out in constant:
                continue
            free = sorted({instance.nets[p] for p in cell[2] if instance.nets.get(p) not in constant})
            results = set()
            for bits in itertools.product((0, 1), repeat=len(free)):
                chosen = dict(zip(free, bits))
                values = {p: (constant[n] if n in constant else chosen[n]) for p, n in ((p, instance.nets[p]) for p in cell[2])}
                results.add(evaluate(cell[1], values))
                if len(results) > 1:
                    break
            if len(results) == 1:
                constant[out] = int(results.pop())
                work.append(out)

    # trace the source through every cell whose output it can move
    source = wiring.resolve(args.source)
    if source not in wiring.loads:
        print(f"reset: FAIL source {args.source} drives nothing in {args.netlist}")
        return 1
    reached = {}
    unknown = set()
    seen = {source}
    work = [source]
    while work:
        net = work.pop()
        for instance, pin in wiring.loads.get(net, []):
            if instance.master not in cells:
                unknown.add(instance.master)
                continue
            cell = cells[instance.master]
            if cell is None:
                if pin not in DATA_PINS and pin != "CLK":
                    unknown.add(f"{instance.master}/{pin}")
                    continue
                select = DATA_PINS.get(pin)
                if select and constant.get(instance.nets.get(select[0])) != select[1]:
                    continue
                reached.setdefault(instance.name, set()).add(pin)
                continue
            out = instance.nets.get(cell[0])
            if out is None or out in constant or out in seen:
                continue
            others = sorted({instance.nets[p] for p in cell[2]
                             if instance.nets.get(p) not in constant and instance.nets.get(p) != net})
            moves = False
            for bits in itertools.product((0, 1), repeat=len(others)):
                chosen = dict(zip(others, bits))
                results = set()
                for level in (0, 1):
                    chosen[net] = level
                    values = {p: (constant[n] if n in constant else chosen[n]) for p, n in ((p, instance.nets[p]) for p in cell[2])}
                    results.add(evaluate(cell[1], values))
                if len(results) > 1:
                    moves = True
                    break
            if moves:
                seen.add(out)
                work.append(out)

    # judge
    status = 0
    holds = ", ".join(args.hold) or "nothing"
    print(f"reset: {args.source} in {args.netlist} with {holds} held: {len(reached)} registers reached")
    if unknown:
        print(f"reset: FAIL cells or register pins without a function: {', '.join(sorted(unknown))}")
        status = 1
    stem = lambda name: re.sub(r"\$_.*$", "", name)
    allowed = set(args.allow)
    for name, pins in sorted(reached.items()):
        if stem(name) in allowed:
            print(f"reset: first stage {stem(name)} ({', '.join(sorted(pins))})")
        else:
            print(f"reset: FAIL {args.source} reaches {stem(name)} ({', '.join(sorted(pins))}), not a first stage")
            status = 1
    for name in sorted(allowed - {stem(n) for n in reached}):
        print(f"reset: FAIL first stage {name} is not reached")
        status = 1
    print(f"reset: {'PASS' if status == 0 else 'FAIL'} {args.source}")
    return status


if __name__ == "__main__":
    sys.exit(main())
