import os
import re
import sys

import klayout.db as db

import layout_picture

# Picture of a globally routed DEF with its route guides drawn on their signal layers and the router's overflow
# marked, for the run records.
# Usage: route_picture.py OUT.png WIDTH_PX DEF GUIDES CONGESTION_REPORT [X0,Y0,X1,Y1] [LEF ...]
# The optional window (um) zooms in; without it the whole die is drawn.
out_path, width, def_path, guide_path, report_path = sys.argv[1], int(sys.argv[2]), *sys.argv[3:6]
rest = sys.argv[6:]
window = None
if rest and re.fullmatch(r"[-\d.]+(,[-\d.]+){3}", rest[0]):
    window = [float(value) for value in rest.pop(0).split(",")]
lef_paths = rest
if not os.path.exists(guide_path):
    sys.exit(f"route_picture: no file at {guide_path}")
view, layout, top = layout_picture.load(def_path, lef_paths, "route_picture")

with open(def_path) as stream:
    header = stream.read(20000)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
if not units:
    sys.exit(f"route_picture: no UNITS in {def_path}")
per_micron = float(units[1])

# GUIDES
# One layer for each routing layer that the guides use, drawn in its own colour. The overflow is drawn last, so
# that it lies on top.
colours = {"M1": 0x808080, "M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0x9467bd, "M5": 0x17becf, "M6": 0xff7f0e,
           "M7": 0xbcbd22}
guide_layers = {}
counts = {}
pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
with open(guide_path) as stream:
    for line in stream:
        match = pattern.match(line.strip())
        if not match:
            continue
        name = match[5]
        if name not in guide_layers:
            guide_layers[name] = layout.layer(db.LayerInfo(1000 + len(guide_layers), 0, f"guide {name}"))
        x0, y0, x1, y1 = (int(value) / per_micron for value in match.groups()[:4])
        # A guide is drawn as the wire along its length; a guide of one gcell is a via and is left out.
        if x1 - x0 > y1 - y0:
            edge = db.DEdge(x0, (y0 + y1) / 2, x1, (y0 + y1) / 2)
        elif y1 - y0 > x1 - x0:
            edge = db.DEdge((x0 + x1) / 2, y0, (x0 + x1) / 2, y1)
        else:
            continue
        top.shapes(guide_layers[name]).insert(edge)
        counts[name] = counts.get(name, 0) + 1

# OVERFLOW
marked = layout_picture.mark_overflow(layout, top, report_path, 2, "route_picture")
view.add_missing_layers()

# The DEF's own metal is the supply grid and hides the rest: show cells, lane outlines, guides and overflow.
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = properties.source
    if source.startswith("guide "):
        name = source.split()[1].split("@")[0]
        properties.fill_color = colours.get(name, 0x000000)
        properties.frame_color = colours.get(name, 0x000000)
        properties.visible = name != "M1"
    elif source.startswith("overflow"):
        properties.fill_color = 0xff0000
        properties.frame_color = 0xff0000
        properties.dither_pattern = 0
    elif re.match(r"(M|V)\d|Pad", source):
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

box = db.DBox(*window) if window else top.dbbox().enlarged(top.dbbox().width() * 0.01, top.dbbox().height() * 0.01)
view.zoom_box(box)
height = max(1, int(width * box.height() / box.width()))
view.save_image(out_path, width, height)
print(f"route_picture: wrote {out_path} ({width} x {height}), guides "
      + ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
      + f", {marked} overflowing gcells marked")
