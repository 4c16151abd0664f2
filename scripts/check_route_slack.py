#!/usr/bin/env python3
"""Routed slack gate: each level's routed report must show setup and hold slack of at least zero.

The report is the one that the routing stage writes (lines 'wns X', 'tns X' and 'hold_wns X', in ps,
from the flow mode at the slow and fast corners on extracted wires). A missing report, a missing or
unparsed figure, or a negative slack fails the check.
"""

import argparse
import re
import sys

FIGURE = re.compile(r"^(wns|tns|hold_wns)\s+(\S+)\s*$")
REQUIRED = ("wns", "tns", "hold_wns")


def read_figures(path):
    figures = {}
    with open(path) as report:
        for line in report:
            match = FIGURE.match(line)
            if not match:
                continue
            name, text = match.groups()
            try:
                figures[name] = float(text)
            except ValueError:
                raise ValueError(f"{path}: '{line.strip()}' holds no number")
    missing = [name for name in REQUIRED if name not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} line")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="routed timing reports (route.rpt)")
    parser.add_argument("--margin", type=float, default=0.0, help="least slack in ps")
    args = parser.parse_args()

    failed = False
    for path in args.reports:
        try:
            figures = read_figures(path)
        except (OSError, ValueError) as error:
            print(f"route-slack: FAIL {error}")
            failed = True
            continue
        verdict = "PASS"
        if figures["wns"] < args.margin or figures["hold_wns"] < args.margin:
            verdict = "FAIL"
            failed = True
        print(f"route-slack: {verdict} {path}: setup {figures['wns']:+.1f} ps, "
              f"TNS {figures['tns']:.1f} ps, hold {figures['hold_wns']:+.1f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
