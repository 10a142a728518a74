#!/usr/bin/env python3
# Logic cones of changed registers for a layout ECO
#
# The new netlist's cone behind each named register input is cut at
# registers, macros, clock gates, ports and constants. Wherever a net of the
# cone has the same structure as a net of the routed design (buffers seen
# through, drive strengths ignored), or gives the same values over 4,096
# random patterns of the same leaves, the routed net is used and the cone
# stops there. The rest becomes new cells, written as Tcl edit commands for
# the layout's ECO stage. A match by values is not a proof: the ECO's
# netlist is proved equal to the changed RTL afterwards.

import argparse
import hashlib
import re
import sys

import numpy

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(" + IDENT + r")\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b(.*)$", re.S)
RANGE = re.compile(r"^\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", re.S)
CONSTANT = re.compile(r"^\d*'[bB]([01])$")


class EcoError(Exception):
    pass


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


def base_name(instance):
    return instance.split("$", 1)[0]


def drive_free(cell):
    return re.sub(r"_\d+$", "", cell)


# Read pin directions and the kind of each cell from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise EcoError("cannot read %s: %s" % (path, error))
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            inputs, outputs = [], []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)", body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin.group(2))
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    outputs.append(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[bus.end():])
                if direction and direction.group(1) == "output":
                    outputs.append(bus.group(1))
                elif direction and direction.group(1) == "input":
                    inputs.append(bus.group(1))
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
            cells[name] = {"inputs": inputs, "outputs": outputs, "sequential": sequential,
                           "function": function.group(1).strip() if function else None}
    if not cells:
        raise EcoError("no cell read from the Liberty files")
    return cells


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        self.read(path)

    def read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise EcoError("cannot read %s: %s" % (path, error))
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
        if body is None:
            raise EcoError("%s: no module" % path)
        for number, statement in enumerate(body.group(1).split(";")):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                self.declare(declaration.group(1), declaration.group(2))
                continue
            if statement.startswith("assign"):
                raise EcoError("%s: assign statements are not handled: %s" % (path, statement[:80]))
            instance = INSTANCE.match(statement)
            if instance is None:
                raise EcoError("%s: unparsed statement: %s" % (path, statement[:80]))
            self.add(clean(instance.group(1)), clean(instance.group(2)), instance.group(3))

    def declare(self, kind, rest):
        width = RANGE.match(rest)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            bits = range(min(high, low), max(high, low) + 1)
        else:
            names, bits = rest, None
        for name in names.split(","):
            name = clean(name)
            if not name:
                continue
            nets = [name] if bits is None else ["%s[%d]" % (name, bit) for bit in bits]
            if kind == "input":
                self.inputs.update(nets)
            elif kind == "output":
                self.outputs.update(nets)

    def add(self, cell, name, pins):
        if cell not in self.cells:
            kind = {"inputs": [], "outputs": [], "sequential": True, "function": None}
        else:
            kind = self.cells[cell]
        connections = {}
        for pin in PIN.finditer(pins):
            net = pin.group(2).strip()
            pin_name = clean(pin.group(1))
            if not net:
                continue
            if net.startswith("{"):
                # Bus pins of macros: the first item is the highest bit
                items = [clean(item) for item in net.strip("{}").split(",")]
                for bit, item in enumerate(reversed(items)):
                    connections["%s[%d]" % (pin_name, bit)] = item
                continue
            connections[pin_name] = clean(net)
        self.instances[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in kind["outputs"] or pin.split("[")[0] in kind["outputs"]:
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        cell = self.instances[name][0]
        return self.cells.get(cell, {"inputs": [], "outputs": [], "sequential": True, "function": None})

    def is_buffer(self, name):
        function = self.kind(name)["function"]
        inputs = self.kind(name)["inputs"]
        return len(inputs) == 1 and function is not None and function.strip("() ") == inputs[0]

    def constant_of(self, name):
        function = self.kind(name)["function"]
        if function in ("0", "1"):
            return int(function)
        return None


# Structure signatures of nets, with registers and ports as leaves
class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.opened = set()

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key, children = self.describe(current)
            missing = [child for child in children if child not in self.memo]
            if missing:
                # A child still open is on the path from the root: a loop
                if current in self.opened or any(child in self.opened for child in missing):
                    raise EcoError("%s: combinational loop through %s" % (self.netlist.path, current))
                self.opened.add(current)
                stack.extend(missing)
                continue
            self.opened.discard(current)
            stack.pop()
            if key == ("buffer",):
                self.memo[current] = self.memo[children[0]]
                continue
            text = repr((key, [self.memo[child] for child in children]))
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
        return self.memo[net]

    def describe(self, net):
        constant = CONSTANT.match(net)
        if constant:
            return ("constant", constant.group(1)), []
        if net in self.netlist.inputs:
            return ("port", net), []
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net), []
        name, pin = driver
        kind = self.netlist.kind(name)
        if kind["sequential"]:
            return ("register", base_name(name), pin), []
        value = self.netlist.constant_of(name)
        if value is not None:
            return ("constant", str(value)), []
        connections = self.netlist.instances[name][1]
        if self.netlist.is_buffer(name):
            return ("buffer",), [connections[kind["inputs"][0]]]
        inputs = [connections.get(pin_name, "1'b0") for pin_name in kind["inputs"]]
        return ("gate", drive_free(self.netlist.instances[name][0]), pin), inputs


