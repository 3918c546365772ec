#!/usr/bin/env python3
"""Nets whose frozen wiring crosses an ECO-changed cell, for eco/eco.tcl to route again.

Run as `openroad -python -no_splash -exit eco/crossing.py` with CROSS_ODB (the legalized ECO database, wires of the
frozen route still in place), CROSS_CELLS (the changed instances, one name a line) and CROSS_OUT (the nets found, one
name a line). A net counts when a wire or via of its own on a pin-access layer (CROSS_LAYERS, M1 and M2 by default,
and vias with M1 or M2 as their lower layer) overlaps a changed cell's box grown by CROSS_HALO_UM on the west and east.

Such a net keeps its wires when only the nets on the changed cells are opened. The detailed router cannot move a
kept wire, so a new cell's pins under it could not be reached without a marker (the ECO route that stalled at 514
markers, runs/R025).
"""
import os
import sys
from collections import defaultdict

import odb

BIN_UM = 2.0


def environment(name):
    value = os.environ.get(name)
    if not value:
        sys.exit(f"crossing: {name} is not set")
    return value


def main():
    path = environment("CROSS_ODB")
    cells_path = environment("CROSS_CELLS")
    out_path = environment("CROSS_OUT")
    layers = set(os.environ.get("CROSS_LAYERS", "M1 M2").split())
    halo_um = float(os.environ.get("CROSS_HALO_UM", "0.108"))

    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"crossing: cannot read {path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    halo = round(halo_um * dbu)
    step = round(BIN_UM * dbu)

    with open(cells_path) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        sys.exit(f"crossing: {cells_path} names no cell")

    # Changed cells' boxes, grown west and east, in bins of BIN_UM
    bins = defaultdict(list)
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"crossing: no instance {name}")
        box = inst.getBBox()
        area = (box.xMin() - halo, box.yMin(), box.xMax() + halo, box.yMax())
        for bx in range(area[0] // step, area[2] // step + 1):
            for by in range(area[1] // step, area[3] // step + 1):
                bins[(bx, by)].append(area)

    def overlaps(x0, y0, x1, y1):
        for bx in range(x0 // step, x1 // step + 1):
            for by in range(y0 // step, y1 // step + 1):
                for ax0, ay0, ax1, ay1 in bins.get((bx, by), ()):
                    # strict overlap: a wire that only touches a box's edge does not count
                    if x0 < ax1 and x1 > ax0 and y0 < ay1 and y1 > ay0:
                        return True
        return False

    found = []
    shapes = 0
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        # The Python API has no wire shape iterator: the wire's paths give its shapes.
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        crosses = False
        while not crosses and paths.getNextPath(path):
            while paths.getNextShape(piece):
                shapes += 1
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    if via is None or via.getBottomLayer() is None:
                        sys.exit(f"crossing: a via of {net.getName()} has no lower layer")
                    if via.getBottomLayer().getName() not in layers:
                        continue
                else:
                    layer = shape.getTechLayer()
                    if layer is None or layer.getName() not in layers:
                        continue
                if overlaps(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    crosses = True
                    break
        if crosses:
            found.append(net.getName())
    if wired == 0 or shapes == 0:
        sys.exit(f"crossing: {path} has no wired net")

    with open(out_path, "w") as stream:
        for name in found:
            stream.write(name + "\n")
    print(f"crossing: {len(found)} of {wired} wired nets cross {len(names)} changed cells on "
          f"{' '.join(sorted(layers))} (halo {halo_um} um, {shapes} shapes read)")


main()
