#!/usr/bin/env python3
# Power grid current density and drop

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import grid_png  # noqa: E402

NETS = ("VDD", "VSS")
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
METAL_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_BETWEEN = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
    ("TopMetal1", "TopMetal2"): "TopVia2",
}
BUCKET_UM = 20.0
TOLERANCE_UM = 0.01
PAD_MARGIN_UM = 1.0


class CheckError(Exception):
    pass


def default_lef():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")


def default_cell_lef():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")


# Read the technology limits
def read_lef_limits(path):
    """Return {layer: (type, DC current density)} from a technology LEF."""
    if not os.path.isfile(path):
        raise CheckError(f"technology LEF {path} is missing")
    limits = {}
    layer = None
    kind = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, kind = words[1], None
            elif layer and words[0] == "TYPE":
                kind = words[1].rstrip(";")
            elif layer and words[0] == "DCCURRENTDENSITY":
                if words[1] != "AVERAGE" or len(words) < 3:
                    raise CheckError(f"{path}: DCCURRENTDENSITY of {layer} is not a single AVERAGE value: {line.strip()}")
                limits[layer] = (kind, float(words[2].rstrip(";")))
            elif layer and words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    if not limits:
        raise CheckError(f"{path}: no DCCURRENTDENSITY found")
    return limits


# Read the cells' pin shapes
def read_cell_lef(path, masters):
    """Add {master: (width, height, {pin: [(layer, rect)]})} of a cell LEF to masters."""
    if not os.path.isfile(path):
        raise CheckError(f"cell LEF {path} is missing")
    master = pin = layer = None
    size = None
    pins = None
    read = 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master, size, pins, pin = words[1], None, defaultdict(list), None
            elif master is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin, layer = words[1], None
            elif words[0] == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                try:
                    rect = [float(value) for value in words[-4:]]
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed line {line.strip()}")
                pins[pin].append((layer, (min(rect[0], rect[2]), min(rect[1], rect[3]),
                                          max(rect[0], rect[2]), max(rect[1], rect[3]))))
            elif words[0] == "POLYGON" and pin:
                raise CheckError(f"{path}:{number}: polygon in pin {pin} of {master}")
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    if size is None:
                        raise CheckError(f"{path}: {master} has no SIZE")
                    masters[master] = (size[0], size[1], dict(pins))
                    read += 1
                    master = None
    if not read:
        raise CheckError(f"cell LEF {path} holds no MACRO")
    return masters


# Read the layout's supply shapes
class Layout:
    def __init__(self):
        self.die = None
        self.wires = defaultdict(list)
        self.buckets = defaultdict(list)
        self.vias = defaultdict(list)
        self.via_buckets = defaultdict(list)
        self.pad_buckets = defaultdict(list)
        self.taps = defaultdict(list)
        self.connections = defaultdict(set)
        self.components = []
        self.unread_cells = 0
        self.cell_buckets = defaultdict(list)
        self.masters = {}


def bucket_keys(x0, y0, x1, y1, margin=0.0):
    x0, y0, x1, y1 = x0 - margin, y0 - margin, x1 + margin, y1 + margin
    for column in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
        for row in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
            yield column, row


