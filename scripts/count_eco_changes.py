#!/usr/bin/env python3
# Instances changed by an ECO
import argparse
import re
import sys


def spacer_masters(lef_files):
    masters = set()
    for path in lef_files:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 3 and words[0] == "CLASS" and words[2] in ("SPACER", "SPACER;"):
                    masters.add(name)
    return masters


def read_components(path):
    """Master, status, place and orientation of each component of a DEF"""
    components = {}
    statement = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return components
            statement.extend(line.split())
            if not statement or statement[-1] != ";":
                continue
            if statement[0] == "-":
                name, master = statement[1], statement[2]
                place = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                        place = (statement[index + 2], statement[index + 3], statement[index + 5])
                components[name] = (master, place)
            statement = []
    raise ValueError(f"{path}: no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--eco", required=True, help="DEF of the ECO revision")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files whose SPACER masters are left out")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--list", help="file for the changed instances")
    args = parser.parse_args()

    # read both layouts
    try:
        spacers = spacer_masters(args.lef)
        print(f"eco: {args.level} reading {args.base}")
        base = read_components(args.base)
        print(f"eco: {args.level} reading {args.eco}")
        eco = read_components(args.eco)
    except (OSError, ValueError, IndexError) as error:
        print(f"eco: FAIL {args.level} cannot be counted: {error}")
        return 1
    if not spacers:
        print(f"eco: FAIL {args.level} no filler master in the LEF files")
        return 1

    def counted(components):
        return {name: value for name, value in components.items() if value[0] not in spacers}

    base = counted(base)
    eco = counted(eco)
    if not base:
        print(f"eco: FAIL {args.level} the base has no instance")
        return 1

    # compare them instance by instance
    changes = []
    for name, (master, place) in eco.items():
        if name not in base:
            changes.append(("added", name, "-", master))
            continue
        base_master, base_place = base[name]
        if master != base_master:
            changes.append(("resized", name, base_master, master))
        elif place != base_place:
            changes.append(("moved", name, base_master, master))
    for name, (master, place) in base.items():
        if name not in eco:
            changes.append(("removed", name, master, "-"))

    if args.list:
        with open(args.list, "w") as stream:
            stream.write("change\tinstance\tbase_master\tmaster\n")
            for change in sorted(changes):
                stream.write("\t".join(change) + "\n")

    # print the counts against the limit
    kinds = ("resized", "moved", "added", "removed")
    counts = {kind: sum(1 for change in changes if change[0] == kind) for kind in kinds}
    swaps = sum(1 for change in changes if change[0] == "resized" and vt_twins(change[2], change[3]))
    limit = args.limit_pct / 100 * len(base)
    share = 100 * len(changes) / len(base)
    print(f"eco: {args.level} {counts['resized']} resized ({swaps} of them threshold swaps alone), "
          f"{counts['moved']} moved, {counts['added']} added, {counts['removed']} removed")
    summary = (f"{len(changes)} of {len(base)} base instances changed ({share:.2f}%), "
               f"limit {args.limit_pct:g}% ({int(limit)})")
    if len(changes) > limit:
        print(f"eco: FAIL {args.level} {summary}")
        return 1
    print(f"eco: pass {args.level} {summary}")
    return 0


def vt_twins(first, second):
    """Whether two masters differ in their threshold voltage alone"""
    pattern = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
    a = pattern.match(first)
    b = pattern.match(second)
    return bool(a and b and a.group(1) == b.group(1))


if __name__ == "__main__":
    sys.exit(main())
