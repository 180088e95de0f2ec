#!/usr/bin/env python3
# Spacing between the via cuts of a GDS, over the whole die and through every level of its
# hierarchy, measured as the true distance between rectangles (bad inputs: make cut-spacing-selftest)
#
# Each cut is taken flat, where it lands in the top cell, so that a cut of the top's routing is
# measured against the cuts inside a placed partition. Two cuts that are closer than the layer's
# minimum spacing, corner to corner, edge to edge or overlapping, are a violation, whatever the
# length of the edges that face each other. Identical cuts drawn twice count as one.
#
# Minimum spacings, from the ASAP7 design rules as the flow's rule deck states them:
#   V4, V5  33 nm (V4.S.1-2-3, V5.S.1-2-3)   V6, V7  45 nm (V6.S.1-2-3, V7.S.1-2-3)
#   V8, V9  57 nm (V8.S.1-2, V9.S.1-2)
#   V1 to V3  18 nm in any direction (V1.S.1 to V3.S.1 for aligned cuts; the rules' wider spacings
#   for cuts on parallel tracks and corner to corner are not measured here)
# V0 lies inside the standard cells and is not measured.

import argparse
import json
import sys

import numpy as np

RULES = {
    "V1": ((21, 0), 18), "V2": ((25, 0), 18), "V3": ((35, 0), 18),
    "V4": ((45, 0), 33), "V5": ((55, 0), 33), "V6": ((65, 0), 45), "V7": ((75, 0), 45),
    "V8": ((85, 0), 57), "V9": ((95, 0), 57),
}

NEIGHBOURS = ((0, 0), (1, -1), (1, 0), (1, 1), (0, 1))


class CheckError(Exception):
    pass


def cut_boxes(layout, top, gds_layer):
    """Every cut of one layer in the top cell's coordinates, in database units, without repeats."""
    index = layout.find_layer(*gds_layer)
    if index is None:
        return np.zeros((0, 4), dtype=np.int64)
    boxes = []
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            polygon = shape.polygon.transformed(shapes.trans())
            if not polygon.is_box():
                box = polygon.bbox()
                raise CheckError(f"layer {gds_layer[0]}/{gds_layer[1]}: a cut that is not a rectangle at "
                                 f"({box.left}, {box.bottom}) dbu in cell {shapes.cell().name}")
            box = polygon.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
        elif not shape.is_text():
            raise CheckError(f"layer {gds_layer[0]}/{gds_layer[1]}: a shape of unknown kind in cell {shapes.cell().name}")
        shapes.next()
    if not boxes:
        return np.zeros((0, 4), dtype=np.int64)
    return np.unique(np.array(boxes, dtype=np.int64), axis=0)


def close_pairs(boxes, space):
    """Index pairs of cuts closer than space (database units), corner to corner included."""
    if len(boxes) < 2:
        return np.zeros((0, 2), dtype=np.int64)
    size = int(max((boxes[:, 2] - boxes[:, 0]).max(), (boxes[:, 3] - boxes[:, 1]).max()))
    cell = size + space + 1
    bx = boxes[:, 0] // cell
    by = boxes[:, 1] // cell
    span = int(by.max() - by.min() + 3)
    key = (bx - bx.min() + 1) * span + (by - by.min() + 1)
    order = np.argsort(key, kind="stable")
    sorted_key = key[order]
    found = []
    for dx, dy in NEIGHBOURS:
        target = key + dx * span + dy
        start = np.searchsorted(sorted_key, target, side="left")
        stop = np.searchsorted(sorted_key, target, side="right")
        counts = stop - start
        first = np.repeat(np.arange(len(boxes)), counts)
        offsets = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
        second = order[np.repeat(start, counts) + offsets]
        if (dx, dy) == (0, 0):
            keep = first < second
            first, second = first[keep], second[keep]
        a, b = boxes[first], boxes[second]
        gap_x = np.maximum(0, np.maximum(b[:, 0] - a[:, 2], a[:, 0] - b[:, 2]))
        gap_y = np.maximum(0, np.maximum(b[:, 1] - a[:, 3], a[:, 1] - b[:, 3]))
        close = gap_x * gap_x + gap_y * gap_y < space * space
        found.append(np.stack([first[close], second[close]], axis=1))
    return np.concatenate(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the file's only top cell)")
    parser.add_argument("--report", required=True, help="JSON report of every violation")
    parser.add_argument("--show", type=int, default=5, help="violations printed per layer")
    args = parser.parse_args()
    try:
        import klayout.db as db
    except ImportError as error:
        print(f"cut-spacing: FAIL: klayout module missing ({error})")
        return 1
    try:
        layout = db.Layout()
        try:
            layout.read(args.gds)
        except RuntimeError as error:
            raise CheckError(f"can't read {args.gds}: {error}")
        if args.top:
            top = layout.cell(args.top)
            if top is None:
                raise CheckError(f"no cell {args.top} in {args.gds}")
        else:
            tops = layout.top_cells()
            if len(tops) != 1:
                raise CheckError(f"{args.gds} has {len(tops)} top cells; name one with --top")
            top = tops[0]
        dbu_nm = layout.dbu * 1000.0
        report = {"gds": args.gds, "top": top.name, "layers": {}}
        total = 0
        measured = 0
        for name, (gds_layer, space_nm) in RULES.items():
            space = int(round(space_nm / dbu_nm))
            if abs(space * dbu_nm - space_nm) > 1e-6:
                raise CheckError(f"{name}: {space_nm} nm is not a whole number of database units")
            boxes = cut_boxes(layout, top, gds_layer)
            measured += len(boxes)
            pairs = close_pairs(boxes, space)
            items = []
            for i, j in pairs:
                a, b = boxes[i], boxes[j]
                gap_x = max(0, b[0] - a[2], a[0] - b[2])
                gap_y = max(0, b[1] - a[3], a[1] - b[3])
                distance = (gap_x * gap_x + gap_y * gap_y) ** 0.5 * dbu_nm
                items.append({"distance_nm": round(distance, 2),
                              "a_um": [round(v * layout.dbu, 4) for v in a.tolist()],
                              "b_um": [round(v * layout.dbu, 4) for v in b.tolist()]})
            items.sort(key=lambda item: (item["a_um"][1], item["a_um"][0]))
            report["layers"][name] = {"space_nm": space_nm, "cuts": int(len(boxes)), "violations": len(items),
                                      "items": items}
            total += len(items)
            print(f"{name}: {len(boxes)} cuts, minimum {space_nm} nm, {len(items)} closer")
            for item in items[:args.show]:
                print(f"  {item['distance_nm']} nm between {item['a_um']} and {item['b_um']} um")
        if measured == 0:
            raise CheckError(f"{args.gds} has no via cut on any measured layer")
        with open(args.report, "w") as handle:
            json.dump(report, handle, indent=1)
    except CheckError as error:
        print(f"cut-spacing: FAIL: {error}")
        return 1
    if total:
        print(f"cut-spacing: FAIL: {total} pairs of cuts closer than the minimum in {args.gds}")
        return 1
    print(f"cut-spacing: PASS: {measured} cuts in {args.gds}, none closer than the minimum")
    return 0


if __name__ == "__main__":
    sys.exit(main())