COMPONENT = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path, masters):
    """Read die, supply wires, supply vias, supply pins and placed cells of a DEF."""
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} is missing")
    layout = Layout()
    layout.masters = masters
    via_defs = {}
    scale = None
    section = None
    net = None
    pin_net = None
    pin_layer = None
    pin_box = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                layout.die = (max(numbers[0::2]) / scale, max(numbers[1::2]) / scale)
            elif text.startswith("VIAS "):
                section = "vias"
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("PINS "):
                section = "pins"
            elif text.startswith("SPECIALNETS "):
                section = "specialnets"
            elif text.startswith("END "):
                section = None
            elif section == "vias":
                statement += " " + text
                if text.endswith(";"):
                    name, cuts, half = parse_via_def(statement, scale)
                    via_defs[name] = (cuts, half)
                    statement = ""
            elif section == "pins":
                if text.startswith("- "):
                    pin_net = None
                net_match = re.search(r"\+ NET (\S+)", text)
                if net_match:
                    pin_net = net_match.group(1)
                layer_match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if layer_match:
                    pin_layer = layer_match.group(1)
                    pin_box = [float(value) / scale for value in layer_match.groups()[1:]]
                place_match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if place_match and pin_net in NETS and pin_box:
                    if place_match.group(3) not in ("N", "S", "FN", "FS"):
                        raise CheckError(f"{path}: supply pin of {pin_net} in orientation {place_match.group(3)}")
                    x = float(place_match.group(1)) / scale
                    y = float(place_match.group(2)) / scale
                    layout.taps[pin_net].append((pin_layer, x + pin_box[0], y + pin_box[1], x + pin_box[2], y + pin_box[3]))
                    pin_box = None
            elif section == "components":
                statement += " " + text
                if text.endswith(";"):
                    place = COMPONENT.search(statement.strip())
                    if place and place.group(2) in masters:
                        layout.components.append((place.group(2), float(place.group(3)) / scale,
                                                  float(place.group(4)) / scale, place.group(5)))
                    elif place:
                        layout.unread_cells += 1
                    statement = ""
            elif section == "specialnets":
                if text.startswith("- "):
                    net = text.split()[1]
                if net in NETS and (text.startswith("- ") or text.startswith("(")):
                    layout.connections[net].update(re.findall(r"\( \* (\S+) \)", text))
                if net in NETS:
                    read_special_shape(layout, net, text, scale, via_defs, path)
    if scale is None or layout.die is None:
        raise CheckError(f"{path}: no units or die area")
    for net_name in NETS:
        if not layout.wires[net_name]:
            raise CheckError(f"{path}: no wires of {net_name}")
    index_cells(layout, path)
    return layout


def index_cells(layout, path):
    """Bucket every placed cell that has a supply pin of a net on that net."""
    for index, (master, x, y, orient) in enumerate(layout.components):
        width, height, pins = layout.masters[master]
        if orient not in ("N", "S", "FN", "FS"):
            raise CheckError(f"{path}: cell of {master} at ({x:.2f}, {y:.2f}) in orientation {orient}")
        for net in NETS:
            rects = [rect for name in layout.connections[net] & pins.keys() for _, rect in pins[name]]
            if not rects:
                continue

            # Bucket the pins' extent, which can reach past the cell's outline
            low_x, low_y = min(rect[0] for rect in rects), min(rect[1] for rect in rects)
            high_x, high_y = max(rect[2] for rect in rects), max(rect[3] for rect in rects)
            if orient in ("S", "FN"):
                low_x, high_x = width - high_x, width - low_x
            if orient in ("S", "FS"):
                low_y, high_y = height - high_y, height - low_y
            for key in bucket_keys(x + low_x, y + low_y, x + high_x, y + high_y, TOLERANCE_UM):
                layout.cell_buckets[(net, key)].append(index)


def parse_via_def(statement, scale):
    name = statement.split()[1]
    rows_columns = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
    cut_size = re.search(r"\+ CUTSIZE (\d+) (\d+)", statement)
    spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", statement)
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
    if not (rows_columns and cut_size and spacing and layers):
        raise CheckError(f"via {name} is not a generated via array: {statement.strip()}")
    rows, columns = int(rows_columns.group(1)), int(rows_columns.group(2))
    width = (columns * int(cut_size.group(1)) + (columns - 1) * int(spacing.group(1))) / scale
    height = (rows * int(cut_size.group(2)) + (rows - 1) * int(spacing.group(2))) / scale
    return name, (layers.group(1), layers.group(2), layers.group(3), rows * columns), (width / 2.0, height / 2.0)


SHAPE_WIRE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
SHAPE_VIA = re.compile(r"(?:ROUTED|NEW) (\S+) \d+ \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) ([^\s;]+)(?: ;)?$")


