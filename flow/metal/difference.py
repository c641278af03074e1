# =============================================================================
# difference.py : logic difference of a change and its spare map
# =============================================================================

import argparse
import csv
import gzip
import json
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--changed", required=True, help="result of the netlist comparison")
parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
parser.add_argument("--start", required=True, help="netlist of the routed start")
parser.add_argument("--map", required=True, help="spare map")
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--new", action="append", default=[], metavar="REGISTER=SPARE",
                    help="a register that the patched RTL adds, taken by a spare flop")
args = parser.parse_args()

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
directions = {}
sequential = set()
for path in args.lib:
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    with opener(path, "rt") as lib:
        for line in lib:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                directions[cell] = {}
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                continue
            if cell and re.match(r"\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", line):
                sequential.add(cell)


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
def bare(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master not in directions:
            continue
        pins = {pin: bare(net) for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s*)|[^()]*)\)", body)
                if net.strip()}
        cells[bare(name)] = (master, pins)
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                drivers[net] = (name, pin)
            elif directions[master].get(pin) == "input":
                loads[net].append((name, pin))
    return cells, drivers, loads


def cone(netlist, register):
    """Gates of a register's next state, back to registers and ports."""
    cells, drivers, _ = netlist
    master, pins = cells[register]
    lines = []
    seen = set()
    todo = [pins["D"]]
    while todo:
        net = todo.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name, pin = drivers[net]
        gate_master, gate_pins = cells[name]
        if gate_master in sequential:
            continue
        inputs = {p: n for p, n in gate_pins.items() if directions[gate_master].get(p) == "input"}
        lines.append("    %-34s %-22s %s -> %s" % (name, gate_master,
                     " ".join("%s=%s" % (p, n) for p, n in sorted(inputs.items())), net))
        todo.extend(inputs.values())
    return sorted(lines)


def reached(netlist, start_pins):
    """Registers whose data input a set of input pins reaches, forwards."""
    cells, drivers, loads = netlist
    found = set()
    todo = list(start_pins)
    seen = set()
    while todo:
        name, pin = todo.pop()
        if (name, pin) in seen:
            continue
        seen.add((name, pin))
        master, pins = cells[name]
        if master in sequential:
            if pin == "D":
                found.add(name)
            continue
        for out_pin, net in pins.items():
            if directions[master].get(out_pin) == "output":
                todo.extend(loads[net])
    return found


# -----------------------------------------------------------------------------
# Changed registers
# -----------------------------------------------------------------------------
result = json.load(open(args.changed))
if not result.get("changed") or not result.get("points"):
    sys.exit("the comparison found no difference")
if result.get("truncated"):
    sys.exit("the comparison's list of differences is cut short")
changed = set()
for difference in result["points"]:
    point = difference["start"]
    if not point.endswith(":data"):
        sys.exit("difference at %s, which is no register's next state" % point)
    changed.add(point[: -len(":data")])

start = read_netlist(args.start)
patched = read_netlist(args.patched)
new = dict(item.split("=", 1) for item in args.new)
for register in sorted(changed):
    print("changed  %s" % register)
    print("  start netlist")
    if register in new:
        print("    none: a new register on spare flop %s" % new[register])
    elif register in start[0]:
        print("\n".join(cone(start, register)))
    else:
        sys.exit("changed register %s is neither in the start netlist nor a new one" % register)
    print("  patched synthesis")
    print("\n".join(cone(patched, register)))
print()

# -----------------------------------------------------------------------------
# Spare map against the difference
# -----------------------------------------------------------------------------
# Cut pins are the map's pins on start cells that are not spares
rows = list(csv.DictReader(open(args.map)))
cells = start[0]
cut = []
nets = set()
used = set()
for row in rows:
    name = row["instance"]
    if name not in cells:
        sys.exit("map: no cell %s in the start netlist" % name)
    if cells[name][0] != row["cell"]:
        sys.exit("map: %s is %s, not %s" % (name, cells[name][0], row["cell"]))
    start_net = cells[name][1].get(row["pin"], "")
    if start_net != row["start_net"]:
        sys.exit("map: %s/%s is on '%s', not '%s'" % (name, row["pin"], start_net, row["start_net"]))
    nets.add(row["net"])
    if row["start_net"]:
        nets.add(row["start_net"])
    if name.startswith("spare_"):
        used.add(name)
    elif row["net"] != row["start_net"]:
        cut.append((name, row["pin"]))

targets = reached(start, cut)
for register, spare in new.items():
    if not any(row["instance"] == spare and row["pin"] == "D" for row in rows):
        sys.exit("map: the new register %s has no data pin on spare %s" % (register, spare))
    targets.add(register)
print("spares used       %d  %s" % (len(used), " ".join(sorted(used))))
print("pins cut          %d  %s" % (len(cut), " ".join("%s/%s" % pin for pin in cut)))
print("registers reached %d  %s" % (len(targets), " ".join(sorted(targets))))
print("registers changed %d  %s" % (len(changed), " ".join(sorted(changed))))
print("nets changed      %d  %s" % (len(nets), " ".join(sorted(nets))))
if targets != changed:
    sys.exit("the map's cut pins reach %s, the comparison changed %s" % (sorted(targets), sorted(changed)))
