#!/usr/bin/env python3
"""Placed DEF with scan flops that no chain holds"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Add unconnected scan flops to a placed DEF")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--count", type=int, default=16)
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    if not match:
        print("no COMPONENTS section in %s" % args.source)
        return 1

    # Copy the first scan flop's placement for each new one
    flop = re.search(r"^    - \S+ (sg13g2_sdf\w+) \+ PLACED \( (\d+) (\d+) \) (\w+) ;$", text, re.M)
    if not flop:
        print("no placed scan flop in %s" % args.source)
        return 1
    master, x, y, orient = flop.groups()
    lines = ["    - extra_scan_flop_%d %s + PLACED ( %s %s ) %s ;\n" % (index, master, x, y, orient)
             for index in range(args.count)]
    count = int(match.group(1)) + args.count
    text = text[:match.start()] + "COMPONENTS %d ;\n" % count + "".join(lines) + text[match.end():]
    with open(args.target, "w") as handle:
        handle.write(text)
    print("wrote %s with %d extra %s flops on no chain" % (args.target, args.count, master))
    return 0


if __name__ == "__main__":
    sys.exit(main())