def read_special_shape(layout, net, text, scale, via_defs, path):
    if not (text.startswith("NEW") or text.startswith("+ ROUTED")):
        return
    wire = SHAPE_WIRE.search(text)
    if wire:
        layer, width, x0, y0, x1, y1 = wire.groups()
        width = float(width) / scale
        x0, y0 = float(x0) / scale, float(y0) / scale
        x1 = x0 if x1 == "*" else float(x1) / scale
        y1 = y0 if y1 == "*" else float(y1) / scale
        if x0 != x1 and y0 != y1:
            raise CheckError(f"{path}: diagonal supply wire: {text}")
        half = width / 2.0
        box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        index = len(layout.wires[net])
        layout.wires[net].append((layer, box))
        for key in bucket_keys(*box, PAD_MARGIN_UM):
            layout.buckets[(net, layer, key)].append(index)
        return
    via = SHAPE_VIA.search(text)
    if via:
        layer, x, y, name = via.groups()
        if name not in via_defs:
            raise CheckError(f"{path}: supply via {name} has no definition in VIAS")
        (bottom, cut, top, cuts), (half_x, half_y) = via_defs[name]
        x, y = float(x) / scale, float(y) / scale
        box = (x - half_x, y - half_y, x + half_x, y + half_y)
        index = len(layout.vias[net])
        layout.vias[net].append((bottom, cut, top, cuts, box))
        for key in bucket_keys(*box, PAD_MARGIN_UM):
            layout.via_buckets[(net, bottom, key)].append(index)
            layout.pad_buckets[(net, bottom, key)].append(index)
            layout.pad_buckets[(net, top, key)].append(index)
        return
    raise CheckError(f"{path}: unread supply shape: {text}")


