#!/usr/bin/env python3
"""Compare two generated report tables figure by figure."""

import argparse
import re
import sys

NUMBER = re.compile(r"[-+]?\d+(?:\.\d+)?")


def table_lines(path):
    lines = []
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if line.startswith(".."):
                continue
            lines.append(line)
    while lines and not lines[0].strip():
        lines.pop(0)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference of a figure")
    arguments = parser.parse_args()

    reference = table_lines(arguments.reference)
    table = table_lines(arguments.table)
    if len(reference) != len(table):
        print(f"FAIL  {len(table)} lines against {len(reference)} in the reference")
        return 1

    figures = 0
    worst = 0.0
    worst_line = ""
    failures = 0
    for number, (old, new) in enumerate(zip(reference, table), 1):
        if NUMBER.sub("#", old) != NUMBER.sub("#", new):
            print(f"FAIL  line {number} differs in its words: {new.strip()[:100]}")
            failures += 1
            continue
        for old_figure, new_figure in zip(NUMBER.findall(old), NUMBER.findall(new)):
            figures += 1
            difference = abs(float(new_figure) - float(old_figure))
            if difference > worst:
                worst, worst_line = difference, new.strip()
            if difference > arguments.tolerance:
                print(f"FAIL  line {number}: {old_figure} became {new_figure}: {new.strip()[:100]}")
                failures += 1
    if figures == 0:
        print("FAIL  no figure compared")
        return 1
    print(f"{'FAIL' if failures else 'pass'}  {figures} figures compared, worst difference {worst:.2f} "
          f"(at most {arguments.tolerance}){': ' + worst_line[:60] if worst else ''}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
