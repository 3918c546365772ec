#!/usr/bin/env python3
import argparse
import re
from collections import Counter, defaultdict
from pathlib import Path

import odb

LANE = "pfu_lane"
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
# Nets are joined through these cells into the bus they carry, so that a repeated bus counts as one bus.
REPEATER = re.compile(r"(BUF|INV|HB)")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def tcl_number(path, name):
    match = re.search(rf"^set\s+{name}\s+([-0-9.]+)", Path(path).read_text(), re.M)
    if not match:
        raise SystemExit(f"cut_capacity: no {name} in {path}")
    return float(match[1])


def layer_adjustments(path):
    """{layer: adjustment} from 'set layer_adjustments {M2 0.45 ...}' in a Tcl settings file."""
    match = re.search(r"set\s+layer_adjustments\s+\{([^}]*)\}", Path(path).read_text())
    if not match:
        raise SystemExit(f"cut_capacity: no layer_adjustments in {path}")
    words = match[1].split()
    return {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}


# FLOORPLAN
def floorplan(block):
    lanes = [inst for inst in block.getInsts() if inst.getMaster().getName() == LANE]
    if len(lanes) != 8:
        raise SystemExit(f"cut_capacity: expected eight lanes, found {len(lanes)}")
    boxes = [tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
             for box in (inst.getBBox() for inst in lanes)]
    lefts = sorted({box[0] for box in boxes})
    rights = sorted({box[2] for box in boxes})
    bottoms = sorted({box[1] for box in boxes})
    tops = sorted({box[3] for box in boxes})
    core = block.getCoreArea()
    core_box = tuple(microns(block, value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    cuts = [(right + left) / 2 for right, left in zip(rights[:-1], lefts[1:])]
    bands = [
        ("strip", core_box[1], bottoms[0], True),
        ("south row", bottoms[0], tops[0], False),
        ("row channel", tops[0], bottoms[1], True),
        ("north row", bottoms[1], tops[1], False),
        ("north margin", tops[1], core_box[3], True),
    ]
    columns = list(zip(lefts, rights))
    return boxes, cuts, [band for band in bands if band[2] > band[1] + 1e-6], columns, core_box


def lane_layers(block):
    """Routing layers that the lane's abstract obstructs."""
    master = block.getDataBase().findMaster(LANE)
    return {shape.getTechLayer().getName() for shape in master.getObstructions()
            if shape.getTechLayer() is not None and shape.getTechLayer().getType() == "ROUTING"}


# CAPACITY
def strap_boxes(block, layer_name):
    found = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == layer_name:
                    corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    found.append(tuple(microns(block, value) for value in corners))
    return found


def tracks(block, layer, horizontal):
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise SystemExit(f"cut_capacity: no track grid on {layer.getName()}")
    values = grid.getGridY() if horizontal else grid.getGridX()
    return [microns(block, value) for value in values]


def free_tracks(block, layer_name, horizontal, position, low, high, straps):
    """Tracks of the layer between low and high that cross the cut at position without meeting a supply strap."""
    layer = block.getDataBase().getTech().findLayer(layer_name)
    keep = microns(block, layer.getSpacing()) + microns(block, layer.getWidth()) / 2
    total, free = 0, 0
    for track in tracks(block, layer, horizontal):
        if not low <= track < high:
            continue
        total += 1
        blocked = False
        for box in straps:
            along = (box[0], box[2]) if horizontal else (box[1], box[3])
            across = (box[1], box[3]) if horizontal else (box[0], box[2])
            if along[0] <= position <= along[1] and across[0] - keep < track < across[1] + keep:
                blocked = True
                break
        free += not blocked
    return total, free


# DEMAND
def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def net_groups(block):
    """Each signal net's bus: the lane pin or port it reaches through repeaters, else 'local'."""
    parent = {}

    def find(name):
        while parent.setdefault(name, name) != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for inst in block.getInsts():
        if not REPEATER.match(inst.getMaster().getName()):
            continue
        nets = [iterm.getNet() for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
        for net in nets[1:]:
            parent[find(net.getName())] = find(nets[0].getName())

    labels = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        root = find(net.getName())
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().getName() == LANE:
                labels.setdefault(root, bus_of(iterm.getMTerm().getName()))
        for bterm in net.getBTerms():
            labels.setdefault(root, "port " + bus_of(bterm.getName()))
    groups = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        groups[net.getName()] = "clock" if net.getSigType() == "CLOCK" else labels.get(find(net.getName()), "local")
    return groups


def pin_points(block, net):
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            box = iterm.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        points.append((microns(block, x), microns(block, y)))
    for bterm in net.getBTerms():
        found, x, y = bterm.getFirstPinLocation()
        if found:
            points.append((microns(block, x), microns(block, y)))
    return points


def main():
    parser = argparse.ArgumentParser(description="Count the signals that cross each column boundary and the south row "
                                     "against the routing tracks there, on a placed top.")
    parser.add_argument("odb")
    parser.add_argument("--settings", default="flow/obelisk_pfu/backend.tcl",
                        help="Tcl file with the global router's layer_adjustments")
    parser.add_argument("--floorplan", default="flow/obelisk_pfu/settings.tcl",
                        help="Tcl file with the macro halo and the pin band")
    parser.add_argument("--min-layer", type=int, default=2)
    parser.add_argument("--max-layer", type=int, default=7)
    arguments = parser.parse_args()
    database = odb.dbDatabase.create()
    if not Path(arguments.odb).is_file() or odb.read_db(database, arguments.odb) is None:
        raise SystemExit(f"cut_capacity: {arguments.odb} cannot be read")
    block = database.getChip().getBlock()
    adjustments = layer_adjustments(arguments.settings)
    boxes, cuts, bands, columns, core = floorplan(block)
    owned = lane_layers(block)
    usable_layers = {f"M{number}" for number in range(arguments.min_layer, arguments.max_layer + 1)}
    groups = net_groups(block)
    signal_nets = [net for net in block.getNets() if net.getName() in groups]
    points = {net.getName(): pin_points(block, net) for net in signal_nets}

    print("floorplan: " + ", ".join(f"{name} {low:.2f} to {high:.2f} um" for name, low, high, _ in bands))
    print(f"layer adjustments: {' '.join(f'{layer} {value:g}' for layer, value in sorted(adjustments.items()))}")

    # COLUMN BOUNDARIES
    straps = {layer: strap_boxes(block, layer) for layer in HORIZONTAL + VERTICAL}
    for cut in cuts:
        demand = Counter()
        for name, where in points.items():
            xs = [x for x, _ in where]
            if len(xs) > 1 and min(xs) < cut < max(xs):
                demand[groups[name]] += 1
        print(f"\ncolumn boundary x = {cut:.2f} um: {sum(demand.values())} nets cross")
        for group, count in demand.most_common():
            if count >= 8:
                print(f"  demand {group:20s} {count:6d}")
        print(f"  demand {'other':20s} {sum(count for count in demand.values() if count < 8):6d}")
        usable_total = 0.0
        for name, low, high, open_band in bands:
            for layer in HORIZONTAL:
                if layer not in usable_layers or (not open_band and layer in owned):
                    continue
                total, free = free_tracks(block, layer, True, cut, low, high, straps[layer])
                usable = free * (1.0 - adjustments.get(layer, 0.0))
                usable_total += usable
                print(f"  tracks {name:13s} {layer} {total:6d} free {free:6d} usable {usable:8.0f}")
        print(f"  usable {usable_total:.0f}, demand {sum(demand.values())}")

    # ACROSS THE SOUTH ROW
    # Signals of a north-row lane cross the south-row lane below it and the channels beside it.
    south_top = bands[1][2]
    row_cut = (bands[1][1] + bands[1][2]) / 2
    for index, (left, right) in enumerate(columns):
        low = left - (left - columns[index - 1][1]) / 2 if index else core[0]
        high = right + (columns[index + 1][0] - right) / 2 if index + 1 < len(columns) else core[2]
        demand = Counter()
        for name, where in points.items():
            ys = [y for x, y in where if low <= x < high]
            if ys and min(y for _, y in where) < row_cut < max(y for _, y in where) and \
                    any(y > south_top for _, y in where):
                demand[groups[name]] += 1
        usable_total = 0.0
        lines = []
        for layer in VERTICAL:
            if layer not in usable_layers:
                continue
            for part_low, part_high, over_lane in ((low, left, False), (left, right, True), (right, high, False)):
                if over_lane and layer in owned:
                    continue
                total, free = free_tracks(block, layer, False, row_cut, part_low, part_high, straps[layer])
                usable = free * (1.0 - adjustments.get(layer, 0.0))
                usable_total += usable
                part = "over lane" if over_lane else "channel"
                lines.append(f"  tracks {part:13s} {layer} {total:6d} free {free:6d} usable {usable:8.0f}")
        print(f"\nacross the south row, column {index} (x = {low:.2f} to {high:.2f} um, y = {row_cut:.2f} um): "
              f"{sum(demand.values())} nets cross")
        for group, count in demand.most_common(8):
            print(f"  demand {group:20s} {count:6d}")
        print("\n".join(lines))
        print(f"  usable {usable_total:.0f}, demand {sum(demand.values())}")

    halo = tcl_number(arguments.floorplan, "macro_halo")
    escape = halo + tcl_number(arguments.floorplan, "pin_band")
    pin_rows(block, points, groups, straps, adjustments, usable_layers, escape, halo)


def lane_pins(block, lane):
    """Signal pins of a lane instance on its lower edge, as (name, x, net) with x in um."""
    box = lane.getBBox()
    found = []
    for iterm in lane.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in iterm.getMTerm().getMPins():
            for shape in pin.getGeometry():
                if shape.yMin() == 0:
                    found.append((iterm.getMTerm().getName(),
                                  microns(block, box.xMin() + (shape.xMin() + shape.xMax()) / 2), net))
                    break
            else:
                continue
            break
    return found


# PIN ROWS
# Every lane pin leaves the lane downwards on M5. A pin whose M5 track meets a supply strap that reaches into the
# upper half of the band below the lane cannot drop there and must turn at once or escape over the lane on M6. The
# cut runs across the middle of that band, where the lane's own pins and the nets that pass the lane towards the row
# above it cross.
def pin_rows(block, points, groups, straps, adjustments, usable_layers, escape, halo):
    layer = block.getDataBase().getTech().findLayer("M5")
    keep = microns(block, layer.getSpacing()) + microns(block, layer.getWidth()) / 2
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == LANE),
                   key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    tops = sorted({microns(block, inst.getBBox().yMax()) for inst in lanes})
    for lane in lanes:
        box = lane.getBBox()
        left, right = microns(block, box.xMin()) - halo, microns(block, box.xMax()) + halo
        bottom, top = microns(block, box.yMin()), microns(block, box.yMax())
        pins = lane_pins(block, lane)
        cut = bottom - escape / 2
        blocked = 0
        for _, x, _ in pins:
            for strap in straps["M5"]:
                if strap[0] - keep < x < strap[2] + keep and cut < strap[3] <= bottom + 1e-6:
                    blocked += 1
                    break
        own = {net.getName() for _, _, net in pins}
        passing = 0
        for name, where in points.items():
            if any(left <= x < right and y > top + 1e-6 for x, y in where) and any(y < cut for _, y in where):
                passing += 1
        demand = Counter(groups[name] for name in own)
        usable_total = 0.0
        lines = []
        for layer_name in VERTICAL:
            if layer_name not in usable_layers:
                continue
            total, free = free_tracks(block, layer_name, False, cut, left, right, straps[layer_name])
            usable = free * (1.0 - adjustments.get(layer_name, 0.0))
            usable_total += usable
            lines.append(f"  tracks {layer_name} {total:6d} free {free:6d} usable {usable:8.0f}")
        row = "south" if top <= tops[0] + 1e-6 else "north"
        print(f"\npin row of {lane.getName()} ({row} row, x = {left:.2f} to {right:.2f} um, y = {cut:.2f} um): "
              f"{len(pins)} pins, {blocked} over an M5 strap that crosses the cut, "
              f"{len(own) + passing} nets cross")
        for group, count in demand.most_common(6):
            print(f"  demand {group:20s} {count:6d}")
        print(f"  demand {'to the row above':20s} {passing:6d}")
        print("\n".join(lines))
        print(f"  usable {usable_total:.0f}, demand {len(own) + passing}")


# openroad -python exits with 1 on any SystemExit, so a clean end must not raise one.
if __name__ == "__main__":
    main()