def inside(box, x, y, margin=TOLERANCE_UM):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def point_key(x, y):
    return int(x // BUCKET_UM), int(y // BUCKET_UM)


def wire_width(layout, net, layer, x0, y0, x1, y1):
    """Width of the widest supply wire on the layer that holds the whole segment, or None."""
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    best = None
    for index in layout.buckets.get((net, layer, point_key(x0, y0)), ()):
        _, box = layout.wires[net][index]
        if not (inside(box, x0, y0) and inside(box, x1, y1)):
            continue
        across = (box[3] - box[1]) if along_x else (box[2] - box[0])
        if best is None or across > best:
            best = across
    return best


def beside_wire(layout, net, layer, x0, y0, x1, y1):
    """True when both ends lie within PAD_MARGIN_UM of one supply wire on that layer."""
    for index in layout.buckets.get((net, layer, point_key(x0, y0)), ()):
        _, box = layout.wires[net][index]
        if inside(box, x0, y0, PAD_MARGIN_UM) and inside(box, x1, y1, PAD_MARGIN_UM):
            return True
    return False


def cell_pins_at(layout, net, layer, x, y):
    """(cell, box) of the placed cells' supply pin shapes on that net and layer that hold the point."""
    boxes = []
    names = layout.connections[net]
    for index in layout.cell_buckets.get((net, point_key(x, y)), ()):
        master, cell_x, cell_y, orient = layout.components[index]
        width, height, pins = layout.masters[master]
        flip_x = orient in ("S", "FN")
        flip_y = orient in ("S", "FS")

        # Take the point into the cell's own frame and each shape found back out of it
        local_x = width - (x - cell_x) if flip_x else x - cell_x
        local_y = height - (y - cell_y) if flip_y else y - cell_y
        for name in names & pins.keys():
            for pin_layer, rect in pins[name]:
                if pin_layer != layer or not inside(rect, local_x, local_y):
                    continue
                low_x, high_x = (width - rect[2], width - rect[0]) if flip_x else (rect[0], rect[2])
                low_y, high_y = (height - rect[3], height - rect[1]) if flip_y else (rect[1], rect[3])
                boxes.append((("cell", index), (cell_x + low_x, cell_y + low_y, cell_x + high_x, cell_y + high_y)))
    return boxes


def metal_at(layout, net, layer, x, y):
    """(owner, box) of the supply wires, via metal and cells' supply pins on that layer that hold the point."""
    key = point_key(x, y)
    boxes = [(("wire", index), layout.wires[net][index][1]) for index in layout.buckets.get((net, layer, key), ())
             if inside(layout.wires[net][index][1], x, y)]
    for index in layout.pad_buckets.get((net, layer, key), ()):
        box = layout.vias[net][index][4]
        if inside(box, x, y, PAD_MARGIN_UM):
            boxes.append((("via", index), (box[0] - PAD_MARGIN_UM, box[1] - PAD_MARGIN_UM,
                                            box[2] + PAD_MARGIN_UM, box[3] + PAD_MARGIN_UM)))
    return boxes + cell_pins_at(layout, net, layer, x, y)


def joined(first, second):
    """True when one wire, via or cell holds both points, or two shapes that touch do, as across abutting cells."""
    if {owner for owner, _ in first} & {owner for owner, _ in second}:
        return True
    return any(overlaps(one, other) for _, one in first for _, other in second)


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def overlaps(first, second, margin=TOLERANCE_UM):
    return (first[0] - margin <= second[2] and second[0] - margin <= first[2]
            and first[1] - margin <= second[3] and second[1] - margin <= first[3])


def vias_joined(layout, net, bottom, lower_metal, upper_metal, x0, y0, x1, y1):
    """Every via above the bottom layer that both nodes' metal reaches, near the two nodes.

    The solver ties a via to mesh nodes of the metal on each side, which can lie
    off the cut array: along the Metal1 rail, or on the TopMetal1 strap's own
    node pitch, where one array becomes two resistors to the nodes on either
    side. Arrays that overlap share the current.
    """
    found = set()
    window = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    for key in bucket_keys(*window, PAD_MARGIN_UM):
        for index in layout.via_buckets.get((net, bottom, key), ()):
            box = layout.vias[net][index][4]
            if (index not in found and overlaps(box, window, PAD_MARGIN_UM)
                    and any(overlaps(box, metal) for _, metal in lower_metal)
                    and any(overlaps(box, metal) for _, metal in upper_metal)):
                found.add(index)
    return tuple(sorted(found))


# Read the sign-off files
def read_rows(path, header):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        found = [field.strip() for field in next(reader, [])]
        if found != header:
            raise CheckError(f"{path}: header {found} is not the expected {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise CheckError(f"{path}:{number}: unparsed line {','.join(row)}")
            yield number, [field.strip() for field in row]


def read_power_mw(folder):
    """Power of a sign-off out folder (report.json) or of an estimate folder (power.json)."""
    report = os.path.join(folder, "report.json")
    estimate = os.path.join(folder, "power.json")
    if os.path.isfile(report):
        with open(report) as handle:
            figures = json.load(handle).get("figures", {})
        if "power_mw" not in figures:
            raise CheckError(f"{report} has no power_mw figure")
        return float(figures["power_mw"]), report
    if os.path.isfile(estimate):
        with open(estimate) as handle:
            total = json.load(handle).get("Total", {}).get("total")
        if total is None:
            raise CheckError(f"{estimate} has no total power")
        return float(total) * 1000.0, estimate
    raise CheckError(f"{folder} has neither report.json nor power.json")


# Judge one net
def check_net(net, folder, layout, lef_limits, args, scale):
    """Judge one net's wires and vias; return (items, failures, taps, points)."""
    current_path = os.path.join(folder, "ir", f"{net}.current.csv")
    print(f"grid: reading {current_path}", flush=True)
    wire_items = defaultdict(list)
    via_current = defaultdict(float)
    unjudged = defaultdict(lambda: [0, 0.0])
    off_array = defaultdict(lambda: [0, 0.0])
    failures = []
    rows = []
    for number, row in read_rows(current_path, CURRENT_HEADER):
        try:
            layer0, x0, y0, layer1, x1, y1, current = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
        except ValueError:
            raise CheckError(f"{current_path}:{number}: unparsed line {','.join(row)}")
        if layer0 not in METAL_ORDER or layer1 not in METAL_ORDER or not math.isfinite(current):
            raise CheckError(f"{current_path}:{number}: unknown layer or current in {','.join(row)}")
        rows.append((layer0, x0, y0, layer1, x1, y1, current))
        amps = abs(current) * scale
        if layer0 == layer1:
            width = wire_width(layout, net, layer0, x0, y0, x1, y1)
            if width is None:
                if (layer0 in args.grid_layers and not beside_wire(layout, net, layer0, x0, y0, x1, y1)
                        and not joined(metal_at(layout, net, layer0, x0, y0), metal_at(layout, net, layer0, x1, y1))):
                    failures.append(f"{net} {layer0} segment ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) lies on no supply wire of the DEF")
                entry = unjudged[layer0]
                entry[0] += 1
                entry[1] = max(entry[1], amps)
                continue
            kind, density = lef_limits.get(layer0, (None, None))
            if density is None:
                raise CheckError(f"no DCCURRENTDENSITY for {layer0}")
            limit = args.share * density * width
            wire_items[layer0].append((amps * 1000.0 / width, amps * 1000.0, width, limit / width, (x0 + x1) / 2, (y0 + y1) / 2))
        else:
            pair = tuple(sorted((layer0, layer1), key=METAL_ORDER.index))
            if METAL_ORDER.index(pair[1]) - METAL_ORDER.index(pair[0]) != 1:
                raise CheckError(f"{current_path}:{number}: via between {pair[0]} and {pair[1]} skips a layer")

            # Find the array that the metal under each node reaches
            lower, upper = ((x0, y0), (x1, y1)) if layer0 == pair[0] else ((x1, y1), (x0, y0))
            lower_metal = metal_at(layout, net, pair[0], *lower)
            upper_metal = metal_at(layout, net, pair[1], *upper)
            group = vias_joined(layout, net, pair[0], lower_metal, upper_metal, x0, y0, x1, y1)
            if not group:
                bare = [layer for layer, metal in ((pair[0], lower_metal), (pair[1], upper_metal)) if not metal]
                failures.append(f"{net} via {pair[0]}-{pair[1]} from ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) "
                                f"matches no supply via of the DEF"
                                + (f", no supply metal under its {' and '.join(bare)} node" if bare else ""))
                continue
            if not any(inside(layout.vias[net][index][4], x, y) for index in group for x, y in (lower, upper)):
                entry = off_array[CUT_BETWEEN[pair]]
                entry[0] += 1
                entry[1] = max(entry[1], max(min(distance(layout.vias[net][index][4], x, y) for index in group)
                                             for x, y in (lower, upper)))
            via_current[group] += amps
    if not rows:
        raise CheckError(f"{current_path} holds no segment")

    # Share each via's current among its cuts
    via_items = defaultdict(list)
    for group, amps in via_current.items():
        bottom, cut, top, cuts, box = layout.vias[net][group[0]]
        cuts = sum(layout.vias[net][index][3] for index in group)
        kind, density = lef_limits.get(cut, (None, None))
        if density is None:
            raise CheckError(f"no DCCURRENTDENSITY for {cut}")
        via_items[cut].append((amps * 1000.0 / cuts, amps * 1000.0, cuts, args.share * density,
                               (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    # Add up the current leaving each tap
    taps = []
    for layer, tx0, ty0, tx1, ty1 in layout.taps[net]:
        box = (tx0, ty0, tx1, ty1)
        amps = 0.0
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            first = layer0 == layer and inside(box, x0, y0)
            second = layer1 == layer and inside(box, x1, y1)
            if first != second:
                amps += abs(current)
        taps.append(((tx0 + tx1) / 2, (ty0 + ty1) / 2, amps * scale * 1000.0))
    return wire_items, via_items, unjudged, off_array, failures, taps


def report_items(net, title, items, unit, failures, count):
    worst_items = {}
    for layer in sorted(items, key=lambda name: (METAL_ORDER + list(CUT_BETWEEN.values())).index(name)
                        if name in METAL_ORDER + list(CUT_BETWEEN.values()) else 99):
        ordered = sorted(items[layer], key=lambda item: item[0] / item[3], reverse=True)
        over = [item for item in ordered if item[0] > item[3]]
        worst = ordered[0]
        print(f"  {net} {layer}: {len(ordered)} {title}, worst {worst[0]:.4f} {unit} against {worst[3]:.4f} "
              f"({100.0 * worst[0] / worst[3]:.1f}%), {len(over)} over")
        for item in ordered[:count]:
            print(f"      {item[0]:.4f} {unit}  {item[1]:.4f} mA  "
                  f"{'width %.2f um' % item[2] if title == 'wire pieces' else '%d cuts' % item[2]}  at ({item[4]:.1f}, {item[5]:.1f})")
        for item in over:
            failures.append(f"{net} {layer} at ({item[4]:.1f}, {item[5]:.1f}): {item[0]:.4f} {unit} over {item[3]:.4f}")
        worst_items[layer] = {"density": worst[0], "current_ma": worst[1], "size": worst[2], "limit": worst[3],
                              "x": worst[4], "y": worst[5], "unit": unit, "count": len(ordered), "over": len(over)}
    return worst_items


def check_drop(net, folder, supply, scale):
    path = os.path.join(folder, "ir", f"{net}.voltage.csv")
    print(f"grid: reading {path}", flush=True)
    points = []
    for number, row in read_rows(path, VOLTAGE_HEADER):
        try:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line {','.join(row)}")
        drop = (supply - volts) if net == "VDD" else volts
        points.append((x, y, drop * scale))
    if not points:
        raise CheckError(f"{path} holds no pin")
    return np.array(points)


def main():
    parser = argparse.ArgumentParser(description="Hold the power grid to its current density and drop limits.")
    parser.add_argument("folder", help="sign-off out folder (or estimate folder) with ir/NET.current.csv and ir/NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", help="layout DEF; default FOLDER/layout/final.def")
    parser.add_argument("--lef", default=default_lef(), help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--cell-lef", action="append", help="LEF of the placed cells, repeatable; default the kit's standard cells")
    parser.add_argument("--window", help="folder whose power is the window's; default FOLDER itself")
    parser.add_argument("--factor", type=float, default=1.25, help="multiple of the window's power to judge at")
    parser.add_argument("--share", type=float, default=0.70, help="share of the LEF's DC limit allowed")
    parser.add_argument("--drop-pct", type=float, default=2.0, help="drop limit per rail, percent of the supply")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage of the solution")
    parser.add_argument("--grid-layers", default="Metal1,Metal5,TopMetal1", help="layers whose every segment must lie on a supply wire")
    parser.add_argument("--map", help="prefix of the drop maps; NET.png is added")
    parser.add_argument("--worst", type=int, default=3, help="items printed per layer")
    parser.add_argument("--tap-tolerance", type=float, default=2.0,
                        help="allowed difference, percent, between the taps' total current and the current drawn")
    parser.add_argument("--summary", help="JSON file for the note's tables: power, taps, worst item of each layer, drop")
    args = parser.parse_args()
    args.grid_layers = args.grid_layers.split(",")

    try:
        def_file = args.def_file or os.path.join(args.folder, "layout", "final.def")
        lef_limits = read_lef_limits(args.lef)
        masters = {}
        for path in args.cell_lef or [default_cell_lef()]:
            read_cell_lef(path, masters)
        solved_mw, solved_source = read_power_mw(args.folder)
        window_mw, window_source = read_power_mw(args.window) if args.window else (solved_mw, solved_source)
        if solved_mw <= 0.0:
            raise CheckError(f"{solved_source}: power {solved_mw} mW")
        scale = args.factor * window_mw / solved_mw
        print(f"grid: solution at {solved_mw:.2f} mW ({solved_source})")
        print(f"grid: window at {window_mw:.2f} mW ({window_source}), judged at {args.factor} times, "
              f"{args.factor * window_mw:.2f} mW, currents and drops scaled by {scale:.4f}")
        print(f"grid: reading {def_file}", flush=True)
        layout = read_def(def_file, masters)
        print(f"grid: supply pins of {len(layout.components)} placed cells read from {len(masters)} cell masters, "
              f"{layout.unread_cells} placed without a cell LEF")

        failures = []
        drop_limit = args.drop_pct / 100.0 * args.supply
        summary = {"folder": os.path.abspath(args.folder), "def": os.path.abspath(def_file),
                   "solved_mw": solved_mw, "window_mw": window_mw, "factor": args.factor, "share": args.share,
                   "supply": args.supply, "drop_limit_pct": args.drop_pct, "die": layout.die, "nets": {}}
        for net in NETS:
            wire_items, via_items, unjudged, off_array, net_failures, taps = check_net(net, args.folder, layout, lef_limits, args, scale)
            failures += net_failures
            print(f"grid: {net} wires, limit {args.share:.0%} of the LEF's DC current density")
            worst_wires = report_items(net, "wire pieces", wire_items, "mA/um", failures, args.worst)
            print(f"grid: {net} vias, limit {args.share:.0%} of the LEF's DC current a cut")
            worst_vias = report_items(net, "vias", via_items, "mA/cut", failures, args.worst)
            for cut, (count, reach) in sorted(off_array.items()):
                print(f"  {net} {cut}: {count} solver vias with neither node on the cut array, each given to the array "
                      f"that the metal of both nodes reaches, farthest node {reach:.2f} um from it")
            for layer, (count, amps) in sorted(unjudged.items()):
                print(f"  {net} {layer}: {count} pieces in via pads, pins and cells' supply metal, not straps, largest {amps * 1000.0:.4f} mA")

            # Print the taps
            print(f"grid: {net} taps, {len(taps)} found")
            for x, y, milliamps in taps:
                print(f"  {net} tap at ({x:.1f}, {y:.1f}): {milliamps:.2f} mA")
            total = sum(milliamps for _, _, milliamps in taps)
            drawn = args.factor * window_mw / args.supply
            print(f"  {net} taps together {total:.2f} mA, against {drawn:.2f} mA "
                  f"drawn at {args.factor * window_mw:.2f} mW")
            if len(taps) != 5:
                failures.append(f"{net} has {len(taps)} taps, not five")

            # A tap that the solution feeds elsewhere than its pin leaves current unaccounted
            if abs(total - drawn) > args.tap_tolerance / 100.0 * drawn:
                failures.append(f"{net} taps together carry {total:.2f} mA, not the {drawn:.2f} mA drawn "
                                f"(tolerance {args.tap_tolerance}%)")

            # Judge the drop and draw it
            points = check_drop(net, args.folder, args.supply, scale)
            worst = int(np.argmax(points[:, 2]))
            x, y, drop = points[worst]
            print(f"grid: {net} worst drop {drop * 1000.0:.2f} mV ({100.0 * drop / args.supply:.2f}%) at ({x:.1f}, {y:.1f}), "
                  f"limit {drop_limit * 1000.0:.2f} mV ({args.drop_pct}%)")
            if drop > drop_limit:
                failures.append(f"{net} drop {drop * 1000.0:.2f} mV over {drop_limit * 1000.0:.2f} mV")
            summary["nets"][net] = {
                "taps": [{"x": tap_x, "y": tap_y, "current_ma": milliamps, "width": box[3] - box[1], "height": box[4] - box[2]}
                         for (tap_x, tap_y, milliamps), box in zip(taps, layout.taps[net])],
                "taps_total_ma": total, "drawn_ma": drawn,
                "wires": worst_wires, "vias": worst_vias,
                "drop": {"mv": drop * 1000.0, "pct": 100.0 * drop / args.supply, "x": x, "y": y},
            }
            if args.map:
                path = f"{args.map}{net}.png"
                size = grid_png.drop_map(path, points, layout.die, drop_limit,
                                         [(tap_x, tap_y) for tap_x, tap_y, _ in taps])
                print(f"grid: {net} drop map {path} ({size[0]} x {size[1]} px, full scale {drop_limit * 1000.0:.1f} mV)")
    except CheckError as error:
        print(f"GRID FAIL: {error}")
        return 1

    if args.summary:
        summary["failures"] = failures
        summary["verdict"] = "FAIL" if failures else "PASS"
        with open(args.summary, "w") as handle:
            json.dump(summary, handle, indent=1)
        print(f"grid: summary {args.summary}")

    for failure in failures[:40]:
        print(f"  over: {failure}")
    if len(failures) > 40:
        print(f"  and {len(failures) - 40} more")
    if failures:
        print(f"GRID FAIL: {len(failures)} items over their limits")
        return 1
    print("GRID PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
