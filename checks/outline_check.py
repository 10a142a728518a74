#!/usr/bin/env python3
# Block shapes in the outline's notch

import argparse
import bisect
import csv
import os
import sys
from collections import Counter

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ROUTE_KINDS = ("ROUTED", "FIXED", "COVER", "NOROUTE")
SPECIAL_ROUTE_KINDS = ("ROUTED", "FIXED", "COVER", "SHIELD")
KINDS = ("cell", "pin", "signal wire", "signal patch", "signal via",
         "supply wire", "supply rect", "supply via", "fill")

# Options that carry no shape, skipped up to the next '+'
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "EEQMASTER", "REGION", "HALO", "ROUTEHALO", "MASKSHIFT",
                     "PROPERTY", "FOREIGN", "GENERATE"}
PIN_OPTIONS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "SHIELDNET", "XTALK", "ESTCAP", "FREQUENCY",
               "ORIGINAL", "PATTERN", "PROPERTY", "FIXEDBUMP"}
SPECIAL_NET_OPTIONS = NET_OPTIONS | {"VOLTAGE", "WIDTH"}

# Sections read, sections passed over and single statements
READ_SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS")
NEEDED_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
SKIPPED_SECTIONS = ("BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS", "PROPERTYDEFINITIONS", "PINPROPERTIES",
                    "STYLES", "SLOTS", "COMPONENTMASKSHIFT")
TOP_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA", "ROW",
                  "TRACKS", "GCELLGRID", "HISTORY", "NAMESCASESENSITIVE")


class CheckError(Exception):
    pass


def kit_file(relative):
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "ihp-sg13g2/libs.ref", relative)


def to_dbu(value, scale):
    """LEF microns in DEF units, kept on the half unit so that touching edges compare equal."""
    return round(value * scale * 2.0) / 2.0


def turn(orient, x, y):
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "W":
        return -y, x
    if orient == "E":
        return y, -x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "FW":
        return y, x
    return -y, -x


def turn_rect(orient, rect, x, y):
    ax, ay = turn(orient, rect[0], rect[1])
    bx, by = turn(orient, rect[2], rect[3])
    return (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)


def bounds(rects):
    return (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
            max(rect[2] for rect in rects), max(rect[3] for rect in rects))


class Via:
    def __init__(self, name, shapes, metals):
        self.name = name
        self.shapes = shapes
        self.metals = metals
        self.box = bounds([rect for _, rect in shapes])
        self.turned = {}

    def placed(self, orient, x, y):
        if orient not in self.turned:
            self.turned[orient] = ([(layer, turn_rect(orient, rect, 0, 0)) for layer, rect in self.shapes],
                                   turn_rect(orient, self.box, 0, 0))
        shapes, box = self.turned[orient]
        return shapes, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def generated_via(name, params, scale, metal_order):
    """Shapes of a via given by cut size, spacing, enclosure and array size."""
    def number(key, count, default=None):
        if key not in params:
            if default is None:
                raise CheckError(f"via {name} has no {key}")
            return default
        values = params[key]
        if len(values) != count:
            raise CheckError(f"via {name}: {key} needs {count} values, has {' '.join(values)}")
        return [to_dbu(float(value), scale) for value in values]

    cut_x, cut_y = number("CUTSIZE", 2)
    space_x, space_y = number("CUTSPACING", 2)
    enclosure = number("ENCLOSURE", 4)
    rows, columns = (int(value) for value in number("ROWCOL", 2, [1, 1]))
    origin_x, origin_y = number("ORIGIN", 2, [0.0, 0.0])
    offset = number("OFFSET", 4, [0.0] * 4)
    if "LAYERS" not in params or len(params["LAYERS"]) != 3:
        raise CheckError(f"via {name} has no LAYERS bottom cut top")
    bottom, cut, top = params["LAYERS"]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2.0
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2.0
    shapes = [
        (bottom, (origin_x + offset[0] - half_x - enclosure[0], origin_y + offset[1] - half_y - enclosure[1],
                  origin_x + offset[0] + half_x + enclosure[0], origin_y + offset[1] + half_y + enclosure[1])),
        (cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)),
        (top, (origin_x + offset[2] - half_x - enclosure[2], origin_y + offset[3] - half_y - enclosure[3],
               origin_x + offset[2] + half_x + enclosure[2], origin_y + offset[3] + half_y + enclosure[3])),
    ]
    for layer in (bottom, top):
        if layer not in metal_order:
            raise CheckError(f"via {name}: {layer} is no routing layer of the tech LEF")
    return Via(name, shapes, (bottom, top))


def fixed_via(name, shapes, metal_order):
    metals = sorted({layer for layer, _ in shapes if layer in metal_order}, key=metal_order.index)
    if not shapes or not metals:
        raise CheckError(f"via {name} has no metal shape")
    return Via(name, shapes, (metals[0], metals[-1]))


