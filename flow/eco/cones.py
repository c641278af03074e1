# =============================================================================
# cones.py : next-state cones of changed registers as database edits
# =============================================================================

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict
from random import Random

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="netlist of the routed start database")
parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
parser.add_argument("--changed", required=True, help="result of the netlist comparison")
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--prefix", default="eco")
parser.add_argument("--tcl", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Pin directions, sequential cells, and buffers (one input, function equal
# to it) by cell name.
directions = {}
functions = {}
sequential = set()
buffers = set()

for path in args.lib:
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    pin_count = 0
    with opener(path, "rt") as lib:
        for line in lib:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions[cell] = {}
                functions[cell] = {}
                pin_count = 0
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                if match.group(1) == "input":
                    pin_count += 1
                continue
            if cell and re.match(r"\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", line):
                sequential.add(cell)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin and directions[cell].get(pin) == "output":
                functions[cell][pin] = match.group(1).strip()
                if functions[cell][pin] in directions[cell] and directions[cell][functions[cell][pin]] == "input":
                    buffers.add(cell)

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split()
            keyword = words[0]
            if keyword in ("module", "endmodule", "wire"):
                if keyword == "endmodule" and len(words) > 1:
                    statement = " ".join(words[1:])
                    words = words[1:]
                    keyword = words[0]
                else:
                    continue
            if keyword in ("input", "output"):
                match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                for name in match.group(5).split(","):
                    name = net_name(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if keyword == "input" else self.outputs).update(bits)
                continue
            if keyword == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                self.aliases[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                sys.exit("%s: statement not understood: %s" % (path, statement[:80]))
            master, name = match.group(1), net_name(match.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s*)|[^()]*)\)", match.group(3)):
                if net.strip():
                    pins[pin] = net_name(net)
            self.cells[name] = (master, pins)

        # Drivers and loads
        self.driver = {}
        self.loads = defaultdict(list)
        for name in self.inputs:
            self.driver[name] = ("", name)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                sys.exit("%s: cell %s of %s has no library" % (path, master, name))
            for pin, net in pins.items():
                if directions[master].get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in self.aliases.items():
            self.loads[source].append(("", target))

    def output_pins(self, name):
        master, pins = self.cells[name]
        return [pin for pin in pins if directions[master].get(pin) == "output"]

    def input_pins(self, name):
        master, pins = self.cells[name]
        return [pin for pin in pins if directions[master].get(pin) != "output"]


start = Netlist(args.start)
patched = Netlist(args.patched)

# -----------------------------------------------------------------------------
# Changed registers
# -----------------------------------------------------------------------------
# The comparison pairs registers by name and lists every point whose next
# state differs. A list that was cut short, or a point other than a
# register's data input, stops the ECO.
result = json.load(open(args.changed))
if not result.get("changed") or "points" not in result:
    sys.exit("the comparison found no difference")
if result.get("truncated", True):
    sys.exit("the comparison's list of differences was cut short")
changed = {}
for point in result["points"]:
    register, _, kind = point["patched"].rpartition(":")
    if kind != "data" or point["start"] != point["patched"]:
        sys.exit("a changed point is not a register's data input: %s" % point["patched"])
    changed[register] = True
for register in changed:
    if register not in patched.cells or register not in start.cells:
        sys.exit("register %s is not in both netlists" % register)
    if patched.cells[register][0] not in sequential:
        sys.exit("%s is not a register" % register)

# -----------------------------------------------------------------------------
# Signatures
# -----------------------------------------------------------------------------
# Every net of both netlists is simulated on the same random values of the
# registers and ports, in words of PATTERNS bits. Part of the words set
# most bits, or few, so that wide AND and OR terms toggle too. A patched
# net whose word equals a start net's is taken to be that net; the proof of
# the final netlist against the patched RTL confirms it.
PATTERNS = 4096
random = Random(1)
MASK = (1 << PATTERNS) - 1


def leaf_word():
    word = 0
    for chunk in range(8):
        draws = [random.getrandbits(512) for _ in range(4)]
        if chunk in (0, 1, 2, 3):
            bits = draws[0]
        elif chunk == 4:
            bits = draws[0] | draws[1]
        elif chunk == 5:
            bits = draws[0] | draws[1] | draws[2] | draws[3]
        elif chunk == 6:
            bits = draws[0] & draws[1]
        else:
            bits = draws[0] & draws[1] & draws[2] & draws[3]
        word |= bits << (512 * chunk)
    return word


compiled = {}


def evaluate(master, pin, values):
    key = (master, pin)
    if key not in compiled:
        text = functions[master].get(pin)
        if text is None:
            sys.exit("cell %s has no function on %s" % (master, pin))
        text = text.replace("!", "~").replace("*", "&").replace("+", "|")
        text = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", text)
        compiled[key] = compile(text, master, "eval")
    return eval(compiled[key], {"values": values}) & MASK


class Simulation:
    def __init__(self, netlist, leaves, name_of_leaf):
        self.netlist = netlist
        self.leaves = leaves
        self.name_of_leaf = name_of_leaf
        self.words = {}

    def word(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.words:
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is None:
                sys.exit("net %s has no driver" % top)
            cell, pin = driver
            if not cell or self.netlist.cells[cell][0] in sequential:
                leaf = self.name_of_leaf(top)
                if leaf not in self.leaves:
                    self.leaves[leaf] = leaf_word()
                self.words[top] = self.leaves[leaf]
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            missing = [pins[input_pin] for input_pin in self.netlist.input_pins(cell)
                       if pins[input_pin] not in self.words]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: self.words[pins[input_pin]] for input_pin in self.netlist.input_pins(cell)}
            for output in self.netlist.output_pins(cell):
                self.words[pins[output]] = evaluate(master, output, values)
            stack.pop()
        return self.words[net]


def start_leaf(net):
    cell, pin = start.driver[net]
    return (cell, pin) if cell else ("", net)


def patched_leaf(net):
    cell, pin = patched.driver[net]
    if not cell:
        if net not in start.inputs:
            sys.exit("port %s is not in the start netlist" % net)
        return ("", net)
    if cell not in start.cells or pin not in start.cells[cell][1]:
        sys.exit("register %s with pin %s is not in the start netlist" % (cell, pin))
    return (cell, pin)


leaves = {}
start_simulation = Simulation(start, leaves, start_leaf)
patched_simulation = Simulation(patched, leaves, patched_leaf)

# Start nets by word; of several, the one with the fewest loads
start_by_word = {}
for net in sorted(start.driver, key=lambda net: (len(start.loads.get(net, [])), net)):
    cell = start.driver[net][0]
    if cell and start.cells[cell][0] in sequential:
        continue
    start_by_word.setdefault(start_simulation.word(net), net)

# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------
# Each changed register's next-state cone in the patched netlist, back to
# registers and ports, in order from the leaves.
order = []
visited = set()


def visit(net):
    if net in visited:
        return
    visited.add(net)
    if net not in patched.driver:
        sys.exit("net %s of the patched netlist has no driver" % net)
    cell, _ = patched.driver[net]
    if not cell or patched.cells[cell][0] in sequential:
        return
    for pin in patched.input_pins(cell):
        visit(patched.cells[cell][1][pin])
    if cell not in order:
        order.append(cell)


for register in sorted(changed):
    visit(patched.cells[register][1]["D"])

# -----------------------------------------------------------------------------
# Copy
# -----------------------------------------------------------------------------
# net_map takes a patched net to the start database's net, or to a net that
# the ECO adds. A gate is copied only where one of its outputs has no equal
# in the start database.
net_map = {}
new_cells = []
new_nets = []


def matched(cell):
    pins = patched.cells[cell][1]
    return all(start_by_word.get(patched_simulation.word(pins[pin])) for pin in patched.output_pins(cell))


def add_cell(master, connections, outputs):
    name = "%s_cell_%d" % (args.prefix, len(new_cells) + 1)
    for pin in outputs:
        net = "%s_net_%d" % (args.prefix, len(new_nets) + 1)
        new_nets.append(net)
        connections[pin] = net
    new_cells.append((name, master, connections))
    return connections


def copy(net):
    if net in net_map:
        return net_map[net]
    cell, _ = patched.driver[net]
    if not cell or patched.cells[cell][0] in sequential:
        leaf = patched_leaf(net)
        net_map[net] = start.cells[leaf[0]][1][leaf[1]] if leaf[0] else leaf[1]
        return net_map[net]
    master, pins = patched.cells[cell]
    outputs = patched.output_pins(cell)
    if matched(cell):
        for pin in outputs:
            net_map[pins[pin]] = start_by_word[patched_simulation.word(pins[pin])]
        return net_map[net]
    connections = {pin: copy(pins[pin]) for pin in patched.input_pins(cell)}
    connections = add_cell(master, connections, outputs)
    for pin in outputs:
        net_map[pins[pin]] = connections[pin]
    return net_map[net]


def copy_cost(net, seen):
    if net in net_map or net in seen:
        return 0
    seen.add(net)
    cell, _ = patched.driver[net]
    if not cell or patched.cells[cell][0] in sequential or matched(cell):
        return 0
    pins = patched.cells[cell][1]
    return 1 + sum(copy_cost(pins[pin], seen) for pin in patched.input_pins(cell))


# -----------------------------------------------------------------------------
# Rectification at the registers
# -----------------------------------------------------------------------------
# Where a changed register's new next state is a two-input function of its
# old one and of one net of its new cone, only that net's cone is copied and
# one gate joins it to the old next state, which stays as it is. Truth
# tables are indexed by (old, net) as 00, 01, 10, 11.
JOINS = [
    ("0001", "AND2x2_ASAP7_75t_L"),
    ("0111", "OR2x2_ASAP7_75t_L"),
    ("0110", "XOR2x2_ASAP7_75t_L"),
    ("1001", "XNOR2x2_ASAP7_75t_L"),
    ("1110", "NAND2x1_ASAP7_75t_L"),
    ("1000", "NOR2x1_ASAP7_75t_L"),
]


def join_for(old_word, net_word, new_word):
    table = {}
    for old_value in (0, 1):
        for net_value in (0, 1):
            region = (old_word if old_value else ~old_word & MASK) & (net_word if net_value else ~net_word & MASK)
            if not region:
                continue
            values = new_word & region
            if values == 0:
                table[(old_value, net_value)] = "0"
            elif values == region:
                table[(old_value, net_value)] = "1"
            else:
                return None
    for truth, master in JOINS:
        if all(truth[2 * old_value + net_value] == value for (old_value, net_value), value in table.items()):
            return master
    return None


cone_of = {}


def cone_nets(net, nets):
    if net in nets:
        return
    nets.add(net)
    cell, _ = patched.driver[net]
    if not cell or patched.cells[cell][0] in sequential:
        return
    for pin in patched.input_pins(cell):
        cone_nets(patched.cells[cell][1][pin], nets)


TERMS = [
    (lambda x, y: x & y, "AND2x2_ASAP7_75t_L"),
    (lambda x, y: x | y, "OR2x2_ASAP7_75t_L"),
    (lambda x, y: x ^ y, "XOR2x2_ASAP7_75t_L"),
    (lambda x, y: ~(x ^ y) & MASK, "XNOR2x2_ASAP7_75t_L"),
    (lambda x, y: ~(x & y) & MASK, "NAND2x1_ASAP7_75t_L"),
    (lambda x, y: ~(x | y) & MASK, "NOR2x1_ASAP7_75t_L"),
]


# The join's second input is one net of the new cone, or a gate of two cheap
# nets of it (an empty pixel's term is the AND of its cover and of the wide
# AND of its depth bits, which no single net holds). Terms found for one
# register are tried first for the next.
terms_found = []
term_nets = {}


def term_net(term):
    if term[0] == "net":
        return copy(term[1])
    if term not in term_nets:
        _, x, y, master = term
        term_nets[term] = add_cell(master, {"A": copy(x), "B": copy(y)}, ["Y"])["Y"]
    return term_nets[term]


def term_word(term):
    if term[0] == "net":
        return patched_simulation.word(term[1])
    _, x, y, master = term
    function = [function for function, name in TERMS if name == master][0]
    return function(patched_simulation.word(x), patched_simulation.word(y))


def find_join(old_word, new_word, nets):
    for term in terms_found:
        master = join_for(old_word, term_word(term), new_word)
        if master:
            return 0, term, master
    costs = {net: copy_cost(net, set()) for net in nets}
    best = None
    for net in sorted(nets):
        master = join_for(old_word, patched_simulation.word(net), new_word)
        if master and (best is None or costs[net] < best[0]):
            best = (costs[net], ("net", net), master)
    cheap = sorted((cost, net) for net, cost in costs.items() if cost <= 6)
    for first in range(len(cheap)):
        for second in range(first + 1, len(cheap)):
            cost = cheap[first][0] + cheap[second][0] + 1
            if best and cost >= best[0]:
                continue
            x, y = cheap[first][1], cheap[second][1]
            x_word, y_word = patched_simulation.word(x), patched_simulation.word(y)
            for function, term_master in TERMS:
                master = join_for(old_word, function(x_word, y_word), new_word)
                if master:
                    best = (cost, ("gate", x, y, term_master), master)
                    break
    return best


moved = []
joined = 0
for register in sorted(changed):
    old = start.cells[register][1]["D"]
    new_d = patched.cells[register][1]["D"]
    old_word = start_simulation.word(old)
    new_word = patched_simulation.word(new_d)
    if new_word == old_word:
        sys.exit("the simulation does not tell the new next state of %s from the old" % register)
    nets = set()
    cone_nets(new_d, nets)
    nets.discard(new_d)
    best = find_join(old_word, new_word, nets)
    if best and best[0] + 1 < copy_cost(new_d, set()):
        if best[1] not in terms_found:
            terms_found.append(best[1])
        target = add_cell(best[2], {"A": old, "B": term_net(best[1])}, ["Y"])["Y"]
        joined += 1
    else:
        target = copy(new_d)
    moved.append((register, old, target))

# -----------------------------------------------------------------------------
# Sweep
# -----------------------------------------------------------------------------
# Gates of the start database that are left without loads are swept, back
# through their cones.
loads = {net: list(pins) for net, pins in start.loads.items()}


def loadless(cell):
    for pin in start.output_pins(cell):
        net = start.cells[cell][1][pin]
        if loads.get(net) or net in start.outputs:
            return False
    return True


unloaded_before = {cell for cell in start.cells
                   if start.cells[cell][0] not in sequential and loadless(cell)}
for name, master, connections in new_cells:
    for pin, net in connections.items():
        if directions[master].get(pin) != "output":
            loads.setdefault(net, []).append((name, pin))
for register, old, new in moved:
    loads[old].remove((register, "D"))
    loads.setdefault(new, []).append((register, "D"))

swept = []
pending = [start.driver[old][0] for _, old, _ in moved if start.driver.get(old, ("",))[0]]
while pending:
    cell = pending.pop()
    if cell in swept or cell in unloaded_before or start.cells[cell][0] in sequential:
        continue
    if not loadless(cell):
        continue
    swept.append(cell)
    for pin in start.input_pins(cell):
        net = start.cells[cell][1][pin]
        loads[net].remove((cell, pin))
        driver = start.driver.get(net, ("",))[0]
        if driver:
            pending.append(driver)

# -----------------------------------------------------------------------------
# Nets to route again
# -----------------------------------------------------------------------------
swept_nets = set()
for cell in swept:
    for pin in start.output_pins(cell):
        swept_nets.add(start.cells[cell][1][pin])
touched = set()
for name, master, connections in new_cells:
    touched.update(net for net in connections.values() if net not in new_nets)
for register, old, new in moved:
    touched.update([old, new])
for cell in swept:
    touched.update(start.cells[cell][1][pin] for pin in start.input_pins(cell))
touched -= swept_nets
touched -= set(new_nets)

# -----------------------------------------------------------------------------
# Database edits
# -----------------------------------------------------------------------------
# Nets of the start database are found by a pin on them, since the
# database escapes the names that the netlist writes.
def pin_ref(net):
    if net in new_nets:
        return "[$block findNet {%s}]" % net
    if net in start.inputs or net in start.outputs:
        return "[eco_port_net {%s}]" % net
    cell, pin = start.driver[net]
    return "[eco_pin_net {%s} %s]" % (cell, pin)


with open(args.tcl, "w") as tcl:
    tcl.write("# Generated by flow/eco/cones.py from %s and %s\n\n" % (args.start, args.patched))
    tcl.write("set eco_changed_registers {%s}\n\n" % " ".join("{%s}" % register for register in sorted(changed)))
    tcl.write("proc eco_edits {} {\n")
    tcl.write("  global block eco_nets_reroute\n")
    tcl.write("  set eco_nets_reroute {}\n")
    for net in sorted(touched):
        tcl.write("  lappend eco_nets_reroute %s\n" % pin_ref(net))
    for net in new_nets:
        tcl.write("  odb::dbNet_create $block {%s}\n" % net)
    for name, master, connections in new_cells:
        tcl.write("  eco_add_cell {%s} %s\n" % (name, master))
        for pin, net in sorted(connections.items()):
            tcl.write("  eco_connect {%s} %s %s\n" % (name, pin, pin_ref(net)))
    for register, old, new in moved:
        tcl.write("  eco_connect {%s} D %s\n" % (register, pin_ref(new)))
    for cell in swept:
        tcl.write("  eco_remove_cell {%s}\n" % cell)
    tcl.write("}\n")

with open(args.report, "w") as out:
    out.write("changed registers  %d\n" % len(changed))
    out.write("cone gates         %d\n" % len(order))
    out.write("registers joined   %d\n" % joined)
    out.write("cells added        %d\n" % len(new_cells))
    out.write("registers moved    %d\n" % len(moved))
    out.write("cells swept        %d\n" % len(swept))
    out.write("nets added         %d\n" % len(new_nets))
    out.write("nets touched       %d\n" % len(touched))
    out.write("\n")
    for register in sorted(changed):
        out.write("changed  %s\n" % register)
    for name, master, _ in new_cells:
        out.write("added    %s %s\n" % (name, master))
    for cell in swept:
        out.write("swept    %s %s\n" % (cell, start.cells[cell][0]))
print(open(args.report).read().split("\n\n")[0])
