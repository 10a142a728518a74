#!/usr/bin/env python3
# Scan chains, capture expectation and bad copies of a netlist

import argparse
import random
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
BUFFER_CELL = re.compile(r"^(sg13g2_(buf|dlygate)|assign$)")
INVERTER_CELL = re.compile(r"^sg13g2_inv_")
SCAN_FLOP_CELL = re.compile(r"^sg13g2_sdf")
LATCH_CELL = re.compile(r"^sg13g2_dl[lh]")
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[().,;{}\[\]:=]")


def progress(message):
    print(f"netsim: {message}", flush=True)


def fail(message):
    print(f"netsim: FAIL: {message}", flush=True)
    sys.exit(1)


# Netlist reading

class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.masters = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.read()
        self.connect()

    def read(self):
        text = self.path.read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        while position < len(tokens):
            word = take()
            if word in ("module", "endmodule"):
                if word == "module":
                    while take() != ";":
                        pass
                continue
            if word in ("input", "output", "wire"):
                bounds = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    bounds = (high, low)
                while True:
                    name = self.plain(take())
                    self.ranges[name] = bounds
                    if word == "input":
                        self.inputs.append(name)
                    elif word == "output":
                        self.outputs.append(name)
                    if take() == ";":
                        break
                continue
            if word == "assign":
                target, position = self.expression(tokens, position)
                take()
                source, position = self.expression(tokens, position)
                take()
                if len(target) != len(source):
                    fail(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                for target_bit, source_bit in zip(target, source):
                    name = f"assign {target_bit}"
                    self.instances[name] = {"A": [source_bit], "X": [target_bit]}
                    self.masters[name] = "assign"
                continue
            master = word
            name = self.plain(take())
            pins = {}
            take()
            while tokens[position] != ")":
                if tokens[position] == ",":
                    take()
                    continue
                take()
                pin = take()
                take()
                pins[pin], position = self.expression(tokens, position)
                take()
            take()
            take()
            self.instances[name] = pins
            self.masters[name] = master

    @staticmethod
    def plain(word):
        return word[1:] if word.startswith("\\") else word

    def expression(self, tokens, position):
        # Returns the connected bits, most significant first
        word = tokens[position]
        if word == ")":
            return [], position
        if word == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = self.expression(tokens, position)
                bits.extend(part)
            return bits, position + 1
        if "'" in word:
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
        name = self.plain(word)
        position += 1
        if tokens[position] == "[":
            index = int(tokens[position + 1])
            return [f"{name}[{index}]"], position + 3
        bounds = self.ranges.get(name)
        if bounds:
            high, low = bounds
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position
        return [name], position

    def connect(self):
        for name, pins in self.instances.items():
            for pin, bits in pins.items():
                width = len(bits)
                for offset, net in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))

    def net(self, instance, pin):
        bits = self.instances[instance].get(pin)
        return bits[0] if bits else None


# Scan chain tracing

def port_bits(netlist, name):
    high, low = netlist.ranges[name]
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def next_element(netlist, net, chain, scan_out):
    # Follow buffers and inverters to the one scan load of a net
    found = []
    pending = deque([(net, 0)])
    while pending:
        current, parity = pending.popleft()
        if current == scan_out:
            found.append(("scan_out", parity))
        for instance, pin in netlist.loads.get(current, []):
            master = netlist.masters[instance]
            if pin == "SCD" and SCAN_FLOP_CELL.match(master):
                found.append((instance, parity))
            elif pin == "D" and LATCH_CELL.match(master):
                found.append((instance, parity))
            elif pin == "A" and BUFFER_CELL.match(master):
                pending.append((netlist.net(instance, "X"), parity))
            elif pin == "A" and INVERTER_CELL.match(master):
                pending.append((netlist.net(instance, "Y"), 1 - parity))
    if len(found) != 1:
        fail(f"chain {chain}: net {net} reaches {len(found)} scan loads ({found[:4]})")
    return found[0]


