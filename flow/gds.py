# =============================================================================
# gds.py : final GDS from the DEF and the cells' layouts
# =============================================================================

import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN_NAME"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_FILE"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() \
    + os.environ["ADDITIONAL_LEFS"].split() + os.environ["MACRO_LEF_FILES"].split()

# The DEF reader takes a relative LEF path from the DEF's folder. A tile LEF
# it cannot find becomes an empty macro of no size, and the mirrored row of
# tiles then lands one tile height too low, so every path is made absolute.
lef_files = [os.path.abspath(path) for path in lef_files]
cell_gds_files = os.environ["CELL_GDS_FILES"].split()
macro_gds_files = os.environ["MACRO_GDS_FILES"].split()


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


# -----------------------------------------------------------------------------
# DEF with the platform's layer map
# -----------------------------------------------------------------------------
# The LEF paths are given in full: the technology file's own paths count from
# the DEF's folder, and a DEF read without them loses its vias.
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file}: no cell {design}")

# -----------------------------------------------------------------------------
# Macro layouts
# -----------------------------------------------------------------------------
# A block's own vias and inner cells take its name as a prefix, so that they
# cannot replace cells of the same name here. Standard cells keep their names
# and stay shared.
cell_names = lef_macros(lef_files[1:])
overwrite = db.LoadLayoutOptions()
overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell

for path in macro_gds_files:
    block = db.Layout()
    block.read(path)
    block_top = block.top_cell()
    for cell in block.each_cell():
        if cell.name not in cell_names and cell.cell_index() != block_top.cell_index():
            cell.name = f"{block_top.name}_{cell.name}"
    renamed = os.path.join(os.path.dirname(gds_file), f"{block_top.name}.renamed.gds")
    block.write(renamed)
    layout.read(renamed, overwrite)
    os.remove(renamed)

# -----------------------------------------------------------------------------
# Standard cells
# -----------------------------------------------------------------------------
for path in cell_gds_files:
    layout.read(path, overwrite)

# Library cells that the design does not use
for cell_index in [cell.cell_index() for cell in layout.top_cells()]:
    if cell_index != top.cell_index():
        layout.prune_cell(cell_index, -1)

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
# Every cell that the DEF places must have drawn shapes now.
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.name in cell_names and cell.is_empty())
if empty:
    sys.exit(f"cells without a layout: {' '.join(empty)}")
if len(layout.top_cells()) != 1:
    sys.exit(f"top cells: {' '.join(cell.name for cell in layout.top_cells())}")

layout.write(gds_file)
print(f"{gds_file}: {layout.cells()} cells, top {top.name}")
