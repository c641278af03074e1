# =============================================================================
# rename_cells.py : netlist cells renamed in place
# =============================================================================

import re
import sys

path, pairs = sys.argv[1], sys.argv[2:]
text = open(path).read()

# Each cell is named once, as a plain or an escaped identifier
for pair in pairs:
    old, new = pair.split("=", 1)
    pattern = r"(^\s*\w+\s+)(\\%s |%s)(\s*\()" % (re.escape(old), re.escape(old))
    text, count = re.subn(pattern, lambda match: match.group(1) + "\\" + new + " " + match.group(3),
                          text, count=2, flags=re.M)
    if count != 1:
        sys.exit("%s: cell %s found %d times, not once" % (path, old, count))

open(path, "w").write(text)
