#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

PARTS = ["utilization", "notch", "pins", "macros", "layers", "metal5", "scan"]
PENDING_KEYS = []
ORIENT_NAMES = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


# Read the flow's settings through Tcl, so that derived values are exact
def read_config(path):
    names = ["outline_utilization", "sram_master", "macro_channel", "notch_clearance", "notch_layers",
             "tap_size", "topmetal1_pitch", "metal5_share_limit", "hub_size", "scan_chains",
             "scan_shift_period", "scan_exclude", "scan_lockup",
             "signal_layers", "grid_layers", "utilization_tolerance"]
    script = ("source {%s}\nforeach name {%s} {puts \"$name\\t[string map {\\n { }} [set $name]]\"}\n" %
              (path, " ".join(names)))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("cannot read %s: %s" % (path, result.stderr.strip()))
    config = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        config[name] = value
    return config


def tcl_list(text):
    items = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", text):
        items.append(match.group(1) if match.group(1) is not None else match.group(2))
    return items


# Read macro sizes and pin directions from the LEF files
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def transform(rect, origin, orient):
    x1, y1, x2, y2 = rect
    ox, oy = origin
    if orient == "N":
        points = [(x1, y1), (x2, y2)]
    elif orient == "S":
        points = [(-x1, -y1), (-x2, -y2)]
    elif orient == "FN":
        points = [(-x1, y1), (-x2, y2)]
    elif orient == "FS":
        points = [(x1, -y1), (x2, -y2)]
    elif orient == "E":
        points = [(y1, -x1), (y2, -x2)]
    elif orient == "W":
        points = [(-y1, x1), (-y2, x2)]
    elif orient == "FE":
        points = [(y1, x1), (y2, x2)]
    else:
        points = [(-y1, -x1), (-y2, -x2)]
    xs = [p[0] + ox for p in points]
    ys = [p[1] + oy for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


# Read the parts of a DEF that the check needs
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": [], "blockages": [],
              "special": [], "nets": {}, "net_layers": set(), "vias": {}}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design["units"] = int(match.group(1))
    match = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if match:
        points = [tuple(map(int, p)) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        design["die"] = (min(xs), min(ys), max(xs), max(ys))
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        design["rows"].append((int(x), int(y), int(x) + int(count) * int(step)))

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    for statement in section("VIAS").split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if match:
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            design["vias"][match.group(1)] = [layers.group(1), layers.group(3)] if layers else []
    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            if match:
                design["components"][match.group(1)] = (match.group(2), None, None, None)
    for statement in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        use = re.search(r"\+ USE (\S+)", statement)
        pin = {"name": match.group(1), "net": match.group(2), "use": use.group(1) if use else "SIGNAL",
               "shapes": []}
        layer = None
        rect = None
        for part in re.finditer(r"\+ LAYER (\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r"|\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement):
            if part.group(1):
                layer = part.group(1)
                rect = tuple(int(part.group(i)) for i in range(2, 6))
            elif layer:
                origin = (int(part.group(6)), int(part.group(7)))
                pin["shapes"].append((layer, transform(rect, origin, part.group(8))))
                layer = None
        design["pins"].append(pin)
    for statement in section("BLOCKAGES").split(";"):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not rect:
            continue
        box = tuple(int(v) for v in rect.groups())
        layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
        if layer:
            design["blockages"].append(("LAYER", layer.group(1), box))
        elif re.search(r"-\s+PLACEMENT", statement):
            kind = "SOFT" if "SOFT" in statement else "PARTIAL" if "PARTIAL" in statement else "HARD"
            design["blockages"].append(("PLACEMENT", kind, box))
    for statement in section("SPECIALNETS").split(";"):
        net = re.search(r"-\s+(\S+)", statement)
        if not net:
            continue
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\S+))?"
                                 r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)(?:\s+\(\s*(\S+)\s+(\S+)\s*\)|\s+(\S+))",
                                 statement):
            layer, width, shape, x1, y1, x2, y2, via = match.groups()
            x1, y1 = int(x1), int(y1)
            if via:
                design["special"].append((net.group(1), "via", via, (x1, y1, x1, y1), shape))
                continue
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = int(width) // 2
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            design["special"].append((net.group(1), layer, None, box, shape))
    for statement in section("NETS").split(";"):
        net = re.search(r"-\s+(\S+)", statement)
        if not net:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design["nets"][net.group(1)] = connections
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", statement):
            design["net_layers"].add(layer)
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


