#!/usr/bin/env python3
"""GDS merge"""

import argparse
import os
import sys
import time

import klayout.db as db

DESIGN = "dawsonite_vpc"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PIN_DATATYPE = 2
LABEL_DATATYPE = 25


def kit_paths():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    stdcell = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
    sram = os.path.join(kit, "libs.ref", "sg13g2_sram")
    return {
        "map": os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map"),
        "lef": [os.path.join(stdcell, "lef", "sg13g2_tech.lef"),
                os.path.join(stdcell, "lef", "sg13g2_stdcell.lef"),
                os.path.join(sram, "lef", SRAM + ".lef")],
        "gds": [os.path.join(stdcell, "gds", "sg13g2_stdcell.gds"),
                os.path.join(sram, "gds", SRAM + ".gds")],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    paths = kit_paths()
    start = time.time()

    # Read the cells' own layouts
    cell_layouts = []
    for path in paths["gds"]:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
        print("read %s: %d cells" % (path, layout.cells()))

    # Read the routed design, cells taken from their layouts
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = paths["map"]
    lefdef.lef_files = paths["lef"]
    lefdef.read_lef_with_def = False
    lefdef.macro_layouts = cell_layouts
    lefdef.macro_resolution_mode = 2
    lefdef.produce_pins = True
    lefdef.produce_labels = True
    design = db.Layout()
    design.read(args.def_file, options)
    top = design.cell(DESIGN)
    if top is None:
        sys.exit("FAIL: no top cell %s in %s" % (DESIGN, args.def_file))
    print("read %s in %.0f s" % (args.def_file, time.time() - start))

    # Check that every placed cell has a layout
    empty = []
    for index in top.each_child_cell():
        cell = design.cell(index)
        if cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        sys.exit("FAIL: %d cells have no layout, first %s" % (len(empty), sorted(empty)[:5]))

    # Put a pin shape under every label of the top
    # The kit's map draws DEF pins on the wire and the pin datatype alike.
    # A label left without a pin shape gets the wire under it copied to
    # the pin datatype, because the decks take a pin from both.
    copied = 0
    for layer_index in design.layer_indexes():
        info = design.get_info(layer_index)
        if info.datatype != LABEL_DATATYPE:
            continue
        pins = db.Region(top.shapes(design.layer(info.layer, PIN_DATATYPE)))
        wires = db.Region(top.shapes(design.layer(info.layer, 0)))
        for shape in top.shapes(layer_index).each():
            if not shape.is_text():
                continue
            point = db.Point(shape.text.x, shape.text.y)
            marker = db.Region(db.Box(point - db.Vector(1, 1), point + db.Vector(1, 1)))
            if not pins.interacting(marker).is_empty():
                continue
            under = wires.interacting(marker)
            if under.is_empty():
                sys.exit("FAIL: label %s on layer %d has no metal under it" % (shape.text.string, info.layer))
            top.shapes(design.layer(info.layer, PIN_DATATYPE)).insert(under)
            copied += 1
    print("copied %d wires under labels to the pin datatype %d" % (copied, PIN_DATATYPE))

    # Write the merged layout
    design.write(args.out)
    print("wrote %s in %.0f s" % (args.out, time.time() - start))


if __name__ == "__main__":
    main()
