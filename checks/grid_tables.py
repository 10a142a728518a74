#!/usr/bin/env python3
# Grid note and power integration tables

import argparse
import json
import math
import os
import sys

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1",
               "Via1", "Via2", "Via3", "Via4", "TopVia1"]
NETS = ("VDD", "VSS")
TAP_NAMES = [("south", "W/6"), ("south", "W/2"), ("south", "5W/6"), ("west", "H/4"), ("west", "3H/4")]


class TableError(Exception):
    pass


def load_summary(path):
    if not os.path.isfile(path):
        raise TableError(f"grid summary {path} is missing")
    with open(path) as handle:
        summary = json.load(handle)
    for net in NETS:
        if net not in summary.get("nets", {}):
            raise TableError(f"{path} holds no figures for {net}")
    return summary


def load_power_mw(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        raise TableError(f"{path} has no power_mw figure")
    return float(figures["power_mw"])


def read_via_rule(path, cut_layer):
    """Cut width, cut spacing, enclosure and DC limit of a cut layer in the technology LEF."""
    if not os.path.isfile(path):
        raise TableError(f"technology LEF {path} is missing")
    rule = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and words[1] == cut_layer:
                inside = True
            elif inside and words[0] == "END":
                break
            elif inside and words[0] in ("WIDTH", "SPACING"):
                rule[words[0].lower()] = float(words[1])
            elif inside and words[0] == "ENCLOSURE":
                rule.setdefault("enclosure", max(float(words[2]), float(words[3])))
            elif inside and words[0] == "DCCURRENTDENSITY":
                rule["dc"] = float(words[2])
    missing = {"width", "spacing", "enclosure", "dc"} - rule.keys()
    if missing:
        raise TableError(f"{path}: {cut_layer} has no {', '.join(sorted(missing))}")
    return rule


# Name the taps
def tap_name(x, y, die):
    width, height = die
    if y < 0.1 * height:
        nominal = [("south", label, fraction * width) for label, fraction in (("W/6", 1 / 6), ("W/2", 1 / 2), ("5W/6", 5 / 6))]
        return min(nominal, key=lambda item: abs(item[2] - x))[:2]
    if x < 0.1 * width:
        nominal = [("west", label, fraction * height) for label, fraction in (("H/4", 1 / 4), ("3H/4", 3 / 4))]
        return min(nominal, key=lambda item: abs(item[2] - y))[:2]
    raise TableError(f"tap at ({x:.1f}, {y:.1f}) lies on neither the south nor the west edge")


def named_taps(summary):
    """{(edge, label): {net: tap}} of one run, five taps a net."""
    taps = {}
    for net in NETS:
        for tap in summary["nets"][net]["taps"]:
            key = tap_name(tap["x"], tap["y"], summary["die"])
            if net in taps.setdefault(key, {}):
                raise TableError(f"two {net} taps at the {key[0]} tap {key[1]}")
            taps[key][net] = tap
    if sorted(taps) != sorted(TAP_NAMES) or any(len(taps[key]) != 2 for key in taps):
        raise TableError(f"taps found at {sorted(taps)}, not the five sites of each net")
    return taps


# Say where a point lies
def place(x, y, die, taps):
    width, height = die
    nearest = min(((math.hypot(x - tap["x"], y - tap["y"]), key) for key, nets in taps.items() for tap in nets.values()))
    distance, (edge, label) = nearest
    if distance < 30.0:
        return f"at the {edge} tap at {label}"
    if distance < 200.0:
        return f"{distance:.0f} um from the {edge} tap at {label}"
    corner = math.hypot(x - width / 2, y - height / 2)
    if corner < 200.0:
        return f"{corner:.0f} um from the notch's inner corner"
    if y > height / 2 and width / 2 - 100.0 < x <= width / 2:
        return "along the notch's west edge"
    if x > width / 2 and height / 2 - 100.0 < y <= height / 2:
        return "along the notch's south edge"
    region = "northwest arm" if y > height / 2 else ("east half of the south strip" if x > width / 2 else "southwest quarter")
    return f"in the {region}, {distance:.0f} um from the {edge} tap at {label}"


# Write the tables
def grid_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def worst_rows(summary, taps):
    """One row a layer with the worst item of either net; equal rows of stacked cut layers are merged."""
    found = {}
    for net in NETS:
        for kind in ("wires", "vias"):
            for layer, item in summary["nets"][net][kind].items():
                share = item["density"] / item["limit"]
                if layer not in found or share > found[layer][1]["density"] / found[layer][1]["limit"]:
                    found[layer] = (net, item)
    unknown = set(found) - set(LAYER_ORDER)
    if unknown:
        raise TableError(f"layers {sorted(unknown)} have no place in the table")
    rows = []
    previous = None
    for layer in [name for name in LAYER_ORDER if name in found]:
        net, item = found[layer]
        key = (net, round(item["density"], 4), round(item["x"], 1), round(item["y"], 1), item["unit"])
        if previous and previous[0] == key and layer.startswith("Via") and rows[-1][0].startswith("Via"):
            rows[-1][0] = f"{rows[-1][0].split(' to ')[0]} to {layer}"
            continue
        size = f"{item['size']:.2f} um" if item["unit"] == "mA/um" else f"{item['size']:.0f} cuts"
        unit = "mA/um" if item["unit"] == "mA/um" else "mA a cut"
        rows.append([layer, f"{item['limit']:.2f} {unit}", f"{item['density']:.3f}",
                     f"{100.0 * item['density'] / item['limit']:.0f}%", net, size,
                     f"{item['x']:.1f}, {item['y']:.1f}", place(item["x"], item["y"], summary["die"], taps)])
        previous = (key,)
    return rows


def grid_note(windows, bist_mw, run, taps):
    lines = [".. Generated by checks/grid_tables.py (make note-figures) from the grid check's summaries of",
             f".. {run}. Do not edit: rerun the target on the run's build folder.", ""]

    # Power and drop
    lines += [f"Power and worst drop of {run}, typical corner, at 1.25 times each window's power:", ""]
    rows = []
    for label, summary in windows:
        drops = [summary["nets"][net]["drop"] for net in NETS]
        rows.append([label, f"{summary['window_mw']:.2f} mW", f"{summary['factor'] * summary['window_mw']:.2f} mW",
                     f"{drops[0]['mv']:.2f} mV ({drops[0]['pct']:.2f}%)", f"{drops[1]['mv']:.2f} mV ({drops[1]['pct']:.2f}%)",
                     summary["verdict"]])
    if bist_mw is not None:
        rows.append(["BIST", f"{bist_mw:.2f} mW", f"{1.25 * bist_mw:.2f} mW", "not solved", "not solved", "not judged"])
    lines += grid_table(["window", "power", "1.25 times", "VDD drop", "VSS drop", "grid check"], rows)

    # Worst drop places
    rows = []
    for label, summary in windows:
        for net in NETS:
            drop = summary["nets"][net]["drop"]
            rows.append([label, net, f"{drop['x']:.1f}, {drop['y']:.1f}", place(drop["x"], drop["y"], summary["die"], taps)])
    lines += ["Place of the worst drop of each rail:", ""]
    lines += grid_table(["window", "net", "x, y (um)", "near"], rows)

    # Taps
    rows = []
    for key in TAP_NAMES:
        row = [f"{key[0]} {key[1]}"]
        for net in NETS:
            tap = taps[key][net]
            row.append(f"{tap['x']:.1f}, {tap['y']:.1f}")
        for _, summary in windows:
            for net in NETS:
                current = [tap["current_ma"] for tap in summary["nets"][net]["taps"]
                           if tap_name(tap["x"], tap["y"], summary["die"]) == key]
                row.append(f"{current[0]:.2f} mA")
        rows.append(row)
    total = ["together", "", ""]
    for _, summary in windows:
        for net in NETS:
            total.append(f"{summary['nets'][net]['taps_total_ma']:.2f} mA")
    rows.append(total)
    header = ["tap", "VDD at (um)", "VSS at (um)"]
    for label, _ in windows:
        header += [f"VDD, {label}", f"VSS, {label}"]
    lines += [f"Tap centres and currents at 1.25 times each window's power ({run}):", ""]
    lines += grid_table(header, rows)

    # Current density
    header = ["layer", "limit (70%)", "worst", "share", "net", "width or cuts", "x, y (um)", "near"]
    for label, summary in windows:
        lines += [f"Worst current density of each grid layer at 1.25 times the {label}'s power ({run}):", ""]
        lines += grid_table(header, worst_rows(summary, taps))
    return lines


def integration_power(windows, run, taps, tap_size, rule):
    lines = [".. Generated by checks/grid_tables.py (make note-figures) from the grid check's summaries of",
             f".. {run} and the technology LEF's TopVia2 rules. Do not edit: rerun the target.", ""]

    # Fit the array into the pin with the cut's enclosure on both metals
    room = tap_size - 2.0 * rule["enclosure"]
    pitch = rule["width"] + rule["spacing"]
    per_side = int(math.floor((room - rule["width"]) / pitch + 1e-9)) + 1
    limit = 0.70 * rule["dc"]
    rows = []
    for key in TAP_NAMES:
        worst = max(tap["current_ma"] for _, summary in windows for net in NETS for tap in summary["nets"][net]["taps"]
                    if tap_name(tap["x"], tap["y"], summary["die"]) == key)
        needed = int(math.ceil(worst / limit))
        rows.append([f"{key[0]} {key[1]}", f"{taps[key]['VDD']['x']:.1f}, {taps[key]['VDD']['y']:.1f}",
                     f"{taps[key]['VSS']['x']:.1f}, {taps[key]['VSS']['y']:.1f}", f"{worst:.2f} mA", str(needed),
                     f"{per_side} x {per_side}"])
    lines += [f"Tap centres and the TopVia2 array of each pin ({run}; the current is the larger of the two",
              "rails at 1.25 times the update pass's or the solve's power):", ""]
    lines += grid_table(["tap", "VDD centre (um)", "VSS centre (um)", "most current", "cuts needed", "cuts that fit"], rows)
    lines += [f"The TopVia2 figures are the technology LEF's: a {rule['width']:.2f} um cut, {rule['spacing']:.2f} um "
              f"between cuts, {rule['enclosure']:.2f} um", f"enclosure by TopMetal1 and TopMetal2, and "
              f"{rule['dc']:.0f} mA a cut, of which 70% ({limit:.1f} mA) is allowed. A {tap_size:.0f} um pin holds "
              f"{per_side} x {per_side} cuts", f"at a {pitch:.2f} um pitch.", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the grid note's and the power integration tables.")
    parser.add_argument("--update", required=True, help="grid check summary of the update pass")
    parser.add_argument("--solve", required=True, help="grid check summary of the solve")
    parser.add_argument("--bist", help="sign-off out folder of the BIST window (power only)")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--run", required=True, help="name of the run, printed in the tables")
    parser.add_argument("--grid-out", required=True, help="file for the grid note's tables")
    parser.add_argument("--power-out", required=True, help="file for the integration notes' tap table")
    args = parser.parse_args()

    try:
        windows = [("update pass", load_summary(args.update)), ("solve", load_summary(args.solve))]
        print(f"grid tables: update pass {args.update}, solve {args.solve}")
        taps = named_taps(windows[0][1])
        if named_taps(windows[1][1]).keys() != taps.keys():
            raise TableError("the two windows' solutions have different taps")
        bist_mw = load_power_mw(args.bist) if args.bist else None
        rule = read_via_rule(args.lef, "TopVia2")
        tap_size = min(min(tap["width"], tap["height"]) for net in NETS for tap in windows[0][1]["nets"][net]["taps"])
        grid_lines = grid_note(windows, bist_mw, args.run, taps)
        power_lines = integration_power(windows, args.run, taps, tap_size, rule)
    except TableError as error:
        print(f"grid tables: FAIL: {error}")
        return 1

    for path, lines in ((args.grid_out, grid_lines), (args.power_out, power_lines)):
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        print(f"grid tables: wrote {path}")
    for label, summary in windows:
        if summary["verdict"] != "PASS":
            print(f"grid tables: note that the {label}'s grid check failed: {'; '.join(summary['failures'][:3])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
