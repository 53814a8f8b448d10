#!/usr/bin/env python3
# Hand-off views of one revision
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("fre_top", "fre_slice")
CORNERS = ("ss", "tt", "ff")

SHARED_EXTRACTION = (
    "The ss, tt and ff SPEF files of a level are copies of one extraction, "
    "because the platform has a single set of extraction rules (rcx_patterns.rules).")


def required_views(revision):
    views = ["gds/fre_top.gds", "gds/fre_slice.gds", "lef/fre_slice.lef"]
    views += [f"lib/fre_slice_{corner}.lib" for corner in CORNERS]
    for level in LEVELS:
        views.append(f"netlist/{level}.v")
        views += [f"spef/{level}_{corner}.spef" for corner in CORNERS]
        views += [f"sdc/{level}.func.sdc", f"sdc/{level}.shift.sdc", f"sdc/{level}.sdc"]
        if revision == "eco":
            views.append(f"changes/{level}_round1.tsv")
    return views


def source_stage(source):
    """Level and stage folder of a build file, or the checkout folder of any other"""
    parts = os.path.normpath(source).split(os.sep)
    if "build" in parts:
        parts = parts[len(parts) - parts[::-1].index("build"):-1]
        return " ".join(part for part in parts if part != "reports")
    return os.path.dirname(os.path.normpath(source)) or "."


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return commit + (" with local changes" if dirty else "")


def collect(args, pairs):
    out = args.out
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)

    # copy each view
    rows = []
    for name, source in pairs:
        target = os.path.join(out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        stage = source_stage(source)
        rows.append((name, stage, source, file_sha256(target)))
        print(f"handoff: {args.revision} {name} from {stage}")

    # write the manifest
    with open(os.path.join(out, "MANIFEST"), "w") as stream:
        stream.write(f"# Lander-FRE hand-off, {args.revision} revision, clk period {args.period} ps\n")
        stream.write(f"# collected at commit {checkout_commit()}\n")
        stream.write(f"# {SHARED_EXTRACTION}\n")
        stream.write("# The SDC files source the sign-off installation's SDC procedures, which are not among these files.\n")
        stream.write("file\tstage\tsource\tsha256\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"handoff: {args.revision} {len(rows)} files and MANIFEST in {out}")


def read_manifest(path):
    rows = {}
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["file", "stage", "source", "sha256"]:
        raise ValueError("no header line")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"bad line: {line}")
        rows[fields[0]] = fields
    return rows


def clock_period(path):
    with open(path) as stream:
        match = re.search(r"create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)", stream.read())
    return float(match.group(1)) if match else None


def check(args):
    out = args.out
    failures = []
    print(f"handoff: checking {out}")
    try:
        rows = read_manifest(os.path.join(out, "MANIFEST"))
    except (OSError, ValueError) as error:
        print(f"handoff: FAIL {args.revision} MANIFEST cannot be read: {error}")
        return 1

    # every required view is listed
    for name in required_views(args.revision):
        if name not in rows:
            failures.append(f"{name} is not in the manifest")

    # every listed file is there, not empty, and as summed
    for name, (_, _, _, sha256) in rows.items():
        path = os.path.join(out, name)
        if not os.path.isfile(path):
            failures.append(f"{name} is listed but missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{name} is empty")
        elif file_sha256(path) != sha256:
            failures.append(f"{name} does not match its SHA-256")

    # the functional constraints are those of the revision
    for level in LEVELS:
        name = f"sdc/{level}.func.sdc"
        path = os.path.join(out, name)
        if name in rows and os.path.isfile(path):
            period = clock_period(path)
            if period is None or abs(period - args.period) > 0.005:
                failures.append(f"{name} sets a clk period of {period} ps, not {args.period:g} ps")

    for failure in failures:
        print(f"handoff: FAIL {args.revision} {failure}")
    if failures:
        return 1
    print(f"handoff: pass {args.revision} {len(rows)} files, every required view listed and summed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=("base", "eco"), required=True)
    parser.add_argument("--period", type=float, required=True, help="clk period of the revision in ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check-only", action="store_true", help="check an existing folder")
    parser.add_argument("views", nargs="*", help="NAME=SOURCE, NAME relative to the output folder")
    args = parser.parse_args()

    if not args.check_only:
        pairs = []
        for view in args.views:
            name, _, source = view.partition("=")
            if not name or not source:
                print(f"handoff: FAIL {args.revision} bad view {view}")
                return 1
            if not os.path.isfile(source):
                print(f"handoff: FAIL {args.revision} {name}: {source} is missing")
                return 1
            pairs.append((name, source))
        collect(args, pairs)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
