#!/usr/bin/env python3
"""Cell count and SLVT share of a flat synthesized netlist, held to the plan's sizes."""

import argparse
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
SIDE_CELLS = re.compile(r"^(BUF|TIE|HB)")


def count_cells(path):
    modules = 0
    cells = Counter()
    with open(path) as netlist:
        for line in netlist:
            if line.lstrip().startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
    if modules != 1:
        raise ValueError(f"{path}: expected one flat module, found {modules}")
    if not cells:
        raise ValueError(f"{path}: no cell instances found")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--planned", type=int, required=True, help="planned cells of the level")
    parser.add_argument("--ratio", type=float, default=1.5, help="largest multiple of the plan")
    parser.add_argument("--slvt-pct", type=float, default=25.0, help="largest SLVT share of the cells")
    args = parser.parse_args()

    try:
        cells = count_cells(args.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL size: {error}")
        return 1

    total = sum(cells.values())
    side = sum(count for name, count in cells.items() if SIDE_CELLS.match(name))
    logic = total - side
    slvt = sum(count for name, count in cells.items() if name.endswith("_ASAP7_75t_SL"))
    slvt_pct = 100.0 * slvt / total
    limit = args.ratio * args.planned

    print(f"cells {total}, of which buffers and ties {side}, counted {logic}")
    print(f"limit {limit:.0f} ({args.ratio} x {args.planned} planned)")
    print(f"slvt {slvt} ({slvt_pct:.1f}% of all cells, limit {args.slvt_pct}%)")
    failed = False
    if logic > limit:
        print(f"FAIL size: {logic} cells exceed {limit:.0f}")
        failed = True
    if slvt_pct > args.slvt_pct:
        print(f"FAIL size: SLVT share {slvt_pct:.1f}% exceeds {args.slvt_pct}%")
        failed = True
    if not failed:
        print("PASS size")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
