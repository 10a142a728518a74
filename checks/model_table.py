#!/usr/bin/env python3
# Table of the timing models against the block

import argparse
import os
import sys

JOBS = [("func", "slow"), ("func", "typ"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
INTERFACES = {
    "func": [("mat", "``mat_*``"), ("coef", "``coef_*``"), ("s_axi", "``s_axi_*``"),
             ("tap", "TAP (functional)")],
    "shift": [("test", "TAP and scan (shift)")],
}
QUANTITIES = ["setup", "hold", "output_max", "output_min"]
BEGIN = ".. generated tables begin"
END = ".. generated tables end"
LIMIT_PS = 20


class TableError(Exception):
    pass


def read_timing(path):
    if not os.path.exists(path):
        raise TableError("%s is missing" % path)
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4 or words[1] not in QUANTITIES:
                raise TableError("%s:%d: unparsed line" % (path, number))
            try:
                values[(words[0], words[1], words[2])] = float(words[3])
            except ValueError:
                raise TableError("%s:%d: unparsed value" % (path, number))
    if not values:
        raise TableError("%s holds no port" % path)
    return values


def worst(values, interface, quantity):
    found = [value for (name, kind, _), value in values.items() if name == interface and kind == quantity]
    if not found:
        return None
    return min(found) if quantity == "output_min" else max(found)


def cell(value):
    return "--" if value is None else "%.3f" % value


# A simple table whose first header row spans pairs of columns
def simple_table(spans, header, rows):
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    position = 0
    for title, count in spans:
        short = len(title) - (sum(widths[position:position + count]) + 2 * (count - 1))
        for index in range(max(short, 0)):
            widths[position + index % count] += 1
        position += count
    position = 0
    span_text = []
    span_rule = []
    for title, count in spans:
        width = sum(widths[position:position + count]) + 2 * (count - 1)
        span_text.append(title.ljust(width))
        span_rule.append("-" * width)
        position += count
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(span_text).rstrip(), "  ".join(span_rule).rstrip(),
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def build(check_dir, run):
    rows = []
    gaps = []
    one_sided = []
    for mode, corner in JOBS:
        model = read_timing(os.path.join(check_dir, "timing_model_%s_%s.txt" % (mode, corner)))
        block = read_timing(os.path.join(check_dir, "timing_block_%s_%s.txt" % (mode, corner)))
        for key in sorted(set(model) ^ set(block)):
            one_sided.append("%s at %s: %s of %s (%s only)" %
                             (mode, corner, key[1], key[2], "model" if key in model else "block"))
        for interface, label in INTERFACES[mode]:
            row = [corner, label]
            largest = 0.0
            for quantity in QUANTITIES:
                row += [cell(worst(model, interface, quantity)), cell(worst(block, interface, quantity))]
                for key in model:
                    if key[:2] == (interface, quantity) and key in block:
                        gap = abs(model[key] - block[key]) * 1000
                        largest = max(largest, gap)
                        if gap > LIMIT_PS:
                            gaps.append("%s at %s: %s of %s, model %.3f ns, block %.3f ns" %
                                        (mode, corner, quantity, key[2], model[key], block[key]))
            if all(text == "--" for text in row[2:]):
                raise TableError("no port of %s timed in %s at %s" % (interface, mode, corner))
            row.append("%.0f" % largest)
            rows.append(row)

    spans = [("", 2), ("setup (ns)", 2), ("hold (ns)", 2), ("longest output (ns)", 2),
             ("shortest output (ns)", 2), ("", 1)]
    header = ["corner", "interface"] + ["model", "block"] * 4 + ["gap (ps)"]
    lines = [BEGIN, "", "Figures from %s." % run, ""]
    lines += simple_table(spans, header, rows)
    lines.append("")
    if gaps:
        lines.append("Port figures more than %d ps apart:" % LIMIT_PS)
        lines.append("")
        lines += ["* %s" % gap for gap in gaps]
    else:
        lines.append("No port's figure differs by more than %d ps between the model and the block." % LIMIT_PS)
    lines.append("")
    if one_sided:
        lines.append("Port figures found on one side only:")
        lines.append("")
        lines += ["* %s" % item for item in one_sided]
    else:
        lines.append("Every port figure is found on both sides.")
    lines += ["", END]
    return lines, rows, gaps, one_sided


def main():
    parser = argparse.ArgumentParser(description="Timing models against the block, as an RST table")
    parser.add_argument("--dir", required=True, help="folder of the model and block timing files")
    parser.add_argument("--run", required=True, help="the run that the figures come from")
    parser.add_argument("--doc", default="doc/model_timing.rst", help="document whose generated part is replaced")
    args = parser.parse_args()
    try:
        lines, rows, gaps, one_sided = build(args.dir, args.run)
        if not os.path.exists(args.doc):
            raise TableError("%s is missing" % args.doc)
        with open(args.doc) as handle:
            text = handle.read().split("\n")
        if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
            raise TableError("%s lacks one '%s' and one '%s' line" % (args.doc, BEGIN, END))
    except TableError as error:
        print("MODEL TABLE FAILED: %s" % error)
        return 1
    text = text[:text.index(BEGIN)] + lines + text[text.index(END) + 1:]
    with open(args.doc, "w") as handle:
        handle.write("\n".join(text))
    print("\n".join(lines[4:4 + len(rows) + 6]))
    print("model table: %d rows written to %s, %d port figure(s) over %d ps apart, %d on one side only" %
          (len(rows), args.doc, len(gaps), LIMIT_PS, len(one_sided)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
