#!/usr/bin/env python3
import argparse
import csv

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Picture of the bump map over the block outline")
parser.add_argument("outline", help="file with the outline's width and height in um")
parser.add_argument("bumps", help="bump map (CSV from scripts/bump_map.py)")
parser.add_argument("out", help="PNG to write")
parser.add_argument("--pad", type=float, default=16.0, help="bump pad diameter in um")
parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
args = parser.parse_args()

width, height = (float(value) for value in open(args.outline).read().split())
with open(args.bumps, newline="") as source:
    bumps = list(csv.DictReader(source))
nets = sorted({bump["net"] for bump in bumps})
if not bumps or not set(nets) <= {"VDD", "VSS"}:
    raise SystemExit(f"{args.bumps}: expected VDD and VSS bumps, found {nets or 'none'}")

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bump_map")
outline_layer = layout.layer(1, 0)
net_layers = {"VDD": layout.layer(2, 0), "VSS": layout.layer(3, 0)}
text_layer = layout.layer(4, 0)


def label(text, x, y, size, halign=db.HAlign.HAlignCenter):
    shape = db.DText(text, db.DTrans(db.DVector(x, y)))
    shape.size = size
    shape.halign = halign
    shape.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(shape)


top.shapes(outline_layer).insert(db.DBox(0, 0, width, height))
radius = args.pad / 2.0
for bump in bumps:
    x = float(bump["x_um"])
    y = float(bump["y_um"])
    top.shapes(net_layers[bump["net"]]).insert(db.DPolygon.ellipse(db.DBox(x - radius, y - radius, x + radius, y + radius), 48))
    label(bump["net"], x, y + radius + 4.0, 4.0)
    label(bump["bump"], x, y - radius - 4.0, 3.0)

counts = ", ".join(f"{sum(bump['net'] == net for bump in bumps)} {net}" for net in nets)
label(f"rdoq outline {width:.3f} x {height:.3f} um, {len(bumps)} bumps ({counts}), {args.pad:g} um pads", 0, height + 8.0, 4.5,
      db.HAlign.HAlignLeft)
label(f"drawn from {args.bumps.split('/')[-1]} by scripts/bump_picture.py", 0, -8.0, 3.5, db.HAlign.HAlignLeft)

# VIEW
# Text sizes are taken in um so that the labels scale with the outline.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "4")
view.show_layout(layout, False)
view.clear_layers()
styles = [(outline_layer, 0x000000, 1), (net_layers["VDD"], 0xc02020, 0), (net_layers["VSS"], 0x2040c0, 0), (text_layer, 0x000000, 1)]
for layer, color, dither in styles:
    info = layout.get_info(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = dither
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = 0.06 * width
view.zoom_box(db.DBox(-margin, -margin - 8.0, width + margin, height + margin + 8.0))
view.save_image(args.out, args.width, int(args.width * (height + 2 * margin + 16.0) / (width + 2 * margin)))
