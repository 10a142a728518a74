#!/usr/bin/env python3
# Abstract with one pin port moved

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation


def main():
    parser = argparse.ArgumentParser(description="Copy an abstract with one port of a pin moved")
    parser.add_argument("input", help="abstract LEF")
    parser.add_argument("output", help="abstract LEF to write")
    parser.add_argument("--pin", required=True, help="pin to move")
    parser.add_argument("--port", type=int, default=1, help="port of the pin, counted from 1 in file order")
    parser.add_argument("--dx", default="0", help="move in x, in um")
    parser.add_argument("--dy", default="0", help="move in y, in um")
    args = parser.parse_args()
    if not os.path.exists(args.input):
        print("MOVED PIN FAILED: %s is missing" % args.input)
        return 1
    try:
        dx = Decimal(args.dx)
        dy = Decimal(args.dy)
    except InvalidOperation:
        print("MOVED PIN FAILED: --dx %s --dy %s are not numbers" % (args.dx, args.dy))
        return 1
    with open(args.input) as handle:
        lines = handle.read().split("\n")

    # Shift every RECT of the chosen port
    in_pin = False
    port = 0
    moved = []
    for number, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", args.pin]:
            in_pin = True
        elif in_pin and words == ["END", args.pin]:
            in_pin = False
        elif in_pin and words == ["PORT"]:
            port += 1
        elif in_pin and port == args.port and words[:1] == ["RECT"]:
            match = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$", line)
            if not match:
                print("MOVED PIN FAILED: line %d of %s is a RECT it cannot read" % (number + 1, args.input))
                return 1
            values = [Decimal(value) for value in match.group(2, 3, 4, 5)]
            shifted = [values[0] + dx, values[1] + dy, values[2] + dx, values[3] + dy]
            lines[number] = match.group(1) + " ".join(str(value) for value in shifted) + match.group(6)
            moved.append("%s -> %s" % (" ".join(match.group(2, 3, 4, 5)), " ".join(str(value) for value in shifted)))
    if not moved:
        print("MOVED PIN FAILED: %s has no port %d of pin %s with a RECT" % (args.input, args.port, args.pin))
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print("Moved abstract written to %s: pin %s port %d by %s %s um (%s)" %
          (args.output, args.pin, args.port, args.dx, args.dy, "; ".join(moved)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
