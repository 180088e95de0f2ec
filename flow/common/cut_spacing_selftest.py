#!/usr/bin/env python3
# Bad inputs for the cut spacing check (flow/common/cut_spacing.py): copies of a GDS with one cut added
# beside a lone V4 cut. The check must fail on a cut 30 nm away edge to edge, on one 20 nm away in x
# and in y (28.3 nm corner to corner, with no edges facing each other), on one that overlaps, on a cut
# that is not a rectangle, and on a missing or unreadable file; it must pass a cut 33 nm away.

import argparse
import os
import subprocess
import sys

import klayout.db as db

V4 = (45, 0)


def lone_cut(layout, top, index):
    """A V4 cut with no other V4 cut within 0.3 um, in the top cell's coordinates."""
    margin = int(round(0.3 / layout.dbu))
    boxes = []
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        boxes.append(shapes.shape().bbox().transformed(shapes.trans()))
        shapes.next()
    region = db.Region(boxes)
    for box in sorted(boxes, key=lambda b: (b.left, b.bottom)):
        near = region.interacting(db.Region(box.enlarged(margin, margin)))
        if near.count() == 1:
            return box
    raise SystemExit("cut-spacing selftest: no lone V4 cut in the input")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--check", required=True, help="the check's script")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]
    index = layout.find_layer(*V4)
    cut = lone_cut(layout, top, index)
    size = cut.width()

    def nm(value):
        return int(round(value / (layout.dbu * 1000.0)))

    # (name, shape added, expected verdict)
    cases = [
        ("edge_30nm", db.Box(cut.left, cut.top + nm(30), cut.right, cut.top + nm(30) + size), "FAIL"),
        ("corner_20_20nm", db.Box(cut.right + nm(20), cut.top + nm(20), cut.right + nm(20) + size,
                                  cut.top + nm(20) + size), "FAIL"),
        ("overlap", db.Box(cut.left + nm(6), cut.bottom + nm(6), cut.right + nm(6), cut.top + nm(6)), "FAIL"),
        ("not_rectangle", db.Polygon([db.Point(cut.left, cut.top + nm(400)), db.Point(cut.left + nm(48), cut.top + nm(400)),
                                      db.Point(cut.left + nm(48), cut.top + nm(424)),
                                      db.Point(cut.left + nm(24), cut.top + nm(424)),
                                      db.Point(cut.left + nm(24), cut.top + nm(448)),
                                      db.Point(cut.left, cut.top + nm(448))]), "FAIL"),
        ("edge_33nm", db.Box(cut.left, cut.top + nm(33), cut.right, cut.top + nm(33) + size), "PASS"),
    ]
    failures = 0

    def run(name, path, expected):
        nonlocal failures
        result = subprocess.run([sys.executable, args.check, path, "--report", os.path.join(args.work, name + ".json")],
                                capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith("cut-spacing: ")]
        verdict = lines[-1].split()[1].rstrip(":") if lines else "none"
        good = verdict == expected and (result.returncode == 0) == (expected == "PASS")
        print(f"{'pass' if good else 'FAIL'}  {name}: expected {expected}, got {verdict} "
              f"(exit {result.returncode}){': ' + lines[-1] if lines else ''}")
        if not good:
            failures += 1
            print("\n".join("    | " + line for line in (result.stdout + result.stderr).splitlines()[-8:]))

    for name, shape, expected in cases:
        copy = db.Layout()
        copy.read(args.gds)
        copy.top_cells()[0].shapes(copy.find_layer(*V4)).insert(shape)
        path = os.path.join(args.work, name + ".gds")
        copy.write(path)
        run(name, path, expected)

    run("missing_file", os.path.join(args.work, "no_such.gds"), "FAIL")
    cut_file = os.path.join(args.work, "cut_file.gds")
    with open(args.gds, "rb") as source, open(cut_file, "wb") as target:
        target.write(source.read()[:200000])
    run("cut_file", cut_file, "FAIL")

    if failures:
        print(f"cut-spacing selftest: FAIL: {failures} cases")
        return 1
    print("cut-spacing selftest: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