def trace_chains(netlist):
    chains = []
    scan_outputs = port_bits(netlist, "scan_out")
    for index, start in enumerate(port_bits(netlist, "scan_in")):
        flops = []
        lockups = 0
        parity = 0
        net = start
        seen = set()
        while True:
            element, step = next_element(netlist, net, index, scan_outputs[index])
            parity ^= step
            if element == "scan_out":
                break
            if element in seen:
                fail(f"chain {index}: loop at {element}")
            seen.add(element)
            if LATCH_CELL.match(netlist.masters[element]):
                lockups += 1
            else:
                flops.append((element, parity))
            net = netlist.net(element, "Q")
        chains.append({"flops": flops, "lockups": lockups, "parity": parity})
        progress(f"chain {index}: {len(flops)} flops, {lockups} lockup latches, "
                 f"{parity} inversions to scan_out")
    return chains


def write_chains(chains, out_dir):
    with open(out_dir / "chains.txt", "w") as handle:
        for index, chain in enumerate(chains):
            handle.write(f"{index} {len(chain['flops'])} {chain['lockups']} {chain['parity']}\n")
    with open(out_dir / "chain_order.txt", "w") as handle:
        for index, chain in enumerate(chains):
            for position, (flop, parity) in enumerate(chain["flops"]):
                handle.write(f"{index} {position} {parity} {flop}\n")


# Liberty functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"outputs": {}, "kind": "logic"})
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin:
                cell["outputs"][pin] = match.group(1)
                continue
            if re.match(r"\s*ff\s*\(", line):
                cell["kind"] = "flop"
            elif re.match(r"\s*latch\s*\(", line):
                cell["kind"] = "latch"
            elif re.match(r"\s*clock_gating_integrated_cell", line):
                cell["kind"] = "clock_gate"
    return cells


def compile_function(text):
    # Three-valued: 0, 1 or None for unknown
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        word = take()
        if word == "!":
            inner = primary()
            node = ("not", inner)
        elif word == "(":
            node = expression()
            take()
        elif word in ("0", "1"):
            node = ("const", int(word))
        else:
            node = ("pin", word)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = expression()
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values.get(tree[1])
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        if 0 in results:
            return 0
        return None if None in results else 1
    if kind == "or":
        if 1 in results:
            return 1
        return None if None in results else 0
    if None in results:
        return None
    return sum(results) % 2


# Capture expectation

def predict_capture(netlist, cells, chains, inputs, known, seed):
    generator = random.Random(seed)
    chain_of = {}
    loads = []
    for index, chain in enumerate(chains):
        bits = [generator.randint(0, 1) for _ in chain["flops"]]
        loads.append(bits)
        for position, (flop, parity) in enumerate(chain["flops"]):
            chain_of[flop] = (index, position)

    # Sources: ports, loaded flops, ties and named state
    values = {}
    for name in netlist.inputs:
        value = inputs.get(name, 0)
        for net in port_bits(netlist, name) if netlist.ranges.get(name) else [name]:
            values[net] = value
    values["1'b0"] = 0
    values["1'b1"] = 1
    for flop, (index, position) in chain_of.items():
        values[netlist.net(flop, "Q")] = loads[index][position]
    known_flops = []
    for instance, master in netlist.masters.items():
        for pattern, value in known.items():
            if re.search(pattern, instance):
                values[netlist.net(instance, "Q")] = value
                known_flops.append(instance)
    for pattern in known:
        if not any(re.search(pattern, name) for name in known_flops):
            fail(f"no instance matches {pattern}")

    # Order the logic cells
    logic = []
    held = []
    for instance, master in netlist.masters.items():
        cell = cells.get(master)
        if cell is None:
            continue
        if cell["kind"] == "logic" and cell["outputs"]:
            logic.append(instance)
        elif cell["kind"] == "flop" and instance not in chain_of and instance not in known_flops:
            held.append(instance)
    waiting = {}
    users = defaultdict(list)
    logic_cells = set(logic)
    for instance in logic:
        inputs_of = [bits[0] for pin, bits in netlist.instances[instance].items()
                     if pin not in OUTPUT_PINS and bits]
        waiting[instance] = 0
        for net in inputs_of:
            driver = netlist.driver.get(net)
            if driver and driver[0] in logic_cells:
                waiting[instance] += 1
                users[driver[0]].append(instance)
    order = []
    ready = deque(instance for instance, count in waiting.items() if count == 0)
    while ready:
        instance = ready.popleft()
        order.append(instance)
        for user in users[instance]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(order) != len(logic):
        fail(f"{len(logic) - len(order)} logic cells sit on a combinational loop")
    functions = {}

    def settle():
        for instance in order:
            master = netlist.masters[instance]
            pins = {pin: values.get(bits[0]) for pin, bits in netlist.instances[instance].items()
                    if pin not in OUTPUT_PINS and bits}
            for pin, text in cells[master]["outputs"].items():
                key = (master, pin)
                if key not in functions:
                    functions[key] = compile_function(text)
                net = netlist.net(instance, pin)
                if net:
                    values[net] = evaluate(functions[key], pins)

    # Held flops in reset read 0, repeated until nothing changes
    settle()
    for _ in range(8):
        changed = False
        for instance in held:
            net = netlist.net(instance, "Q")
            if net and values.get(netlist.net(instance, "RESET_B")) == 0 and values.get(net) != 0:
                values[net] = 0
                changed = True
        if not changed:
            break
        settle()

    # Each scan flop takes D, or 0 in reset
    expected = []
    for index, chain in enumerate(chains):
        captured = []
        for position, (flop, parity) in enumerate(chain["flops"]):
            reset = values.get(netlist.net(flop, "RESET_B"))
            data = values.get(netlist.net(flop, "D"))
            if reset == 0:
                progress(f"chain {index}: flop {position} ({flop}) is held in reset in test mode, "
                         "so the chain cannot shift through it")
            if reset == 0 or (reset is None and data == 0):
                captured.append(0)
            elif reset == 1:
                captured.append(data)
            else:
                captured.append(None)
        expected.append(captured)
    return loads, expected


