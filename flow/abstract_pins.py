#!/usr/bin/env python3
# Pin clearance in the abstract

import argparse
import os
import re
import sys

BUCKET = 50.0

TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                  "CLEARANCEMEASURE", "USEMINSPACING"}
UNIT_STATEMENTS = {"TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "DATABASE", "FREQUENCY"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE",
                    "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY", "ANTENNAMODEL"}


class AbstractError(Exception):
    pass


# Read the spacing of a minimum-width wire on each routing layer
# A layer may give plain SPACING, a parallel-run table or both. The table's
# first row is that of the narrowest wires, and its largest entry holds at
# any run length, so a chip wire of minimum width clears the obstruction there.
def read_spacing(path):
    if not os.path.exists(path):
        raise AbstractError("%s is missing" % path)
    spacing = {}
    layer = None
    body = ""
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if layer is None:
                if len(words) == 2 and words[0] == "LAYER":
                    layer = words[1]
                    body = ""
                continue
            if words == ["END", layer]:
                values = layer_spacing(path, layer, body)
                if values:
                    spacing[layer] = max(values)
                layer = None
                continue
            body += " " + " ".join(words)
    if layer is not None:
        raise AbstractError("%s ends inside LAYER %s" % (path, layer))
    if not spacing:
        raise AbstractError("%s gives no routing layer's spacing" % path)
    return spacing


# Collect a routing layer's plain and table spacings
def layer_spacing(path, layer, body):
    statements = [statement.split() for statement in body.split(";")]
    if ["TYPE", "ROUTING"] not in statements:
        return []
    values = []
    for words in statements:
        if len(words) == 2 and words[0] == "SPACING":
            values.append(float(words[1]))
        elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
            if "WIDTH" not in words:
                raise AbstractError("%s: LAYER %s has a spacing table without rows" % (path, layer))
            first = words.index("WIDTH")
            runs = len(words[2:first])
            row = words[first + 2:first + 2 + runs]
            if len(row) != runs:
                raise AbstractError("%s: LAYER %s has a short first row in its spacing table" % (path, layer))
            values.extend(float(value) for value in row)
    return values


