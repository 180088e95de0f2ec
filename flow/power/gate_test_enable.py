#!/usr/bin/env python3
"""Give the clock gates that synthesis inferred their test enable from scan_en."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    parser.add_argument("--test-enable", default="scan_en")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    tie_nets = set(re.findall(r"TIELOx\w+\s+\S+\s*\(\s*\.L\((\w+)\)\s*\);", text))
    gate_pattern = re.compile(r"(ICGx\w+\s+\S+\s*\()(.*?)(\);)", re.S)
    moved = 0
    kept = 0

    # An inferred gate's SE is tied low; in shift the registers behind it must see every edge.
    def rewire(found):
        nonlocal moved, kept
        body = found.group(2)
        enable = re.search(r"\.SE\(([^()]*)\)", body)
        if not enable:
            sys.exit(f"FAIL  clock gate without SE: {found.group(1)}")
        net = enable.group(1).strip()
        if net == arguments.test_enable:
            kept += 1
            return found.group(0)
        if net not in tie_nets:
            sys.exit(f"FAIL  clock gate {found.group(1)} has SE on {net}, neither tied low nor {arguments.test_enable}")
        moved += 1
        return found.group(1) + body.replace(enable.group(0), f".SE({arguments.test_enable})") + found.group(3)

    text = gate_pattern.sub(rewire, text)
    if moved + kept == 0:
        sys.exit("FAIL  no clock gate found")
    open(arguments.output, "w").write(text)
    print(f"clock gates: {moved} moved to {arguments.test_enable}, {kept} already on it")


if __name__ == "__main__":
    main()
