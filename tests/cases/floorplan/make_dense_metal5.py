#!/usr/bin/env python3
"""Writes dense_metal5.def, a bad input for the floorplan check's Metal5 part.

One macro at the origin under Metal5 straps 3 um wide every 7.56 um, 40% of
the layer, against the 25% that the grid may take over macros and hub.
"""

import os

UNITS = 1000
DIE = (3208320, 2139480)
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
WIDTH = 3000
PITCH = 7560


def main():
    lines = [
        "# Written by make_dense_metal5.py: a bad input for the floorplan check",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN dawsonite_vpc ;",
        "UNITS DISTANCE MICRONS %d ;" % UNITS,
        "DIEAREA ( 0 0 ) ( %d %d ) ;" % DIE,
        "COMPONENTS 1 ;",
        "    - u_store.u_sram_0.u_macro %s + FIXED ( 0 0 ) N ;" % MACRO,
        "END COMPONENTS",
    ]
    straps = []
    y = WIDTH // 2
    while y + WIDTH // 2 <= 191340:
        straps.append((y, 784480))
        y += PITCH
    lines.append("SPECIALNETS 1 ;")
    lines.append("    - VDD")
    for index, (y, x_end) in enumerate(straps):
        keyword = "+ ROUTED" if index == 0 else "  NEW"
        lines.append("      %s Metal5 %d + SHAPE STRIPE ( 0 %d ) ( %d * )" % (keyword, WIDTH, y, x_end))
    lines.append("      + USE POWER ;")
    lines.append("END SPECIALNETS")
    lines.append("END DESIGN")
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "dense_metal5.def")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
