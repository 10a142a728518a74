#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

import numpy

# Cells that do not count as logic: buffers, delay cells, ties, fill, decap and antenna diodes
NOT_LOGIC = re.compile(r"^sg13g2_(buf|dlygate|dlyb|tie|fill|decap|antenna)")
# A cluster's cells lie within this distance of its centre
CLUSTER_RADIUS_UM = 50.0
# Step of the sample points along each row
SAMPLE_STEP_UM = 5.0
PLACEMENTS = ("PLACED", "FIXED", "FIRM", "COVER")


class CheckError(Exception):
    pass


# Read the spare settings through Tcl, so that they are exactly the flow's
def read_config(path):
    names = ["spare_prefix", "spare_cells", "spare_tie_low", "spare_tie_high", "spare_tie_fanout",
             "spare_reach", "spare_share", "sram_master"]
    script = ("source {%s}\nforeach name {%s} {puts \"$name\\t[string map {\\n { }} [set $name]]\"}\n" %
              (path, " ".join(names)))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError("cannot read %s: %s" % (path, result.stderr.strip()))
    config = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        config[name] = value
    missing = [name for name in names if name not in config]
    if missing:
        raise CheckError("%s does not set %s" % (path, ", ".join(missing)))
    return config


def tcl_list(text):
    items = []
    for match in re.finditer(r"\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)\}|(\S+)", text):
        items.append(match.group(1) if match.group(1) is not None else match.group(2))
    return items


# Read sizes and pin directions of the cells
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
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    masters[name]["block"] = True
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif name and pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# Split a DEF into statements, each with the number of its first line
def statements(lines, start, section):
    current = []
    first = None
    for number in range(start, len(lines)):
        line = lines[number].strip()
        if line.startswith("END %s" % section):
            if current:
                raise CheckError("line %d: statement in %s has no ';'" % (first + 1, section))
            return number
        if not line:
            continue
        if first is None:
            first = number
        current.append(line)
        if line.endswith(";"):
            yield first + 1, " ".join(current)
            current = []
            first = None
    raise CheckError("%s ends inside %s" % ("the DEF", section))


