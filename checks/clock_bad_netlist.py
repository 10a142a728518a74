#!/usr/bin/env python3
"""Bad input for the clock check: one macro's clock pin behind delay cells.

Writes a copy of a netlist in which the A_CLK pin of the named macro is
driven through a chain of delay cells, so that the macro's clock arrives
after its staging registers and the clock check must fail on it.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--macro", default="u_store.u_sram_3.u_macro")
    parser.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
    parser.add_argument("--stages", type=int, default=4)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = text.find("\\" + args.macro + " ")
    if start < 0:
        sys.exit("FAIL: no instance %s in %s" % (args.macro, args.netlist))
    end = text.find(");", start)
    match = re.compile(r"\.A_CLK\(([^)]+)\)").search(text, start, end)
    if match is None:
        sys.exit("FAIL: %s has no A_CLK connection" % args.macro)
    clock_net = match.group(1).strip()

    # The chain: clock net -> delay cells -> the macro's pin
    nets = ["clock_check_delay_%d" % index for index in range(args.stages)]
    cells = []
    source = clock_net
    for index, net in enumerate(nets):
        cells.append(" %s clock_check_delay_cell_%d (.A(%s),\n    .X(%s));\n" % (args.cell, index, source, net))
        source = net
    text = text[:match.start()] + ".A_CLK(%s)" % nets[-1] + text[match.end():]

    # Declare the nets and add the cells before the module ends
    module_end = text.rfind("endmodule")
    declarations = "".join(" wire %s;\n" % net for net in nets)
    text = text[:module_end] + declarations + "".join(cells) + text[module_end:]
    open(args.out, "w").write(text)
    print("%s: %s/A_CLK behind %d %s cells on %s" % (args.out, args.macro, args.stages, args.cell, clock_net))


if __name__ == "__main__":
    main()
