#!/usr/bin/env python3
# =============================================================================
# scan_spoil.py : netlist copy with two chains crossed
# =============================================================================

import argparse
import re
import sys

import scan_chains


def si_span(text, name):
    escaped = "\\" + name if re.search(r"[^A-Za-z0-9_]", name) else name
    start = text.find(" " + escaped + " ")
    if start < 0:
        sys.exit(f"instance {name} not found")
    end = text.index(";", start)
    match = re.compile(r"\.SI\(([^)]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"instance {name} has no SI pin")
    return match.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The hundredth flops of chains 0 and 1 take each other's scan input
    level = scan_chains.Level(scan_chains.parse(args.netlist)[args.top], {})
    first = level.trace(0)[0][99][0]
    second = level.trace(1)[0][99][0]

    with open(args.netlist) as handle:
        text = handle.read()
    spans = sorted([si_span(text, first), si_span(text, second)])
    (a0, a1), (b0, b1) = spans
    text = text[:a0] + text[b0:b1] + text[a1:b0] + text[a0:a1] + text[b1:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan inputs of {first} and {second} swapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
