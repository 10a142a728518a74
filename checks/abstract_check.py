#!/usr/bin/env python3
# LEF abstract against the final layout

import argparse
import os
import re
import subprocess
import sys

CHIP_LAYERS = ("TopVia2", "TopMetal2")
SUPPLY_LAYER = "TopMetal1"
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}
TAP_COUNT = 5
EPSILON = 1e-4

# Statements that carry nothing the check needs, skipped up to their ';'
MACRO_SKIPPED = {"SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "DENSITY", "SOURCE", "FIXEDMASK"}
PIN_SKIPPED = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
               "PROPERTY", "ANTENNAMODEL"}
TOP_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
               "CLEARANCEMEASURE", "USEMINSPACING"}


class CheckError(Exception):
    pass


# Read the flow's settings through Tcl
def read_config(path):
    names = ["sram_master", "tap_size", "topmetal1_pitch", "south_pin_span", "pin_layers_vertical_edge",
             "pin_layers_horizontal_edge"]
    script = ("source {%s}\nforeach name {%s} {puts \"$name\\t[set $name]\"}\n" % (path, " ".join(names)))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError("cannot read %s: %s" % (path, result.stderr.strip()))
    config = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        config[name] = value.split()
    missing = [name for name in names if name not in config]
    if missing:
        raise CheckError("%s does not set %s" % (path, ", ".join(missing)))
    return config


# Split a LEF file into statements, each a list of words with its line number
def lef_statements(path):
    statements = []
    words = []
    start = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|[^\s;]+|;', line):
                if start is None:
                    start = number
                if word == ";":
                    statements.append((start, words))
                    words = []
                    start = None
                    continue
                words.append(word)
                # Block heads and ends carry no ';'
                if len(words) == 1 and word in ("PORT", "OBS"):
                    statements.append((start, words))
                    words = []
                    start = None
            if words and words[0] in ("MACRO", "PIN", "END") and len(words) == 2:
                statements.append((start, words))
                words = []
                start = None
            elif words == ["END"]:
                statements.append((start, words))
                words = []
                start = None
    if words:
        raise CheckError("%s:%d: statement without its ';' at the end of the file" % (path, start))
    return statements


def parse_geometry(path, number, words, layer, shapes):
    keyword = words[0]
    if keyword == "LAYER":
        if len(words) < 2:
            raise CheckError("%s:%d: LAYER without a name" % (path, number))
        return words[1]
    if keyword in ("WIDTH", "VIA"):
        return layer
    if keyword not in ("RECT", "POLYGON"):
        raise CheckError("%s:%d: unparsed line in a port or OBS (%s)" % (path, number, " ".join(words)))
    if layer is None:
        raise CheckError("%s:%d: %s before any LAYER" % (path, number, keyword))
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    try:
        numbers = [float(value) for value in values]
    except ValueError:
        raise CheckError("%s:%d: unparsed line in a port or OBS (%s)" % (path, number, " ".join(words)))
    if keyword == "RECT" and len(numbers) != 4 or keyword == "POLYGON" and (len(numbers) < 6 or len(numbers) % 2):
        raise CheckError("%s:%d: %s with %d numbers" % (path, number, keyword, len(numbers)))
    if keyword == "RECT":
        x0, y0, x1, y1 = numbers
        shapes.append((layer, "rect", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), number))
    else:
        shapes.append((layer, "polygon", list(zip(numbers[0::2], numbers[1::2])), number))
    return layer