# Read the technology LEF
class Technology:
    def __init__(self):
        self.widths = {}
        self.extensions = {}
        self.metal_order = []
        self.via_specs = {}

    def read(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"technology LEF {path} is missing")
        block = None
        layer = None
        statement = []
        via_layer = None
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                head = words[0].upper()
                if block is None:
                    if head == "BEGINEXT":
                        block = ("BEGINEXT", "ENDEXT")
                    elif ";" in words or head == "END":
                        continue
                    elif head in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "MACRO", "SITE", "ARRAY"):
                        if len(words) < 2:
                            raise CheckError(f"{path}:{number}: unparsed line {line.strip()}")
                        block = (head, words[1])
                        statement = []
                        if head == "LAYER":
                            layer = {"name": words[1], "type": None, "width": None, "extension": None}
                        elif head == "VIA":
                            via_layer = None
                            self.via_specs[words[1]] = {"rects": [], "params": {}, "where": f"{path}:{number}"}
                    else:
                        block = (head, head)
                    continue
                if block[0] == "BEGINEXT":
                    if "ENDEXT" in words:
                        block = None
                    continue
                if head == "END" and len(words) == 2 and words[1] == block[1]:
                    if block[0] == "LAYER":
                        self.add_layer(layer, path)
                    block = None
                    continue
                if block[0] not in ("LAYER", "VIA"):
                    continue

                # Split the block's lines into statements
                statement += words
                while ";" in statement:
                    end = statement.index(";")
                    done, statement = statement[:end], statement[end + 1:]
                    if not done:
                        continue
                    key = done[0].upper()
                    if block[0] == "LAYER":
                        try:
                            if key == "TYPE":
                                layer["type"] = done[1].upper()
                            elif key == "WIDTH" and len(done) == 2:
                                layer["width"] = float(done[1])
                            elif key == "WIREEXTENSION":
                                layer["extension"] = float(done[1])
                        except (ValueError, IndexError):
                            raise CheckError(f"{path}:{number}: unparsed line {line.strip()}")
                    else:
                        spec = self.via_specs[block[1]]
                        try:
                            if key == "LAYER":
                                via_layer = done[1]
                            elif key == "RECT":
                                values = [float(value) for value in done[-4:]]
                                if via_layer is None:
                                    raise ValueError
                                spec["rects"].append((via_layer, (min(values[0], values[2]), min(values[1], values[3]),
                                                                  max(values[0], values[2]), max(values[1], values[3]))))
                            elif key == "POLYGON":
                                raise CheckError(f"{path}:{number}: via {block[1]} has a polygon, which is not read")
                            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                                         "ORIGIN", "OFFSET", "PATTERN"):
                                spec["params"][key] = done[1:]
                        except (ValueError, IndexError):
                            raise CheckError(f"{path}:{number}: unparsed line {line.strip()}")
        if block is not None:
            raise CheckError(f"{path}: {block[0]} {block[1]} has no END")

    def add_layer(self, layer, path):
        if layer["type"] != "ROUTING":
            return
        if layer["width"] is None:
            raise CheckError(f"{path}: routing layer {layer['name']} has no WIDTH")
        self.metal_order.append(layer["name"])
        self.widths[layer["name"]] = layer["width"]
        if layer["extension"] is not None:
            self.extensions[layer["name"]] = layer["extension"]

    def vias(self, scale):
        """Via shapes in DEF units."""
        result = {}
        for name, spec in self.via_specs.items():
            if spec["params"]:
                result[name] = generated_via(name, spec["params"], scale, self.metal_order)
            else:
                shapes = [(layer, tuple(to_dbu(value, scale) for value in rect)) for layer, rect in spec["rects"]]
                result[name] = fixed_via(name, shapes, self.metal_order)
        return result


# Read the cells' outlines
def read_cell_lef(path, masters):
    if not os.path.isfile(path):
        raise CheckError(f"cell LEF {path} is missing")
    master = None
    size = None
    read = 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master, size = words[1], None
            elif master is None:
                continue
            elif words[0] == "SIZE":
                try:
                    if len(words) != 4 or words[2] != "BY":
                        raise ValueError
                    size = (float(words[1]), float(words[3]))
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed line {line.strip()}")
            elif words == ["END", master]:
                if size is None:
                    raise CheckError(f"{path}: {master} has no SIZE")
                masters[master] = size
                read += 1
                master = None
    if not read:
        raise CheckError(f"cell LEF {path} holds no MACRO")
    return read


