#!/usr/bin/env python3
# Abstract with one pin under an obstruction

import argparse
import os
import re
import sys

MARGIN = 1.0


def main():
    parser = argparse.ArgumentParser(description="Copy an abstract with an obstruction laid over one signal pin")
    parser.add_argument("input", help="abstract LEF")
    parser.add_argument("output", help="abstract LEF to write")
    parser.add_argument("--pin", required=True, help="signal pin to cover")
    args = parser.parse_args()
    if not os.path.exists(args.input):
        print("BAD ABSTRACT FAILED: %s is missing" % args.input)
        return 1
    with open(args.input) as handle:
        lines = handle.read().split("\n")

    # Find the pin's first shape and the block's size
    size = None
    layer = None
    rect = None
    in_pin = False
    obs_end = None
    in_obs = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"] and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
        elif words == ["PIN", args.pin]:
            in_pin = True
        elif in_pin and words == ["END", args.pin]:
            in_pin = False
        elif in_pin and words[:1] == ["LAYER"] and layer is None:
            layer = words[1]
        elif in_pin and words[:1] == ["RECT"] and rect is None:
            rect = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)[:4]]
        elif words == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            obs_end = number
            in_obs = False
    if size is None or layer is None or rect is None or obs_end is None:
        print("BAD ABSTRACT FAILED: %s has no SIZE, no OBS or no pin %s" % (args.input, args.pin))
        return 1

    # Cover the pin and a margin round it, inside the block
    x0 = max(0.0, rect[0] - MARGIN)
    y0 = max(0.0, rect[1] - MARGIN)
    x1 = min(size[0], rect[2] + MARGIN)
    y1 = min(size[1], rect[3] + MARGIN)
    lines[obs_end:obs_end] = ["    LAYER %s ;" % layer, "     RECT %.3f %.3f %.3f %.3f ;" % (x0, y0, x1, y1)]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print("Bad abstract written to %s: a %s obstruction %.3f %.3f %.3f %.3f over pin %s" %
          (args.output, layer, x0, y0, x1, y1, args.pin))
    return 0


if __name__ == "__main__":
    sys.exit(main())