def write_capture(chains, loads, expected, out_dir):
    # Loads in shift order and results in unload order, seen at the chain's ends
    known = 0
    total = 0
    with open(out_dir / "capture_load.txt", "w") as load_file, \
         open(out_dir / "capture_expect.txt", "w") as expect_file:
        for index, chain in enumerate(chains):
            flops = chain["flops"]
            final = chain["parity"]
            shifted = []
            for position in reversed(range(len(flops))):
                shifted.append(str(loads[index][position] ^ flops[position][1]))
            load_file.write("".join(shifted) + "\n")
            unloaded = []
            for position in reversed(range(len(flops))):
                value = expected[index][position]
                total += 1
                if value is None:
                    unloaded.append("x")
                else:
                    known += 1
                    unloaded.append(str(value ^ flops[position][1] ^ final))
            expect_file.write("".join(unloaded) + "\n")
    progress(f"capture: {known} of {total} scan flops predicted from the netlist and Liberty")
    return known, total


# Bad copies

def bypass_flop(netlist, chains, chain, out_path):
    # Feed one flop's successor from the flop's own scan input
    flops = chains[chain]["flops"]
    middle = len(flops) // 2
    skipped = flops[middle][0]
    follower = flops[middle + 1][0]
    if not SCAN_FLOP_CELL.match(netlist.masters[follower]):
        fail(f"chain {chain}: {follower} is not a scan flop")
    old_net = netlist.net(follower, "SCD")
    new_net = netlist.net(skipped, "SCD")
    rewrite_pin(netlist, follower, "SCD", old_net, new_net, out_path, [])
    progress(f"bypass: chain {chain} skips {skipped}, {follower} takes {new_net}")


def hold_flop(netlist, chains, chain, loads, expected, out_path):
    # Feed one flop's D from its own Q where the capture would change it
    flops = chains[chain]["flops"]
    for position in reversed(range(len(flops))):
        value = expected[chain][position]
        if value is not None and value != loads[chain][position]:
            break
    else:
        fail(f"chain {chain}: no flop would change in the capture")
    flop = flops[position][0]
    rewrite_pin(netlist, flop, "D", netlist.net(flop, "D"), netlist.net(flop, "Q"), out_path, [])
    unload = len(flops) - 1 - position
    progress(f"hold: chain {chain} unload bit {unload} ({flop}) keeps its loaded {loads[chain][position]}")


