#!/usr/bin/env python3
# Slack between clk and aclk, and the skew that it allows

import argparse
import os
import re
import sys
from collections import defaultdict

MAX_ROLES = ("setup", "latch setup", "recovery")
MIN_ROLES = ("hold", "latch hold", "removal")
DIRECTIONS = (("clk", "aclk"), ("aclk", "clk"))


class SlackError(Exception):
    pass


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


# Read the cells' output pins
def read_outputs(path):
    if not os.path.isfile(path):
        raise SlackError(f"cell LEF {path} is missing")
    outputs = defaultdict(set)
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    if not outputs:
        raise SlackError(f"{path} holds no output pin")
    return outputs


# Read the netlist's connections
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


def read_netlist(path):
    """{instance: (master, {pin: net})} of a flat structural netlist."""
    if not os.path.isfile(path):
        raise SlackError(f"netlist {path} is missing")
    instances = {}
    with open(path) as handle:
        text = handle.read()
    body = text.split(");", 1)[1] if ");" in text else ""
    for statement in body.split(";"):
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in ("input", "output", "inout", "wire", "endmodule", "assign"):
            if words and words[0] == "assign":
                raise SlackError(f"{path}: assign statements are not read: {statement.strip()[:80]}")
            continue
        master, name, rest = words
        pins = {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(rest)}
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        raise SlackError(f"{path}: no instance read")
    return instances


# Read one sign-off timing table
def read_table(path):
    if not os.path.isfile(path):
        raise SlackError(f"timing table {path} is missing")
    domain = {}
    slacks = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                if len(fields) != 4:
                    raise SlackError(f"{path}:{number}: unparsed sink line")
                domain.setdefault(instance_of(fields[2]), set()).add(fields[1])
            elif fields[0] == "slack":
                if len(fields) != 7:
                    raise SlackError(f"{path}:{number}: unparsed slack line")
                try:
                    value = float(fields[4])
                except ValueError:
                    raise SlackError(f"{path}:{number}: unparsed slack {fields[4]}")
                slacks.append((fields[1], fields[2], fields[3] == "1", value, fields[5], fields[6]))
    if not slacks or not domain:
        raise SlackError(f"{path} holds no slack or no clock sink")
    return {name: clocks.pop() if len(clocks) == 1 else "several" for name, clocks in domain.items()}, slacks


def cone(instances, outputs, domain, start_clock):
    """Register input pins that a register of start_clock reaches through logic alone."""
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in outputs.get(master, ()):
                loads[net].append((name, pin))
    sequential = {name for name, (master, _) in instances.items()
                  if name in domain or master not in outputs or "slgcp" in master}
    queue = [net for name, (master, pins) in instances.items() if domain.get(name) == start_clock
             for pin, net in pins.items() if pin in outputs.get(master, ())]
    seen = set(queue)
    reached = set()
    while queue:
        net = queue.pop()
        for name, pin in loads[net]:
            if name in sequential:
                reached.add(f"{name}/{pin}")
                continue
            master, pins = instances[name]
            for out in outputs[master]:
                if out in pins and pins[out] not in seen:
                    seen.add(pins[out])
                    queue.append(pins[out])
    return reached


def worst_crossing(slacks, domain, reached, start_clock, end_clock, roles):
    """Worst slack of the endpoints whose worst path crosses, and a bound over the endpoints that can hide one."""
    crossing = [value for side, role, port, value, end, start in slacks
                if role in roles and not port and domain.get(instance_of(end)) == end_clock
                and domain.get(instance_of(start)) == start_clock]
    if not crossing:
        raise SlackError(f"no {'/'.join(roles)} path from {start_clock} to {end_clock} in the table")
    found = min(crossing)

    # An endpoint that the other domain reaches but whose own worst path starts elsewhere
    hidden = [value for side, role, port, value, end, start in slacks
              if role in roles and not port and end in reached and domain.get(instance_of(end)) in (end_clock, None)
              and domain.get(instance_of(start)) != start_clock and value < found]
    return found, (min(hidden) if hidden else found), len(crossing), len(hidden)


def main():
    parser = argparse.ArgumentParser(description="Extract the clk-aclk slack from sign-off's timing tables.")
    parser.add_argument("timing", help="sign-off's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--netlist", required=True, help="the netlist that sign-off timed")
    parser.add_argument("--cell-lef", required=True, help="standard cell LEF, for the cells' output pins")
    parser.add_argument("--modes", default="func,mbist")
    parser.add_argument("--corners", default="slow_1p08V_125C,fast_1p32V_m40C")
    parser.add_argument("--run", required=True, help="name of the run, printed in the table")
    parser.add_argument("--out", required=True, help="file for the table")
    args = parser.parse_args()

    try:
        outputs = read_outputs(args.cell_lef)
        print(f"crossing slack: reading {args.netlist}", flush=True)
        instances = read_netlist(args.netlist)
        print(f"crossing slack: {len(instances)} instances")
        rows = []
        cones = {}
        for corner in args.corners.split(","):
            figures = {}
            for mode in args.modes.split(","):
                path = os.path.join(args.timing, mode, corner, "sta.tsv")
                print(f"crossing slack: reading {path}", flush=True)
                domain, slacks = read_table(path)
                for start_clock, end_clock in DIRECTIONS:
                    if start_clock not in cones:
                        cones[start_clock] = cone(instances, outputs, domain, start_clock)
                        print(f"crossing slack: {len(cones[start_clock])} register pins reached from {start_clock}")
                    for kind, roles in (("setup", MAX_ROLES), ("hold", MIN_ROLES)):
                        found, bound, count, hidden = worst_crossing(slacks, domain, cones[start_clock],
                                                                     start_clock, end_clock, roles)
                        print(f"  {mode} {corner} {kind} {start_clock} to {end_clock}: worst {found:.3f} ns "
                              f"over {count} endpoints, {hidden} endpoints reached whose own worst path "
                              f"is lower, bound {bound:.3f} ns")
                        key = (start_clock, kind)
                        figures[key] = min(figures.get(key, (bound, found)), (bound, found))
            lag = min(figures[("clk", "hold")][0], figures[("aclk", "setup")][0])
            lead = min(figures[("clk", "setup")][0], figures[("aclk", "hold")][0])
            if lag < 0.0 or lead < 0.0:
                raise SlackError(f"{corner}: a crossing already fails, lag {lag:.3f} ns, lead {lead:.3f} ns")
            cells = []
            for key in (("clk", "setup"), ("clk", "hold"), ("aclk", "setup"), ("aclk", "hold")):
                bound, found = figures[key]
                cells.append(f"{bound:.3f}" if bound == found else f"{bound:.3f} ({found:.3f})")
            rows.append([corner.split("_")[0]] + cells + [f"{lag:.3f}", f"{lead:.3f}"])
    except SlackError as error:
        print(f"crossing slack: FAIL: {error}")
        return 1

    header = ["corner", "clk to aclk, setup", "clk to aclk, hold", "aclk to clk, setup", "aclk to clk, hold",
              "aclk may lag", "aclk may lead"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [".. Generated by checks/crossing_slack.py (make note-figures) from sign-off's timing tables of",
             f".. {args.run}. Do not edit: rerun the target on the run's build folder.", "",
             f"Worst slack in ns between clk and aclk in modes {' and '.join(args.modes.split(','))} ({args.run}), "
             "and the skew between the", "two pins that it allows:", "", rule,
             "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"crossing slack: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
