#!/usr/bin/env python3
# =============================================================================
# ir_split.py : static drop of each level against its share
# =============================================================================

import argparse
import glob
import hashlib
import json
import os
import re
import sys

LEVELS = (("top", "occ", 2.0), ("tile", "occ_tile", 1.0))
RAILS = ("VDD", "VSS")
TOTAL = 3.0


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"([A-Za-z0-9_]+)\s", line)
            if match:
                keys.add(match.group(1))
    return keys


def drops(path, name):
    """Drop per rail in percent from a sign-off report that ran its ir check."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        return None
    if report.get("name") != name:
        return None
    ir = report.get("checks", {}).get("ir", {})
    if ir.get("status") not in ("pass", "fail"):
        return None
    found = {}
    for item in ir.get("items", []):
        match = re.match(r"([0-9.]+) %", item.get("text", ""))
        rail = item.get("name", "").removeprefix("drop/")
        if match and rail in RAILS:
            found[rail] = float(match.group(1))
    return found


def same_layout(path, name, flow_dir):
    """Whether the report judged the layout that the flow holds now."""
    with open(path) as handle:
        inputs = json.load(handle).get("inputs", {})
    # A report with a frozen table also names its start DEF, so only this
    # build's DEF counts
    current = os.path.join(flow_dir, name, "final.def")
    judged = [digest for file, digest in inputs.items()
              if os.path.abspath(file) == os.path.abspath(current)]
    if not judged or not os.path.exists(current):
        return f"the report's layout cannot be compared with {current}"
    with open(current, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if digest in judged:
        return f"the report judged {current}"
    return f"the report judged another layout than {current}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/signoff*")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--flow-dir", default="build/flow")
    parser.add_argument("--top-name", default="occ")
    parser.add_argument("--tile-name", default="occ_tile")
    parser.add_argument("--key-prefix", default="")
    args = parser.parse_args()

    open_items = pending_keys(args.pending)
    failures = 0

    def result(ok, key, detail):
        nonlocal failures
        if ok:
            state = "PASS"
        elif key in open_items:
            state = "OPEN"
        else:
            state = "FAIL"
            failures += 1
        print(f"{state}  {key:<22} {detail}")

    paths = glob.glob(os.path.join(args.reports, "report.json"))
    paths += glob.glob(os.path.join(args.reports, "*", "report.json"))
    paths.sort(key=os.path.getmtime, reverse=True)

    # The newest report of each level whose ir check ran
    measured = {}
    names = {"top": args.top_name, "tile": args.tile_name}
    for level, folder, share in LEVELS:
        key = f"{args.key_prefix}ir_split_{level}"
        name = names[level]
        for path in paths:
            found = drops(path, name)
            if found is None:
                continue
            if set(found) != set(RAILS):
                result(False, key, f"{path} gives no drop for {sorted(set(RAILS) - set(found))}")
                break
            measured[level] = found
            print(f"NOTE  {key:<22} {same_layout(path, folder, args.flow_dir)}")
            worst = max(found, key=found.get)
            result(found[worst] <= share, key,
                   f"{found[worst]:.2f}% on {worst} ({', '.join(f'{rail} {found[rail]:.2f}%' for rail in RAILS)}), "
                   f"limit {share}%, from {path}")
            break
        else:
            result(False, key, f"no sign-off report of {name} with an ir check under {args.reports}")

    # The drops of the two levels add on each rail
    if len(measured) == len(LEVELS):
        sums = {rail: measured["top"][rail] + measured["tile"][rail] for rail in RAILS}
        worst = max(sums, key=sums.get)
        result(sums[worst] <= TOTAL, f"{args.key_prefix}ir_split_total",
               f"{sums[worst]:.2f}% on {worst}, top and tile added, limit {TOTAL}%")
    else:
        result(False, f"{args.key_prefix}ir_split_total", "a level's drop is missing")

    if failures:
        print(f"IR SPLIT FAIL: {failures} missed")
        return 1
    print("IR SPLIT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