# Read the DEF and judge its shapes
class Outline:
    def __init__(self, path, technology, masters):
        self.path = path
        self.technology = technology
        self.masters = masters
        self.scale = None
        self.die = None
        self.notch = None
        self.vias = {}
        self.rules = {}
        self.counts = Counter()
        self.layer_counts = Counter()
        self.found = []
        self.declared = {}
        self.statements = Counter()
        self.sections = set()
        self.unplaced = Counter()

    # Judge shapes against the notch
    def judge(self, kind, owner, shapes, box=None):
        """Record the deepest of a group of shapes that reaches into the notch."""
        self.counts[kind] += 1
        notch = self.notch
        if box is not None and (box[2] <= notch[0] or box[3] <= notch[1] or
                                box[0] >= notch[2] or box[1] >= notch[3]):
            return
        deepest = None
        for layer, rect in shapes:
            if rect[2] <= notch[0] or rect[3] <= notch[1] or rect[0] >= notch[2] or rect[1] >= notch[3]:
                continue
            depth = min(min(rect[2], notch[2]) - notch[0], min(rect[3], notch[3]) - notch[1])
            if deepest is None or depth > deepest[0]:
                deepest = (depth, layer, rect)
        if deepest:
            self.found.append((kind, owner, deepest[1], deepest[2], deepest[0]))
            self.layer_counts[(kind, deepest[1])] += 1

    def unparsed(self, section, words, lines, index, reason=None):
        starts = [start for start, _, _ in lines]
        place = max(0, min(bisect.bisect_right(starts, index) - 1, len(lines) - 1))
        _, number, text = lines[place]
        message = f"{self.path}:{number}: unparsed line in {section}: {text.strip()}"
        return CheckError(message + (f" ({reason})" if reason else ""))

    def point(self, words, index):
        """Read '( x y [ext] )' at index; return x, y, ext and the next index."""
        if words[index + 3] == ")":
            return words[index + 1], words[index + 2], None, index + 4
        if words[index + 4] == ")":
            return words[index + 1], words[index + 2], float(words[index + 3]), index + 5
        raise ValueError("point")

    def skip_option(self, words, index):
        while index < len(words) and words[index] != "+":
            index += 1
        return index

    # Read the file section by section
    def read(self):
        if not os.path.isfile(self.path):
            raise CheckError(f"DEF {self.path} is missing")
        section = None
        skipping = None
        statement = []
        lines = []
        pending = None
        ended = False
        parsers = {"VIAS": self.read_via, "NONDEFAULTRULES": self.read_rule, "COMPONENTS": self.read_component,
                   "PINS": self.read_pin, "SPECIALNETS": self.read_special_net, "NETS": self.read_net,
                   "FILLS": self.read_fill}
        with open(self.path) as handle:
            for number, line in enumerate(handle, start=1):
                if ";" in line:
                    words = line.replace(";", " ; ").split()
                else:
                    words = line.split()
                if not words:
                    continue
                if words[0][0] == "#":
                    continue
                if ended:
                    raise CheckError(f"{self.path}:{number}: text after END DESIGN: {line.strip()}")

                # Pass over a section that holds no shape of the block
                if skipping:
                    if words[0] == skipping or (words[0] == "END" and len(words) >= 2 and words[1] == skipping):
                        skipping = None
                    continue

                # Gather the statements of a section that is read
                if section:
                    if words[0] == "END" and len(words) == 2 and words[1] == section:
                        if statement:
                            raise self.unparsed(section, statement, lines, len(statement) - 1, "statement has no ';'")
                        self.finish_section(section)
                        section = None
                        continue
                    lines.append((len(statement), number, line))
                    statement += words
                    if ";" not in words:
                        continue

                    # Hand over each finished statement; the rest comes from this line
                    while ";" in statement:
                        end = statement.index(";")
                        if end:
                            if statement[0] != "-":
                                raise self.unparsed(section, statement, lines, 0, "statement does not start with '-'")
                            try:
                                parsers[section](statement[:end], lines)
                            except (ValueError, IndexError):
                                raise self.unparsed(section, statement, lines, 0)
                            self.statements[section] += 1
                        statement = statement[end + 1:]
                        lines = [(0, number, line)] if statement else []
                    continue

                # Read statements between sections, which may run over several lines
                if pending is not None:
                    pending += words
                    if ";" in words:
                        self.read_top(pending, number, line)
                        pending = None
                    continue
                head = words[0]
                if head in READ_SECTIONS:
                    if self.scale is None or self.notch is None:
                        raise CheckError(f"{self.path}:{number}: {head} comes before UNITS and DIEAREA")
                    section = head
                    self.sections.add(head)
                    statement, lines = [], []
                    if len(words) >= 2 and words[1] != ";":
                        try:
                            self.declared[head] = int(words[1])
                        except ValueError:
                            raise CheckError(f"{self.path}:{number}: unparsed line {line.strip()}")
                    if head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                        print(f"outline: reading {head} ({words[1]} declared) from line {number}", flush=True)
                elif head in SKIPPED_SECTIONS:
                    skipping = head
                elif head == "BEGINEXT":
                    skipping = "ENDEXT"
                elif head == "END" and len(words) == 2 and words[1] == "DESIGN":
                    ended = True
                elif head in TOP_STATEMENTS:
                    if ";" in words:
                        self.read_top(words, number, line)
                    else:
                        pending = words
                else:
                    raise CheckError(f"{self.path}:{number}: unparsed line: {line.strip()}")
        if section or skipping or pending is not None:
            raise CheckError(f"{self.path}: ends inside {section or skipping or pending[0]}")
        if not ended:
            raise CheckError(f"{self.path}: no END DESIGN, the file is cut short")
        for name in NEEDED_SECTIONS:
            if name not in self.sections:
                raise CheckError(f"{self.path}: no {name} section")

    def read_top(self, words, number, line):
        head = words[0]
        try:
            if head == "UNITS":
                if words[1] != "DISTANCE" or words[2] != "MICRONS":
                    raise ValueError
                self.scale = float(words[3])
                self.vias = self.technology.vias(self.scale)
            elif head == "DIEAREA":
                values = [float(word) for word in words[1:] if word not in ("(", ")", ";")]
                if len(values) < 4 or len(values) % 2:
                    raise ValueError
                xs, ys = values[0::2], values[1::2]
                if len(values) > 8 or (len(values) == 8 and not (len(set(xs)) == 2 and len(set(ys)) == 2)):
                    raise CheckError(f"{self.path}:{number}: DIEAREA is not a rectangle, so it has no "
                                     f"northeast quarter to take as the notch: {line.strip()}")
                self.die = (min(xs), min(ys), max(xs), max(ys))
                self.notch = ((self.die[0] + self.die[2]) / 2.0, (self.die[1] + self.die[3]) / 2.0,
                              self.die[2], self.die[3])
        except (ValueError, IndexError):
            raise CheckError(f"{self.path}:{number}: unparsed line {line.strip()}")

    def finish_section(self, section):
        declared = self.declared.get(section)
        if declared is not None and declared != self.statements[section]:
            raise CheckError(f"{self.path}: {section} declares {declared} statements and holds {self.statements[section]}")

    def um(self, value):
        text = f"{value / self.scale:.4f}"
        return text[:-1] if text.endswith("0") else text

    # Read VIAS
    def read_via(self, words, lines):
        name = words[1]
        params = {}
        rects = []
        index = 2
        try:
            while index < len(words):
                if words[index] != "+":
                    raise self.unparsed("VIAS", words, lines, index)
                key = words[index + 1]
                index += 2
                if key == "RECT":
                    layer = words[index]
                    index += 1
                    if words[index] == "+" and words[index + 1] == "MASK":
                        index += 3
                    x0, y0, _, index = self.point(words, index)
                    x1, y1, _, index = self.point(words, index)
                    x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                    rects.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                             "OFFSET", "PATTERN"):
                    end = self.skip_option(words, index)
                    params[key] = words[index:end]
                    index = end
                else:
                    raise self.unparsed("VIAS", words, lines, index - 1, f"via option {key} is not read")
        except (ValueError, IndexError):
            raise self.unparsed("VIAS", words, lines, index)
        try:
            if params:
                self.vias[name] = generated_via(name, params, 1.0, self.technology.metal_order)
            else:
                self.vias[name] = fixed_via(name, rects, self.technology.metal_order)
        except CheckError as error:
            raise self.unparsed("VIAS", words, lines, 0, str(error))

    # Read NONDEFAULTRULES
    def read_rule(self, words, lines):
        name = words[1]
        layers = {}
        index = 2
        try:
            while index < len(words):
                if words[index] != "+":
                    raise self.unparsed("NONDEFAULTRULES", words, lines, index)
                key = words[index + 1]
                index += 2
                end = self.skip_option(words, index)
                if key == "LAYER":
                    layer = words[index]
                    values = dict(zip(words[index + 1:end:2], words[index + 2:end:2]))
                    if "WIDTH" not in values:
                        raise self.unparsed("NONDEFAULTRULES", words, lines, index, "layer without WIDTH")
                    layers[layer] = (float(values["WIDTH"]), float(values["WIREEXT"]) if "WIREEXT" in values else None)
                elif key not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                    raise self.unparsed("NONDEFAULTRULES", words, lines, index - 1, f"rule option {key} is not read")
                index = end
        except (ValueError, IndexError):
            raise self.unparsed("NONDEFAULTRULES", words, lines, index)
        self.rules[name] = layers

    # Read COMPONENTS
    def read_component(self, words, lines):
        name, master = words[1], words[2]
        index = 3
        placed = None
        try:
            while index < len(words):
                if words[index] != "+":
                    raise self.unparsed("COMPONENTS", words, lines, index)
                key = words[index + 1]
                index += 2
                if key in PLACEMENTS:
                    x, y, _, index = self.point(words, index)
                    orient = words[index]
                    if orient not in ORIENTS:
                        raise self.unparsed("COMPONENTS", words, lines, index, f"orientation {orient}")
                    placed = (float(x), float(y), orient)
                    index += 1
                elif key == "UNPLACED":
                    pass
                elif key in COMPONENT_OPTIONS:
                    index = self.skip_option(words, index)
                else:
                    raise self.unparsed("COMPONENTS", words, lines, index - 1, f"component option {key} is not read")
        except (ValueError, IndexError):
            raise self.unparsed("COMPONENTS", words, lines, index)
        if master not in self.masters:
            raise self.unparsed("COMPONENTS", words, lines, 2, f"master {master} is in no cell LEF")
        if placed is None:
            self.unplaced["cell"] += 1
            return
        x, y, orient = placed
        width, height = (to_dbu(value, self.scale) for value in self.masters[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.judge("cell", f"instance {name} ({master})", [("outline", (x, y, x + width, y + height))])

    # Read PINS
    def read_pin(self, words, lines):
        name = words[1]
        net = None
        ports = [[[], None]]
        index = 2
        try:
            while index < len(words):
                if words[index] != "+":
                    raise self.unparsed("PINS", words, lines, index)
                key = words[index + 1]
                index += 2
                if key == "PORT":
                    if ports[-1][0] or ports[-1][1]:
                        ports.append([[], None])
                elif key == "LAYER":
                    layer = words[index]
                    index += 1
                    while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        index += 2
                    x0, y0, _, index = self.point(words, index)
                    x1, y1, _, index = self.point(words, index)
                    x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                    ports[-1][0].append([(layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))])
                elif key == "VIA":
                    via = self.vias.get(words[index])
                    if via is None:
                        raise self.unparsed("PINS", words, lines, index, f"via {words[index]} has no definition")
                    index += 1
                    if words[index] == "MASK":
                        index += 2
                    x, y, _, index = self.point(words, index)
                    ports[-1][0].append([(layer, (rect[0] + float(x), rect[1] + float(y), rect[2] + float(x),
                                                  rect[3] + float(y))) for layer, rect in via.shapes])
                elif key in PLACEMENTS:
                    x, y, _, index = self.point(words, index)
                    orient = words[index]
                    if orient not in ORIENTS:
                        raise self.unparsed("PINS", words, lines, index, f"orientation {orient}")
                    ports[-1][1] = (float(x), float(y), orient)
                    index += 1
                elif key == "NET":
                    net = words[index]
                    index = self.skip_option(words, index)
                elif key in PIN_OPTIONS or key.startswith("ANTENNA"):
                    index = self.skip_option(words, index)
                else:
                    raise self.unparsed("PINS", words, lines, index - 1, f"pin option {key} is not read")
        except (ValueError, IndexError):
            raise self.unparsed("PINS", words, lines, index)
        for shapes, placed in ports:
            if not shapes:
                continue
            if placed is None:
                self.unplaced["pin"] += len(shapes)
                continue
            x, y, orient = placed
            for group in shapes:
                self.judge("pin", f"pin {name} of net {net}",
                           [(layer, turn_rect(orient, rect, x, y)) for layer, rect in group])

    # Read SPECIALNETS
    def read_special_net(self, words, lines):
        net = words[1]
        index = 2
        try:
            while index < len(words) and words[index] == "(":
                index = words.index(")", index) + 1
            while index < len(words):
                if words[index] != "+":
                    raise self.unparsed("SPECIALNETS", words, lines, index)
                key = words[index + 1]
                index += 2
                if key in SPECIAL_ROUTE_KINDS:
                    if key == "SHIELD":
                        index += 1
                    index = self.read_special_route(words, lines, index, net)
                elif key == "RECT":
                    layer = words[index]
                    index += 1
                    if words[index] == "+" and words[index + 1] == "MASK":
                        index += 3
                    x0, y0, _, index = self.point(words, index)
                    x1, y1, _, index = self.point(words, index)
                    x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                    self.judge("supply rect", f"net {net}",
                               [(layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))])
                elif key == "VIA":
                    name = words[index]
                    via = self.vias.get(name)
                    if via is None:
                        raise self.unparsed("SPECIALNETS", words, lines, index, f"via {name} has no definition")
                    index += 1
                    if words[index] == "+" and words[index + 1] == "MASK":
                        index += 3
                    orient = "N"
                    if words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    while index < len(words) and words[index] == "(":
                        x, y, _, index = self.point(words, index)
                        shapes, box = via.placed(orient, float(x), float(y))
                        self.judge("supply via", f"net {net} via {name}", self.shift(shapes, float(x), float(y)), box)
                elif key in SPECIAL_NET_OPTIONS:
                    index = self.skip_option(words, index)
                else:
                    raise self.unparsed("SPECIALNETS", words, lines, index - 1, f"net option {key} is not read")
        except (ValueError, IndexError):
            raise self.unparsed("SPECIALNETS", words, lines, index)

    @staticmethod
    def shift(shapes, x, y):
        return [(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)) for layer, rect in shapes]

    def read_special_route(self, words, lines, index, net):
        """Read one special routing statement up to the next option; return its end."""
        count = len(words)
        try:
            while True:
                layer = words[index]
                if layer not in self.technology.widths:
                    raise self.unparsed("SPECIALNETS", words, lines, index, f"{layer} is no routing layer")
                half = float(words[index + 1]) / 2.0
                index += 2
                shape = None
                while index < count and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    if words[index + 1] == "STYLE":
                        raise self.unparsed("SPECIALNETS", words, lines, index, "wire styles are not read")
                    if words[index + 1] == "SHAPE":
                        shape = words[index + 2]
                    index += 3
                owner = f"net {net}" + (f" {shape.lower()}" if shape else "")

                # Special wires end flush at their points unless the layer or the point gives an extension
                extension = to_dbu(self.technology.extensions.get(layer, 0.0), self.scale)
                last = None
                while index < count:
                    word = words[index]
                    if word == "(":
                        x, y, ext, index = self.point(words, index)
                        x = last[0] if x == "*" else float(x)
                        y = last[1] if y == "*" else float(y)
                        ext = extension if ext is None else ext
                        if last is not None:
                            rect = self.segment(last, (x, y, ext), half, words, lines, index, "SPECIALNETS")
                            self.judge("supply wire", owner, [(layer, rect)])
                        last = (x, y, ext)
                    elif word == "NEW":
                        index += 1
                        break
                    elif word == "+":
                        return index
                    elif word == "MASK":
                        index += 2
                    else:
                        via = self.vias.get(word)
                        if via is None or last is None:
                            raise self.unparsed("SPECIALNETS", words, lines, index, f"via {word} has no definition")
                        index += 1
                        orient = "N"
                        if index < count and words[index] in ORIENTS:
                            orient = words[index]
                            index += 1
                        columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
                        if index < count and words[index] == "DO":
                            if words[index + 2] != "BY" or words[index + 4] != "STEP":
                                raise self.unparsed("SPECIALNETS", words, lines, index)
                            columns, rows = int(words[index + 1]), int(words[index + 3])
                            step_x, step_y = float(words[index + 5]), float(words[index + 6])
                            index += 7
                        for column in range(columns):
                            for row in range(rows):
                                x, y = last[0] + column * step_x, last[1] + row * step_y
                                shapes, box = via.placed(orient, x, y)
                                self.judge("supply via", f"net {net} via {word}", self.shift(shapes, x, y), box)
                        layer = self.other_metal(via, layer)
                else:
                    return index
        except (ValueError, IndexError):
            raise self.unparsed("SPECIALNETS", words, lines, index)

    def segment(self, start, end, half, words, lines, index, section):
        x0, y0, ext0 = start
        x1, y1, ext1 = end
        if y0 == y1:
            if x0 <= x1:
                return (x0 - ext0, y0 - half, x1 + ext1, y0 + half)
            return (x1 - ext1, y0 - half, x0 + ext0, y0 + half)
        if x0 == x1:
            if y0 <= y1:
                return (x0 - half, y0 - ext0, x0 + half, y1 + ext1)
            return (x0 - half, y1 - ext1, x0 + half, y0 + ext0)
        raise self.unparsed(section, words, lines, index - 1, "diagonal wire")

    @staticmethod
    def other_metal(via, layer):
        bottom, top = via.metals
        if layer == bottom:
            return top
        if layer == top:
            return bottom
        return layer

    # Read NETS
    def read_net(self, words, lines):
        net = words[1]
        rule = None
        if "NONDEFAULTRULE" in words:
            at = words.index("NONDEFAULTRULE")
            if words[at - 1] == "+":
                rule = words[at + 1]
                if rule not in self.rules:
                    raise self.unparsed("NETS", words, lines, at, f"rule {rule} is not in NONDEFAULTRULES")
        index = 2
        try:
            while index < len(words) and words[index] == "(":
                index = words.index(")", index) + 1
            while index < len(words):
                if words[index] != "+":
                    raise self.unparsed("NETS", words, lines, index)
                key = words[index + 1]
                index += 2
                if key in ROUTE_KINDS:
                    index = self.read_route(words, lines, index, net, rule)
                elif key in NET_OPTIONS:
                    index = self.skip_option(words, index)
                else:
                    raise self.unparsed("NETS", words, lines, index - 1, f"net option {key} is not read")
        except (ValueError, IndexError):
            raise self.unparsed("NETS", words, lines, index)

    def wire_size(self, layer, rule):
        """Half width and default end extension of a routed wire."""
        layers = self.rules.get(rule, {}) if rule else {}
        if layer in layers:
            width, extension = layers[layer]
            half = width / 2.0
            return half, half if extension is None else extension
        half = to_dbu(self.technology.widths[layer], self.scale) / 2.0
        return half, max(half, to_dbu(self.technology.extensions.get(layer, 0.0), self.scale))

    def read_route(self, words, lines, index, net, rule):
        """Read one routing statement up to the next option; return its end."""
        count = len(words)
        judge = self.judge
        owner = f"net {net}"
        try:
            while True:
                layer = words[index]
                if layer not in self.technology.widths:
                    raise self.unparsed("NETS", words, lines, index, f"{layer} is no routing layer")
                index += 1
                wire_rule = rule
                if words[index] == "TAPER":
                    wire_rule = None
                    index += 1
                elif words[index] == "TAPERRULE":
                    wire_rule = words[index + 1]
                    if wire_rule not in self.rules:
                        raise self.unparsed("NETS", words, lines, index, f"rule {wire_rule} is not in NONDEFAULTRULES")
                    index += 2
                if words[index] == "STYLE":
                    raise self.unparsed("NETS", words, lines, index, "wire styles are not read")
                half, extension = self.wire_size(layer, wire_rule)
                last = None
                virtual = False
                while index < count:
                    word = words[index]
                    if word == "(":
                        x, y, ext, index = self.point(words, index)
                        x = last[0] if x == "*" else float(x)
                        y = last[1] if y == "*" else float(y)
                        ext = extension if ext is None else ext
                        if last is not None and not virtual:
                            rect = self.segment(last, (x, y, ext), half, words, lines, index, "NETS")
                            judge("signal wire", owner, [(layer, rect)])
                        last = (x, y, ext)
                        virtual = False
                    elif word == "NEW":
                        index += 1
                        break
                    elif word == "+":
                        return index
                    elif word == "RECT":
                        if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                            raise self.unparsed("NETS", words, lines, index)
                        dx0, dy0, dx1, dy1 = (float(value) for value in words[index + 2:index + 6])
                        judge("signal patch", owner, [(layer, (last[0] + min(dx0, dx1), last[1] + min(dy0, dy1),
                                                               last[0] + max(dx0, dx1), last[1] + max(dy0, dy1)))])
                        index += 7
                    elif word == "MASK":
                        index += 2
                    elif word == "VIRTUAL":
                        virtual = True
                        index += 1
                    else:
                        via = self.vias.get(word)
                        if via is None or last is None:
                            raise self.unparsed("NETS", words, lines, index, f"via {word} has no definition")
                        index += 1
                        orient = "N"
                        if index < count and words[index] in ORIENTS:
                            orient = words[index]
                            index += 1
                        shapes, box = via.placed(orient, last[0], last[1])
                        judge("signal via", f"{owner} via {word}", self.shift(shapes, last[0], last[1]), box)
                        layer = self.other_metal(via, layer)
                        half, extension = self.wire_size(layer, wire_rule)
                else:
                    return index
        except (ValueError, IndexError):
            raise self.unparsed("NETS", words, lines, index)

    # Read FILLS
    def read_fill(self, words, lines):
        index = 1
        try:
            if words[1] == "LAYER":
                layer = words[2]
                index = 3
                while index < len(words) and words[index] == "+":
                    index += 3 if words[index + 1] == "MASK" else 2
                while index < len(words):
                    if words[index] != "RECT":
                        raise self.unparsed("FILLS", words, lines, index, "only RECT fill is read")
                    x0, y0, _, index = self.point(words, index + 1)
                    x1, y1, _, index = self.point(words, index)
                    x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                    self.judge("fill", "fill", [(layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))])
            elif words[1] == "VIA":
                name = words[2]
                via = self.vias.get(name)
                if via is None:
                    raise self.unparsed("FILLS", words, lines, 2, f"via {name} has no definition")
                index = 3
                while index < len(words) and words[index] == "+":
                    index += 3 if words[index + 1] == "MASK" else 2
                while index < len(words):
                    x, y, _, index = self.point(words, index)
                    shapes, box = via.placed("N", float(x), float(y))
                    self.judge("fill", f"fill via {name}", self.shift(shapes, float(x), float(y)), box)
            else:
                raise self.unparsed("FILLS", words, lines, 1)
        except (ValueError, IndexError):
            raise self.unparsed("FILLS", words, lines, index)


