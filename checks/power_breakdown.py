#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_purpose  # noqa: E402
from cell_purpose import LABELS, NetlistError, TOP_FLOW, TOP_WRAPPERS, UNITS  # noqa: E402

GROUPS = [
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macros"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("power_mw", "total"),
]
FLOW_PURPOSES = {"clock_buffer", "aclk_delay", "staging_delay", "repair", "hold", "port_buffer", "scan_enable",
                 "tie", "antenna", "fill", "remap", "eco"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
FREE_RATIO = 0.99


class BreakdownError(Exception):
    pass


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise BreakdownError(f"{path}: cannot read its figures ({error})")
    missing = [key for key, _ in GROUPS if key not in figures]
    if missing:
        raise BreakdownError(f"{path}: no {', '.join(missing)}")
    return figures


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(value) for value in fields[2:6])
            except (IndexError, ValueError):
                raise BreakdownError(f"{path}:{number}: cannot parse: {line.strip()[:120]}")
            if len(fields) != 6 or name in rows:
                raise BreakdownError(f"{path}:{number}: bad or repeated row: {line.strip()[:120]}")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    trailer = False
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if trailer:
                continue
            match = ACTIVITY_LINE.match(line)
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise BreakdownError(f"{path}:{number}: cannot parse: {line[:120]}")
            elif line.startswith("foreach ") and activity:
                # The file ends with the loop that applies the values
                trailer = True
            elif line.strip():
                raise BreakdownError(f"{path}:{number}: cannot parse: {line[:120]}")
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


class Netlist:
    def __init__(self, path):
        self.instances, self.outputs, assigns = cell_purpose.read_netlist(path)
        if assigns:
            raise BreakdownError(f"{path}: {len(assigns)} assign statements, which the unit walk does not follow")
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections:
                if cell_purpose.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_nets(self, name):
        cell, connections = self.instances[name]
        return [net for pin, net in connections if cell_purpose.is_output(cell, pin)]

    def input_net(self, name, pin):
        for each_pin, net in self.instances[name][1]:
            if each_pin == pin:
                return net
        return None

    def port_unit(self, net):
        base = re.sub(r"\[\d+\]$", "", net)
        if base in self.outputs:
            return cell_purpose.unit_of_port(base) or TOP_FLOW
        return None


def clock_root(netlist, name):
    """Root pin of a register's clock and whether a clock gate lies on the way."""
    net = netlist.input_net(name, "CLK")
    gated = False
    for _ in range(64):
        if net is None:
            return None, gated
        if net not in netlist.driver:
            return net, gated
        driver, pin = netlist.driver[net]
        cell = netlist.instances[driver][0]
        if PASS_THROUGH.match(cell):
            net = netlist.input_net(driver, "A")
        elif cell.startswith("sg13g2_slgcp"):
            gated = True
            net = netlist.input_net(driver, "CLK")
        else:
            return f"{driver}.{pin}", gated
    return None, gated


def classify(rows, netlist, activity):
    purposes = {}
    flops = {}
    for name, (cell, *_rest) in rows.items():
        purpose = cell_purpose.purpose(name, cell)
        if purpose is None:
            raise BreakdownError(f"no purpose for instance {name} ({cell})")
        if purpose != "fill" and name not in netlist.instances:
            raise BreakdownError(f"instance {name} is not in the netlist")
        if purpose == "flop":
            root, gated = clock_root(netlist, name)
            if root is None or root not in activity or f"{name}.CLK" not in activity:
                raise BreakdownError(f"no clock root or no activity for {name}.CLK")
            clock_rate = activity[f"{name}.CLK"][0]
            root_rate = activity[root][0]
            if root_rate > 0 and clock_rate >= FREE_RATIO * root_rate:
                purpose = "flop_free"
            else:
                purpose = "flop_gated"
            flops[name] = (root, gated, clock_rate, root_rate)
        purposes[name] = purpose
    return purposes, flops


