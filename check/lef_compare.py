#!/usr/bin/env python3
# =============================================================================
# lef_compare.py : drop-in match of two abstracts of one macro
# =============================================================================

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SUPPLY_USES = ("POWER", "GROUND")
BARE = ("UNITS", "MACRO", "PIN", "PORT", "OBS", "END")
FIELDS = {"macro": ("SIZE", "ORIGIN", "FOREIGN", "CLASS", "SYMMETRY"), "pin": ("DIRECTION", "USE", "SHAPE")}
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
SHOWN = 3


def statements(path):
    pending = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split("#", 1)[0].replace(";", " ; ").split()
            if not pending and tokens and tokens[0] in BARE:
                yield number, [token for token in tokens if token != ";"]
                continue
            for token in tokens:
                if token != ";":
                    pending.append(token)
                elif pending:
                    yield number, pending
                    pending = []
    if pending:
        raise ValueError(f"{' '.join(pending[:4])} has no ';'")


def parse(path, macro):
    abstract = {"SIZE": None, "ORIGIN": "0 0", "FOREIGN": "none", "CLASS": None, "SYMMETRY": "none",
                "pins": {}, "obs": set()}
    grid, state, layer, line = None, None, None, 0

    def microns(text):
        if grid is None:
            raise ValueError("no UNITS DATABASE MICRONS ahead of the macro")
        try:
            return Decimal(round(Decimal(text) * grid)) / grid
        except (InvalidOperation, ValueError, OverflowError):
            raise ValueError(f"'{text}' is not a number") from None

    def shape(tokens):
        if layer is None:
            raise ValueError(f"{tokens[0]} before any LAYER")
        values = [microns(text) for text in tokens[1:]]
        if len(values) % 2 or len(values) < 4 or (tokens[0] == "RECT" and len(values) != 4):
            raise ValueError(f"{' '.join(tokens)} not understood")
        if tokens[0] == "RECT":
            values = [min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])]
        return " ".join([layer, tokens[0]] + [str(value) for value in values])

    try:
        for line, tokens in statements(path):
            keyword = tokens[0]
            if state is None:
                if tokens[:2] == ["DATABASE", "MICRONS"] and len(tokens) == 3 and tokens[2].isdigit():
                    grid = int(tokens[2])
                state = "macro" if tokens == ["MACRO", macro] else None

            # Macro and pin fields
            elif keyword in FIELDS.get(state, ()) and len(tokens) > 1:
                values = sorted(tokens[1:]) if keyword == "SYMMETRY" else tokens[1:]
                (abstract if state == "macro" else pin)[keyword] = " ".join(
                    str(microns(text)) if NUMBER.fullmatch(text) else text for text in values)
            elif state == "macro" and keyword == "PIN" and len(tokens) == 2:
                if tokens[1] in abstract["pins"]:
                    raise ValueError(f"pin {tokens[1]} given twice")
                name, state = tokens[1], "pin"
                pin = abstract["pins"][name] = {"DIRECTION": None, "USE": "SIGNAL", "SHAPE": None, "shapes": set()}

            # Port and obstruction geometry
            elif state == "macro" and tokens == ["OBS"] or state == "pin" and tokens == ["PORT"]:
                state, layer = "obs" if state == "macro" else "port", None
            elif state in ("port", "obs") and keyword == "LAYER" and len(tokens) > 1:
                layer = " ".join(tokens[1:])
            elif state in ("port", "obs") and keyword in ("RECT", "POLYGON"):
                (pin["shapes"] if state == "port" else abstract["obs"]).add(shape(tokens))

            # Block ends
            elif state in ("port", "obs") and tokens == ["END"]:
                state = "pin" if state == "port" else "macro"
            elif state == "pin" and tokens == ["END", name]:
                state = "macro"
            elif state == "macro" and tokens == ["END", macro]:
                if not (abstract["SIZE"] and abstract["CLASS"]):
                    raise ValueError(f"macro {macro} has no SIZE or no CLASS")
                return abstract
            else:
                raise ValueError(f"{' '.join(tokens)} not understood in {state.upper()}")
    except ValueError as error:
        raise ValueError(f"line {line}: {error}") from None

    raise ValueError(f"macro {macro} {'not found' if state is None else 'has no END'}")


def listed(items, joiner=", "):
    items = sorted(items)
    return joiner.join(items[:SHOWN] + [f"{len(items) - SHOWN} more"] * (len(items) > SHOWN))


def shape_difference(reference, candidate):
    parts = [f"{len(shapes)} only in {side} ({listed(shapes)})"
             for side, shapes in (("reference", reference - candidate), ("candidate", candidate - reference))]
    return ", ".join(part for part in parts if not part.startswith("0 "))


def pin_difference(reference, candidate, supply):
    kind = "supply pins" if supply else "signal pins"
    chosen = [{name: pin for name, pin in side["pins"].items() if (pin["USE"] in SUPPLY_USES) == supply}
              for side in (reference, candidate)]
    if not chosen[0]:
        return False, f"no {kind} in the reference"
    changed = []
    for name in sorted(chosen[0].keys() & chosen[1].keys()):
        old, new = chosen[0][name], chosen[1][name]
        fields = [f"{field} {old[field]} to {new[field]}" for field in FIELDS["pin"] if old[field] != new[field]]
        fields.append(shape_difference(old["shapes"], new["shapes"]))
        if any(fields):
            changed.append(f"{name}: {'; '.join(filter(None, fields))}")
    missing = chosen[0].keys() - chosen[1].keys()
    extra = chosen[1].keys() - chosen[0].keys()
    if not (missing or extra or changed):
        return True, f"{len(chosen[0])} {kind}, {sum(len(pin['shapes']) for pin in chosen[0].values())} shapes alike"
    parts = [f"{len(missing)} missing ({listed(missing)})", f"{len(extra)} extra ({listed(extra)})",
             f"{len(changed)} changed ({listed(changed, ' | ')})"]
    return False, f"of {len(chosen[0])} {kind}: " + ", ".join(part for part in parts if not part.startswith("0 "))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", default="occ")
    args = parser.parse_args()

    failures = 0

    def result(ok, item, detail):
        nonlocal failures
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {item:<12} {detail}")

    def same(item, old, new):
        result(old == new, item, old if old == new else f"{old} in the reference, {new} in the candidate")

    abstracts = []
    for role, path in (("reference", args.reference), ("candidate", args.candidate)):
        try:
            abstracts.append(parse(path, args.macro))
        except (OSError, ValueError) as error:
            result(False, role, f"{path}: {error}")
    if failures:
        print("LEF COMPARE FAIL")
        return 1
    reference, candidate = abstracts

    # Outline, pins and obstructions
    same("size", reference["SIZE"], candidate["SIZE"])
    for item, supply in (("pins", False), ("supply_pins", True)):
        ok, detail = pin_difference(reference, candidate, supply)
        result(ok, item, detail)
    shapes = reference["obs"]
    difference = shape_difference(shapes, candidate["obs"])
    result(bool(shapes) and not difference, "obstructions",
           difference or (f"{len(shapes)} shapes alike" if shapes else "no OBS shapes in either abstract"))

    # Placement origin and class
    same("origin", *[f"ORIGIN {side['ORIGIN']}, FOREIGN {side['FOREIGN']}" for side in abstracts])
    same("class", *[f"CLASS {side['CLASS']}, SYMMETRY {side['SYMMETRY']}" for side in abstracts])

    print("LEF COMPARE FAIL" if failures else "LEF COMPARE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