# Read the one macro of the abstract; every line must be understood
def read_lef(path):
    if not os.path.exists(path):
        raise CheckError("%s is missing" % path)
    macro = None
    state = "top"
    pin = None
    layer = None
    layer_lines = []
    for number, words in lef_statements(path):
        keyword = words[0]
        if keyword in ("LAYER", "VIA"):
            if keyword == "LAYER" and len(words) > 1:
                layer_lines.append((words[1], number))
        if state == "top":
            if keyword in TOP_SKIPPED:
                continue
            if keyword == "UNITS":
                state = "units"
            elif keyword == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise CheckError("%s:%d: a second MACRO (%s)" % (path, number, words[1]))
                macro = {"name": words[1], "class": None, "size": None, "origin": (0.0, 0.0), "foreign": None,
                         "pins": {}, "obs": [], "line": number}
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise CheckError("%s:%d: unparsed line (%s)" % (path, number, " ".join(words)))
        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "top"
        elif state == "macro":
            if keyword == "CLASS":
                macro["class"] = words[1:]
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN" and len(words) == 3:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "FOREIGN":
                macro["foreign"] = words[1:]
            elif keyword in MACRO_SKIPPED:
                continue
            elif keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": None, "ports": [], "line": number}
                if pin["name"] in macro["pins"]:
                    raise CheckError("%s:%d: pin %s given twice" % (path, number, pin["name"]))
                macro["pins"][pin["name"]] = pin
                state = "pin"
            elif keyword == "OBS":
                state = "obs"
                layer = None
            elif words == ["END", macro["name"]]:
                state = "top"
            else:
                raise CheckError("%s:%d: unparsed line in MACRO (%s)" % (path, number, " ".join(words)))
        elif state == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword.startswith("ANTENNA") or keyword in PIN_SKIPPED:
                continue
            elif keyword == "PORT":
                pin["ports"].append([])
                layer = None
                state = "port"
            elif words == ["END", pin["name"]]:
                state = "macro"
            else:
                raise CheckError("%s:%d: unparsed line in PIN %s (%s)" % (path, number, pin["name"], " ".join(words)))
        elif state == "port":
            if words == ["END"]:
                state = "pin"
            elif keyword == "CLASS":
                continue
            else:
                layer = parse_geometry(path, number, words, layer, pin["ports"][-1])
        elif state == "obs":
            if words == ["END"]:
                state = "macro"
            else:
                layer = parse_geometry(path, number, words, layer, macro["obs"])
        else:
            raise CheckError("%s:%d: text after END LIBRARY" % (path, number))
    if state != "done":
        raise CheckError("%s ends inside %s, without END LIBRARY" % (path, state.upper()))
    if macro is None:
        raise CheckError("%s holds no MACRO" % path)
    macro["layer_lines"] = layer_lines
    return macro