def assign_units(rows, netlist, purposes):
    """Unit of every instance: by its RTL name, else by the units of its loads."""
    logical = {}
    unanimous = {}

    def resolve(start):
        stack = [(start, False)]
        visiting = set()
        while stack:
            name, expanded = stack.pop()
            if name in logical:
                continue
            named = cell_purpose.unit_of_name(name)
            if named:
                logical[name], unanimous[name] = named, True
                continue
            outputs = netlist.output_nets(name)
            by_net = [cell_purpose.unit_of_name(net) for net in outputs]
            if purposes.get(name) in ("logic", "synth_buffer") and by_net and by_net[0] and len(set(by_net)) == 1:
                logical[name], unanimous[name] = by_net[0], True
                continue
            loads = [load for net in outputs for load, _ in netlist.loads.get(net, [])]
            if not expanded:
                visiting.add(name)
                stack.append((name, True))
                for load in loads:
                    if load not in logical and load not in visiting:
                        stack.append((load, False))
                continue
            votes = collections.Counter()
            for net in outputs:
                port = netlist.port_unit(net)
                if port:
                    votes[port] += 1
            for load in loads:
                if logical.get(load):
                    votes[logical[load]] += 1
            if votes:
                ranked = sorted(votes.items(), key=lambda item: (-item[1], item[0]))
                logical[name], unanimous[name] = ranked[0][0], len(votes) == 1
            else:
                logical[name], unanimous[name] = None, False

    units = {}
    for name in rows:
        purpose = purposes[name]
        if purpose in ("fill", "antenna", "port_buffer"):
            units[name] = TOP_FLOW
            continue
        resolve(name)
        unit = logical[name]
        if unit is None or (purpose in FLOW_PURPOSES and not unanimous[name]):
            unit = TOP_FLOW
        units[name] = unit
    return units


def leaf_clusters(netlist):
    sizes = collections.Counter()
    kinds = collections.Counter()
    for name, (cell, _) in netlist.instances.items():
        if not name.startswith("clkbuf_leaf_"):
            continue
        sinks = 0
        for net in netlist.output_nets(name):
            for load, _ in netlist.loads.get(net, []):
                sinks += 1
                kinds[cell_purpose.purpose(load, netlist.instances[load][0])] += 1
        sizes[sinks] += 1
    return sizes, kinds


def least_squares(samples):
    """Coefficients that fit value = sum(coefficient * term), by the normal equations."""
    size = len(samples[0][0])
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for terms, value in samples:
        for i in range(size):
            for j in range(size):
                matrix[i][j] += terms[i] * terms[j]
            matrix[i][size] += terms[i] * value
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        if abs(matrix[column][column]) < 1e-30:
            raise BreakdownError("the fit has too few distinct samples")
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
    return [matrix[i][size] / matrix[i][i] for i in range(size)]


def clock_buffers(rows, netlist, activity, clock_rate):
    """Clock tree buffers by level and whether a clock gate lies above them."""
    groups = collections.defaultdict(lambda: [0, 0, 0.0])
    leaf_fit = []
    for name, (cell, _) in netlist.instances.items():
        if not name.startswith("clkbuf_"):
            continue
        share = activity.get(f"{name}.A", (0.0, 0.0))[0] / clock_rate
        sinks = sum(len(netlist.loads.get(net, [])) for net in netlist.output_nets(name))
        level = "leaf" if name.startswith("clkbuf_leaf_") else "trunk"
        kind = "every cycle" if share >= FREE_RATIO else ("aclk" if abs(share - 0.5) < 0.01 else "gated")
        entry = groups[(level, kind)]
        entry[0] += 1
        entry[1] += sinks
        entry[2] += rows[name][4]
        if level == "leaf" and kind == "every cycle" and cell == "sg13g2_buf_2":
            leaf_fit.append(((1.0, float(sinks)), rows[name][4]))
    return groups, leaf_fit


