#!/usr/bin/env python3
"""Splits the flat slack of every partition port into the partition's side and the top's side."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from flat_summary import GROUPS, INSTANCES, SummaryError, budget_of, bus_of, group_of, read_budgets, worst

CORNERS = {"slow": "setup", "fast": "hold"}


def read_partition(build):
    ports = {}
    for corner, side in CORNERS.items():
        path = build / corner / "ports.tsv"
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["port", "direction", "slack_ps"]:
                raise SummaryError(f"{path}: unexpected header {header}")
            for line_number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    raise SummaryError(f"{path}:{line_number}: {len(fields)} fields, not 3")
                name, direction, slack = fields
                entry = ports.setdefault(name, {"direction": direction})
                if entry["direction"] != direction:
                    raise SummaryError(f"{path}:{line_number}: {name} changes direction")
                entry[side] = float(slack) if slack else None
    missing = [name for name, entry in ports.items() if set(CORNERS.values()) - entry.keys()]
    if not ports or missing:
        raise SummaryError(f"{build}: ports missing at one corner: {missing[:5]}")
    return ports


def read_flat_summary(path):
    with open(path) as handle:
        buses = json.load(handle)["buses"]
    return {name: {"setup": entry["setup"], "hold": min(v for v in entry["hold"].values() if v is not None)
                   if any(v is not None for v in entry["hold"].values()) else None}
            for name, entry in buses.items()}


def read_flat_table(path):
    """Reads the per-bus slack of a record table that scripts/budget_table.py wrote."""
    cells = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^   ([* ]) - (.*)$", line)
        if match:
            if match.group(1) == "*":
                cells.append([])
            if not cells:
                raise SummaryError(f"{path}: cell before the first row")
            cells[-1].append(match.group(2).strip())
    header = ["Ports", "Dir", "Bits", "Budget"] + INSTANCES + ["Hold"]
    if not cells or cells[0] != header:
        raise SummaryError(f"{path}: unexpected table header {cells[:1]}")
    buses = {}
    for row in cells[1:]:
        if len(row) != len(header) or not re.fullmatch(r"``\w+``", row[0]):
            raise SummaryError(f"{path}: cannot read row {row}")
        values = [float(value) if value else None for value in row[4:]]
        buses[row[0].strip("`")] = {"setup": dict(zip(INSTANCES, values[:4])), "hold": values[4]}
    return buses


def subtract(flat, partition):
    return None if flat is None or partition is None else round(flat - partition, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--budgets", required=True, type=Path)
    parser.add_argument("--partition", default="wiu_quad", help="the partition module that the budgets are for")
    parser.add_argument("--flat", type=Path, help="summary.json of a flat run")
    parser.add_argument("--flat-run", default="flat run")
    parser.add_argument("--flat-table", type=Path, help="a record table of an earlier flat run")
    parser.add_argument("--flat-table-run", default="earlier flat run")
    args = parser.parse_args()

    budgets = read_budgets(args.budgets, args.partition)
    ports = read_partition(args.build)
    runs = []
    if args.flat:
        runs.append((args.flat_run, read_flat_summary(args.flat)))
    if args.flat_table:
        runs.append((args.flat_table_run, read_flat_table(args.flat_table)))

    # Partition slack by bus, against the budget of the sign-off configuration
    buses = {}
    for name, entry in ports.items():
        direction = entry["direction"]
        bus = buses.setdefault(bus_of(name), {
            "direction": direction, "group": group_of(name, direction),
            "budget_ps": budget_of(budgets, name, direction), "bits": 0, "setup": None, "hold": None})
        if bus["budget_ps"] != budget_of(budgets, name, direction):
            raise SummaryError(f"bus {bus_of(name)} mixes budgets")
        bus["bits"] += 1
        for side in CORNERS.values():
            bus[side] = worst([bus[side], entry[side]])

    # Top side: flat slack less partition slack, for each instance
    for run, flat in runs:
        unknown = set(buses) ^ set(flat)
        if unknown:
            raise SummaryError(f"{run} and the partition list different ports: {sorted(unknown)[:5]}")
        for name, bus in buses.items():
            setup = flat[name]["setup"]
            bus.setdefault("runs", {})[run] = {
                "flat_setup": setup,
                "top_setup": {i: subtract(setup[i], bus["setup"]) for i in INSTANCES},
                "flat_hold": flat[name]["hold"],
                "top_hold": subtract(flat[name]["hold"], bus["hold"]),
            }

    summary = {"buses": buses, "runs": [run for run, _ in runs]}
    with open(args.build / "summary.json", "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")

    def show(value):
        return "-" if value is None else f"{value:.1f}"

    lines = ["Partition side (p) of each port against its budget, slow corner setup and fast corner hold (ps).",
             "Top side (t) is the flat slack less the partition's, least over the four instances.", ""]
    head = f"{'group / bus':22} {'budget':>6} {'p setup':>8} {'p hold':>7}"
    for run, _ in runs:
        head += f" | {run:>11}: {'flat':>6} {'t setup':>8} {'t hold':>7}"
    lines.append(head)
    for group, _, _ in GROUPS:
        members = sorted((name, bus) for name, bus in buses.items() if bus["group"] == group)
        if not members:
            continue
        rows = [(group, [bus for _, bus in members])] + [(f"  {name}", [bus]) for name, bus in members]
        for label, chosen in rows:
            budget = "/".join(sorted({f"{bus['budget_ps']:.0f}" for bus in chosen}))
            line = (f"{label:22} {budget:>6} {show(worst([b['setup'] for b in chosen])):>8}"
                    f" {show(worst([b['hold'] for b in chosen])):>7}")
            for run, _ in runs:
                flat = worst([b["runs"][run]["flat_setup"][i] for b in chosen for i in INSTANCES])
                top = worst([b["runs"][run]["top_setup"][i] for b in chosen for i in INSTANCES])
                hold = worst([b["runs"][run]["top_hold"] for b in chosen])
                line += f" | {'':>11}  {show(flat):>6} {show(top):>8} {show(hold):>7}"
            lines.append(line)
    report = "\n".join(lines) + "\n"
    (args.build / "report.txt").write_text(report)
    print(report, end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SummaryError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"port_slack: {error}", file=sys.stderr)
        sys.exit(1)