class Check:
    def __init__(self, pending):
        self.failures = 0
        self.open_items = 0
        self.pending = pending
        self.pending_seen = set()

    def expect(self, condition, message, key=None):
        if condition:
            print("  ok    " + message)
        elif key in self.pending:
            print("  OPEN  %s (listed as %s: %s)" % (message, key, self.pending[key]))
            self.open_items += 1
            self.pending_seen.add(key)
        else:
            print("  FAIL  " + message)
            self.failures += 1


# Read the project's own rows of the pending list, whose keys have no colon
def read_pending(path):
    rows = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                key, _, reason = line.partition(" ")
                if ":" not in key:
                    rows[key] = reason.strip()
    return rows


def component_box(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    units = design["units"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def macro_list(design, masters, config):
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master == config["sram_master"]:
            index = int(re.search(r"(\d+)\D*$", name).group(1))
            macros[index] = (name, component_box(design, masters, name), orient)
    return macros


# Utilization over the L
def check_utilization(check, design, masters, config, label, limit_tolerance):
    units = design["units"]
    die = design["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    cell_area = 0.0
    macro_area = 0.0
    for master, *_ in design["components"].values():
        size = masters.get(master, {}).get("size", (0.0, 0.0))
        if master == config["sram_master"]:
            macro_area += size[0] * size[1]
        elif not re.search(r"fill|decap|tap", master):
            cell_area += size[0] * size[1]
    l_area = 0.75 * width * height
    utilization = (cell_area + macro_area) / l_area
    target = float(config["outline_utilization"])
    print("  %s: cells %.0f um2, macros %.0f um2, L %.0f um2, utilization %.2f%%" %
          (label, cell_area, macro_area, l_area, 100 * utilization))
    if limit_tolerance is not None:
        check.expect(abs(utilization - target) <= limit_tolerance,
                     "utilization over the L %.2f%% is within %.1f points of %.0f%%" %
                     (100 * utilization, 100 * limit_tolerance, 100 * target))


def notch_box(design):
    die = design["die"]
    return ((die[0] + die[2]) // 2, (die[1] + die[3]) // 2, die[2], die[3])


# The notch holds no cell, row or wire, and has its blockages
def check_notch(check, design, masters, config):
    notch = notch_box(design)
    clearance = round(float(config["notch_clearance"]) * design["units"])
    inner = (notch[0] + clearance, notch[1] + clearance, notch[2], notch[3])
    cells = [name for name, (master, x, y, orient) in design["components"].items()
             if x is not None and overlaps(component_box(design, masters, name), notch)]
    check.expect(not cells, "no cell in the notch%s" % (" (%s)" % cells[0] if cells else ""))
    rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[2], row[1] + 1), notch)]
    check.expect(not rows, "no row in the notch (%d found)" % len(rows))
    wires = [item for item in design["special"] if overlaps(item[3], inner) or
             (item[1] == "via" and inner[0] < item[3][0] < inner[2] and inner[1] < item[3][1] < inner[3])]
    check.expect(not wires, "no supply wire in the notch (%d found)" % len(wires))
    placement = [b for b in design["blockages"] if b[0] == "PLACEMENT" and b[1] == "HARD" and covers(b[2], notch)]
    check.expect(bool(placement), "a placement blockage covers the notch")
    for layer in tcl_list(config["notch_layers"]):
        found = [b for b in design["blockages"] if b[0] == "LAYER" and b[1] == layer and covers(b[2], inner)]
        check.expect(bool(found), "a routing blockage on %s covers the notch" % layer)


# Pins on their sides
def check_pins(check, design, masters, config):
    units = design["units"]
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    macros = macro_list(design, masters, config)
    if 1 in macros and 2 in macros:
        west_low = macros[1][1][3]
        west_high = macros[2][1][1]
    else:
        west_low = 0
        west_high = height // 2
    tap = round(float(config["tap_size"]) * units)
    pitch = round(float(config["topmetal1_pitch"]) * units)
    taps = {"south": [width / 6, width / 2, 5 * width / 6], "west": [height / 4, 3 * height / 4]}
    allowed = {"Metal2", "Metal3", "Metal4", "Metal5"}
    misplaced = []
    supply = defaultdict(list)
    for pin in design["pins"]:
        name = pin["name"]
        if not pin["shapes"]:
            misplaced.append("%s has no placed shape" % name)
            continue
        if pin["use"] in ("POWER", "GROUND"):
            for layer, box in pin["shapes"]:
                supply[pin["net"]].append((layer, box))
            continue
        layer, box = pin["shapes"][0]
        if layer not in allowed:
            misplaced.append("%s is on %s" % (name, layer))
        if name.startswith("mat_"):
            if not (box[0] <= die[0] and west_low <= box[1] and box[3] <= west_high):
                misplaced.append("%s is not on the west edge between pairs A and B" % name)
        elif name.startswith("coef_"):
            on_vertical = box[2] == die[0] + width // 2 and box[1] >= height // 2
            on_horizontal = box[3] == die[1] + height // 2 and box[0] >= width // 2
            if not (on_vertical or on_horizontal):
                misplaced.append("%s is not on an inner edge of the notch" % name)
        elif box[1] > die[1]:
            misplaced.append("%s is not on the south edge" % name)
    for item in misplaced[:20]:
        print("        " + item)
    check.expect(not misplaced, "every signal pin on its side (%d misplaced)" % len(misplaced))
    if not supply and all(not p["name"].startswith(("VDD", "VSS")) for p in design["pins"]):
        return
    for net in ("VDD", "VSS"):
        shapes = supply.get(net, [])
        check.expect(len(shapes) == 5, "%s enters at five taps (%d pins)" % (net, len(shapes)))
        for layer, box in shapes:
            size_ok = layer == "TopMetal1" and box[2] - box[0] == tap and box[3] - box[1] == tap
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if box[1] == die[1]:
                near = min(abs(centre[0] - x) for x in taps["south"]) <= pitch
                side = "south"
            else:
                near = box[0] <= die[0] + pitch and min(abs(centre[1] - y) for y in taps["west"]) <= tap
                side = "west"
            check.expect(size_ok and near, "%s tap on %s at %.1f %.1f is a 20 um TopMetal1 pin at its place" %
                         (net, side, centre[0] / units, centre[1] / units))


# Macros in their pairs and orientations
def check_macros(check, design, masters, config):
    units = design["units"]
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    macros = macro_list(design, masters, config)
    check.expect(sorted(macros) == list(range(10)), "ten macros numbered 0 to 9 (%d found)" % len(macros))
    if sorted(macros) != list(range(10)):
        return
    channel = float(config["macro_channel"])
    slack = units
    for pair, name in enumerate("ABCDE"):
        lower_name, lower, lower_orient = macros[2 * pair]
        upper_name, upper, upper_orient = macros[2 * pair + 1]
        check.expect(lower_orient == "FS" and upper_orient == "N",
                     "pair %s: macro %d is MX and macro %d is R0 (%s, %s)" %
                     (name, 2 * pair, 2 * pair + 1, ORIENT_NAMES.get(lower_orient, lower_orient),
                      ORIENT_NAMES.get(upper_orient, upper_orient)))
        gap = (upper[1] - lower[3]) / units
        check.expect(lower[0] == upper[0] and abs(gap - channel) <= 1.0,
                     "pair %s faces a %.2f um channel" % (name, gap))
        if name == "A":
            place = lower[0] <= die[0] + slack and lower[1] <= die[1] + slack
            where = "at the southwest corner"
        elif name in "BC":
            place = lower[0] <= die[0] + slack and lower[1] >= die[1] + height // 2
            where = "on the west side of the northwest arm"
        else:
            place = upper[2] >= die[2] - slack and upper[3] <= die[1] + height // 2
            where = "at the east end of the south strip"
        check.expect(place, "pair %s %s" % (name, where))
    check.expect(macros[4][1][1] >= macros[3][1][3], "pair C stands above pair B")
    check.expect(macros[8][1][1] >= macros[7][1][3], "pair E stands above pair D")


# Routing layers of signals and the grid
def check_layers(check, design, config):
    check.expect(config["signal_layers"] == "Metal1-Metal5",
                 "signal layers are Metal1 to Metal5 (%s)" % config["signal_layers"])
    signal_allowed = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    wrong = sorted(layer for layer in design["net_layers"] if layer not in signal_allowed and
                   not all(end in signal_allowed for end in design["vias"].get(layer, ["?"])))
    check.expect(not wrong, "signal wires only on Metal1 to Metal5 (%s)" % (", ".join(wrong) or "none above"))
    grid_allowed = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
    grid = sorted({item[1] for item in design["special"] if item[1] != "via"} - grid_allowed)
    check.expect(not grid, "supply wires on TopMetal1 at most (%s)" % (", ".join(grid) or "none above"))


# Metal5 taken by the grid, per 200 um window over the macros and the hub
def check_metal5(check, design, masters, config):
    units = design["units"]
    die = design["die"]
    window = 200 * units
    step = 50 * units
    limit = float(config["metal5_share_limit"])
    hub_half = round(float(config["hub_size"]) * units / 2)
    corner = ((die[0] + die[2]) // 2, (die[1] + die[3]) // 2)
    areas = [box for _, box, _ in macro_list(design, masters, config).values()]
    areas.append((corner[0] - hub_half, corner[1] - hub_half, corner[0] + hub_half, corner[1] + hub_half))
    shapes = [item[3] for item in design["special"] if item[1] == "Metal5"]
    bins = defaultdict(list)
    for box in shapes:
        for column in range(box[0] // step, box[2] // step + 1):
            bins[column].append(box)
    notch = notch_box(design)
    worst = (0.0, None)
    for area in areas:
        for x in range(area[0], max(area[0] + 1, area[2] - window + 1), step):
            for y in range(area[1], max(area[1] + 1, area[3] - window + 1), step):
                frame = (x, y, x + window, y + window)
                if not covers(die, frame) or overlaps(frame, notch):
                    continue
                total = 0
                seen = set()
                for column in range(x // step, (x + window) // step + 1):
                    for box in bins[column]:
                        if box in seen or not overlaps(box, frame):
                            continue
                        seen.add(box)
                        total += ((min(box[2], frame[2]) - max(box[0], frame[0])) *
                                  (min(box[3], frame[3]) - max(box[1], frame[1])))
                share = total / float(window * window)
                if share > worst[0]:
                    worst = (share, frame)
    where = "at %.0f %.0f" % (worst[1][0] / units, worst[1][1] / units) if worst[1] else ""
    check.expect(worst[0] <= limit, "grid takes at most %.0f%% of Metal5 per 200 um window over macros and hub "
                 "(worst %.1f%% %s)" % (100 * limit, 100 * worst[0], where))


def clock_tree(design, masters, drivers, net, cache):
    start = net
    parity = 0
    for _ in range(64):
        if net in cache:
            tree, extra = cache[net]
            cache[start] = (tree, (extra + parity) % 2)
            return cache[start]
        driver = drivers.get(net)
        if driver is None:
            cache[start] = ("port " + net, parity)
            return cache[start]
        component, pin = driver
        master = design["components"][component][0]
        inputs = {p: n for (c, p), n in design["pin_nets"].get(component, {}).items()}
        if re.match(r"sg13g2_(buf|dlygate)", master):
            net = inputs.get("A")
        elif re.match(r"sg13g2_inv", master):
            net = inputs.get("A")
            parity ^= 1
        elif "gcp" in master:
            net = inputs.get("CLK")
        else:
            cache[start] = (component, parity)
            return cache[start]
        if net is None:
            break
    cache[start] = ("unknown", parity)
    return cache[start]


# Find the next flop or lockup latch on a chain, through repair buffers
def next_on_chain(design, loads, pin_nets, lockup, net, end_net):
    frontier = [net]
    visited = {net}
    for _ in range(64):
        following = []
        for current in frontier:
            if current == end_net:
                return (None, "end", current)
            for component, pin in loads.get(current, []):
                master = design["components"][component][0]
                if pin == "SCD" and master.startswith("sg13g2_sdf"):
                    return (component, "flop", pin_nets[component].get((component, "Q")))
                if master == lockup and pin == "D":
                    return (component, "lockup", pin_nets[component].get((component, "Q")))
                if re.match(r"sg13g2_(buf|inv|dlygate)", master) and pin == "A":
                    output = "Y" if "inv" in master else "X"
                    following.append(pin_nets[component].get((component, output)))
        frontier = [n for n in following if n is not None and n not in visited]
        visited.update(frontier)
        if not frontier:
            break
    return None


# Scan chains by tracing the placed netlist
def check_scan(check, design, masters, config):
    pin_nets = defaultdict(dict)
    loads = defaultdict(list)
    drivers = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                continue
            pin_nets[component][(component, pin)] = net
            master = design["components"].get(component, ("?",))[0]
            direction = masters.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (component, pin)
            else:
                loads[net].append((component, pin))
    design["pin_nets"] = pin_nets
    port_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                port_net[pin] = net
    exclude = tcl_list(config["scan_exclude"])
    first_stage = exclude[-1]
    lockup = config["scan_lockup"]
    cache = {}
    lengths = []
    on_chain = set()
    for chain in range(int(config["scan_chains"])):
        net = port_net.get("scan_in[%d]" % chain)
        end_net = port_net.get("scan_out[%d]" % chain)
        flops = []
        lockups_here = 0
        missing_lockups = 0
        previous_tree = None
        latch_seen = False
        reached = False
        for _ in range(200000):
            if net is None:
                break
            if net == end_net:
                reached = True
                break
            step = next_on_chain(design, loads, pin_nets, lockup, net, end_net)
            if step is None:
                break
            component, kind, net = step
            if kind == "end":
                reached = True
                break
            if kind == "flop":
                tree = clock_tree(design, masters, drivers, pin_nets[component].get((component, "CLK")), cache)
                if previous_tree is not None and tree != previous_tree and not latch_seen:
                    missing_lockups += 1
                previous_tree = tree
                latch_seen = False
                flops.append(component)
            elif kind == "lockup":
                lockups_here += 1
                latch_seen = True
        lengths.append(len(flops))
        on_chain.update(flops)
        check.expect(reached, "chain %d runs from scan_in[%d] to scan_out[%d]" % (chain, chain, chain))
        check.expect(missing_lockups == 0, "chain %d: %d flops, a lockup latch at each of %d tree changes" %
                     (chain, len(flops), lockups_here + missing_lockups))
        bad = [f for f in flops if any(re.search(p, f) for p in exclude)]
        check.expect(not bad, "chain %d holds no TAP, reset synchronizer or first stage%s" %
                     (chain, " (%s)" % bad[0] if bad else ""))
        if flops:
            check.expect(not re.search(first_stage, flops[-1]),
                         "chain %d does not end on a synchronizer's first stage" % chain)
    scan_flops = sum(1 for master, *_ in design["components"].values() if master.startswith("sg13g2_sdf"))
    shortest, longest = scan_flops // len(lengths), -(-scan_flops // len(lengths))
    for chain, length in enumerate(lengths):
        check.expect(shortest <= length <= longest,
                     "chain %d length %d is %s of %d scan flops over %d chains" %
                     (chain, length, "%d" % shortest if shortest == longest else "%d or %d" % (shortest, longest),
                      scan_flops, len(lengths)))
    period = float(config["scan_shift_period"])
    print("  shift of one pattern: %d tck cycles, %.2f us at %.0f MHz" %
          (max(lengths), max(lengths) * period / 1000.0, 1000.0 / period))
    loose = [name for name, (master, *_) in design["components"].items()
             if master.startswith("sg13g2_sdf") and name not in on_chain and
             (name, "SCD") not in {(c, p) for c, p in pin_nets.get(name, {})}]
    check.expect(not loose, "every unused scan input is on a chain (%d loose)" % len(loose))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check on DEF files")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--floorplan", help="DEF after the floorplan, for utilization against the target")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--only", nargs="*", choices=PARTS, help="run these parts alone")
    parser.add_argument("--lef", nargs="*", help="LEF files; default the kit's")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    args = parser.parse_args()
    config = read_config(args.config)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = args.lef or [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                        os.path.join(kit, "sg13g2_sram", "lef", config["sram_master"] + ".lef")]
    for path in lefs + [args.placed] + ([args.floorplan] if args.floorplan else []):
        if not os.path.exists(path):
            raise SystemExit("FAIL: %s is missing" % path)
    masters = read_lef(lefs)
    parts = args.only or PARTS
    check = Check(read_pending(args.pending))
    print("Reading %s" % args.placed)
    placed = read_def(args.placed)
    if placed["die"] is None:
        raise SystemExit("FAIL: %s has no die area" % args.placed)
    if "utilization" in parts:
        print("Utilization")
        if args.floorplan:
            check_utilization(check, read_def(args.floorplan), masters, config, "floorplan",
                              float(config["utilization_tolerance"]))
        else:
            check.expect(False, "utilization needs the floorplan's DEF (--floorplan)")
        check_utilization(check, placed, masters, config, "placed", None)
    if "notch" in parts:
        print("Notch")
        check_notch(check, placed, masters, config)
    if "pins" in parts:
        print("Pins")
        check_pins(check, placed, masters, config)
    if "macros" in parts:
        print("Macros")
        check_macros(check, placed, masters, config)
    if "layers" in parts:
        print("Routing layers")
        check_layers(check, placed, config)
    if "metal5" in parts:
        print("Metal5 share of the grid")
        check_metal5(check, placed, masters, config)
    if "scan" in parts:
        print("Scan chains")
        check_scan(check, placed, masters, config)
    # A pending row under which nothing failed must go
    if args.only is None:
        for key in sorted(set(check.pending) - check.pending_seen):
            if key in PENDING_KEYS:
                print("  FAIL  pending row %s covers nothing that fails: remove it" % key)
                check.failures += 1
    if check.failures:
        print("FLOORPLAN CHECK FAILED: %d item(s)" % check.failures)
        return 1
    if check.open_items:
        print("FLOORPLAN CHECK PASSED with %d open item(s) listed in %s" % (check.open_items, args.pending))
        return 0
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
