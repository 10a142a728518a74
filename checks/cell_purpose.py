# Cell purposes and units of a flat netlist

import re

# Purposes, in the order of the tables
PURPOSES = [
    ("clock_buffer", "clock tree buffers (clkbuf)"),
    ("clock_gate", "clock gates (slgcp)"),
    ("clock_mux", "clock root muxes"),
    ("aclk_delay", "aclk delay cells (aclk_delay)"),
    ("aclk_trunk", "aclk trunk, a copy of clk's (aclk_trunk)"),
    ("spare", "spare cells and their ties (spare)"),
    ("staging_delay", "staging clock delay buffers (staging_delay)"),
    ("flop_free", "flops, clocked every cycle"),
    ("flop_gated", "flops, clock gated"),
    ("flop", "flops"),
    ("latch", "latches"),
    ("logic", "logic from synthesis"),
    ("synth_buffer", "buffers from synthesis"),
    ("remap", "logic rebuilt by timing repair (remap)"),
    ("repair", "repair buffers and inverters"),
    ("hold", "hold cells (hold)"),
    ("port_buffer", "port buffers"),
    ("scan_enable", "scan enable tree (scan_enable)"),
    ("eco", "ECO logic (eco_fix_cell)"),
    ("tie", "ties"),
    ("antenna", "antenna diodes"),
    ("fill", "fill"),
    ("macro", "macros"),
]
LABELS = dict(PURPOSES)

# Instance names given by placement and timing repair
REPAIR_NAMES = re.compile(r"^(rebuffer|fanout|max_cap|max_length|load_slew|split|wire|clone|gain)\d+$")
PORT_BUFFER_NAMES = re.compile(r"^(input\d+|output\d+|port_buffer_\d+|eco_port_buffer_\d+|scan_out_buffer_\d+)$")
SYNTH_NAMES = re.compile(r"^(_\d+_|u_[A-Za-z0-9_.\[\]$]+)$")
ROOT_MUXES = ("u_core_clock_mux.u_mux", "u_axi_clock_mux.u_mux")

# Units, longest prefix first; the rest are top-level wrappers
UNITS = ["u_seq.u_lanes", "u_seq.u_pivot", "u_seq.u_wbuf", "u_seq", "u_store",
         "u_stream_in", "u_stream_out", "u_axi", "u_tap"]
TOP_WRAPPERS = "top-level synchronizers and clock muxes"
TOP_FLOW = "added by the flow at the top, in no unit"

# Output ports by the unit that drives them
PORT_UNITS = [("coef_", "u_stream_out"), ("mat_", "u_stream_in"), ("s_axi_", "u_axi"), ("tdo", "u_tap")]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class NetlistError(Exception):
    pass


def purpose(name, cell):
    """Purpose of one instance, or None when no rule places it."""
    if cell.startswith("RM_"):
        return "macro"
    if re.match(r"^sg13g2_(fill|decap)", cell) or name.startswith("FILLER_"):
        return "fill"
    if cell == "sg13g2_antennanp":
        return "antenna"
    if name.startswith("spare_"):
        return "spare"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if name.startswith("clkbuf_"):
        return "clock_buffer"
    if cell.startswith("sg13g2_slgcp"):
        return "clock_gate"
    if name in ROOT_MUXES:
        return "clock_mux"
    if name.startswith("aclk_delay_"):
        return "aclk_delay"
    if name.startswith("aclk_trunk_"):
        return "aclk_trunk"
    if name.startswith("staging_delay"):
        return "staging_delay"
    if re.match(r"^sg13g2_s?df", cell):
        return "flop"
    if re.match(r"^sg13g2_dl[lh]", cell):
        return "latch"
    if re.match(r"^hold\d+$", name):
        return "hold"
    if PORT_BUFFER_NAMES.match(name):
        return "port_buffer"
    if name.startswith("scan_enable_"):
        return "scan_enable"
    if REPAIR_NAMES.match(name):
        return "repair"
    if re.match(r"^remap\d+$", name):
        return "remap"
    if name.startswith("eco_fix_cell_"):
        return "eco"
    if SYNTH_NAMES.match(name):
        return "synth_buffer" if cell.startswith("sg13g2_buf_") else "logic"
    return None


def unit_of_name(name):
    """Unit that an RTL instance name belongs to, or None for a flat name."""
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    if name.startswith("u_"):
        return TOP_WRAPPERS
    return None


def unit_of_port(port):
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    return None


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
CONCAT_NET = re.compile(r"\\\S+\s|[^,\s{}]+")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_netlist(path):
    """Cells of a flat netlist: {instance: (cell, [(pin, net)])} and the output ports."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if text.count("endmodule") != 1:
        raise NetlistError(f"{path}: expected one flat module, found {text.count('endmodule')}")
    body = text[:text.index("endmodule")]
    instances = {}
    outputs = set()
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            continue
        if word in ("output", "inout"):
            outputs.update(ports_of(statement))
            continue
        if word in KEYWORDS:
            if word == "assign":
                target, _, source = statement[len("assign"):].partition("=")
                assigns.append((clean(target), clean(source)))
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise NetlistError(f"{path}: cannot parse statement: {statement[:120]}")
        cell, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        connections = []
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                connections.extend((pin, clean(bit)) for bit in CONCAT_NET.findall(net[1:-1]))
            elif clean(net):
                connections.append((pin, clean(net)))
        if name in instances:
            raise NetlistError(f"{path}: instance {name} appears twice")
        instances[name] = (cell, connections)
    return instances, outputs, assigns


def ports_of(statement):
    words = statement.split(None, 1)[1]
    words = re.sub(r"\[[^\]]*\]", "", words)
    return {clean(word) for word in words.split(",") if word.strip()}


def is_output(cell, pin):
    return pin in OUTPUT_PINS or (cell.startswith("RM_") and pin.startswith("A_DOUT"))


def render(title, header, body, rst):
    """A table as aligned text, or as a reStructuredText simple table."""
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    if rst:
        rule = "  ".join("=" * width for width in widths)
        lines = [title, "~" * len(title), "", rule,
                 "  ".join(str(cell).ljust(widths[i]) for i, cell in enumerate(header)).rstrip(), rule]
        lines += ["  ".join(str(cell).ljust(widths[i]) for i, cell in enumerate(row)).rstrip() for row in body]
        return "\n".join(lines + [rule, ""])
    lines = [title]
    lines += ["  " + "  ".join(str(cell).rjust(widths[i]) if i else str(cell).ljust(widths[i])
                               for i, cell in enumerate(row)) for row in [header] + body]
    return "\n".join(lines + [""])
