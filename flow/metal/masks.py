# =============================================================================
# masks.py : GDS layers of a change compared with its start
# =============================================================================

# Compares two GDS files cell by cell and layer by layer: the shapes of each
# cell by XOR and its texts and instances as sets. An instance that only
# one side holds marks every layer under it as changed. Writes one row per
# layer and datatype, and exits 1 where a layer outside --allowed differs.

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--lyp", required=True, help="layer properties, for the layers' names")
parser.add_argument("--allowed", required=True, help="masks that may change, comma separated")
parser.add_argument("--csv", required=True)
args = parser.parse_args()

# -----------------------------------------------------------------------------
# Layer names
# -----------------------------------------------------------------------------
names = {}
with open(args.lyp) as lyp:
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\w+)\s*</name>", lyp.read()):
        names[(int(match.group(1)), int(match.group(2)))] = (match.group(3), match.group(4))

before = db.Layout()
before.read(args.before)
after = db.Layout()
after.read(args.after)
if before.top_cell().name != after.top_cell().name:
    sys.exit("top cells differ: %s and %s" % (before.top_cell().name, after.top_cell().name))


def layers(layout):
    return {(info.layer, info.datatype): index
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


before_layers = layers(before)
after_layers = layers(after)
keys = sorted(set(before_layers) | set(after_layers))
area = {key: 0.0 for key in keys}
count = {key: 0 for key in keys}


def cell_map(layout):
    return {layout.cell(index).name: layout.cell(index) for index in range(layout.cells())}


def under(cell, layout, layer_map):
    """Layers that a cell holds, itself or below it."""
    return [key for key, index in layer_map.items() if not cell.bbox_per_layer(index).empty()]


def instances(cell):
    return sorted("%s %s" % (instance.cell.name, instance.dcplx_trans)
                  for instance in cell.each_inst())


before_cells = cell_map(before)
after_cells = cell_map(after)

# -----------------------------------------------------------------------------
# Cell by cell
# -----------------------------------------------------------------------------
for name in sorted(set(before_cells) | set(after_cells)):
    old = before_cells.get(name)
    new = after_cells.get(name)
    for key in keys:
        old_shapes = db.Region(old.shapes(before_layers[key])) if old and key in before_layers else db.Region()
        new_shapes = db.Region(new.shapes(after_layers[key])) if new and key in after_layers else db.Region()
        difference = old_shapes ^ new_shapes
        if not difference.is_empty():
            count[key] += difference.count()
            area[key] += difference.area() * before.dbu * before.dbu
        old_texts = sorted(str(text) for text in db.Texts(old.shapes(before_layers[key]))) \
            if old and key in before_layers else []
        new_texts = sorted(str(text) for text in db.Texts(new.shapes(after_layers[key]))) \
            if new and key in after_layers else []
        if old_texts != new_texts:
            count[key] += len(set(old_texts) ^ set(new_texts))
    old_instances = set(instances(old)) if old else set()
    new_instances = set(instances(new)) if new else set()
    for entry in old_instances ^ new_instances:
        child = entry.split()[0]
        side = (after, after_cells, after_layers) if entry in new_instances else (before, before_cells, before_layers)
        for key in under(side[1][child], side[0], side[2]):
            count[key] += 1

# -----------------------------------------------------------------------------
# Mask list
# -----------------------------------------------------------------------------
allowed = set(args.allowed.split(","))
outside = []
with open(args.csv, "w") as table:
    table.write("layer,datatype,name,purpose,shapes_changed,area_um2,state\n")
    for key in keys:
        name, purpose = names.get(key, ("%d/%d" % key, "other"))
        state = "changed" if count[key] else "same"
        table.write("%d,%d,%s,%s,%d,%.4f,%s\n" % (key[0], key[1], name, purpose, count[key], area[key], state))
        if count[key]:
            print("changed  %-4s %-8s %5d/%-3d %6d shapes  %.4f um2" % (name, purpose, key[0], key[1],
                                                                       count[key], area[key]))
            if name not in allowed:
                outside.append("%s %s" % (name, purpose))

masks = sorted({names.get(key, ("%d/%d" % key,))[0] for key in keys if count[key]})
print("masks changed: %s" % (" ".join(masks) if masks else "none"))
if outside:
    print("MASKS FAIL: changed outside %s: %s" % (args.allowed, ", ".join(outside)))
    sys.exit(1)
print("MASKS PASS: %d layers compared, changes only on %s" % (len(keys), args.allowed))
