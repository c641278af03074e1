# =============================================================================
# source.py : design configurations of the patched copy
# =============================================================================

import json
import os
import sys

root, configs = sys.argv[1], sys.argv[2:]


def moved(path):
    return os.path.join(root, path)


# Sources, bench files and the reference model lie in the copy; the
# specification and the flow's settings stay those of the project.
for config in configs:
    path = os.path.join(root, config)
    with open(path) as handle:
        design = json.load(handle)
    design["files"] = [moved(file) for file in design["files"]]
    design["inc"] = [moved(folder) for folder in design["inc"]]
    design["bench"]["files"] = [moved(file) for file in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(folder) for folder in design["bench"]["inc"]]
    design["model"] = moved(design["model"])
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
