#!/usr/bin/env python3
# Abstract against a released one

import argparse
import math
import os
import re
import sys
from decimal import Decimal, InvalidOperation

SCRIPT = "checks/abstract_compare.py"

# Statements that carry nothing compared, skipped up to their ';'
TOP_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
               "CLEARANCEMEASURE", "USEMINSPACING"}
UNIT_SKIPPED = {"TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"}
MACRO_SKIPPED = {"SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}
PIN_SKIPPED = {"TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY",
               "ANTENNAMODEL"}
OBS_SKIPPED = {"WIDTH", "PATH", "VIA"}
SUPPLY_USES = ("POWER", "GROUND")


class CompareError(Exception):
    pass


# Split a LEF file into words, each with its line number
def lef_words(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|[^\s;]+|;', line):
                words.append((word, number))
    return words


class LefReader:
    def __init__(self, path):
        self.path = path
        self.words = lef_words(path)
        self.index = 0

    def fail(self, number, message):
        raise CompareError("%s:%d: %s" % (self.path, number, message))

    def next_word(self):
        if self.index >= len(self.words):
            raise CompareError("%s ends before END LIBRARY" % self.path)
        word = self.words[self.index]
        self.index += 1
        return word

    # Read words up to the next ';'
    def statement(self, first):
        words = [first[0]]
        while True:
            word, number = self.next_word()
            if word == ";":
                return words
            words.append(word)

    # Read a block end and check its name
    def block_end(self, name, number):
        word, end_number = self.next_word()
        if word != name:
            self.fail(end_number, "END %s where END %s was expected" % (word, name))

    def length(self, text, number):
        try:
            value = Decimal(text) * self.units
        except InvalidOperation:
            self.fail(number, "'%s' is not a number" % text)
        if value != value.to_integral_value():
            self.fail(number, "%s um is off the database grid of %d a micron" % (text, self.units))
        return int(value)

    def geometry(self, words, number, layer):
        keyword = words[0]
        values = words[1:]
        mask = 0
        if values[:1] == ["MASK"]:
            if len(values) < 2 or not values[1].isdigit():
                self.fail(number, "MASK without a number")
            mask = int(values[1])
            values = values[2:]
        if layer is None:
            self.fail(number, "%s before any LAYER" % keyword)
        if keyword == "RECT" and len(values) != 4:
            self.fail(number, "RECT with %d numbers" % len(values))
        if keyword == "POLYGON" and (len(values) < 6 or len(values) % 2):
            self.fail(number, "POLYGON with %d numbers" % len(values))
        numbers = [self.length(value, number) for value in values]
        if keyword == "RECT":
            x0, y0, x1, y1 = numbers
            return (layer, mask, "rect", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        return (layer, mask, "polygon", normal_polygon(list(zip(numbers[0::2], numbers[1::2]))))

    def read(self):
        self.units = None
        self.macro = None
        while True:
            word, number = self.next_word()
            if word in TOP_SKIPPED:
                self.statement((word, number))
            elif word == "UNITS":
                self.read_units()
            elif word == "MACRO":
                if self.macro is not None:
                    self.fail(number, "a second MACRO")
                self.read_macro(number)
            elif word == "END":
                end, end_number = self.next_word()
                if end != "LIBRARY":
                    self.fail(end_number, "END %s outside any block" % end)
                break
            else:
                self.fail(number, "unparsed statement %s" % word)
        if self.index != len(self.words):
            self.fail(self.words[self.index][1], "text after END LIBRARY")
        if self.macro is None:
            raise CompareError("%s holds no MACRO" % self.path)
        return self.macro

    def read_units(self):
        while True:
            word, number = self.next_word()
            if word == "END":
                self.block_end("UNITS", number)
                return
            words = self.statement((word, number))
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3 and words[2].isdigit():
                self.units = int(words[2])
            elif words[0] not in UNIT_SKIPPED:
                self.fail(number, "unparsed line in UNITS (%s)" % " ".join(words))

    def read_macro(self, number):
        name, _ = self.next_word()
        if self.units is None:
            self.fail(number, "MACRO before UNITS DATABASE MICRONS, so its lengths have no precision")
        macro = {"name": name, "units": self.units, "class": "", "foreign": "", "origin": (0, 0), "size": None,
                 "outline": [], "pins": {}}
        while True:
            word, number = self.next_word()
            if word == "PIN":
                pin = self.read_pin(number)
                if pin["name"] in macro["pins"]:
                    self.fail(number, "pin %s given twice" % pin["name"])
                macro["pins"][pin["name"]] = pin
            elif word == "OBS":
                macro["outline"] = self.read_obs()
            elif word == "END":
                self.block_end(name, number)
                break
            else:
                words = self.statement((word, number))
                if word == "CLASS" and len(words) >= 2:
                    macro["class"] = " ".join(words[1:])
                elif word == "FOREIGN" and len(words) >= 2:
                    macro["foreign"] = " ".join(words[1:])
                elif word == "ORIGIN" and len(words) == 3:
                    macro["origin"] = (self.length(words[1], number), self.length(words[2], number))
                elif word == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = (self.length(words[1], number), self.length(words[3], number))
                elif word not in MACRO_SKIPPED:
                    self.fail(number, "unparsed line in MACRO %s (%s)" % (name, " ".join(words)))
        if macro["size"] is None:
            self.fail(number, "MACRO %s has no SIZE" % name)
        macro["outline"].sort()
        self.macro = macro

    def read_pin(self, number):
        name, _ = self.next_word()
        pin = {"name": name, "direction": "", "use": "", "shape": "", "ports": []}
        while True:
            word, number = self.next_word()
            if word == "PORT":
                pin["ports"].append(self.read_port(name))
            elif word == "END":
                self.block_end(name, number)
                break
            else:
                words = self.statement((word, number))
                if word in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
                    pin[word.lower()] = words[1]
                elif not (word.startswith("ANTENNA") or word in PIN_SKIPPED):
                    self.fail(number, "unparsed line in PIN %s (%s)" % (name, " ".join(words)))
        if not pin["ports"]:
            self.fail(number, "PIN %s has no PORT" % name)
        pin["ports"].sort()
        return pin

    def read_port(self, pin_name):
        port_class = ""
        shapes = []
        layer = None
        while True:
            word, number = self.next_word()
            if word == "END":
                break
            words = self.statement((word, number))
            if word == "CLASS" and len(words) == 2:
                port_class = words[1]
            elif word == "LAYER" and len(words) == 2:
                layer = words[1]
            elif word in ("RECT", "POLYGON"):
                shapes.append(self.geometry(words, number, layer))
            else:
                self.fail(number, "unparsed line in a PORT of %s (%s)" % (pin_name, " ".join(words)))
        if not shapes:
            self.fail(number, "a PORT of %s without a shape" % pin_name)
        return (port_class, tuple(sorted(shapes)))

    # Keep the OVERLAP shapes
    # Obstructions are read to the end but not kept, since a new layout
    # routes differently.
    def read_obs(self):
        outline = []
        layer = None
        while True:
            word, number = self.next_word()
            if word == "END":
                return outline
            words = self.statement((word, number))
            if word == "LAYER" and len(words) >= 2:
                layer = words[1]
                if len(words) != 2 and not (len(words) == 4 and words[2] in ("SPACING", "DESIGNRULEWIDTH")):
                    self.fail(number, "unparsed LAYER in OBS (%s)" % " ".join(words))
            elif word in ("RECT", "POLYGON"):
                shape = self.geometry(words, number, layer)
                if layer == "OVERLAP":
                    outline.append(shape)
            elif word not in OBS_SKIPPED:
                self.fail(number, "unparsed line in OBS (%s)" % " ".join(words))


# Start a polygon at its lowest point and run it counterclockwise
def normal_polygon(points):
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    area = sum(ax * by - bx * ay for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]))
    if area < 0:
        points = points[::-1]
    start = points.index(min(points))
    return tuple(points[start:] + points[:start])


def read_lef(path):
    if not os.path.exists(path):
        raise CompareError("%s is missing" % path)
    return LefReader(path).read()


# Write the reference table, lengths in database units
def write_reference(macro, path, source):
    lines = ["# Generated from %s by %s --write-reference" % (source, SCRIPT),
             "# Records: units, macro, size, outline shape, pin, port, port shape; lengths in database units",
             "units\t%d" % macro["units"],
             "macro\t%s\t%s\t%s" % (macro["name"], macro["class"] or "-", macro["foreign"] or "-"),
             "origin\t%d\t%d" % macro["origin"],
             "size\t%d\t%d" % macro["size"]]
    for shape in macro["outline"]:
        lines.append("outline\t" + shape_text(shape))
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        lines.append("pin\t%s\t%s\t%s\t%s" % (name, pin["direction"] or "-", pin["use"] or "-", pin["shape"] or "-"))
        for index, (port_class, shapes) in enumerate(pin["ports"], 1):
            lines.append("port\t%s\t%d\t%s" % (name, index, port_class or "-"))
            for shape in shapes:
                lines.append("portshape\t%s\t%d\t%s" % (name, index, shape_text(shape)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def shape_text(shape):
    layer, mask, kind, geometry = shape
    values = geometry if kind == "rect" else [value for point in geometry for value in point]
    return "%s\t%d\t%s\t%s" % (layer, mask, kind, " ".join(str(value) for value in values))


def read_reference(path):
    if not os.path.exists(path):
        raise CompareError("%s is missing" % path)
    macro = None
    units = None
    pin = None
    port = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            record = fields[0]
            try:
                if record == "units" and len(fields) == 2:
                    units = int(fields[1])
                elif record == "macro" and len(fields) == 4 and units is not None and macro is None:
                    macro = {"name": fields[1], "units": units, "class": dash(fields[2]), "foreign": dash(fields[3]),
                             "origin": (0, 0), "size": None, "outline": [], "pins": {}}
                elif macro is None:
                    raise ValueError
                elif record == "origin" and len(fields) == 3:
                    macro["origin"] = (int(fields[1]), int(fields[2]))
                elif record == "size" and len(fields) == 3:
                    macro["size"] = (int(fields[1]), int(fields[2]))
                elif record == "outline" and len(fields) == 5:
                    macro["outline"].append(reference_shape(fields[1:]))
                elif record == "pin" and len(fields) == 5 and fields[1] not in macro["pins"]:
                    pin = {"name": fields[1], "direction": dash(fields[2]), "use": dash(fields[3]),
                           "shape": dash(fields[4]), "ports": []}
                    macro["pins"][pin["name"]] = pin
                elif record == "port" and len(fields) == 4 and pin and fields[1] == pin["name"] and \
                        int(fields[2]) == len(pin["ports"]) + 1:
                    port = (dash(fields[3]), [])
                    pin["ports"].append(port)
                elif record == "portshape" and len(fields) == 7 and pin and fields[1] == pin["name"] and \
                        int(fields[2]) == len(pin["ports"]):
                    port[1].append(reference_shape(fields[3:]))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise CompareError("%s:%d: unparsed record (%s)" % (path, number, line.replace("\t", " ")))
    if macro is None or macro["size"] is None:
        raise CompareError("%s has no units, macro or size record" % path)
    for pin in macro["pins"].values():
        if not pin["ports"] or not all(shapes for _, shapes in pin["ports"]):
            raise CompareError("%s: pin %s has a port without a shape" % (path, pin["name"]))
        pin["ports"] = sorted((port_class, tuple(sorted(shapes))) for port_class, shapes in pin["ports"])
    macro["outline"].sort()
    return macro


def dash(text):
    return "" if text == "-" else text


def reference_shape(fields):
    layer, mask, kind, values = fields
    numbers = [int(value) for value in values.split()]
    if kind == "rect" and len(numbers) == 4:
        return (layer, int(mask), kind, tuple(numbers))
    if kind == "polygon" and len(numbers) >= 6 and len(numbers) % 2 == 0:
        return (layer, int(mask), kind, normal_polygon(list(zip(numbers[0::2], numbers[1::2]))))
    raise ValueError


def read_abstract(path):
    if path.endswith(".tsv"):
        print("Reading reference table %s" % path)
        return read_reference(path)
    print("Reading abstract %s" % path)
    return read_lef(path)


# Bring both sides to one database unit
def rescale(macro, units):
    factor = units // macro["units"]
    if factor == 1:
        return macro

    def scale_shape(shape):
        layer, mask, kind, geometry = shape
        if kind == "rect":
            return (layer, mask, kind, tuple(value * factor for value in geometry))
        return (layer, mask, kind, tuple((x * factor, y * factor) for x, y in geometry))

    scaled = dict(macro)
    scaled["units"] = units
    scaled["origin"] = tuple(value * factor for value in macro["origin"])
    scaled["size"] = tuple(value * factor for value in macro["size"])
    scaled["outline"] = sorted(scale_shape(shape) for shape in macro["outline"])
    scaled["pins"] = {}
    for name, pin in macro["pins"].items():
        scaled["pins"][name] = dict(pin)
        scaled["pins"][name]["ports"] = sorted((port_class, tuple(sorted(scale_shape(s) for s in shapes)))
                                               for port_class, shapes in pin["ports"])
    return scaled


class Comparison:
    def __init__(self, units):
        self.units = units
        self.digits = max(0, math.ceil(math.log10(units)))
        self.differences = []

    def um(self, value):
        return "%.*f" % (self.digits, value / self.units)

    def shape(self, shape):
        layer, mask, kind, geometry = shape
        values = geometry if kind == "rect" else [value for point in geometry for value in point]
        text = "%s %s %s" % (layer, kind.upper(), " ".join(self.um(value) for value in values))
        return text + (" MASK %d" % mask if mask else "")

    def differ(self, message):
        print("  DIFF  " + message)
        self.differences.append(message)

    def same(self, message):
        print("  ok    " + message)

    # Name a single shape that moved, changed size or layer, or list what is left on each side
    def ports(self, name, old_ports, new_ports):
        old_left = list(old_ports)
        new_left = []
        for port in new_ports:
            if port in old_left:
                old_left.remove(port)
            else:
                new_left.append(port)
        if not old_left and not new_left:
            return
        if len(old_left) == len(new_left) == 1 and len(old_left[0][1]) == len(new_left[0][1]) == 1 and \
                old_left[0][0] == new_left[0][0]:
            old_shape = old_left[0][1][0]
            new_shape = new_left[0][1][0]
            if old_shape[0] != new_shape[0]:
                self.differ("pin %s: a port is on %s, was on %s (%s, was %s)" %
                            (name, new_shape[0], old_shape[0], self.shape(new_shape), self.shape(old_shape)))
                return
            if old_shape[1] != new_shape[1]:
                self.differ("pin %s: a port is on mask %d, was on mask %d (%s, was %s)" %
                            (name, new_shape[1], old_shape[1], self.shape(new_shape), self.shape(old_shape)))
                return
            if old_shape[2] == new_shape[2] == "rect":
                old_box = old_shape[3]
                new_box = new_shape[3]
                if old_box[2] - old_box[0] == new_box[2] - new_box[0] and old_box[3] - old_box[1] == new_box[3] - new_box[1]:
                    self.differ("pin %s: a port moved by %s %s um (%s, was %s)" %
                                (name, self.um(new_box[0] - old_box[0]), self.um(new_box[1] - old_box[1]),
                                 self.shape(new_shape), self.shape(old_shape)))
                else:
                    self.differ("pin %s: a port is resized (%s, was %s)" %
                                (name, self.shape(new_shape), self.shape(old_shape)))
                return
        if len(old_ports) != len(new_ports):
            self.differ("pin %s has %d ports, was %d" % (name, len(new_ports), len(old_ports)))
        for port_class, shapes in old_left:
            self.differ("pin %s: port %s is gone" % (name, "; ".join(self.shape(shape) for shape in shapes)))
        for port_class, shapes in new_left:
            self.differ("pin %s: port %s is new" % (name, "; ".join(self.shape(shape) for shape in shapes)))


def supply_summary(macro):
    parts = []
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        if pin["use"] in SUPPLY_USES:
            layers = sorted({shape[0] for _, shapes in pin["ports"] for shape in shapes})
            parts.append("%s (%s, %d ports on %s)" % (name, pin["use"], len(pin["ports"]), " and ".join(layers)))
    return parts


def compare(old, new):
    units = old["units"] * new["units"] // math.gcd(old["units"], new["units"])
    old = rescale(old, units)
    new = rescale(new, units)
    comparison = Comparison(units)

    print("Macro")
    before = len(comparison.differences)
    for field, label in (("name", "name"), ("class", "CLASS"), ("foreign", "FOREIGN")):
        if old[field] != new[field]:
            comparison.differ("%s is '%s', was '%s'" % (label, new[field], old[field]))
    if old["origin"] != new["origin"]:
        comparison.differ("ORIGIN is %s %s, was %s %s" % tuple(comparison.um(v) for v in new["origin"] + old["origin"]))
    if len(comparison.differences) == before:
        comparison.same("MACRO %s, CLASS %s, FOREIGN %s, ORIGIN %s %s" %
                        ((old["name"], old["class"], old["foreign"]) + tuple(comparison.um(v) for v in old["origin"])))
    size_text = "SIZE %s BY %s" % tuple(comparison.um(value) for value in old["size"])
    if old["size"] == new["size"]:
        comparison.same(size_text)
    else:
        comparison.differ("SIZE %s BY %s, was %s" % (comparison.um(new["size"][0]), comparison.um(new["size"][1]),
                                                       size_text[5:]))
    if not old["outline"]:
        comparison.differ("the old side has no OVERLAP outline to hold the new one to")
    elif old["outline"] == new["outline"]:
        comparison.same("outline on OVERLAP: %s" % "; ".join(comparison.shape(shape) for shape in old["outline"]))
    else:
        for shape in old["outline"]:
            if shape not in new["outline"]:
                comparison.differ("outline shape %s is gone" % comparison.shape(shape))
        for shape in new["outline"]:
            if shape not in old["outline"]:
                comparison.differ("outline shape %s is new" % comparison.shape(shape))

    print("Pins")
    before = len(comparison.differences)
    for name in sorted(set(old["pins"]) | set(new["pins"])):
        old_pin = old["pins"].get(name)
        new_pin = new["pins"].get(name)
        if new_pin is None:
            comparison.differ("pin %s is missing" % name)
            continue
        if old_pin is None:
            comparison.differ("pin %s is added (%s)" %
                              (name, "; ".join(comparison.shape(shape) for _, shapes in new_pin["ports"]
                                               for shape in shapes)))
            continue
        for field in ("direction", "use", "shape"):
            if old_pin[field] != new_pin[field]:
                comparison.differ("pin %s: %s %s, was %s" %
                                  (name, field.upper(), new_pin[field] or "none", old_pin[field] or "none"))
        comparison.ports(name, old_pin["ports"], new_pin["ports"])
    signal_count = sum(1 for pin in old["pins"].values() if pin["use"] not in SUPPLY_USES)
    shape_count = sum(len(shapes) for pin in old["pins"].values() for _, shapes in pin["ports"])
    supplies = supply_summary(old)
    if not supplies:
        comparison.differ("the old side has no POWER or GROUND pin to hold the taps to")
    if len(comparison.differences) == before:
        comparison.same("%d pins (%d signal, %d supply) with %d port shapes equal in direction, use, layer and place" %
                        (len(old["pins"]), signal_count, len(supplies), shape_count))
        comparison.same("supply pins equal: %s" % ", ".join(supplies))
    return comparison.differences, signal_count, len(supplies)


def main():
    parser = argparse.ArgumentParser(
        description="Compare the size, OVERLAP outline and pins of two LEF abstracts of one block; "
                    "a .tsv old side is a reference table written by --write-reference")
    parser.add_argument("abstracts", nargs="+", metavar="abstract",
                        help="old abstract (LEF or .tsv reference) and new LEF, or one LEF with --write-reference")
    parser.add_argument("--write-reference", metavar="TSV", help="write the LEF's reference table to TSV")
    parser.add_argument("--source", help="what the LEF is, for the reference table's first line")
    args = parser.parse_args()

    if args.write_reference:
        if len(args.abstracts) != 1 or not args.source:
            parser.error("--write-reference takes one LEF and --source")
        try:
            macro = read_abstract(args.abstracts[0])
        except CompareError as error:
            print("ABSTRACT REFERENCE FAILED: %s" % error)
            return 1
        write_reference(macro, args.write_reference, args.source)
        shapes = sum(len(shapes) for pin in macro["pins"].values() for _, shapes in pin["ports"])
        print("Reference written to %s: %d pins, %d port shapes, %d outline shapes" %
              (args.write_reference, len(macro["pins"]), shapes, len(macro["outline"])))
        return 0

    if len(args.abstracts) != 2:
        parser.error("give the old and the new abstract")
    old_path, new_path = args.abstracts
    try:
        old = read_abstract(old_path)
        new = read_abstract(new_path)
    except CompareError as error:
        print("ABSTRACT COMPARE FAILED: %s" % error)
        return 1
    differences, signal_count, supply_count = compare(old, new)
    if differences:
        print("ABSTRACT COMPARE FAILED: %d difference%s of %s from %s" %
              (len(differences), "" if len(differences) == 1 else "s", new_path, old_path))
        return 1
    print("ABSTRACT COMPARE PASSED: %s has the size, outline, %d signal pins and %d supply pins of %s" %
          (new_path, signal_count, supply_count, old_path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
