#!/usr/bin/env python3
"""Joins the flat timing sessions into one summary, a port table and a short report."""

import argparse
import fnmatch
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INSTANCES = ["u_quad0", "u_quad1", "u_quad2", "u_quad3"]
SETUP_SESSION = "func_slow"
HOLD_SESSION = "func_fast"

# The block implementation specification, Targets, and the plan's clock budget
INSERTION_LIMIT_PS = 650.0
SKEW_LIMIT_PS = 120.0
MEAN_OFFSET_BUDGET_PS = 30.0

GROUPS = [
    ("refill inputs", "input", ["ib_*"]),
    ("spine inputs", "input", ["rst_n", "wc_*", "scan_*"]),
    ("credit outputs", "output", ["ib_free*"]),
    ("spine outputs", "output", ["wc_*", "scan_*"]),
    ("dispatch outputs", "output", ["dsp_*"]),
    ("writeback inputs", "input", ["wb_*"]),
    ("branch inputs", "input", ["br_*"]),
]


class SummaryError(Exception):
    pass


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def group_of(port, direction):
    for name, group_direction, patterns in GROUPS:
        if direction == group_direction and any(fnmatch.fnmatchcase(port, p) for p in patterns):
            return name
    raise SummaryError(f"port {port} ({direction}) belongs to no budget group")


def read_budgets(path, partition):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)

    # The partition's sign-off configuration names the partition's design, whose top is the partition.
    if "design" not in config:
        raise SummaryError(f"{path} names no design")
    with open(ROOT / config["design"]) as handle:
        design = json.load(handle)
    if design.get("top") != partition:
        raise SummaryError(f"{path} holds the budgets of {design.get('top')}, not of the partition {partition}")

    entries = []
    for entry in config.get("timing", {}).get("port", []):
        modes = entry.get("modes")
        if modes is not None and "func" not in modes:
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        entries.append((names, entry))
    return entries


def budget_of(entries, port, direction):
    # The first entry that names the port and sets the key binds.
    key = "input_ns" if direction == "input" else "output_ns"
    for names, entry in entries:
        if key in entry and any(fnmatch.fnmatchcase(port, name) for name in names):
            return round(entry[key][1] * 1000.0, 1)
    raise SummaryError(f"no {key} budget for {port} in the sign-off configuration")


def read_session(build, name, top):
    path = build / name / "session.json"
    if not path.exists():
        raise SummaryError(f"session {name} wrote no {path}")
    with open(path) as handle:
        session = json.load(handle)
    if not session.get("complete"):
        raise SummaryError(f"session {name} did not finish")
    for key in ("setup", "hold", "clock", "ports"):
        if key not in session:
            raise SummaryError(f"session {name} has no {key}")

    # Every session leaves its worst paths, port slack and clock report beside its record.
    paths = build / name / "paths.rpt"
    clock = build / name / "clock.rpt"
    for report in (paths, clock):
        if not report.exists():
            raise SummaryError(f"session {name} wrote no {report}")
    text = paths.read_text()
    if not text.startswith(f"# {top} flat,"):
        raise SummaryError(f"{paths} is not a flat run of {top}: {text.splitlines()[0] if text else 'empty'}")
    for side in ("max", "min"):
        if f"Path Type: {side}" not in text:
            raise SummaryError(f"{paths} holds no {side} path")
    text = clock.read_text()
    for section in ("latency", "setup skew", "hold skew"):
        if section not in text:
            raise SummaryError(f"{clock} has no {section}")
    read_ports(Path(session["ports"]))
    return session


def number(text, where):
    if text == "":
        return None
    try:
        value = float(text)
    except ValueError:
        raise SummaryError(f"{where}: cannot read slack {text!r}") from None
    if math.isnan(value):
        raise SummaryError(f"{where}: slack is not a number")
    return value