def main():
    parser = argparse.ArgumentParser(description="Find every shape of the block in the northeast quarter of its die.")
    parser.add_argument("def_file", help="final DEF of the block")
    parser.add_argument("--tech-lef", action="append",
                        help="technology LEF, repeatable; default the kit's sg13g2_tech.lef")
    parser.add_argument("--cell-lef", action="append",
                        help="LEF of the placed cells, repeatable; default the kit's standard cells and the SRAM")
    parser.add_argument("--list", type=int, default=500, help="shapes in the notch printed at most")
    parser.add_argument("--csv", help="file for every shape in the notch")
    args = parser.parse_args()

    try:
        # Read the LEFs
        technology = Technology()
        for path in args.tech_lef or [kit_file("sg13g2_stdcell/lef/sg13g2_tech.lef")]:
            technology.read(path)
            print(f"outline: read {path}", flush=True)
        if not technology.metal_order:
            raise CheckError("the technology LEF has no routing layer")
        print(f"outline: {len(technology.metal_order)} routing layers ({', '.join(technology.metal_order)}), "
              f"{len(technology.via_specs)} vias")
        masters = {}
        for path in args.cell_lef or [kit_file("sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
                                      kit_file("sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]:
            count = read_cell_lef(path, masters)
            print(f"outline: read {count} cell outlines from {path}", flush=True)

        # Read the DEF
        print(f"outline: reading {args.def_file}", flush=True)
        outline = Outline(args.def_file, technology, masters)
        outline.read()
    except CheckError as error:
        print(f"OUTLINE FAIL: {error}")
        return 1

    um = outline.um
    notch = outline.notch
    print(f"outline: die ({um(outline.die[0])}, {um(outline.die[1])}) to ({um(outline.die[2])}, {um(outline.die[3])}) um, "
          f"notch x >= {um(notch[0])} and y >= {um(notch[1])} um")
    print(f"outline: {len(outline.vias)} via definitions, {len(outline.rules)} nondefault rules")
    for kind in KINDS:
        print(f"outline: {outline.counts[kind]} {kind} shapes read" +
              (f", {outline.unplaced[kind]} unplaced" if outline.unplaced[kind] else ""))

    # List the shapes in the notch
    found = sorted(outline.found, key=lambda item: (KINDS.index(item[0]), -item[4]))
    for kind, owner, layer, rect, depth in found[:args.list]:
        print(f"  notch: {kind}, {owner}, {layer}, ({um(rect[0])}, {um(rect[1])}) ({um(rect[2])}, {um(rect[3])}) um, "
              f"{um(depth)} um deep")
    if len(found) > args.list:
        print(f"  and {len(found) - args.list} more")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["kind", "owner", "layer", "x0_um", "y0_um", "x1_um", "y1_um", "depth_um"])
            for kind, owner, layer, rect, depth in found:
                writer.writerow([kind, owner, layer] + [um(value) for value in rect] + [um(depth)])
        print(f"outline: {len(found)} shapes written to {args.csv}")

    # Sum up by kind and layer
    total = sum(outline.counts.values())
    if not found:
        print(f"OUTLINE PASS: no shape in the notch, of {total} read "
              f"({outline.counts['cell']} cells, {outline.counts['pin']} pin shapes, "
              f"{outline.counts['signal wire'] + outline.counts['signal patch'] + outline.counts['signal via']} signal, "
              f"{outline.counts['supply wire'] + outline.counts['supply rect'] + outline.counts['supply via']} supply)")
        return 0
    kinds = Counter(item[0] for item in found)
    for kind in KINDS:
        if not kinds[kind]:
            continue
        layers = sorted((layer, number) for (name, layer), number in outline.layer_counts.items() if name == kind)
        deepest = max((item for item in found if item[0] == kind), key=lambda item: item[4])
        print(f"outline: {kinds[kind]} {kind} shapes in the notch "
              f"({', '.join(f'{layer} {number}' for layer, number in layers)}), "
              f"deepest {um(deepest[4])} um ({deepest[1]}, {deepest[2]})")
    deepest = max(found, key=lambda item: item[4])
    print(f"OUTLINE FAIL: {len(found)} shape{'' if len(found) == 1 else 's'} in the notch, of {total} read "
          f"({', '.join(f'{kind} {kinds[kind]}' for kind in KINDS if kinds[kind])}), "
          f"deepest {um(deepest[4])} um")
    return 1


if __name__ == "__main__":
    sys.exit(main())
