#!/usr/bin/env python3
"""DEF copy without spare cells"""

import argparse
import math
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF without its spare cells, or without one cluster")
    parser.add_argument("source", metavar="DEF")
    parser.add_argument("target", metavar="OUT")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--near", nargs=2, type=float, metavar=("X", "Y"),
                        help="take out only the cluster nearest this point, in fractions of the die")
    args = parser.parse_args()
    with open(args.source) as handle:
        lines = handle.read().split("\n")
    name_form = re.compile(r"^\s*-\s+(%s_(\d+)_[a-z]+_\d+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)" % re.escape(args.prefix))

    # Find the spares and their places
    die = None
    places = {}
    section = None
    for line in lines:
        words = line.split()
        if words[:1] == ["DIEAREA"]:
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            die = (min(p[0] for p in points), min(p[1] for p in points),
                   max(p[0] for p in points), max(p[1] for p in points))
        elif words[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
        elif words[:2] == ["END", "COMPONENTS"]:
            section = None
        elif section == "COMPONENTS":
            match = name_form.match(line)
            if match:
                places[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    if not places or die is None:
        print("spare copy: no spare cells named %s_* or no die area in %s" % (args.prefix, args.source))
        return 1
    if args.near:
        x = die[0] + args.near[0] * (die[2] - die[0])
        y = die[1] + args.near[1] * (die[3] - die[1])
        cluster = min(places.values(), key=lambda place: math.hypot(place[1] - x, place[2] - y))[0]
        removed = {name for name, place in places.items() if place[0] == cluster}
        print("spare copy: taking out cluster %d (%d cells)" % (cluster, len(removed)))
    else:
        removed = set(places)
        print("spare copy: taking out all %d spare cells" % len(removed))

    # Copy the DEF without their components, and without nets that only they hold
    out = []
    section = None
    statement = []
    counts = {}
    header = {}
    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) >= 2:
            section = words[0]
            header[section] = len(out)
            counts[section] = 0
            out.append(line)
            continue
        if section and words[:2] == ["END", section]:
            section = None
            out.append(line)
            continue
        if section is None:
            out.append(line)
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        block = statement
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)", text)
            if match and match.group(1) in removed:
                continue
        else:
            head = text.split("+", 1)[0]
            cells = [cell for cell, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            if cells and all(cell in removed for cell in cells):
                continue
            if any(cell in removed for cell in cells):
                print("spare copy: net %s joins spare and other cells" % re.match(r"\s*-\s+(\S+)", text).group(1))
                return 1
        counts[section] += 1
        out.extend(block)
    for section, index in header.items():
        out[index] = re.sub(r"^(\s*%s\s+)\d+" % section, r"\g<1>%d" % counts[section], out[index])
    with open(args.target, "w") as handle:
        handle.write("\n".join(out))
    print("spare copy: %s written, %d components and %d nets" % (args.target, counts["COMPONENTS"], counts["NETS"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
