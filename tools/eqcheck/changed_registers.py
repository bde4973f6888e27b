#!/usr/bin/env python3
"""Changed registers from the checker's report"""

import json
import sys


def main():
    report_path, list_path = sys.argv[1:3]
    report = json.load(open(report_path))
    comparison = report["comparison"]
    points = report["designs"][0]["compare_points"]

    # Every point must be decided, and every difference must be at a register's data input.
    if points.get("open", 0) or points.get("broken", 0):
        sys.exit("eqcheck: FAIL %d points open, %d broken" % (points.get("open", 0), points.get("broken", 0)))
    if comparison["differences_found"] != len(comparison["differences"]):
        sys.exit("eqcheck: FAIL %d differences found, %d listed"
                 % (comparison["differences_found"], len(comparison["differences"])))
    registers = set()
    for difference in comparison["differences"]:
        name, _, point = difference["golden"].rpartition(":")
        if point != "data" or difference["candidate"] != difference["golden"]:
            sys.exit("eqcheck: FAIL difference at %s, not at a register's data input" % difference["golden"])
        registers.add(name)
    with open(list_path, "w") as out:
        out.write("".join(name + "\n" for name in sorted(registers)))
    print("eqcheck: %d registers with a changed next state, listed in %s" % (len(registers), list_path))


if __name__ == "__main__":
    main()
