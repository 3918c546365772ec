import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def load(path, lef_paths, tool):
    """A layout view of a DEF with the given LEFs, its layout and its top cell."""
    if not os.path.exists(path):
        sys.exit(f"{tool}: no file at {path}")
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lef_paths]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    view = lay.LayoutView()
    index = view.load_layout(path, options, True)
    view.max_hier()
    return view, view.cellview(index).layout(), view.cellview(index).cell


def mark_overflow(layout, top, report_path, half_width, tool):
    """Draws a square at the middle of each overflowing gcell of a congestion report, on a layer of its own."""
    if not os.path.exists(report_path):
        sys.exit(f"{tool}: no file at {report_path}")
    pattern = re.compile(r"comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                         r"\(([\d.]+), ([\d.]+)\)")
    marks = layout.layer(db.LayerInfo(999, 0, "overflow"))
    count = 0
    with open(report_path) as stream:
        for match in pattern.finditer(stream.read()):
            x0, y0, x1, y1 = (float(value) for value in match.groups()[3:])
            middle = db.DPoint((x0 + x1) / 2, (y0 + y1) / 2)
            top.shapes(marks).insert(db.DBox(middle.x - half_width, middle.y - half_width, middle.x + half_width,
                                             middle.y + half_width))
            count += 1
    return count