# Values of nets over random patterns of the leaves
# Each leaf's patterns come from its name, so that both netlists see the same.
class Simulator:
    WORDS = 64

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.opened = set()
        self.functions = {}

    def leaf_value(self, key):
        seed = int(hashlib.sha1(repr(key).encode()).hexdigest()[:8], 16)
        return numpy.random.default_rng(seed).integers(0, 2 ** 63, self.WORDS, dtype=numpy.uint64) * numpy.uint64(2) \
            + numpy.random.default_rng(seed + 1).integers(0, 2, self.WORDS, dtype=numpy.uint64)

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            text = self.netlist.cells[cell]["function"]
            if text is None or len(self.netlist.cells[cell]["outputs"]) != 1:
                raise EcoError("no single function for %s/%s" % (cell, pin))
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.functions[key] = compile(expression, cell, "eval")
        return self.functions[key]

    def leaf(self, net):
        constant = CONSTANT.match(net)
        if constant:
            return ("constant", constant.group(1))
        if net in self.netlist.inputs:
            return ("port", net)
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if self.netlist.kind(name)["sequential"]:
            return ("register", base_name(name), pin)
        value = self.netlist.constant_of(name)
        if value is not None:
            return ("constant", str(value))
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                stack.pop()
                if leaf[0] == "constant":
                    fill = numpy.uint64(0) if leaf[1] == "0" else ~numpy.uint64(0)
                    self.memo[current] = numpy.full(self.WORDS, fill, dtype=numpy.uint64)
                else:
                    self.memo[current] = self.leaf_value(leaf)
                continue
            name, pin = self.netlist.drivers[current]
            cell, connections = self.netlist.instances[name]
            inputs = self.netlist.cells[cell]["inputs"]
            missing = [connections[input_pin] for input_pin in inputs
                       if input_pin in connections and connections[input_pin] not in self.memo]
            if missing:
                if current in self.opened or any(child in self.opened for child in missing):
                    raise EcoError("%s: combinational loop through %s" % (self.netlist.path, current))
                self.opened.add(current)
                stack.extend(missing)
                continue
            self.opened.discard(current)
            stack.pop()
            values = {input_pin: self.memo[connections[input_pin]] if input_pin in connections
                      else numpy.zeros(self.WORDS, dtype=numpy.uint64) for input_pin in inputs}
            self.memo[current] = numpy.asarray(eval(self.function(cell, pin), {}, values), dtype=numpy.uint64)
        return self.memo[net]

    def support(self, net):
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] != "constant":
                    leaves.add(leaf)
                continue
            name, _ = self.netlist.drivers[current]
            stack.extend(self.netlist.instances[name][1][pin] for pin in self.netlist.kind(name)["inputs"]
                         if pin in self.netlist.instances[name][1])
        return frozenset(leaves)


# Find the routed nets of each signature
def routed_nets(netlist, signatures):
    table = {}
    for net in list(netlist.drivers) + sorted(netlist.inputs):
        try:
            signature = signatures.of(net)
        except EcoError:
            signatures.opened.clear()
            continue
        table.setdefault(signature, []).append(net)
    return table