def read_ports(path):
    ports = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["port", "direction"] + [f"{side}_{i}" for side in ("setup", "hold") for i in INSTANCES]
        if header != expected:
            raise SummaryError(f"{path}: unexpected header {header}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                raise SummaryError(f"{path}:{line_number}: {len(fields)} fields, not {len(expected)}")
            where = f"{path}:{line_number}"
            values = [number(field, where) for field in fields[2:]]
            ports[fields[0]] = {
                "direction": fields[1],
                "setup": dict(zip(INSTANCES, values[:4])),
                "hold": dict(zip(INSTANCES, values[4:])),
            }
    if not ports:
        raise SummaryError(f"{path}: no ports")
    return ports


def worst(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def show(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--sessions", required=True, nargs="+")
    parser.add_argument("--budgets", required=True, type=Path, help="the partition's sign-off configuration")
    parser.add_argument("--top", default="wiu", help="the top's module (default wiu)")
    parser.add_argument("--partition", default="wiu_quad", help="the partition's module (default wiu_quad)")
    args = parser.parse_args()

    for needed in (SETUP_SESSION, HOLD_SESSION):
        if needed not in args.sessions:
            raise SummaryError(f"session {needed} is needed for the port table")
    sessions = {name: read_session(args.build, name, args.top) for name in args.sessions}
    inputs = {json.dumps(session["inputs"], sort_keys=True) for session in sessions.values()}
    if len(inputs) != 1:
        raise SummaryError("the sessions did not all time the same netlists and parasitics")

    # Port table: setup at the slow corner, hold at the fast one, functional mode
    budgets = read_budgets(args.budgets, args.partition)
    setup_ports = read_ports(Path(sessions[SETUP_SESSION]["ports"]))
    hold_ports = read_ports(Path(sessions[HOLD_SESSION]["ports"]))
    if setup_ports.keys() != hold_ports.keys():
        raise SummaryError("the slow and fast sessions list different ports")
    ports = {}
    for port, entry in setup_ports.items():
        direction = entry["direction"]
        ports[port] = {
            "direction": direction,
            "bus": bus_of(port),
            "group": group_of(port, direction),
            "budget_ps": budget_of(budgets, port, direction),
            "setup": entry["setup"],
            "hold": hold_ports[port]["hold"],
        }

    buses = {}
    for port, entry in ports.items():
        bus = buses.setdefault(entry["bus"], {
            "direction": entry["direction"], "group": entry["group"], "budget_ps": entry["budget_ps"],
            "bits": 0, "setup": {}, "hold": {}})
        if bus["budget_ps"] != entry["budget_ps"] or bus["group"] != entry["group"]:
            raise SummaryError(f"bus {entry['bus']} mixes budgets or groups")
        bus["bits"] += 1
        for side in ("setup", "hold"):
            for instance in INSTANCES:
                bus[side][instance] = worst([bus[side].get(instance), entry[side][instance]])

    # Clock arrival against the spine, and the worst over sessions
    clock = {"insertion_ps": None, "skew_ps": None, "mean_offset_ps": None}
    offsets = {}
    for name, session in sessions.items():
        levels = session["clock"]["levels"]
        spine = levels["top"]["mean_ps"]
        offsets[name] = {i: round(levels[i]["mean_ps"] - spine, 2) for i in INSTANCES}
        largest = max(abs(value) for value in offsets[name].values())
        for key, value in (("insertion_ps", session["clock"]["insertion_ps"]),
                           ("skew_ps", session["clock"]["skew_ps"]), ("mean_offset_ps", largest)):
            clock[key] = value if clock[key] is None else max(clock[key], value)

    summary = {
        "inputs": sessions[SETUP_SESSION]["inputs"],
        "sessions": {name: {key: session[key] for key in (
            "setup", "hold", "clock", "empty_boxes", "unannotated_open_outputs",
            "unannotated_loaded_drivers", "seconds")} for name, session in sessions.items()},
        "clock": clock,
        "mean_offsets_ps": offsets,
        "limits": {"insertion_ps": INSERTION_LIMIT_PS, "skew_ps": SKEW_LIMIT_PS,
                   "mean_offset_ps": MEAN_OFFSET_BUDGET_PS},
        "port_sessions": {"setup": SETUP_SESSION, "hold": HOLD_SESSION},
        "buses": buses,
        "ports": ports,
    }
    with open(args.build / "summary.json", "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")

    with open(args.build / "ports.tsv", "w") as handle:
        handle.write("\t".join(["port", "direction", "group", "budget_ps"]
                               + [f"setup_{i}" for i in INSTANCES] + [f"hold_{i}" for i in INSTANCES]) + "\n")
        for port, entry in ports.items():
            handle.write("\t".join([port, entry["direction"], entry["group"], show(entry["budget_ps"])]
                                   + [show(entry["setup"][i]) for i in INSTANCES]
                                   + [show(entry["hold"][i]) for i in INSTANCES]) + "\n")

    lines = [f"Flat timing of {args.top} through {', '.join(INSTANCES)}", ""]
    for key, value in summary["inputs"].items():
        lines.append(f"{key:18} {value}")
    lines += ["", f"{'session':14} {'setup WNS':>10} {'TNS':>10} {'fails':>6} {'hold WNS':>10} {'TNS':>10} {'fails':>6}"]
    for name, session in sessions.items():
        setup, hold = session["setup"], session["hold"]
        lines.append(f"{name:14} {show(setup['wns_ps']):>10} {show(setup['tns_ps']):>10} {setup['violations']:>6}"
                     f" {show(hold['wns_ps']):>10} {show(hold['tns_ps']):>10} {hold['violations']:>6}")
    for name, session in sessions.items():
        if session["unannotated_loaded_drivers"]:
            lines.append(f"{name}: {len(session['unannotated_loaded_drivers'])} loaded drivers have no parasitics")
    levels = sessions[SETUP_SESSION]["clock"]["levels"]
    lines += ["", f"Clock clk at the registers, {SETUP_SESSION} (ps, middle of early and late arrival)",
              f"{'level':8} {'registers':>9} {'mean':>8} {'earliest':>9} {'latest':>8} {'offset':>7}"]
    for level, entry in levels.items():
        offset = 0.0 if level == "top" else offsets[SETUP_SESSION][level]
        lines.append(f"{level:8} {entry['registers']:>9} {show(entry['mean_ps']):>8} {show(entry['earliest_ps']):>9}"
                     f" {show(entry['latest_ps']):>8} {show(offset):>7}")
    lines += ["", "Worst over all sessions:",
              f"  insertion (latest late arrival) {show(clock['insertion_ps'])} ps, limit {INSERTION_LIMIT_PS:.0f} ps",
              f"  skew (spread of register arrivals) {show(clock['skew_ps'])} ps, limit {SKEW_LIMIT_PS:.0f} ps",
              f"  partition mean against the spine's {show(clock['mean_offset_ps'])} ps, budget {MEAN_OFFSET_BUDGET_PS:.0f} ps",
              "", f"Worst slack through the partition ports (setup {SETUP_SESSION}, hold {HOLD_SESSION}, ps)",
              f"{'group':17} {'budget':>6} " + " ".join(f"{i:>8}" for i in INSTANCES) + f" {'hold':>8}"]
    for name, _, _ in GROUPS:
        members = [entry for entry in ports.values() if entry["group"] == name]
        if not members:
            continue
        budget = "/".join(sorted({show(entry["budget_ps"], 0) for entry in members}))
        setup = [worst([entry["setup"][i] for entry in members]) for i in INSTANCES]
        hold = worst([entry["hold"][i] for entry in members for i in INSTANCES])
        lines.append(f"{name:17} {budget:>6} " + " ".join(f"{show(value):>8}" for value in setup) + f" {show(hold):>8}")
    report = "\n".join(lines) + "\n"
    with open(args.build / "report.txt", "w") as handle:
        handle.write(report)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SummaryError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"flat_summary: {error}", file=sys.stderr)
        sys.exit(1)
