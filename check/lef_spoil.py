#!/usr/bin/env python3
# =============================================================================
# lef_spoil.py : abstract copy with a pin moved or a supply shape dropped
# =============================================================================

import argparse
import sys
from decimal import Decimal

import lef_compare


def shifted(line, dx, dy):
    tokens = line.split(";")[0].split()
    moved = [str(Decimal(text) + (dy if index % 2 else dx)) for index, text in enumerate(tokens[1:])]
    indent = line[:len(line) - len(line.lstrip())]
    return f"{indent}{' '.join([tokens[0], *moved])} ;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="occ")
    parser.add_argument("--spoil", choices=("move", "drop"), required=True)
    parser.add_argument("--pin", help="default: the first signal pin to move, the first supply pin to drop from")
    parser.add_argument("--offset", type=Decimal, default=Decimal("0.144"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        abstract = lef_compare.parse(args.lef, args.macro)
    except (OSError, ValueError) as error:
        sys.exit(f"{args.lef}: {error}")
    supply = args.spoil == "drop"
    pins = [name for name, pin in abstract["pins"].items() if (pin["USE"] in lef_compare.SUPPLY_USES) == supply]
    name = args.pin or (pins[0] if pins else None)
    if name not in pins or not abstract["pins"][name]["shapes"]:
        sys.exit(f"no {'supply' if supply else 'signal'} pin {name} with shapes in {args.macro}")

    # Along the edge that the pin sits on
    height = Decimal(abstract["SIZE"].split()[-1])
    ys = [Decimal(value) for shape in abstract["pins"][name]["shapes"] for value in shape.split()[3::2]]
    on_bottom_or_top = min(ys) <= 0 or max(ys) >= height
    dx, dy = (args.offset, Decimal(0)) if on_bottom_or_top else (Decimal(0), args.offset)

    # Edited line by line, since the flow writes one statement a line
    with open(args.lef) as handle:
        lines = handle.readlines()
    macro, inside, edited = None, False, 0
    for index, line in enumerate(lines):
        tokens = line.split()
        if tokens[:1] == ["MACRO"]:
            macro = tokens[1]
        elif tokens == ["PIN", name] and macro == args.macro:
            inside = True
        elif tokens == ["END", name]:
            inside = False
        elif inside and tokens[:1] in (["RECT"], ["POLYGON"]) and ";" in line:
            if supply:
                lines[index] = ""
                edited = 1
                break
            lines[index] = shifted(line, dx, dy)
            edited += 1
    if not edited:
        sys.exit(f"pin {name} left as it was")

    with open(args.output, "w") as handle:
        handle.writelines(lines)
    if supply:
        print(f"one shape of {name} dropped")
    else:
        print(f"{name} moved {args.offset} um along {'x' if dx else 'y'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
