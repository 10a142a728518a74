#!/usr/bin/env python3
"""Power of several sign-off runs side by side.

Each argument is NAME=FOLDER, a sign-off out folder with report.json. The
table gives each run's power figures and its ratio to the first. A folder
without report.json or without power_mw fails the table.
"""

import json
import os
import sys

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "macro_power_mw", "workload_ns"]


def main():
    runs = []
    for argument in sys.argv[1:]:
        name, _, folder = argument.partition("=")
        report = os.path.join(folder, "report.json")
        if not os.path.isfile(report):
            print(f"power table: FAIL: {report} is missing")
            return 1
        with open(report) as handle:
            figures = json.load(handle).get("figures", {})
        if "power_mw" not in figures:
            print(f"power table: FAIL: {report} has no power_mw")
            return 1
        runs.append((name, folder, figures))
    if not runs:
        print("power table: FAIL: no run given")
        return 1
    base = float(runs[0][2]["power_mw"])
    print("%-8s " % "run" + " ".join("%20s" % figure for figure in FIGURES) + " %10s" % "ratio")
    for name, folder, figures in runs:
        values = " ".join("%20s" % (("%.3f" % float(figures[f])) if f in figures else "-") for f in FIGURES)
        print("%-8s %s %10.3f" % (name, values, float(figures["power_mw"]) / base))
    return 0


if __name__ == "__main__":
    sys.exit(main())
