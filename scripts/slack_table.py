#!/usr/bin/env python3
"""Worst setup, hold, recovery and removal slack of each mode and corner, before and after.

Reads the slack items of two sign-off reports (report.json of a run that
held the check 'slack') and prints an RST table with one row for each kind,
mode and corner, and the path's end points after the change.

Usage: slack_table.py BEFORE_REPORT AFTER_REPORT
Fails on a report without the check, an item that it can't read, or an
item that one report has and the other lacks.
"""

import json
import re
import sys

KINDS = ("setup", "hold", "recovery", "removal")
ITEM = re.compile(r"^(-?[0-9.]+) ns \(at least -?[0-9.]+\), (.*)$")


def items(path):
    report = json.load(open(path))
    checks = report.get("checks", {})
    if "slack" not in checks:
        sys.exit("slack_table: %s has no slack check" % path)
    found = {}
    for item in checks["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind not in KINDS:
            continue
        match = ITEM.match(item["text"])
        if not match:
            sys.exit("slack_table: can't read item %s of %s: %s" % (item["name"], path, item["text"]))
        found[(kind, mode, corner)] = (float(match.group(1)), match.group(2))
    if not found:
        sys.exit("slack_table: %s has no setup, hold, recovery or removal item" % path)
    return found


def main(before_path, after_path):
    before = items(before_path)
    after = items(after_path)
    if set(before) != set(after):
        sys.exit("slack_table: the reports hold other items: %s" % sorted(set(before) ^ set(after)))
    rows = []
    for key in sorted(before, key=lambda k: (k[1], k[2], KINDS.index(k[0]))):
        kind, mode, corner = key
        b, a = before[key][0], after[key][0]
        rows.append((mode, corner, kind, "%.3f" % b, "%.3f" % a, "%+.3f" % (a - b), after[key][1]))
    head = ("mode", "corner", "kind", "before (ns)", "after (ns)", "change", "worst path after")
    widths = [max(len(r[i]) for r in rows + [head]) for i in range(len(head))]
    line = "  ".join("=" * w for w in widths)
    print(line)
    print("  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip())
    print(line)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(line)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
