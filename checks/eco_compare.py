#!/usr/bin/env python3
# ECO's netlist against the released one

import argparse
import json
import sys


def fail(message):
    print("eco compare: FAIL: %s" % message)
    sys.exit(1)


def register(point):
    return point.split("$", 1)[0].split(":", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="pass when the netlists differ at the expected registers alone")
    parser.add_argument("report")
    parser.add_argument("--expect", action="append", required=True, help="REGISTER/PIN that the ECO changes")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (args.report, error))
    expected = sorted(set(point.rpartition("/")[0] for point in args.expect))

    # Read the verdict and the differing points
    try:
        verdict = report["verdict"]
        diagnosis = report["diagnosis"]
        failing = diagnosis["failing"]
        undecided = diagnosis["undecided"]
        compared = report["comparison"]["compare_points_compared"]
        comparable = report["comparison"]["compare_points_comparable"]
    except (KeyError, TypeError) as error:
        fail("%s lacks %s" % (args.report, error))
    print("eco compare: verdict %s, %d of %d points compared, %d differ, %d undecided"
          % (verdict, compared, comparable, len(failing), undecided))
    if verdict != "NOT-EQUIVALENT":
        fail("the netlists do not differ (%s), though the fix changes %s" % (verdict, ", ".join(expected)))
    if undecided != 0:
        fail("%d points are undecided" % undecided)
    if compared != comparable:
        fail("%d points were left out of the comparison" % (comparable - compared))

    # Compare the differing registers with the fix's
    found = set()
    for point in failing:
        golden = register(point.get("golden", ""))
        candidate = register(point.get("candidate", ""))
        if golden != candidate:
            fail("the differing point pairs %s with %s" % (golden, candidate))
        found.add(golden)
        print("eco compare: differs at %s" % point.get("golden"))
    extra = sorted(found - set(expected))
    missing = sorted(set(expected) - found)
    if extra:
        fail("registers outside the fix differ: %s" % ", ".join(extra))
    if missing:
        fail("the fix's registers do not differ: %s" % ", ".join(missing))
    print("eco compare: PASS, the netlists differ at %s alone" % ", ".join(expected))


if __name__ == "__main__":
    main()
