# =============================================================================
# ref_copy.py : renamed copy of a release's RTL for lockstep
# =============================================================================

import json
import os
import re
import sys

config, target, prefix = sys.argv[1], sys.argv[2], sys.argv[3]
files = json.load(open(config))["files"]

# Declared names
texts = [open(path).read() for path in files]
declared = set()
for text in texts:
    declared.update(re.findall(r"^\s*(?:module|package|interface)\s+(\w+)", text, flags=re.M))
if not declared:
    sys.exit("%s: no module or package in its files" % config)

# Every declaration and use of those names takes the prefix. Cells of the
# kit that the RTL instantiates keep their names.
pattern = re.compile(r"\b(%s)\b" % "|".join(sorted(declared, key=len, reverse=True)))
os.makedirs(target, exist_ok=True)
for path, text in zip(files, texts):
    copy = os.path.join(target, prefix + os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(pattern.sub(lambda match: prefix + match.group(1), text))
    print(copy)