# Read the parts of the DEF that the check needs
def read_def(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    design = {"units": None, "die": None, "rows": [], "components": {}, "nets": {}, "net_use": {},
              "blockages": []}
    sections = set()
    number = 0
    while number < len(lines):
        line = lines[number].strip()
        words = line.split()
        if not words:
            number += 1
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            points = [tuple(map(int, p)) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            if len(points) < 2:
                raise CheckError("line %d: unparsed DIEAREA" % (number + 1))
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+", line)
            if not match:
                raise CheckError("line %d: unparsed ROW" % (number + 1))
            x, y, count, step = map(int, match.groups())
            design["rows"].append((x, y, x + count * step))
        elif words[0] in ("COMPONENTS", "NETS", "BLOCKAGES"):
            section = words[0]
            sections.add(section)
            count = int(words[1])
            found = 0
            body = statements(lines, number + 1, section)
            while True:
                try:
                    line_number, text = next(body)
                except StopIteration as stop:
                    number = stop.value
                    break
                found += 1
                if section == "COMPONENTS":
                    read_component(design, line_number, text)
                elif section == "NETS":
                    read_net(design, line_number, text)
                else:
                    read_blockage(design, line_number, text)
            if found != count:
                raise CheckError("%s announces %d statements and holds %d" % (section, count, found))
        number += 1
    for needed in ("COMPONENTS", "NETS"):
        if needed not in sections:
            raise CheckError("the DEF has no %s section" % needed)
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise CheckError("the DEF lacks its units, die area or rows")
    return design


def read_component(design, line_number, text):
    match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", text)
    if not match:
        raise CheckError("line %d: unparsed component" % line_number)
    name, master, rest = match.groups()
    place = re.search(r"\+\s+(%s)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % "|".join(PLACEMENTS), rest)
    if place:
        design["components"][name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    elif re.search(r"\+\s+UNPLACED", rest) or not rest.strip():
        design["components"][name] = (master, None, None, None)
    else:
        raise CheckError("line %d: unparsed placement of %s" % (line_number, name))


def read_net(design, line_number, text):
    match = re.match(r"-\s+(\S+)\s*(.*);$", text)
    if not match:
        raise CheckError("line %d: unparsed net" % line_number)
    name, rest = match.groups()
    head = rest.split("+", 1)[0]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).strip():
        raise CheckError("line %d: unparsed connections of net %s" % (line_number, name))
    design["nets"][name] = connections
    use = re.search(r"\+\s+USE\s+(\S+)", rest)
    design["net_use"][name] = use.group(1) if use else "SIGNAL"


def read_blockage(design, line_number, text):
    if not re.match(r"-\s+PLACEMENT", text):
        return
    rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not rect:
        raise CheckError("line %d: unparsed placement blockage" % line_number)
    hard = not re.search(r"\+\s+(SOFT|PARTIAL)", text)
    design["blockages"].append((hard, tuple(int(v) for v in rect.groups())))


def component_box(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return (x, y, x + round(width * units), y + round(height * units))


class Check:
    def __init__(self):
        self.rows = []
        self.failures = 0

    def item(self, name, measured, rule, passed, details=()):
        self.rows.append((name, measured, rule, "ok" if passed else "FAIL"))
        if not passed:
            self.failures += 1
            for line in list(details)[:10]:
                print("  FAIL  %s: %s" % (name, line))
            if len(details) > 10:
                print("  FAIL  %s: %d more" % (name, len(details) - 10))

    def table(self):
        widths = [max(len(str(row[i])) for row in self.rows + [("check", "measured", "rule", "result")])
                  for i in range(4)]
        line = "  ".join("%%-%ds" % width for width in widths)
        print(line % ("check", "measured", "rule", "result"))
        print(line % tuple("-" * width for width in widths))
        for row in self.rows:
            print(line % row)


def run(args):
    config = read_config(args.config)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = args.lef or [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                        os.path.join(kit, "sg13g2_sram", "lef", config["sram_master"] + ".lef")]
    for path in lefs + [args.def_file]:
        if not os.path.exists(path):
            raise CheckError("%s is missing" % path)
    masters = read_lef(lefs)
    print("Reading %s" % args.def_file)
    design = read_def(args.def_file)
    units = design["units"]
    unknown = sorted({master for master, *_ in design["components"].values() if master not in masters})
    if unknown:
        raise CheckError("no LEF view of %s" % ", ".join(unknown[:5]))

    # Expected cluster contents and ties
    prefix = config["spare_prefix"]
    fanout = int(config["spare_tie_fanout"])
    tie_masters = {"tielo": config["spare_tie_low"], "tiehi": config["spare_tie_high"]}
    expected = {}
    high_pins = {}
    loads = Counter()
    spec = tcl_list(config["spare_cells"])
    for kind, item in zip(spec[0::2], spec[1::2]):
        parts = tcl_list(item)
        master, count, high = parts[0], int(parts[1]), tcl_list(parts[2]) if len(parts) > 2 else []
        if master not in masters:
            raise CheckError("no LEF view of the spare cell %s" % master)
        high_pins[master] = set(high)
        for index in range(count):
            expected["%s_%d" % (kind, index)] = master
            for pin, view in masters[master]["pins"].items():
                if view["direction"] == "INPUT" and view["use"] not in ("POWER", "GROUND"):
                    loads["tiehi" if pin in high else "tielo"] += 1
    for level in ("tielo", "tiehi"):
        for index in range(math.ceil(loads[level] / fanout)):
            expected["%s_%d" % (level, index)] = tie_masters[level]
    spare_count_per_cluster = sum(1 for kind in expected if not kind.startswith("tie"))

    # Find the spares and group them by cluster
    name_form = re.compile(r"^%s_(\d+)_([a-z]+_\d+)$" % re.escape(prefix))
    clusters = defaultdict(dict)
    for name, (master, *_) in design["components"].items():
        match = name_form.match(name)
        if match:
            clusters[int(match.group(1))][match.group(2)] = name
        elif name.startswith(prefix + "_"):
            raise CheckError("instance %s starts with %s_ but is not named as a spare" % (name, prefix))
    spares = {name for members in clusters.values() for name in members.values()}
    print("Found %d cells named %s_* in %d clusters" % (len(spares), prefix, len(clusters)))
    if not spares:
        raise CheckError("no spare cells named %s_<cluster>_<kind>_<index> in the DEF" % prefix)

    # Index pins by cell
    pin_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component != "PIN":
                pin_net[(component, pin)] = net

    # Cluster contents and places
    wrong_kinds = []
    unplaced = []
    spread = []
    centres = {}
    for cluster, members in sorted(clusters.items()):
        found = {kind: design["components"][name][0] for kind, name in members.items()}
        if found != expected:
            missing = sorted(set(expected) - set(found))
            extra = sorted(set(found) - set(expected))
            changed = sorted(kind for kind in set(found) & set(expected) if found[kind] != expected[kind])
            wrong_kinds.append("cluster %d: missing %s, extra %s, changed %s" %
                               (cluster, missing or "none", extra or "none",
                                ["%s is %s" % (kind, found[kind]) for kind in changed] or "none"))
        boxes = []
        for name in members.values():
            if design["components"][name][1] is None:
                unplaced.append(name)
            else:
                boxes.append(component_box(design, masters, name))
        if not boxes:
            continue
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        centre = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
        centres[cluster] = centre
        radius = max(math.hypot(corner_x - centre[0], corner_y - centre[1])
                     for b in boxes for corner_x in (b[0], b[2]) for corner_y in (b[1], b[3])) / units
        if radius > CLUSTER_RADIUS_UM:
            spread.append("cluster %d reaches %.1f um from its centre" % (cluster, radius))
    check = Check()
    check.item("cluster contents", "%d of %d as listed" % (len(clusters) - len(wrong_kinds), len(clusters)),
               "%d cells and %d ties each" % (spare_count_per_cluster, len(expected) - spare_count_per_cluster),
               not wrong_kinds, wrong_kinds)
    check.item("placed", "%d unplaced" % len(unplaced), "every spare placed", not unplaced, unplaced)
    check.item("cluster size", "%d spread" % len(spread), "within %.0f um of the centre" % CLUSTER_RADIUS_UM,
               not spread, spread)

    # Inputs on ties of their own cluster, outputs alone on their nets
    drivers = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                continue
            master = design["components"].get(component, (None,))[0]
            if master is None:
                raise CheckError("net %s connects %s, which is not a component" % (net, component))
            view = masters[master]["pins"].get(pin)
            if view is None:
                raise CheckError("net %s connects %s/%s, a pin that %s lacks" % (net, component, pin, master))
            if view["direction"] == "OUTPUT":
                drivers.setdefault(net, []).append((component, master))
    cluster_of = {name: cluster for cluster, members in clusters.items() for name in members.values()}
    used = set(args.used)
    unknown_used = sorted(used - spares)
    idle_used = []
    untied = []
    open_outputs = []
    loaded_ties = []
    clock_pins = []
    scan_flops = []
    inputs = 0
    outputs = 0
    for name in sorted(spares):
        master = design["components"][name][0]
        is_tie = master in tie_masters.values()
        if "SCD" in masters[master]["pins"] or "SCE" in masters[master]["pins"]:
            scan_flops.append("%s is a scan flop (%s)" % (name, master))

        # A taken spare keeps its master and place, and has left its ties
        if name in used:
            tied = [pin for pin, view in masters[master]["pins"].items()
                    if view["direction"] == "INPUT" and view["use"] not in ("POWER", "GROUND") and
                    [d[1] for d in drivers.get(pin_net.get((name, pin)), [])] in
                    ([tie_masters["tielo"]], [tie_masters["tiehi"]])]
            inputs_total = [pin for pin, view in masters[master]["pins"].items()
                            if view["direction"] == "INPUT" and view["use"] not in ("POWER", "GROUND")]
            if len(tied) == len(inputs_total):
                idle_used.append("%s is listed as taken but every input is still on a tie" % name)
            continue
        for pin, view in masters[master]["pins"].items():
            if view["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if view["direction"] == "OUTPUT":
                outputs += 1
                others = [c for c in design["nets"].get(net, []) if c != (name, pin)]
                if is_tie:
                    foreign = [c for c in others if cluster_of.get(c[0]) != cluster_of[name]]
                    if foreign or len(others) > fanout:
                        loaded_ties.append("%s drives %d pins, %d outside its cluster" %
                                           (name, len(others), len(foreign)))
                elif others:
                    open_outputs.append("%s/%s on %s reaches %s/%s" % (name, pin, net, *others[0]))
                continue
            inputs += 1
            level = "tiehi" if pin in high_pins.get(master, ()) else "tielo"
            driven = drivers.get(net, [])
            if len(driven) != 1 or driven[0][1] != tie_masters[level] or \
                    cluster_of.get(driven[0][0]) != cluster_of[name]:
                untied.append("%s/%s on %s, driven by %s" % (name, pin, net,
                                                              " and ".join(d[0] for d in driven) or "nothing"))
            if pin in ("CLK", "GATE", "GATE_N") and (net is None or design["net_use"].get(net) == "CLOCK"):
                clock_pins.append("%s/%s on clock net %s" % (name, pin, net))
    flops = [name for name in spares if "CLK" in masters[design["components"][name][0]]["pins"] and name not in used]
    check.item("inputs tied", "%d of %d" % (inputs - len(untied), inputs), "a tie of the cluster, low unless listed",
               not untied, untied)
    check.item("outputs open", "%d of %d" % (outputs - len(open_outputs) - len(loaded_ties), outputs),
               "no other pin; ties at most %d loads in the cluster" % fanout,
               not open_outputs and not loaded_ties, open_outputs + loaded_ties)
    check.item("flops off the clocks", "%d of %d" % (len(flops) - len(clock_pins), len(flops)),
               "clock pin on a tie, no clock net", not clock_pins and bool(flops),
               clock_pins or ["no spare flop found"])
    check.item("flops off the chains", "%d of %d" % (len(flops) - len(scan_flops), len(flops)),
               "no scan flop, output open", not scan_flops, scan_flops)
    if used:
        check.item("taken by an ECO", "%d listed, %d found in use" % (len(used), len(used) - len(unknown_used) -
                                                                    len(idle_used)),
                   "each a spare off its ties", not unknown_used and not idle_used,
                   ["%s is not a spare cell" % name for name in unknown_used] + idle_used)

    # Distance from every point of the rows to the nearest cluster
    macros = [component_box(design, masters, name) for name, (master, x, *_) in design["components"].items()
              if masters[master]["block"] and x is not None]
    blocked = macros + [box for hard, box in design["blockages"] if hard]
    step = SAMPLE_STEP_UM * units
    row_height = masters[config["spare_tie_low"]]["size"][1] * units
    xs = []
    ys = []
    for x0, y0, x1 in design["rows"]:
        y = y0 + row_height / 2.0
        points = numpy.arange(x0 + step / 2.0, x1, step)
        keep = numpy.ones(len(points), dtype=bool)
        for box in blocked:
            if box[1] <= y < box[3]:
                keep &= ~((points >= box[0]) & (points < box[2]))
        xs.append(points[keep])
        ys.append(numpy.full(int(keep.sum()), y))
    xs = numpy.concatenate(xs)
    ys = numpy.concatenate(ys)
    if not len(xs) or not centres:
        raise CheckError("no row points or no placed cluster to measure")
    centre_x = numpy.array([c[0] for c in centres.values()])
    centre_y = numpy.array([c[1] for c in centres.values()])
    nearest = numpy.full(len(xs), numpy.inf)
    for chunk in range(0, len(xs), 20000):
        part = slice(chunk, chunk + 20000)
        distance = numpy.hypot(xs[part, None] - centre_x[None, :], ys[part, None] - centre_y[None, :])
        nearest[part] = distance.min(axis=1)
    reach = float(config["spare_reach"])
    worst = int(nearest.argmax())
    far = int((nearest > reach * units).sum())
    check.item("reach", "%.1f um at (%.1f, %.1f)" % (nearest[worst] / units, xs[worst] / units, ys[worst] / units),
               "at most %.0f um from %d points" % (reach, len(xs)), far == 0,
               ["%d of %d row points lie farther than %.0f um from a cluster" % (far, len(xs), reach)] if far else [])

    # Share of the logic cells
    logic = sum(1 for name, (master, *_) in design["components"].items()
                if name not in spares and not masters[master]["block"] and not NOT_LOGIC.match(master))
    spare_cells = sum(1 for name in spares if design["components"][name][0] not in tie_masters.values())
    low, high = (float(v) for v in tcl_list(config["spare_share"]))
    share = spare_cells / logic if logic else 0.0
    check.item("share", "%d of %d logic cells, %.2f%%" % (spare_cells, logic, 100 * share),
               "%.0f%% to %.0f%%" % (100 * low, 100 * high), low <= share <= high)

    # Figures
    kinds = Counter(design["components"][name][0] for name in spares)
    area = sum(masters[m]["size"][0] * masters[m]["size"][1] * n for m, n in kinds.items())
    print()
    print("%-18s %6s %10s" % ("cell", "count", "area um2"))
    for master, count in sorted(kinds.items()):
        print("%-18s %6d %10.1f" % (master, count, masters[master]["size"][0] * masters[master]["size"][1] * count))
    print("%-18s %6d %10.1f" % ("total", sum(kinds.values()), area))
    print()
    check.table()
    print()
    if check.failures:
        print("SPARE CHECK FAIL: %d of %d checks" % (check.failures, len(check.rows)))
        return 1
    print("SPARE CHECK PASS: %d clusters, %d spare cells and %d ties, %.0f um2" %
          (len(clusters), spare_cells, len(spares) - spare_cells, area))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a placed or final DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--lef", nargs="*", help="LEF files; default the kit's cells and the SRAM")
    parser.add_argument("--used", nargs="*", default=[], help="spare cells that an ECO has taken")
    args = parser.parse_args()
    try:
        return run(args)
    except (CheckError, OSError, ValueError) as error:
        print("SPARE CHECK FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