def transform(rect, origin, orient):
    x0, y0, x1, y1 = rect
    ox, oy = origin
    if orient == "N":
        points = [(x0, y0), (x1, y1)]
    elif orient == "S":
        points = [(-x0, -y0), (-x1, -y1)]
    elif orient == "FN":
        points = [(-x0, y0), (-x1, y1)]
    elif orient == "FS":
        points = [(x0, -y0), (x1, -y1)]
    elif orient in ("E", "FE"):
        points = [(y0, -x0), (y1, -x1)] if orient == "E" else [(y0, x0), (y1, x1)]
    else:
        points = [(-y0, x0), (-y1, x1)] if orient == "W" else [(-y0, -x0), (-y1, -x1)]
    xs = [p[0] + ox for p in points]
    ys = [p[1] + oy for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


# Read the DEF's head, its SRAM instances and its pins; stop after the pins
def read_def(path, sram_master):
    if not os.path.exists(path):
        raise CheckError("%s is missing" % path)
    design = {"units": None, "die": None, "macros": {}, "pins": {}}
    section = None
    statement = ""
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(v) for v in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise CheckError("%s:%d: DIEAREA is not one rectangle" % (path, number))
                    design["die"] = tuple(points)
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement.strip():
                    raise CheckError("%s:%d: statement without its ';' in %s" % (path, start, section))
                if section == "PINS":
                    break
                section = None
                continue
            if not statement:
                start = number
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS" and sram_master in statement:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 statement)
                if not match or match.group(2) != sram_master:
                    raise CheckError("%s:%d: unparsed SRAM line in COMPONENTS" % (path, start))
                index = int(re.search(r"(\d+)\D*$", match.group(1)).group(1))
                design["macros"][index] = (int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "PINS":
                read_def_pin(path, start, statement, design)
            statement = ""
        else:
            raise CheckError("%s ends before END PINS" % path)
    if design["units"] is None or design["die"] is None:
        raise CheckError("%s has no UNITS or DIEAREA ahead of its pins" % path)
    return design


def read_def_pin(path, number, statement, design):
    head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
    if not head:
        raise CheckError("%s:%d: unparsed line in PINS" % (path, number))
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
    use = re.search(r"\+\s+USE\s+(\S+)", statement)
    pin = {"name": head.group(1), "direction": direction.group(1) if direction else None,
           "use": use.group(1) if use else "SIGNAL", "shapes": []}
    layer = None
    for part in re.finditer(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                            r"|\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement):
        if part.group(1):
            layer = (part.group(1), tuple(int(part.group(i)) for i in range(2, 6)))
        elif layer:
            box = transform(layer[1], (int(part.group(6)), int(part.group(7))), part.group(8))
            pin["shapes"].append((layer[0], box))
            layer = None
    if layer or not pin["shapes"]:
        raise CheckError("%s:%d: pin %s without a placed shape" % (path, number, pin["name"]))
    design["pins"][pin["name"]] = pin


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message, details=()):
        if condition:
            print("  ok    " + message)
        else:
            print("  FAIL  " + message)
            for line in list(details)[:20]:
                print("        " + line)
            self.failures += 1


def inside_polygon(point, polygon):
    x, y = point
    inside = False
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            inside = not inside
    return inside


def covered(point, shapes):
    for _, kind, geometry, _ in shapes:
        if kind == "rect":
            if geometry[0] < point[0] < geometry[2] and geometry[1] < point[1] < geometry[3]:
                return True
        elif inside_polygon(point, geometry):
            return True
    return False


# OVERLAP must cover the L exactly, the notch left out
def check_overlap(check, macro, width, height):
    shapes = [shape for shape in macro["obs"] if shape[0] == "OVERLAP"]
    check.expect(bool(shapes), "OVERLAP is given in OBS")
    if not shapes:
        return
    xs = {0.0, width / 2, width}
    ys = {0.0, height / 2, height}
    for _, kind, geometry, _ in shapes:
        points = [geometry[:2], geometry[2:]] if kind == "rect" else geometry
        xs.update(p[0] for p in points)
        ys.update(p[1] for p in points)
    xs = sorted(xs)
    ys = sorted(ys)
    wrong = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            in_l = 0 < middle[0] < width and 0 < middle[1] < height and \
                not (middle[0] > width / 2 and middle[1] > height / 2)
            if covered(middle, shapes) != in_l:
                wrong.append("%s at %.3f %.3f to %.3f %.3f" % ("notch or outside covered" if not in_l else "L not covered",
                                                            x0, y0, x1, y1))
    check.expect(not wrong, "OVERLAP is the L of %.3f x %.3f um without its northeast quarter" % (width, height), wrong)


# No shape on the chip's layers, and no obstruction in the notch or outside the outline
def check_layers(check, macro, width, height):
    found = ["line %d: LAYER %s" % (number, name) for name, number in macro["layer_lines"] if name in CHIP_LAYERS]
    check.expect(not found, "nothing on %s" % " or ".join(CHIP_LAYERS), found)
    reach = []
    for layer, kind, geometry, number in macro["obs"]:
        if layer == "OVERLAP":
            continue
        if kind == "rect":
            x0, y0, x1, y1 = geometry
        else:
            x0, y0 = min(p[0] for p in geometry), min(p[1] for p in geometry)
            x1, y1 = max(p[0] for p in geometry), max(p[1] for p in geometry)
        outside = x0 < -EPSILON or y0 < -EPSILON or x1 > width + EPSILON or y1 > height + EPSILON
        in_notch = x1 > width / 2 + EPSILON and y1 > height / 2 + EPSILON and \
            (kind == "rect" or covered((max(x0, width / 2) + 1e-3, max(y0, height / 2) + 1e-3), [(layer, kind, geometry, number)]))
        if outside or in_notch:
            reach.append("line %d: %s obstruction %.3f %.3f %.3f %.3f" % (number, layer, x0, y0, x1, y1))
    check.expect(not reach, "every obstruction inside the L", reach)


def lef_rects(pin):
    rects = []
    for port in pin["ports"]:
        for layer, kind, geometry, number in port:
            if kind != "rect":
                rects.append((layer, None, number))
            else:
                rects.append((layer, geometry, number))
    return rects


def near(a, b):
    return abs(a - b) < EPSILON


def same_box(a, b, units):
    return all(abs(p - q / units) < 0.5 / units for p, q in zip(a, b))


# Each signal pin where the DEF has it, on its side and layer
def check_signal_pins(check, macro, design, config):
    units = design["units"]
    x_left, y_bottom, x_right, y_top = (v / units for v in design["die"])
    width = x_right - x_left
    height = y_top - y_bottom
    half_width = x_left + width / 2
    half_height = y_bottom + height / 2
    lef_names = {name for name, pin in macro["pins"].items() if name not in SUPPLY_USE}
    def_names = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    check.expect(lef_names == def_names, "the same %d signal pins as the DEF" % len(def_names),
                 ["only in the abstract: %s" % name for name in sorted(lef_names - def_names)] +
                 ["only in the DEF: %s" % name for name in sorted(def_names - lef_names)])

    macros = design["macros"]
    if 1 not in macros or 2 not in macros:
        check.expect(False, "SRAMs 1 and 2 found in the DEF, for the matrix pins' span")
        return
    sram_height = config["sram_height"]
    west_low = macros[1][1] / units + sram_height
    west_high = macros[2][1] / units
    south_low, south_high = (float(v) * width for v in config["south_pin_span"])
    vertical_layers = set(config["pin_layers_vertical_edge"])
    horizontal_layers = set(config["pin_layers_horizontal_edge"])

    moved = []
    misplaced = []
    for name in sorted(lef_names & def_names):
        pin = macro["pins"][name]
        expected = design["pins"][name]
        rects = lef_rects(pin)
        if pin["direction"] != expected["direction"]:
            moved.append("%s is %s in the abstract and %s in the DEF" % (name, pin["direction"], expected["direction"]))
        if len(rects) != len(expected["shapes"]) or any(box is None for _, box, _ in rects):
            moved.append("%s has %d shapes, the DEF %d" % (name, len(rects), len(expected["shapes"])))
            continue
        unmatched = [(layer, box) for layer, box, _ in rects
                     if not any(layer == def_layer and same_box(box, def_box, units)
                                for def_layer, def_box in expected["shapes"])]
        for layer, box in unmatched:
            moved.append("%s: %s %.3f %.3f %.3f %.3f is not where the DEF has it" % ((name, layer) + box))
        layer, box, _ = rects[0]
        if name.startswith("mat_"):
            side_ok = near(box[0], x_left) and west_low <= box[1] and box[3] <= west_high
            side = "the west edge between SRAM pairs A and B"
            layers = vertical_layers
        elif name.startswith("coef_"):
            on_vertical = near(box[2], half_width) and box[1] >= half_height
            on_horizontal = near(box[3], half_height) and box[0] >= half_width
            side_ok = on_vertical or on_horizontal
            side = "an inner edge of the notch"
            layers = vertical_layers if on_vertical else horizontal_layers
        else:
            side_ok = near(box[1], y_bottom) and south_low <= box[0] and box[2] <= south_high
            side = "the south edge between %.2f and %.2f um" % (south_low, south_high)
            layers = horizontal_layers
        if not side_ok:
            misplaced.append("%s at %.3f %.3f is not on %s" % (name, box[0], box[1], side))
        elif layer not in layers:
            misplaced.append("%s is on %s, not %s" % (name, layer, " or ".join(sorted(layers))))
    check.expect(not moved, "every signal pin at its place in the DEF (%d differ)" % len(moved), moved)
    check.expect(not misplaced, "every signal pin on its side and layer (%d misplaced)" % len(misplaced), misplaced)


# Each rail enters at five TopMetal1 taps, where the DEF has them
def check_supply_pins(check, macro, design, config):
    units = design["units"]
    x_left, y_bottom, x_right, y_top = (v / units for v in design["die"])
    width = x_right - x_left
    height = y_top - y_bottom
    tap = float(config["tap_size"][0])
    pitch = float(config["topmetal1_pitch"][0])
    south = [x_left + width / 6, x_left + width / 2, x_left + 5 * width / 6]
    west = [y_bottom + height / 4, y_bottom + 3 * height / 4]
    for net, use in SUPPLY_USE.items():
        pin = macro["pins"].get(net)
        if pin is None:
            check.expect(False, "%s is a pin of the abstract" % net)
            continue
        check.expect(pin["use"] == use and pin["direction"] == "INOUT",
                     "%s is USE %s, DIRECTION INOUT (%s, %s)" % (net, use, pin["use"], pin["direction"]))
        rects = lef_rects(pin)
        single = all(len(port) == 1 for port in pin["ports"])
        check.expect(len(pin["ports"]) == TAP_COUNT and single,
                     "%s has %d ports of one shape each (%d ports, %d shapes)" %
                     (net, TAP_COUNT, len(pin["ports"]), len(rects)))
        expected = design["pins"].get(net, {"shapes": []})["shapes"]
        problems = []
        south_found = []
        west_found = []
        for layer, box, number in rects:
            if layer != SUPPLY_LAYER or box is None:
                problems.append("line %d: a %s shape, not a %s rectangle" % (number, layer, SUPPLY_LAYER))
                continue
            if abs(box[2] - box[0] - tap) > 1e-6 or abs(box[3] - box[1] - tap) > 1e-6:
                problems.append("line %d: %.3f x %.3f um, not %g um square" %
                                (number, box[2] - box[0], box[3] - box[1], tap))
            if not any(def_layer == layer and same_box(box, def_box, units) for def_layer, def_box in expected):
                problems.append("line %d: %.3f %.3f %.3f %.3f is no tap of the DEF" % ((number,) + box))
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if near(box[1], y_bottom) and min(abs(centre[0] - x) for x in south) <= pitch:
                south_found.append(min(range(3), key=lambda i: abs(centre[0] - south[i])))
            elif box[0] <= x_left + pitch and min(abs(centre[1] - y) for y in west) <= tap:
                west_found.append(min(range(2), key=lambda i: abs(centre[1] - west[i])))
            else:
                problems.append("line %d: tap at %.3f %.3f is at no tap place" % ((number,) + centre))
        if sorted(south_found) != [0, 1, 2] or sorted(west_found) != [0, 1]:
            problems.append("taps at W/6, W/2, 5W/6 on the south edge: %s; at H/4, 3H/4 on the west edge: %s" %
                            (sorted(south_found), sorted(west_found)))
        check.expect(not problems and len(rects) == len(expected),
                     "%s taps are the DEF's %d TopMetal1 pins of %g um at W/6, W/2, 5W/6 south and H/4, 3H/4 west" %
                     (net, len(expected), tap), problems)


def sram_height(master):
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        master + ".lef")
    if not os.path.exists(path):
        raise CheckError("%s is missing" % path)
    with open(path) as handle:
        match = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read())
    if not match:
        raise CheckError("%s has no SIZE" % path)
    return float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="LEF abstract against the final DEF and the floorplan's pin rules")
    parser.add_argument("lef", help="abstract written by the views rule")
    parser.add_argument("def_file", metavar="def", help="final DEF")
    parser.add_argument("--config", default="flow/config.tcl")
    args = parser.parse_args()
    try:
        config = read_config(args.config)
        config["sram_height"] = sram_height(config["sram_master"][0])
        print("Reading %s" % args.def_file)
        design = read_def(args.def_file, config["sram_master"][0])
        print("Reading %s" % args.lef)
        macro = read_lef(args.lef)
    except CheckError as error:
        print("ABSTRACT CHECK FAILED: %s" % error)
        return 1
    check = Check()
    units = design["units"]
    width = (design["die"][2] - design["die"][0]) / units
    height = (design["die"][3] - design["die"][1]) / units

    print("Outline")
    check.expect(design["die"][:2] == (0, 0), "the DEF's die starts at 0 0")
    check.expect(macro["class"] == ["BLOCK"], "CLASS BLOCK (%s)" % " ".join(macro["class"] or ["none"]))
    size = macro["size"] or (0.0, 0.0)
    check.expect(abs(size[0] - width) < 0.5 / units and abs(size[1] - height) < 0.5 / units,
                 "SIZE %.3f BY %.3f is the DEF's die %.3f x %.3f" % (size + (width, height)))
    foreign = macro["foreign"] or []
    check.expect(macro["origin"] == (0.0, 0.0) and foreign[1:3] in ([], ["0", "0"]),
                 "origin at 0 0")
    check_overlap(check, macro, width, height)

    print("Layers")
    check_layers(check, macro, width, height)

    print("Signal pins")
    check_signal_pins(check, macro, design, config)

    print("Supply pins")
    check_supply_pins(check, macro, design, config)

    if check.failures:
        print("ABSTRACT CHECK FAILED: %d item(s)" % check.failures)
        return 1
    print("ABSTRACT CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