# Read the abstract and fail on any line that is not understood
def read_abstract(path):
    if not os.path.exists(path):
        raise AbstractError("%s is missing" % path)
    with open(path) as handle:
        lines = handle.read().split("\n")
    records = []
    pins = []
    units = None
    state = "top"
    macro = None
    pin = None
    layer = None

    def fail(number, text):
        raise AbstractError("%s:%d: unparsed line (%s)" % (path, number, text.strip()))

    for number, text in enumerate(lines, 1):
        words = text.split("#", 1)[0].replace(";", " ; ").split()
        records.append(("keep", text))
        if not words:
            continue
        keyword = words[0]
        closed = words[-1] == ";"
        if state == "top":
            if keyword in TOP_STATEMENTS and closed:
                continue
            if words == ["UNITS"]:
                state = "units"
            elif keyword == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise AbstractError("%s:%d: a second MACRO (%s)" % (path, number, words[1]))
                macro = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                fail(number, text)
        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "top"
            elif words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4 and closed:
                units = int(float(words[2]))
            elif keyword not in UNIT_STATEMENTS or not closed:
                fail(number, text)
        elif state == "macro":
            if keyword in MACRO_STATEMENTS and closed:
                continue
            if keyword == "PIN" and len(words) == 2:
                pin = words[1]
                state = "pin"
            elif words == ["OBS"]:
                layer = None
                state = "obs"
            elif words == ["END", macro]:
                state = "top"
            else:
                fail(number, text)
        elif state == "pin":
            if (keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA")) and closed:
                continue
            if words == ["PORT"]:
                layer = None
                state = "port"
            elif words == ["END", pin]:
                state = "macro"
            else:
                fail(number, text)
        elif state == "port":
            if words == ["END"]:
                state = "pin"
            elif keyword == "CLASS" and closed:
                continue
            elif keyword == "LAYER" and len(words) >= 3 and closed:
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                pins.append((pin, layer, shape_box(path, number, text, words, layer, units)))
            else:
                fail(number, text)
        elif state == "obs":
            if words == ["END"]:
                state = "macro"
            elif keyword == "LAYER" and len(words) >= 3 and closed:
                layer = words[1]
                records[-1] = ("layer", text)
            elif keyword in ("RECT", "POLYGON"):
                box = shape_box(path, number, text, words, layer, units)
                indent = re.match(r"\s*", text).group(0)
                records[-1] = ("shape", text, layer, box, keyword, indent, number)
            else:
                fail(number, text)
        else:
            fail(number, text)
    if state == "top":
        raise AbstractError("%s ends without END LIBRARY" % path)
    if state != "done":
        raise AbstractError("%s ends inside %s" % (path, state.upper()))
    if macro is None:
        raise AbstractError("%s holds no MACRO" % path)
    return records, pins, units


# Find the bounding box of a RECT or POLYGON in database units
def shape_box(path, number, text, words, layer, units):
    if layer is None:
        raise AbstractError("%s:%d: %s before any LAYER" % (path, number, words[0]))
    if units is None:
        raise AbstractError("%s:%d: shape before UNITS gives DATABASE MICRONS" % (path, number))
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if values[-1:] != [";"]:
        raise AbstractError("%s:%d: unparsed line (%s)" % (path, number, text.strip()))
    try:
        numbers = [round(float(value) * units) for value in values[:-1]]
    except ValueError:
        raise AbstractError("%s:%d: unparsed line (%s)" % (path, number, text.strip()))
    if words[0] == "RECT" and len(numbers) != 4 or words[0] == "POLYGON" and (len(numbers) < 6 or len(numbers) % 2):
        raise AbstractError("%s:%d: %s with %d numbers" % (path, number, words[0], len(numbers)))
    xs = numbers[0::2]
    ys = numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Split a rectangle into the pieces around a box
def subtract(rect, box):
    x0, y0, x1, y1 = rect
    pieces = []
    if x0 < box[0]:
        pieces.append((x0, y0, box[0], y1))
    if box[2] < x1:
        pieces.append((box[2], y0, x1, y1))
    left = max(x0, box[0])
    right = min(x1, box[2])
    if y0 < box[1]:
        pieces.append((left, y0, right, box[1]))
    if box[3] < y1:
        pieces.append((left, box[3], right, y1))
    return pieces


# Index every pin shape grown by its layer's spacing
class Clearances:
    def __init__(self, pins, spacing, units):
        self.step = round(BUCKET * units)
        self.buckets = {}
        self.count = {}
        for name, layer, box in pins:
            if layer not in spacing:
                raise AbstractError("the technology LEF gives no spacing for %s, the layer of pin %s" % (layer, name))
            grow = round(spacing[layer] * units)
            grown = (box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow)
            for key in self.keys(layer, grown):
                self.buckets.setdefault(key, []).append(grown)
            self.count[layer] = self.count.get(layer, 0) + 1

    def keys(self, layer, box):
        for column in range(box[0] // self.step, box[2] // self.step + 1):
            for row in range(box[1] // self.step, box[3] // self.step + 1):
                yield (layer, column, row)

    def near(self, layer, box):
        found = set()
        for key in self.keys(layer, box):
            for grown in self.buckets.get(key, ()):
                if overlaps(grown, box):
                    found.add(grown)
        return sorted(found)


def micron(value, units):
    digits = len(str(units - 1))
    return "%.*f" % (digits, value / units)


# Cut every obstruction back from the pins on its layer
def cut(records, clearances, units):
    lines = []
    pending = None
    counts = {}
    for record in records:
        if record[0] == "keep":
            if pending is not None and record[1].split()[:1] == ["END"]:
                pending = None
            lines.append(record[1])
            continue
        # Name a layer only ahead of a shape that is kept
        if record[0] == "layer":
            pending = record[1]
            continue
        text, layer, box, keyword, indent, number = record[1:]
        near = clearances.near(layer, box)
        if not near:
            pieces = None
        elif keyword == "POLYGON":
            raise AbstractError("line %d: a %s polygon obstruction reaches within spacing of a pin, "
                                "and only rectangles are cut" % (number, layer))
        else:
            pieces = [box]
            for grown in near:
                pieces = [piece for part in pieces for piece in
                          (subtract(part, grown) if overlaps(part, grown) else [part])]
            counts.setdefault(layer, [0, 0])
            counts[layer][0] += 1
            counts[layer][1] += len(pieces)
        if pieces == []:
            continue
        if pending is not None:
            lines.append(pending)
            pending = None
        if pieces is None:
            lines.append(text)
            continue
        for piece in pieces:
            lines.append("%sRECT %s ;" % (indent, " ".join(micron(value, units) for value in piece)))
    return lines, counts


def main():
    parser = argparse.ArgumentParser(description="Cut the abstract's obstructions back from its pins")
    parser.add_argument("input", help="abstract LEF written by the views step")
    parser.add_argument("output", help="abstract LEF to write; may be the input")
    parser.add_argument("tech", help="technology LEF that gives each layer's spacing")
    args = parser.parse_args()
    try:
        print("Reading spacing from %s" % args.tech)
        spacing = read_spacing(args.tech)
        print("Reading %s" % args.input)
        records, pins, units = read_abstract(args.input)
        clearances = Clearances(pins, spacing, units)
        for layer in sorted(clearances.count):
            print("  %d pin shape(s) on %s, cleared by %g um" % (clearances.count[layer], layer, spacing[layer]))
        lines, counts = cut(records, clearances, units)
        for layer in sorted(counts):
            print("  %s: %d obstruction(s) cut into %d" % (layer, counts[layer][0], counts[layer][1]))
        partial = args.output + ".new"
        with open(partial, "w") as handle:
            handle.write("\n".join(lines))
        os.replace(partial, args.output)
    except AbstractError as error:
        print("ABSTRACT PINS FAILED: %s" % error)
        return 1
    print("Abstract with every pin cleared written to %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
