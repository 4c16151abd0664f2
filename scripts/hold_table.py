#!/usr/bin/env python3
"""Hold endpoints by register group and cause, and the port registers' clock spread, from hold_classes.tcl."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = {
    "quad": [
        (r"^u_slice\d\.g_bank\[\d+\]\.u_ram\.u_macro/", "register-file macros"),
        (r"^u_list\.g_ram\[\d+\]\.u_ram\.u_macro/", "list macros"),
        (r"^u_slice\d\.g_port", "slice port registers"),
        (r"^u_slice\d\.g_queue", "slice queues"),
        (r"^u_slice\d\.g_collector", "slice collectors"),
        (r"^u_slice\d\.g_wb", "slice writeback"),
        (r"^u_slice\d\.", "slice control"),
        (r"^u_staging\.", "staging"),
        (r"^u_list\.", "list engine"),
        (r"^u_write\.", "writeback queue"),
        (r"^u_scoreboard\.", "scoreboard"),
        (r"^u_collect\.", "collector"),
        (r"^u_issue\.", "issue"),
        (r"^u_events\.", "events"),
        (r"^[^/]+$", "partition outputs"),
    ],
    "top": [
        (r"^u_quad\d/", "partition inputs"),
        (r"^u_spine\.g_section\[\d+\]\..*u_macro/", "section memories"),
        (r"^u_spine\.g_section\[\d+\]\.u_section\.", "spine sections"),
        (r"^u_spine\.u_shared\.u_barrier\.", "barrier"),
        (r"^u_spine\.u_shared\.u_cfg_port\.", "configuration port"),
        (r"^u_spine\.u_shared\..*u_macro/", "shared memory"),
        (r"^u_spine\.u_shared\.u_control\.", "control"),
        (r"^u_spine\.", "spine, other"),
        (r"^[^/]+$", "unit outputs"),
    ],
}

CAUSES = [
    "input minimum budget",
    "output minimum budget",
    "partition pin",
    "scan input port",
    "scan shift, other leaf",
    "scan shift, same leaf",
    "macro pin",
    "clock-gate enable",
    "clock-gate branch",
    "skew",
    "short path",
]


def group_of(level, endpoint):
    for pattern, name in GROUPS[level]:
        if re.search(pattern, endpoint):
            return name
    return "other"


def cause_of(row, margin):
    slack = float(row["slack"])
    skew = float(row["skew"])
    start, end = row["start_kind"], row["end_kind"]
    if end == "si":
        if start == "input":
            return "scan input port"
        same = row["launch_leaf"] == row["capture_leaf"]
        return "scan shift, same leaf" if same else "scan shift, other leaf"
    if start == "input":
        return "input minimum budget"
    if end == "output":
        return "output minimum budget"
    if end == "macro" or start == "macro":
        partition = re.match(r"^u_quad\d/", row["endpoint"]) or re.match(r"^u_quad\d$", row["startpoint"])
        return "partition pin" if partition else "macro pin"
    if end == "gate":
        return "clock-gate enable"
    if skew > 0 and slack + skew >= margin:
        return "clock-gate branch" if row["launch_gate"] != row["capture_gate"] else "skew"
    return "short path"


def read_tsv(path):
    if not path.is_file():
        sys.exit(f"hold_table: missing {path}; run hold_classes.tcl first")
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--late", type=int, default=5, help="latest port registers to list")
    args = parser.parse_args()

    summary = {row[0]: row[1] for row in csv.reader((args.dir / "summary.tsv").open(), delimiter="\t")} \
        if (args.dir / "summary.tsv").is_file() else sys.exit(f"hold_table: missing {args.dir / 'summary.tsv'}")
    level = summary["level"]
    margin = float(summary["margin"])
    mean = float(summary["mean_arrival"])
    period = float(summary["period"])
    endpoints = read_tsv(args.dir / "endpoints.tsv")
    registers = read_tsv(args.dir / "registers.tsv")

    counts = defaultdict(lambda: defaultdict(int))
    by_cause = defaultdict(list)
    for row in endpoints:
        group = group_of(level, row["endpoint"])
        cause = cause_of(row, margin)
        counts[group][cause] += 1
        by_cause[cause].append(row)

    print(f"{level}, {summary['stage']} database, {summary['corner']} corner, "
          f"{summary['hold_cells_removed']} hold cells removed, mean register arrival {mean:.1f} ps")
    print(f"{len(endpoints)} endpoints under the {margin:g} ps margin, worst {summary['worst_hold']} ps\n")

    causes = [cause for cause in CAUSES if by_cause[cause]]
    groups = sorted(counts, key=lambda name: -sum(counts[name].values()))
    rows = [[group] + [counts[group][cause] or "" for cause in causes] + [sum(counts[group].values())]
            for group in groups]
    rows.append(["all"] + [len(by_cause[cause]) for cause in causes] + [len(endpoints)])
    print(table(["group"] + causes + ["all"], rows))
    print()

    rows = []
    for cause in causes:
        members = by_cause[cause]
        worst = min(float(row["slack"]) for row in members)
        skew = sum(float(row["skew"]) for row in members) / len(members)
        late = sum(float(row["capture"]) - mean for row in members) / len(members)
        short = sum(max(0.0, margin - float(row["slack"])) for row in members)
        rows.append([cause, len(members), f"{worst:.1f}", f"{skew:+.1f}", f"{late:+.1f}", f"{short:.0f}"])
    print(table(["cause", "endpoints", "worst ps", "skew ps", "capture vs mean ps", "hold short ps"], rows))
    print()

    flops = [row for row in registers if re.match(r"(SDF|DFF)", row["master"])]
    ports = [row for row in flops if row["port"] == "1"]
    others = [row for row in flops if row["port"] != "1"]
    limit = 0.05 * period
    for name, members in (("port registers", ports), ("other registers", others)):
        if not members:
            continue
        offsets = sorted(float(row["offset"]) for row in members)
        over = sum(1 for value in offsets if abs(value) > limit)
        print(f"{name}: {len(members)}, arrival against the mean {offsets[0]:+.1f} / "
              f"{sum(offsets) / len(offsets):+.1f} / {offsets[-1]:+.1f} ps (min / mean / max), "
              f"{over} beyond {limit:.1f} ps")
    late = sorted(ports, key=lambda row: -abs(float(row["offset"])))[:args.late]
    if late:
        print()
        rows = [[row["register"], row["offset"], row["leaf"], row["leaf_fanout"], row["depth"], row["gate"],
                 f"{abs(float(row['x']) - float(row['leaf_x'])) + abs(float(row['y']) - float(row['leaf_y'])):.1f}"]
                for row in late]
        print(table(["port register", "offset ps", "leaf", "fanout", "depth", "clock gate", "to leaf um"], rows))


if __name__ == "__main__":
    main()
