# =============================================================================
# drop_ports.py : netlist copy with some output ports made internal
# =============================================================================

import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

# Module header
header_end = text.index(");")
header, body = text[:header_end], text[header_end:]
for port in ports:
    header, count = re.subn(r"\s*\b%s\b,?" % re.escape(port), "", header, count=1)
    if count != 1:
        sys.exit("%s: port %s not in the module header" % (source, port))
header = re.sub(r",\s*$", "", header)

# Declarations: the port stays as a wire of the same width
for port in ports:
    body, count = re.subn(r"^(\s*)output(\s[^;]*\b%s;)" % re.escape(port), r"\1wire\2",
                          body, count=1, flags=re.M)
    if count != 1:
        sys.exit("%s: output %s not declared" % (source, port))

open(target, "w").write(header + body)
