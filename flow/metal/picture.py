# =============================================================================
# picture.py : picture of the region that the spare map changed
# =============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--boxes", required=True, help="box file of the region, in micrometres")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
parser.add_argument("--title", default="occ_tile release 1.4: changed nets over the placement")
args = parser.parse_args()

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
# Drawn in this order, each over the ones before it: name, legend text,
# frame colour, fill colour, dither pattern (0 solid, 1 hollow), frame width
CLASSES = [
    ("cell", "cells", 0xb8b8b8, 0xf2f2f2, 0, 1),
    ("M2", "M2 wires", 0x1f5fff, 0x1f5fff, 0, 2),
    ("M3", "M3 wires", 0xe00000, 0xe00000, 0, 2),
    ("M4", "M4 wires", 0x00a0a0, 0x00a0a0, 0, 2),
    ("M5", "M5 wires", 0x8040c0, 0x8040c0, 0, 2),
    ("V1", "V1", 0x003090, 0x003090, 0, 3),
    ("V2", "V2", 0x000000, 0x000000, 0, 3),
    ("V3", "V3", 0x606060, 0x606060, 0, 3),
    ("V4", "V4", 0xa06000, 0xa06000, 0, 3),
    ("spare", "used spares", 0x00a030, 0x00a030, 1, 4),
    ("cut", "cut gates", 0xd000d0, 0xd000d0, 1, 4),
    ("register", "end registers", 0xff8c00, 0xff8c00, 1, 4),
    ("text", "", 0x202020, 0x202020, 0, 1),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("metal_region")
layers = {}
for number, (name, *_) in enumerate(CLASSES, 1):
    layers[name] = layout.layer(db.LayerInfo(number, 0, name))

# -----------------------------------------------------------------------------
# Boxes
# -----------------------------------------------------------------------------
region = None
labels = []
with open(args.boxes) as boxes:
    for line in boxes:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "region":
            region = db.DBox(*map(float, fields[1:5]))
            continue
        if fields[0] == "wire":
            layer, coordinates = fields[1], fields[2:6]
        else:
            layer, coordinates = fields[0], fields[1:5]
        if layer not in layers:
            continue
        box = db.DBox(*map(float, coordinates))
        top.shapes(layers[layer]).insert(box)
        if layer in ("spare", "cut", "register"):
            labels.append((box, fields[5]))
if region is None:
    raise SystemExit(f"picture: no region in {args.boxes}")

# -----------------------------------------------------------------------------
# Labels
# -----------------------------------------------------------------------------
# Names without their escapes and flop suffix, above each marked cell, or
# below it where the label would run into one placed before
generator = db.TextGenerator.default_generator()
text_height = 0.16
placed = db.Region()
for box, name in labels:
    short = re.sub(r"\$_DFF\w*$", "", name.replace("\\", ""))
    if short.startswith("spare_"):
        short = short.split("_")[-1]
    text = generator.text(short, layout.dbu, text_height)
    x = round(box.left / layout.dbu)
    text.move(db.Vector(x, round((box.top + 0.02) / layout.dbu)))
    if not (db.Region(text.bbox()) & placed).is_empty():
        text.move(db.Vector(0, round((box.bottom - box.top - text_height - 0.06) / layout.dbu)))
    placed.insert(text.bbox())
    top.shapes(layers["text"]).insert(text)

# -----------------------------------------------------------------------------
# Legend
# -----------------------------------------------------------------------------
# A band above the region: the title, then one swatch per class that holds
# a shape
line_height = 0.7
band = db.DBox(region.left, region.top, region.right, region.top + 3.2 * line_height)
title = generator.text(args.title, layout.dbu, 0.4)
title.move(db.Vector(round((band.left + 0.3) / layout.dbu), round((band.top - line_height) / layout.dbu)))
top.shapes(layers["text"]).insert(title)

entries = [entry for entry in CLASSES if entry[1] and not top.shapes(layers[entry[0]]).is_empty()]
columns = (len(entries) + 1) // 2
column_width = (band.width() - 0.6) / columns
for index, (name, legend, *_) in enumerate(entries):
    x = band.left + 0.3 + (index % columns) * column_width
    y = band.top - (2 + index // columns) * line_height
    top.shapes(layers[name]).insert(db.DBox(x, y, x + 0.5, y + 0.35))
    text = generator.text(legend, layout.dbu, 0.3)
    text.move(db.Vector(round((x + 0.65) / layout.dbu), round(y / layout.dbu)))
    top.shapes(layers["text"]).insert(text)

# -----------------------------------------------------------------------------
# View
# -----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, (name, legend, frame, fill, dither, width) in enumerate(CLASSES, 1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

picture = region + band
height = round(args.width * picture.height() / picture.width())
view.zoom_box(picture)
view.save_image_with_options(args.png, args.width, height, 0, 1, 0, picture, False)
print(f"picture: {args.width} x {height} pixels, {picture.width():.1f} x {picture.height():.1f} um")