def stick_read_bit(netlist, macro_index, bit, out_path):
    # Drive one read data net of one macro to 0 instead of the macro pin
    macros = sorted((name for name, master in netlist.masters.items() if master.startswith("RM_IHPSG13")),
                    key=lambda name: int(re.search(r"\d+", name).group()))
    macro = macros[macro_index]
    bits = netlist.instances[macro]["A_DOUT"]
    old_net = bits[len(bits) - 1 - bit]
    rewrite_pin(netlist, macro, "A_DOUT", old_net, "netsim_open_read_bit", out_path,
                ["  wire netsim_open_read_bit;\n", f"  assign {escape(old_net)} = 1'b0;\n"])
    progress(f"stuck read bit: {macro} A_DOUT[{bit}] no longer drives {old_net}, which is held at 0")


def escape(net):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$", net):
        return net
    return f"\\{net} "


def rewrite_pin(netlist, instance, pin, old_net, new_net, out_path, additions):
    text = netlist.path.read_text()
    header = re.search(r"\s" + re.escape(escape(instance).rstrip()) + r"\s+\(", text)
    if not header:
        fail(f"instance {instance} not found in the text")
    end = text.index(";", header.end())
    body = text[header.end():end]
    pin_start = body.index(f".{pin}(")
    opening = pin_start + len(pin) + 2
    closing = "})" if body[opening] == "{" else ")"
    pin_end = body.index(closing, opening) + len(closing)
    connection = body[pin_start:pin_end]
    pattern = r"(?<![\w$.\\])" + re.escape(escape(old_net).rstrip()) + r"(?=[\s,})])"
    changed, count = re.subn(pattern, lambda match: escape(new_net).rstrip() + " ", connection, count=1)
    if count != 1:
        fail(f"{instance}.{pin} does not hold {old_net}")
    body = body[:pin_start] + changed + body[pin_end:]
    text = text[:header.end()] + body + text[end:]
    module_end = text.rindex("endmodule")
    text = text[:module_end] + "".join(additions) + text[module_end:]
    out_path.parent.mkdir(parents=True, exist_ok=True)
    out_path.write_text(text)


# Command line

def logic_value(item):
    name, value = item.rsplit("=", 1)
    return name, None if value.lower() == "x" else int(value)


def main():
    parser = argparse.ArgumentParser(description="scan chains and bad copies of a netlist")
    parser.add_argument("command", choices=["chains", "capture", "bypass", "hold", "stick"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--macro", type=int, default=3)
    parser.add_argument("--bit", type=int, default=17)
    parser.add_argument("--input", action="append", default=[], help="PORT=VALUE during capture")
    parser.add_argument("--known", action="append", default=[], help="INSTANCE_REGEX=VALUE of unscanned state")
    args = parser.parse_args()

    progress(f"reading {args.netlist}")
    netlist = Netlist(args.netlist)
    progress(f"{len(netlist.instances)} instances")
    out = Path(args.out)

    if args.command == "stick":
        stick_read_bit(netlist, args.macro, args.bit, out)
        return
    chains = trace_chains(netlist)
    if args.command == "bypass":
        bypass_flop(netlist, chains, args.chain, out)
        return
    if args.command == "chains":
        out.mkdir(parents=True, exist_ok=True)
        write_chains(chains, out)
        return
    if not args.liberty:
        fail("the capture needs the cells' Liberty (--liberty)")
    cells = read_liberty(args.liberty)
    cells["assign"] = {"outputs": {"X": "A"}, "kind": "logic"}
    inputs = dict(logic_value(item) for item in args.input)
    known = dict(logic_value(item) for item in args.known)
    loads, expected = predict_capture(netlist, cells, chains, inputs, known, args.seed)
    if args.command == "hold":
        hold_flop(netlist, chains, args.chain, loads, expected, out)
        return
    out.mkdir(parents=True, exist_ok=True)
    write_chains(chains, out)
    write_capture(chains, loads, expected, out)


if __name__ == "__main__":
    main()