def hold_endpoint(netlist, name, purposes):
    """Pin kind that a hold cell's chain of buffers reaches first."""
    current = name
    for _ in range(32):
        loads = [load for net in netlist.output_nets(current) for load in netlist.loads.get(net, [])]
        if not loads:
            return "no load"
        load, pin = loads[0]
        cell = netlist.instances[load][0]
        if cell.startswith("RM_"):
            return f"macro {pin}"
        if re.match(r"^sg13g2_s?df", cell):
            return f"flop {pin}"
        if purposes.get(load) in ("hold", "repair") or PASS_THROUGH.match(cell):
            current = load
            continue
        return "logic"
    return "logic"


def register_name(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def held_registers(rows, purposes, flops, activity):
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (root, gated, clock_rate, root_rate) in flops.items():
        entry = registers[register_name(name)]
        entry[0] += 1
        entry[1] += rows[name][4]
        entry[2] += clock_rate / root_rate if root_rate else 0.0
        q_rate = activity.get(f"{name}.Q", (0.0, 0.0))[0]
        # Toggles of Q per clock edge of the root clock, one rising edge per two transitions
        toggles = q_rate / (root_rate / 2) if root_rate else 0.0
        entry[3] += toggles
        entry[4] += 1 if purposes[name] == "flop_free" else 0
        entry[5] = max(entry[5], toggles)
    table = []
    for register, (bits, power, clock_share, q_share, free, most) in registers.items():
        table.append((register, bits, power * 1e3, clock_share / bits, q_share / bits, free, most))
    return table


def mw(value):
    return f"{value * 1e3:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group, unit and cell purpose")
    parser.add_argument("run", help="sign-off run folder with report.json, power/ and activity/")
    parser.add_argument("--netlist", help="final netlist (default: the run's layout/final.v)")
    parser.add_argument("--rst", help="write the tables as reStructuredText to this file")
    parser.add_argument("--registers", type=int, default=25, help="free-running registers to list")
    arguments = parser.parse_args()

    try:
        print(f"power breakdown: reading {arguments.run}", flush=True)
        figures = read_report(arguments.run)
        rows = read_instances(arguments.run)
        print(f"power breakdown: {len(rows)} instances in the power table", flush=True)
        netlist_path = arguments.netlist or os.path.join(arguments.run, "layout", "final.v")
        netlist = Netlist(netlist_path)
        print(f"power breakdown: {len(netlist.instances)} instances in {os.path.basename(netlist_path)}", flush=True)
        activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
        print(f"power breakdown: {len(activity)} pins with activity", flush=True)
        purposes, flops = classify(rows, netlist, activity)
        units = assign_units(rows, netlist, purposes)
    except (BreakdownError, NetlistError) as error:
        print(f"power breakdown: FAIL: {error}")
        return 1

    total = sum(row[4] for row in rows.values())
    reported = figures["power_mw"] / 1e3
    if abs(total - reported) > 0.005 * reported:
        print(f"power breakdown: FAIL: instances add up to {total * 1e3:.2f} mW, the report gives {reported * 1e3:.2f}")
        return 1
    share = lambda value: f"{100 * value / total:.1f}%"
    output = []

    # Groups of the report
    body = [[label, f"{figures[key]:.2f}", share(figures[key] / 1e3)] for key, label in GROUPS]
    output.append(cell_purpose.render("Power by group (report)", ["group", "mW", "share"], body, arguments.rst))

    # Units
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, power) in rows.items():
        if purposes[name] == "fill":
            continue
        entry = by_unit[units[name]]
        entry[0] += 1
        entry[1] += power
        entry[2] += internal
        entry[3] += switching
    order = UNITS + [TOP_WRAPPERS, TOP_FLOW]
    unknown = set(by_unit) - set(order)
    if unknown:
        print(f"power breakdown: FAIL: instances in no known unit: {sorted(unknown)}")
        return 1
    body = []
    for unit in order:
        count, power, internal, switching = by_unit.get(unit, [0, 0.0, 0.0, 0.0])
        label = "rest of u_seq" if unit == "u_seq" else unit
        body.append([label, f"{count:,}", mw(power), share(power), mw(internal), mw(switching)])
    output.append(cell_purpose.render("Power by unit (fill left out)", ["unit", "cells", "mW", "share", "internal", "switching"],
                         body, arguments.rst))

    # Purposes
    by_purpose = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, power) in rows.items():
        entry = by_purpose[purposes[name]]
        entry[0] += 1
        entry[1] += power
        entry[2] += internal
    body = []
    for purpose, label in cell_purpose.PURPOSES:
        if purpose == "flop":
            continue
        count, power, internal = by_purpose.get(purpose, [0, 0.0, 0.0])
        body.append([label, f"{count:,}", mw(power), share(power), mw(internal)])
    body.append(["total", f"{len(rows):,}", mw(total), "100.0%", mw(sum(row[1] for row in rows.values()))])
    output.append(cell_purpose.render("Power by cell purpose", ["purpose", "cells", "mW", "share", "internal"], body, arguments.rst))

    # Clock gating of the flops
    trees = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for name, (root, gated, clock_rate, root_rate) in flops.items():
        entry = trees[(root, "behind a clock gate" if gated else "no clock gate")]
        entry[0] += 1
        entry[1] += purposes[name] == "flop_free"
        entry[2] += purposes[name] == "flop_gated"
        entry[3] += rows[name][4]
    body = [[root, kind, f"{count:,}", f"{free:,}", f"{gated:,}", mw(power)]
            for (root, kind), (count, free, gated, power) in sorted(trees.items())]
    output.append(cell_purpose.render("Flops by clock root and gate", ["root", "path", "flops", "every cycle", "gated", "mW"],
                         body, arguments.rst))

    # Registers clocked every cycle, by power
    registers = held_registers(rows, purposes, flops, activity)
    free = sorted((entry for entry in registers if entry[5] == entry[1]), key=lambda entry: -entry[2])
    body = [[register, f"{bits}", f"{power:.3f}", f"{clock:.2f}", f"{q_toggles:.4f}", f"{most:.4f}"]
            for register, bits, power, clock, q_toggles, _, most in free[:arguments.registers]]
    free_power = sum(entry[2] for entry in free)
    free_bits = sum(entry[1] for entry in free)
    output.append(cell_purpose.render(f"Registers clocked every cycle: {len(free)} registers, {free_bits:,} flops, "
                         f"{free_power:.2f} mW; the first {min(len(free), arguments.registers)} by power",
                         ["register", "flops", "mW", "clock edges per cycle", "Q toggles per cycle",
                          "most of one bit"],
                         body, arguments.rst))

    # Leaf clusters of the clock tree
    sizes, kinds = leaf_clusters(netlist)
    leaves = sum(sizes.values())
    sinks = sum(size * count for size, count in sizes.items())
    body = [[f"{size}", f"{count:,}", f"{size * count:,}"] for size, count in sorted(sizes.items())]
    body.append(["all", f"{leaves:,}", f"{sinks:,}"])
    output.append(cell_purpose.render(f"Sinks per leaf buffer: {leaves:,} leaves, {sinks / max(leaves, 1):.2f} sinks a leaf "
                         f"({', '.join(f'{count:,} {LABELS.get(kind, kind)}' for kind, count in kinds.most_common())})",
                         ["sinks", "leaves", "sinks in all"], body, arguments.rst))

    # Clock buffers and their fits
    clock_rate = activity.get("clk", (0.0, 0.0))[0]
    if clock_rate <= 0:
        print("power breakdown: FAIL: no activity on the port clk")
        return 1
    groups, leaf_fit = clock_buffers(rows, netlist, activity, clock_rate)
    body = [[level, kind, f"{count:,}", f"{sinks:,}", mw(power)]
            for (level, kind), (count, sinks, power) in sorted(groups.items())]
    output.append(cell_purpose.render("Clock tree buffers by level and clock", ["level", "clock", "buffers", "sinks", "mW"],
                                      body, arguments.rst))
    samples = [((1.0, clock / 2, q_toggles), rows[name][4])
               for name, (root, gated, clock, rate) in flops.items()
               if rows[name][0] == "sg13g2_sdfrbpq_1" and root.startswith("u_core_clock_mux") and rate > 0
               for clock, q_toggles in [(clock / (rate / 2), activity.get(f"{name}.Q", (0.0, 0.0))[0] / (rate / 2))]]
    body = []
    # Report a fit that the run gives too few samples for, rather than stop
    try:
        fixed, per_sink = least_squares(leaf_fit)
        body.append(["leaf sg13g2_buf_2 clocked every cycle", f"{len(leaf_fit):,}", f"{fixed * 1e6:.2f} a buffer",
                     f"{per_sink * 1e6:.2f} a sink", "--"])
    except (BreakdownError, IndexError):
        body.append(["leaf sg13g2_buf_2 clocked every cycle", f"{len(leaf_fit):,}", "too few samples", "--", "--"])
    try:
        flop_fit = least_squares(samples)
        body.append(["sg13g2_sdfrbpq_1 on the clk tree", f"{len(samples):,}", f"{flop_fit[0] * 1e6:.2f} a flop",
                     f"{flop_fit[1] * 1e6:.2f} a clock edge per cycle",
                     f"{flop_fit[2] * 1e6:.2f} a Q toggle per cycle"])
    except (BreakdownError, IndexError):
        body.append(["sg13g2_sdfrbpq_1 on the clk tree", f"{len(samples):,}", "too few samples", "--", "--"])
    output.append(cell_purpose.render("Least-squares fits of instance power (uW)",
                                      ["cells", "samples", "fixed", "clock", "data"], body, arguments.rst))

    # Flops clocked every cycle by unit, with the share of cycles in which they load
    # A load is taken to change half the bits of random data, and never fewer
    # cycles than the busiest bit toggles in; this is an estimate.
    roots = {register_name(name): root for name, (root, *_rest) in flops.items()}
    summary = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for register, bits, power, clock, q_toggles, free_bits, most in registers:
        if free_bits != bits or not roots[register].startswith("u_core_clock_mux"):
            continue
        loads = min(1.0, max(2 * q_toggles, most))
        kind = "loads in at most half the cycles" if loads <= 0.5 else "loads in most cycles"
        entry = summary[(cell_purpose.unit_of_name(register + ".") or register, kind)]
        entry[0] += bits
        entry[1] += power
        entry[2] += bits * loads
    body = [[unit, kind, f"{bits:,}", f"{power:.2f}", f"{weighted / bits:.3f}"]
            for (unit, kind), (bits, power, weighted) in sorted(summary.items())]
    output.append(cell_purpose.render("Flops on clk clocked every cycle by unit (loads per cycle estimated)",
                                      ["unit", "kind", "flops", "mW", "loads per cycle"], body, arguments.rst))

    # Hold cells by the pin that their chain ends at
    endpoints = collections.Counter()
    for name, purpose in purposes.items():
        if purpose == "hold":
            endpoints[hold_endpoint(netlist, name, purposes)] += 1
    body = [[endpoint, f"{count:,}"] for endpoint, count in endpoints.most_common()]
    output.append(cell_purpose.render("Hold cells by the pin that their chain ends at", ["endpoint", "hold cells"],
                                      body, arguments.rst))

    text = "\n".join(output)
    print(text)
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write(text)
        print(f"power breakdown: tables written to {arguments.rst}")
    print(f"power breakdown: PASS, {len(rows)} instances placed in a unit and a purpose, "
          f"{total * 1e3:.2f} mW against the report's {reported * 1e3:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
