#!/usr/bin/env python3
"""Check that the top's constraints carry the output slew limits of the
integration notes (Port timing): at most 80 ps on every output and at most
50 ps on every port of the lookup interface (out_*).

usage: check_output_slews.py MODE_SDC...

Each mode file is read with the files that it sources from its own folder.
A mode passes when a set_max_transition of at most 80 covers [all_outputs]
and one of at most 50 covers a get_ports pattern that matches out_valid,
out_ready and out_data[0]. A line that starts with set_max_transition and
can't be read fails the check.
"""
import fnmatch
import os
import re
import sys

OUTPUT_LIMIT = 80.0
LOOKUP_LIMIT = 50.0
LOOKUP_PORTS = ["out_valid", "out_ready", "out_data[0]"]
SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
LIMIT = re.compile(r"^\s*set_max_transition\s+([0-9.]+)\s+\[(all_outputs|get_ports\s+(.+))\]\s*$")


def commands(path, seen):
    if path in seen:
        raise ValueError(f"{path} is sourced twice")
    seen.add(path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
            match = SOURCE.match(line)
            if match:
                yield from commands(os.path.join(os.path.dirname(path), match.group(1)), seen)
            elif line.strip().startswith("set_max_transition"):
                yield path, number, line.strip()


def patterns(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    return text.split()


def check(mode):
    output_limit = None
    lookup_limit = None
    for path, number, line in commands(mode, set()):
        match = LIMIT.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: can't read: {line}")
        value = float(match.group(1))
        if match.group(2) == "all_outputs":
            output_limit = value if output_limit is None else min(output_limit, value)
        else:
            names = patterns(match.group(3))
            if all(any(fnmatch.fnmatchcase(port, name) for name in names) for port in LOOKUP_PORTS):
                lookup_limit = value if lookup_limit is None else min(lookup_limit, value)
    faults = []
    if output_limit is None or output_limit > OUTPUT_LIMIT:
        faults.append(f"all outputs limited to {output_limit} ps, not {OUTPUT_LIMIT:g} ps or less")
    if lookup_limit is None or lookup_limit > LOOKUP_LIMIT:
        faults.append(f"out_* limited to {lookup_limit} ps, not {LOOKUP_LIMIT:g} ps or less")
    return output_limit, lookup_limit, faults


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    failed = 0
    for mode in sys.argv[1:]:
        try:
            output_limit, lookup_limit, faults = check(mode)
        except (OSError, ValueError) as error:
            print(f"slews: FAIL {mode}: {error}")
            failed += 1
            continue
        if faults:
            print(f"slews: FAIL {mode}: {'; '.join(faults)}")
            failed += 1
        else:
            print(f"slews: pass {mode}: outputs {output_limit:g} ps, out_* {lookup_limit:g} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
