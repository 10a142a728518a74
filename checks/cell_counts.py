#!/usr/bin/env python3
# Cells that each layout stage adds and removes

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_purpose  # noqa: E402
from cell_purpose import NetlistError  # noqa: E402

STAGES = ["synth", "place", "cts", "route", "final"]


class CountError(Exception):
    pass


def read_areas(path):
    areas = {}
    macro = None
    try:
        handle = open(path)
    except OSError as error:
        raise CountError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                try:
                    areas[macro] = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    raise CountError(f"{path}: cannot parse the size of {macro}: {line.strip()}")
    if not areas:
        raise CountError(f"{path}: no cell sizes")
    return areas


def read_power(path):
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CountError(f"{path}: {error.strerror}")
    with handle:
        header = handle.readline().split()
        if header[:1] != ["instance"] or header[-1:] != ["total_w"]:
            raise CountError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = float(fields[-1])
            except (IndexError, ValueError):
                raise CountError(f"{path}:{number}: cannot parse: {line.strip()[:120]}")
    return power


def stage_cells(path):
    instances, _, _ = cell_purpose.read_netlist(path)
    cells = {}
    for name, (cell, _) in instances.items():
        purpose = cell_purpose.purpose(name, cell)
        if purpose is None:
            raise CountError(f"{path}: no purpose for instance {name} ({cell})")
        if purpose == "fill":
            continue
        cells[name] = (cell, purpose)
    return cells


def main():
    parser = argparse.ArgumentParser(description="Cells added and removed by each layout stage, by purpose")
    parser.add_argument("build", help="build folder with synth/, place/, cts/, route/ and final/")
    parser.add_argument("--top", default="dawsonite_vpc")
    parser.add_argument("--final", help="final netlist in place of the build folder's final/")
    parser.add_argument("--lef", help="standard cell LEF for the areas (default: the kit's under PDK_ROOT)")
    parser.add_argument("--power", help="instance power table of a sign-off run, for the final cells' power")
    parser.add_argument("--rst", help="write the tables as reStructuredText to this file")
    arguments = parser.parse_args()

    lef = arguments.lef or os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref",
                                        "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
    paths = {stage: os.path.join(arguments.build, stage, f"{arguments.top}.v") for stage in STAGES}
    if arguments.final:
        paths["final"] = arguments.final
    try:
        areas = read_areas(lef)
        power = read_power(arguments.power) if arguments.power else None
        cells = {}
        for stage in STAGES:
            print(f"cell counts: reading {stage} netlist", flush=True)
            cells[stage] = stage_cells(paths[stage])
            print(f"cell counts: {stage} has {len(cells[stage])} cells without fill", flush=True)
    except (CountError, NetlistError) as error:
        print(f"cell counts: FAIL: {error}")
        return 1

    missing = sorted({cell for stage in STAGES for cell, purpose in cells[stage].values()
                      if purpose != "macro" and cell not in areas})
    if missing:
        print(f"cell counts: FAIL: no size in the LEF for {', '.join(missing)}")
        return 1
    area = lambda cell: areas.get(cell, 0.0)

    # Adds, removes and resizes between stages
    added = collections.defaultdict(collections.Counter)
    removed = collections.defaultdict(collections.Counter)
    resized = collections.Counter()
    origin = {name: "synth" for name in cells["synth"]}
    for before, after in zip(STAGES, STAGES[1:]):
        old, new = cells[before], cells[after]
        for name, (cell, purpose) in new.items():
            if name not in old:
                added[after][purpose] += 1
                origin[name] = after
            elif old[name][0] != cell:
                resized[after] += 1
        for name, (cell, purpose) in old.items():
            if name not in new:
                removed[after][purpose] += 1

    output = []
    purposes = [purpose for purpose, _ in cell_purpose.PURPOSES
                if any(purpose == p for stage in STAGES for _, p in cells[stage].values())]
    final = cells["final"]
    header = ["purpose", "synth"] + [f"{stage} +/-" for stage in STAGES[1:]] + ["final", "final area um2"]
    body = []
    for purpose in purposes:
        count_synth = sum(1 for _, p in cells["synth"].values() if p == purpose)
        changes = [f"+{added[stage][purpose]:,} / -{removed[stage][purpose]:,}" for stage in STAGES[1:]]
        final_cells = [cell for cell, p in final.values() if p == purpose]
        body.append([cell_purpose.LABELS[purpose], f"{count_synth:,}"] + changes +
                    [f"{len(final_cells):,}", f"{sum(area(cell) for cell in final_cells):,.0f}"])
    body.append(["all cells", f"{len(cells['synth']):,}"] +
                [f"+{sum(added[stage].values()):,} / -{sum(removed[stage].values()):,}" for stage in STAGES[1:]] +
                [f"{len(final):,}", f"{sum(area(cell) for cell, _ in final.values()):,.0f}"])
    body.append(["resized"] + ["--"] + [f"{resized[stage]:,}" for stage in STAGES[1:]] + ["--", "--"])
    output.append(cell_purpose.render("Cells by stage and purpose (fill left out; macros have no area here)",
                         header, body, arguments.rst))

    # Final cells by the stage that added them
    kept = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, purpose) in final.items():
        entry = kept[(origin[name], purpose)]
        entry[0] += 1
        entry[1] += area(cell)
        if power is not None:
            if name not in power:
                print(f"cell counts: FAIL: {name} is not in the power table")
                return 1
            entry[2] += power[name]
    header = ["stage", "purpose", "cells", "area um2"] + (["mW"] if power is not None else [])
    body = []
    for stage in STAGES:
        for purpose in purposes:
            if (stage, purpose) in kept:
                count, cell_area, cell_power = kept[(stage, purpose)]
                row = [stage, cell_purpose.LABELS[purpose], f"{count:,}", f"{cell_area:,.0f}"]
                body.append(row + ([f"{cell_power * 1e3:.2f}"] if power is not None else []))
    output.append(cell_purpose.render("Final cells by the stage that added them", header, body, arguments.rst))

    # Sizes of the flow's buffers in the final netlist
    sizes = collections.defaultdict(collections.Counter)
    for name, (cell, purpose) in final.items():
        if purpose in ("clock_buffer", "repair", "hold", "aclk_delay", "staging_delay"):
            sizes[purpose][re.sub(r"^sg13g2_", "", cell)] += 1
    body = [[cell_purpose.LABELS[purpose], ", ".join(f"{count:,} {cell}" for cell, count in counter.most_common())]
            for purpose, counter in sizes.items()]
    output.append(cell_purpose.render("Cell sizes of the flow's buffers in the final netlist", ["purpose", "cells"],
                         body, arguments.rst))

    text = "\n".join(output)
    print(text)
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write(text)
        print(f"cell counts: tables written to {arguments.rst}")
    flow_added = len(final) - len(cells["synth"])
    print(f"cell counts: PASS, {len(cells['synth']):,} cells after synthesis, {len(final):,} in the final netlist, "
          f"{flow_added:+,} by the flow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