# Rank nets of one function: those with a load to spare under Liberty's
# fanout limit alone, a buffered copy before a port itself
def rank_nets(netlist, nets, max_fanout, added=None):
    added = added or {}

    def loads(net):
        return len(netlist.loads.get(net, [])) + added.get(net, 0)

    def rank(net):
        port = net in netlist.inputs or net in netlist.outputs
        driver = netlist.drivers.get(net)
        buffered = bool(driver and netlist.is_buffer(driver[0]))
        return (port, buffered, net)
    return [net for net in sorted(nets, key=rank) if loads(net) < max_fanout]


def main():
    parser = argparse.ArgumentParser(description="write the ECO's cell and net edits for changed register inputs")
    parser.add_argument("--new", required=True, help="synthesis netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--point", action="append", required=True, help="REGISTER/PIN, the register by its RTL name")
    parser.add_argument("--prefix", default="eco_fix")
    parser.add_argument("--max-fanout", type=int, default=8, help="Liberty's fanout limit; fuller nets are not reused")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    print("eco cone: reading %s" % args.new)
    new = Netlist(args.new, cells)
    print("eco cone: reading %s" % args.routed)
    routed = Netlist(args.routed, cells)
    new_signatures = Signatures(new)
    routed_signatures = Signatures(routed)
    print("eco cone: signatures of the routed design")
    existing = routed_nets(routed, routed_signatures)
    print("eco cone: %d routed nets by structure" % len(existing))
    new_values = Simulator(new)
    routed_values = Simulator(routed)
    by_value = {}
    for net in sorted(routed.drivers):
        driver = routed.drivers[net][0]
        if routed.kind(driver)["sequential"] or routed.constant_of(driver) is not None:
            continue
        try:
            key = routed_values.value(net).tobytes()
        except EcoError:
            routed_values.opened.clear()
            continue
        by_value.setdefault(key, []).append(net)
    print("eco cone: %d routed nets by value" % len(by_value))

    # Find a routed net with the values and the leaves of a new one
    def same_values(net):
        try:
            key = new_values.value(net).tobytes()
        except EcoError:
            new_values.opened.clear()
            return None
        candidates = by_value.get(key, [])
        if not candidates:
            return None
        support = new_values.support(net)
        for candidate in rank_nets(routed, candidates, args.max_fanout, added_loads):
            if routed_values.support(candidate) == support:
                return candidate
        return None

    registers_new = {}
    for name in new.instances:
        if new.kind(name)["sequential"]:
            registers_new.setdefault(base_name(name), []).append(name)
    registers_routed = {}
    for name in routed.instances:
        if routed.kind(name)["sequential"]:
            registers_routed.setdefault(base_name(name), []).append(name)

    lines = ["# ECO edits written by scripts/eco_cone.py; regenerate, do not edit",
             "# new netlist: %s" % args.new, "# routed netlist: %s" % args.routed]
    made = {}
    counter = {"cell": 0, "net": 0}
    new_cells = []
    matched_by_value = []
    added_loads = {}

    # Build a net of the new netlist in the routed design
    def build(net):
        signature = new_signatures.of(net)
        spare = rank_nets(routed, existing.get(signature, []), args.max_fanout, added_loads)
        if spare:
            return ("net", spare[0])
        if signature in made and (made[signature][0] != "net" or
                                  rank_nets(routed, [made[signature][1]], args.max_fanout, added_loads)):
            return made[signature]
        match = None if CONSTANT.match(net) or net in new.inputs else same_values(net)
        if match is not None:
            matched_by_value.append((net, match))
            made[signature] = ("net", match)
            return made[signature]
        constant = CONSTANT.match(net)
        driver = new.drivers.get(net)
        if constant is None and driver is not None and new.constant_of(driver[0]) is not None:
            constant = re.match(r"(.*)", str(new.constant_of(driver[0])))
        if constant:
            value = constant.group(1)
            cell = "sg13g2_tiehi" if value == "1" else "sg13g2_tielo"
            pin = "L_HI" if value == "1" else "L_LO"
            name = "%s_tie_%d" % (args.prefix, counter["cell"])
            counter["cell"] += 1
            result = ("new", "%s_net_%d" % (args.prefix, counter["net"]))
            counter["net"] += 1
            lines.append("eco_net %s" % result[1])
            lines.append("eco_cell %s %s {%s %s}" % (name, cell, pin, result[1]))
            new_cells.append((name, cell))
            made[signature] = result
            return result
        if net in new.inputs:
            raise EcoError("port %s has no net of its structure in the routed design" % net)
        if driver is None:
            raise EcoError("net %s of the new netlist has no driver" % net)
        name, pin = driver
        kind = new.kind(name)
        if kind["sequential"]:
            matches = registers_routed.get(base_name(name), [])
            if len(matches) != 1:
                raise EcoError("register %s matches %d routed instances" % (base_name(name), len(matches)))
            result = ("pin", matches[0], pin)
            made[signature] = result
            return result
        connections = new.instances[name][1]
        if new.is_buffer(name):
            result = build(connections[kind["inputs"][0]])
            made[signature] = result
            return result
        inputs = [(pin_name, build(connections[pin_name])) for pin_name in kind["inputs"] if pin_name in connections]
        for _, source in inputs:
            if source[0] == "net":
                added_loads[source[1]] = added_loads.get(source[1], 0) + 1
            elif source[0] == "pin":
                net = routed.instances[source[1]][1].get(source[2])
                if net is None or len(routed.loads.get(net, [])) + added_loads.get(net, 0) >= args.max_fanout:
                    raise EcoError("%s/%s has no load to spare for the new logic" % (source[1], source[2]))
                added_loads[net] = added_loads.get(net, 0) + 1
        cell_name = "%s_cell_%d" % (args.prefix, counter["cell"])
        counter["cell"] += 1
        result = ("new", "%s_net_%d" % (args.prefix, counter["net"]))
        counter["net"] += 1
        lines.append("eco_net %s" % result[1])
        pins = " ".join("%s %s" % (pin_name, reference(source)) for pin_name, source in inputs)
        lines.append("eco_cell %s %s {%s %s %s}" % (cell_name, new.instances[name][0], pins, pin, result[1]))
        new_cells.append((cell_name, new.instances[name][0]))
        made[signature] = result
        return result

    def reference(source):
        if source[0] == "pin":
            return "{pin {%s} %s}" % (source[1], source[2])
        return "{net {%s}}" % source[1]

    for point in args.point:
        register, _, pin = point.rpartition("/")
        new_matches = registers_new.get(register, [])
        routed_matches = registers_routed.get(register, [])
        if len(new_matches) != 1 or len(routed_matches) != 1:
            raise EcoError("register %s: %d instances in the new netlist, %d in the routed one"
                           % (register, len(new_matches), len(routed_matches)))
        connections = new.instances[new_matches[0]][1]
        if pin not in connections:
            raise EcoError("register %s has no pin %s in the new netlist" % (register, pin))
        net = connections[pin]
        old_net = routed.instances[routed_matches[0]][1].get(pin)
        if old_net is not None and routed_signatures.of(old_net) == new_signatures.of(net):
            print("eco cone: %s/%s has the same structure in both netlists" % (register, pin))
        source = build(net)
        if source[0] == "net":
            if not rank_nets(routed, [source[1]], args.max_fanout, added_loads):
                raise EcoError("%s has no load to spare for %s/%s" % (source[1], register, pin))
            added_loads[source[1]] = added_loads.get(source[1], 0) + 1
        lines.append("eco_endpoint {%s} %s %s" % (routed_matches[0], pin, reference(source)))
        print("eco cone: %s/%s from %s" % (register, pin, reference(source)))

    for net, match in matched_by_value:
        print("eco cone: %s of the new netlist is %s of the routed one, by values" % (net, match))
        lines.insert(3, "# %s is %s by values over %d patterns" % (net, match, 64 * Simulator.WORDS))
    for name, cell in new_cells:
        print("eco cone: new cell %s %s" % (name, cell))
    print("eco cone: %d new cells for %d points" % (len(new_cells), len(args.point)))
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print("eco cone: ERROR: %s" % error)
        sys.exit(1)
