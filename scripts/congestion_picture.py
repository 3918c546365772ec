import sys

import layout_picture

# Picture of a placed or routed DEF with the global router's overflow marked, for the run records.
# Usage: congestion_picture.py OUT.png WIDTH_PX LAYOUT CONGESTION_REPORT [LEF ...]
out_path, width, layout_path, report_path = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lef_paths = sys.argv[5:]
view, layout, top = layout_picture.load(layout_path, lef_paths, "congestion_picture")

# OVERFLOW
# Each overflowing gcell is drawn a few microns wide so that it shows at the picture's scale.
count = layout_picture.mark_overflow(layout, top, report_path, 1.5, "congestion_picture")
view.add_missing_layers()

# Supply straps and the lanes' pins hide the placement: show the cells, the lane outlines and the overflow.
hidden = ("M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "Pad")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if any(properties.source.startswith(name) for name in hidden):
        properties.visible = False
    if properties.source.startswith("overflow"):
        properties.fill_color = 0xff0000
        properties.frame_color = 0xff0000
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

outline = top.dbbox()
view.zoom_box(outline.enlarged(outline.width() * 0.01, outline.height() * 0.01))
height = max(1, int(width * outline.height() / outline.width()))
view.save_image(out_path, width, height)
print(f"congestion_picture: wrote {out_path} ({width} x {height}), {count} overflowing gcells marked")
