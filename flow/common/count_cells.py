#!/usr/bin/env python3
"""Cell count of a synthesized netlist against the planned size, the ceiling and the SLVT share."""

import argparse
import collections
import gzip
import re
import sys

MACROS = ("fakeram_", "fakeregfile_", "louver_bank")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
SLVT_SHARE_LIMIT = 28.0


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def count(path):
    masters = collections.Counter()
    modules = set()
    for statement in statements(open(path).read()):
        words = statement.split()
        if words[0] == "endmodule" and len(words) > 1:
            words = words[1:]
        if words[0] == "module":
            modules.add(words[1].split("(")[0])
            continue
        if words[0] in KEYWORDS:
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            sys.exit(f"count_cells: can't read statement: {statement[:80]}")
        masters[match.group(1)] += 1
    if len(modules) != 1:
        sys.exit(f"count_cells: expected one flat module, found {len(modules)}")
    return masters


# Cell areas from Liberty files, plain or gzipped
def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            sys.exit(f"count_cells: can't read {path}: {error}")
        cell = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)\s*;?\s*$", line)
            if match and cell is not None and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--planned", type=int, required=True)
    parser.add_argument("--ceiling", type=int, required=True)
    parser.add_argument("--liberty", nargs="+", default=[], help="cell views, for the synthesized area")
    parser.add_argument("netlist")
    args = parser.parse_args()

    masters = count(args.netlist)
    area = None
    if args.liberty:
        areas = liberty_areas(args.liberty)
        unknown = sorted(name for name in masters if name not in areas)
        if unknown:
            sys.exit(f"count_cells: no Liberty area for {', '.join(unknown[:5])}")
        area = sum(areas[name] * n for name, n in masters.items())
    macros = {name: n for name, n in masters.items() if name.startswith(MACROS)}
    cells = sum(n for name, n in masters.items() if name not in macros)
    if cells == 0:
        sys.exit("count_cells: no standard cells found")

    # Threshold flavour by the cell name's suffix
    flavours = collections.Counter()
    for name, n in masters.items():
        if name in macros:
            continue
        suffix = name.rsplit("_", 1)[-1]
        flavours[{"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}.get(suffix, "other")] += n
    registers = sum(n for name, n in masters.items() if re.match(r"(S?DF|ASYNC_DF|DFF)", name))
    gates = sum(n for name, n in masters.items() if name.startswith("ICG"))
    slvt_share = 100.0 * flavours["SLVT"] / cells

    print(f"level               {args.level}")
    print(f"cells               {cells}")
    print(f"planned             {args.planned} ({100.0 * cells / args.planned:.0f}% of plan)")
    print(f"ceiling             {args.ceiling} ({100.0 * cells / args.ceiling:.0f}% of ceiling)")
    print(f"registers           {registers}")
    print(f"clock gates         {gates}")
    for flavour in ("RVT", "LVT", "SLVT", "other"):
        if flavours[flavour]:
            print(f"{flavour:<20}{flavours[flavour]} ({100.0 * flavours[flavour] / cells:.1f}%)")
    for name, n in sorted(macros.items()):
        print(f"macro {name:<20}{n}")
    if area is not None:
        print(f"area                {area:.1f} um2 of cells and macros")
    print(f"slvt share          {'PASS' if slvt_share <= SLVT_SHARE_LIMIT else 'MISS'} "
          f"{slvt_share:.1f}% against {SLVT_SHARE_LIMIT:.0f}%")
    print(f"ceiling check       {'PASS' if cells <= args.ceiling else 'MISS'}")


if __name__ == "__main__":
    main()
