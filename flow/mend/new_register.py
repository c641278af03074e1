# =============================================================================
# new_register.py : new registers added to a netlist for comparison
# =============================================================================

import re
import sys

frozen_path, patched_path, names = sys.argv[1], sys.argv[2], sys.argv[3:]
frozen = open(frozen_path).read()
patched = open(patched_path).read()

# Each register's cell and clock net as the patched netlist has them
instances = []
for name in names:
    pattern = r"(\w+)\s+\\%s\s+\(\s*\.QN\((\w+)\),\s*\.CLK\((\w+)\),\s*\.D\((\w+)\)\s*\);" % re.escape(name)
    match = re.search(pattern, patched)
    if not match:
        sys.exit("%s: no register %s with pins QN, CLK and D in that order" % (patched_path, name))
    if re.search(r"\\%s\s" % re.escape(name), frozen):
        sys.exit("%s: register %s is already there" % (frozen_path, name))
    cell, clock = match.group(1), match.group(3)
    output = "new_register_%d" % len(instances)
    instances.append("  wire %s;\n  %s \\%s  (\n    .QN(%s),\n    .CLK(%s),\n    .D(1'b0)\n  );\n"
                     % (output, cell, name, output, clock))

# The module ends at the last endmodule
end = frozen.rfind("endmodule")
if end < 0:
    sys.exit("%s: no endmodule" % frozen_path)
sys.stdout.write(frozen[:end] + "".join(instances) + frozen[end:])
