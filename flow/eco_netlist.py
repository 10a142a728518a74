#!/usr/bin/env python3
"""Release 2.1's gate-level change, applied to release 2.0's synthesis netlist.

The ECO on the routed layout (flow/spare_eco.tcl) wires four spare cells of
cluster 3 into the AXI slave. This script makes the same change in 2.0's
synthesis netlist, by the same queries, so that the proofs compare the ECO's
routed netlist with a netlist that differs from it only where the layout
differs from synthesis (buffers, sizes, scan, spares), and this netlist with
the patched RTL. The four cells are added under the spare cells' names, with
the spares' masters, and their tied inputs are written as constants.

Usage: eco_netlist.py SYNTH_NETLIST OUTPUT
It stops with an error when a query finds other than one net or cell.
"""

import re
import sys

CLUSTER = 3
LOST_LOADS = 3
CLOCK_REGISTER = "u_axi.request_q"
CLOCK_MUX = "u_axi_clock_mux.u_mux"
PREFIX = "spare_%d" % CLUSTER

INST_RE = re.compile(r"^  (sg13g2_\w+|RM_\w+) (\\\S+ |\w+)\s*\((.*?)\);\n", re.M | re.S)
PIN_RE = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def fail(message):
    sys.exit("eco_netlist: " + message)


def the(items, what):
    items = list(items)
    if len(items) != 1:
        fail("%s: %d found, one expected" % (what, len(items)))
    return items[0]


def ref(net):
    """A net as Verilog reads it: an escaped name ends at a space."""
    return net + " " if net.startswith("\\") else net


def plain(name):
    return name.strip().lstrip("\\")


def main(source, target):
    text = open(source).read()
    if len(re.findall(r"^module ", text, re.M)) != 1 or "endmodule" not in text:
        fail("%s is not one flat module" % source)
    insts = {}
    for match in INST_RE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN_RE.findall(body))
        if not pins:
            fail("no pins read on %s" % name)
        insts[plain(name)] = {"cell": cell, "pins": pins, "span": match.span(), "name": name}
    if not insts:
        fail("no instance read from %s" % source)
    loads = {}
    for name, inst in insts.items():
        for pin, net in inst["pins"].items():
            loads.setdefault(net, []).append((name, pin))

    def is_output(cell, pin):
        return pin in ("Y", "X", "Q", "Q_N", "L_HI", "L_LO") or pin.startswith("A_DOUT")

    def input_loads(net):
        return [(n, p) for n, p in loads.get(net, []) if not is_output(insts[n]["cell"], p)]

    def register(rtl_name):
        return the([n for n in insts if n.startswith(rtl_name + "$")], "register " + rtl_name)

    def partners(net):
        found = set()
        for name, pin in input_loads(net):
            others = [v for p, v in insts[name]["pins"].items()
                      if not is_output(insts[name]["cell"], p) and v != net]
            if len(others) == 1:
                found.add(others[0])
        return found

    ack_net = insts[register("u_axi.ack_q")]["pins"]["Q"]
    error_net = insts[register("u_axi.response_error_q")]["pins"]["Q"]
    request_reg = register(CLOCK_REGISTER)
    request_net = insts[request_reg]["pins"]["Q"]
    not_ready = the(partners(ack_net) & partners(error_net), "net that meets ack_q and response_error_q")
    inverter = the([n for n, p in input_loads(not_ready) if insts[n]["cell"] == "sg13g2_inv_1"],
                   "inverter of " + not_ready)
    ready = insts[inverter]["pins"]["Y"]
    lost_loads = [(n, p) for n, p in input_loads(not_ready) if n != inverter]
    if len(lost_loads) != LOST_LOADS:
        fail("%d loads of %s, the plan has %d" % (len(lost_loads), not_ready, LOST_LOADS))
    strobe = the([n for n, p in input_loads(request_net)
                  if p == "B" and insts[n]["cell"] == "sg13g2_nand2b_1"], "strobe gate on request_q")
    test_mode = insts[the([n for n in insts if n == CLOCK_MUX], "clock mux " + CLOCK_MUX)]["pins"]["S"]
    clock = insts[request_reg]["pins"]["CLK"]
    print("eco_netlist: core not ready on %s, ready on %s, loads to move: %s" %
          (not_ready, ready, " ".join("%s/%s" % load for load in lost_loads)))
    print("eco_netlist: strobe request at %s/B, test_mode on %s, clock %s" % (strobe, test_mode, clock))

    for name in ("flop_0", "nand_0", "nand_1", "mux_0"):
        if "%s_%s" % (PREFIX, name) in insts:
            fail("%s_%s is in the netlist already" % (PREFIX, name))
    clear_n, alive, lost, request_alive = ("%s_%s" % (PREFIX, n) for n in ("clear_n", "alive", "lost", "request"))
    for net in (clear_n, alive, lost, request_alive):
        if re.search(r"[\s(]%s[\s,;)]" % re.escape(net), text):
            fail("net %s is in the netlist already" % net)

    # Rewire the loads: the three loads of not_ready take lost, the strobe gate takes request_alive
    moves = {(n, p): lost for n, p in lost_loads}
    moves[(strobe, "B")] = request_alive
    edits = []
    for (name, pin), net in moves.items():
        start, end = insts[name]["span"]
        block = text[start:end]
        new, count = re.subn(r"\.%s\(\s*%s\s*\)" % (pin, re.escape(insts[name]["pins"][pin])),
                             ".%s(%s)" % (pin, net), block)
        if count != 1:
            fail("pin %s/%s not found once" % (name, pin))
        edits.append((start, end, new))
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]

    added = (
        "  // Release 2.1: the ECO's spare cells of cluster %d, written by flow/eco_netlist.py\n"
        "  sg13g2_nand2_1 %s_nand_1 (\n    .Y(%s),\n    .A(%s),\n    .B(%s)\n  );\n"
        "  sg13g2_dfrbpq_1 %s_flop_0 (\n    .Q(%s),\n    .CLK(%s),\n    .D(1'b1),\n    .RESET_B(%s)\n  );\n"
        "  sg13g2_nand2_1 %s_nand_0 (\n    .Y(%s),\n    .A(%s),\n    .B(%s)\n  );\n"
        "  sg13g2_mux2_1 %s_mux_0 (\n    .X(%s),\n    .A0(1'b0),\n    .A1(%s),\n    .S(%s)\n  );\n"
    ) % (CLUSTER,
         PREFIX, clear_n, ref(test_mode), ref(not_ready),
         PREFIX, alive, ref(clock), clear_n,
         PREFIX, lost, ref(ready), alive,
         PREFIX, request_alive, ref(request_net), alive)
    end = text.rindex("endmodule")
    text = text[:end] + added + text[end:]
    # Declare the new nets before the first cell, which now reads them
    first = INST_RE.search(text).start()
    text = text[:first] + "".join("  wire %s;\n" % net for net in (clear_n, alive, lost, request_alive)) + text[first:]
    with open(target, "w") as out:
        out.write("/* Release 2.1's synthesis netlist: release 2.0's with the ECO's change, written by flow/eco_netlist.py */\n")
        out.write(text)
    print("eco_netlist: 4 cells added, %d pins moved, written to %s" % (len(moves), target))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
