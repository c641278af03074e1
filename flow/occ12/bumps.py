#!/usr/bin/env python3
# =============================================================================
# bumps.py : supply bump table of the twelve-tile top
# =============================================================================
"""Prints the [power] sources of a top's sign-off configuration.

Each rail has a bump every 50 um in x and y, VSS half a pitch from VDD in
both directions. The array of both rails is centered on the die, and as
many columns and rows are taken as keep every bump a quarter pitch inside
the die's edges, which gives the sixteen-tile die its 9 x 4 bumps a rail.
A bump feeds the M9 strap of its own net nearest its center, at one point.
The straps are read from the top's DEF.
"""

import argparse
import re

PITCH = 50.0


def read_def(path):
    """Die box and the M9 straps' centers and extents by net, in um."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    straps = {}
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S).group(1)
    for block in special.split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name:
            continue
        pattern = r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            if x2 != "*" and x2 != x1:
                continue
            top = y1 if y2 == "*" else y2
            straps.setdefault(name.group(1), []).append(
                (int(x1) / units, min(int(y1), int(top)) / units, max(int(y1), int(top)) / units))
    return die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    (x0, y0, x1, y1), straps = read_def(args.def_file)
    # Columns and rows: both rails span (count - 1) + 1/2 pitches
    def count(first, last):
        number = 1
        while (number + 0.5) * PITCH <= last - first:
            number += 1
        return number

    columns = count(x0 + PITCH / 4, x1 - PITCH / 4)
    rows = count(y0 + PITCH / 4, y1 - PITCH / 4)
    start_x = (x0 + x1) / 2 - (columns - 0.5) * PITCH / 2
    start_y = (y0 + y1) / 2 - (rows - 0.5) * PITCH / 2

    print(f"# {columns} x {rows} bumps a rail, written by flow/occ12/bumps.py from {args.def_file}")
    for net, offset in (("VDD", 0.0), ("VSS", PITCH / 2)):
        centers = sorted(strap[0] for strap in straps[net])
        points = []
        for row in range(rows):
            y = start_y + offset + row * PITCH
            for column in range(columns):
                x = start_x + offset + column * PITCH
                nearest = min(centers, key=lambda center: abs(center - x))
                points.append(f'["M9", {nearest:6.2f}, {y:6.2f}]')
        print(f"sources.{net} = [")
        for index in range(0, len(points), 3):
            print("  " + ", ".join(points[index:index + 3]) + ",")
        print("]")


if __name__ == "__main__":
    main()
