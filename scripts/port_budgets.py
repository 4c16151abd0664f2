#!/usr/bin/env python3
"""Writes the partition's port budget table from its SDC and its sign-off configuration, which must agree."""

import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib
from pathlib import Path

from flat_summary import GROUPS

MODES = ["func", "shift"]
TOLERANCE_PS = 0.05

# Stand-ins for the timer's commands, so that tclsh runs the SDC as the flow
# reads it. A command that the SDC uses and this list lacks stops the run.
SDC_STUBS = r"""
proc create_clock {args} {
  set ::period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
  puts "clock\t$::period\t[lindex $args end 1]"
}
foreach command {set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis
                 set_driving_cell set_load} {
  proc $command {args} {}
}
proc get_clocks {args} { return [list clocks $args] }
proc all_clocks {args} { return [list clocks *] }
proc get_lib_cells {args} { return [list lib_cells $args] }
proc get_ports {patterns} { return [list ports $patterns] }
proc all_inputs {args} { return [list inputs [expr {"-no_clocks" in $args}]] }
proc all_outputs {args} { return [list outputs 0] }
proc at_mean_arrival {clock} { return [list -clock $clock] }
rename source tcl_source
proc source {file} {
  if {$file eq "/opt/signoff/sdc.tcl"} {
    return
  }
  uplevel 1 [list tcl_source $file]
}
proc port_delay {direction arguments} {
  set side ""
  set value ""
  set object ""
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -max { set side max }
      -min { set side min }
      -clock - -reference_pin { incr i }
      -add_delay { error "port_budgets: -add_delay is not read" }
      default {
        if {$value eq ""} {
          set value $word
        } else {
          set object $word
        }
      }
    }
  }
  if {$side eq "" || $object eq ""} {
    error "port_budgets: cannot read the delay '$arguments'"
  }
  puts "delay\t$direction\t$side\t$value\t[lindex $object 0]\t[lindex $object 1]"
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }
"""


class BudgetError(Exception):
    pass


def read_ports(path, module):
    text = Path(path).read_text()
    match = re.search(rf"\bmodule\s+{module}\b.*?\)\s*\((.*?)\);", text, re.S)
    if not match:
        raise BudgetError(f"{path}: no port list of module {module}")
    ports = {}
    for line in match.group(1).splitlines():
        line = re.sub(r"//.*|/\*.*?\*/", "", line).strip()
        if not line:
            continue
        declared = re.fullmatch(r"(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+),?", line)
        if not declared:
            raise BudgetError(f"{path}: cannot read the port line '{line}'")
        direction, msb, name = declared.groups()
        ports[name] = {"direction": direction, "bits": int(msb) + 1 if msb else 1}
    if not ports:
        raise BudgetError(f"{path}: module {module} has no ports")
    return ports


def sdc_budgets(path, mode, ports):
    # tclsh reading stdin goes on after an error, so the SDC runs under catch.
    script = SDC_STUBS + (f"set ::WIU_MODE {mode}\n"
                          f"if {{[catch {{tcl_source {{{Path(path).resolve()}}}}} message]}} {{\n"
                          "  puts stderr $message\n  exit 1\n}\n")
    try:
        run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise BudgetError(f"tclsh could not read {path}: {error}") from None
    if run.returncode != 0:
        raise BudgetError(f"{path} in mode {mode}: {run.stderr.strip() or run.stdout.strip()}")
    period = None
    clock_ports = set()
    budgets = {}
    for line in run.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 3:
            period = float(fields[1])
            clock_ports.update(fields[2].split())
            continue
        if fields[0] != "delay" or len(fields) != 6:
            raise BudgetError(f"{path} in mode {mode}: unexpected output '{line}'")
        _, direction, side, value, kind, selector = fields
        if kind == "ports":
            chosen = [name for name in ports if any(fnmatch.fnmatchcase(name, p) for p in selector.split())]
        elif kind == "inputs":
            chosen = [name for name, port in ports.items() if port["direction"] == "input"
                      and not (selector == "1" and name in clock_ports)]
        elif kind == "outputs":
            chosen = [name for name, port in ports.items() if port["direction"] == "output"]
        else:
            raise BudgetError(f"{path} in mode {mode}: a {direction} delay on {kind}, not on ports")
        if not chosen:
            raise BudgetError(f"{path} in mode {mode}: {selector} matches no port")
        for name in chosen:
            if ports[name]["direction"] != direction:
                raise BudgetError(f"{path} in mode {mode}: {direction} delay on the {ports[name]['direction']} {name}")
            entry = budgets.setdefault(name, {})
            if side in entry:
                raise BudgetError(f"{path} in mode {mode}: {name} gets a second -{side} delay")
            entry[side] = float(value)
    if period is None:
        raise BudgetError(f"{path} in mode {mode}: no clock period")
    return period, clock_ports, budgets


def toml_budgets(path, mode, period, ports):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    entries = [entry for entry in config.get("timing", {}).get("port", [])
               if entry.get("modes") is None or mode in entry["modes"]]
    budgets = {}
    for name, port in ports.items():
        prefix = "input" if port["direction"] == "input" else "output"
        # The first entry that names the port and sets a delay binds.
        for entry in entries:
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in names):
                continue
            if f"{prefix}_ns" in entry:
                low, high = (value * 1000.0 for value in entry[f"{prefix}_ns"])
            elif f"{prefix}_pct" in entry:
                low, high = (value / 100.0 * period for value in entry[f"{prefix}_pct"])
            else:
                continue
            budgets[name] = {"min": low, "max": high}
            break
    return budgets


def compare(mode, ports, clock_ports, sdc, toml):
    faults = []
    for name in ports:
        if name in clock_ports:
            continue
        for side in ("max", "min"):
            from_sdc = sdc.get(name, {}).get(side)
            from_toml = toml.get(name, {}).get(side)
            if from_sdc is None or from_toml is None:
                missing = "the SDC" if from_sdc is None else "the sign-off configuration"
                faults.append(f"{mode}: {name} has no -{side} budget in {missing}")
            elif abs(from_sdc - from_toml) > TOLERANCE_PS:
                faults.append(f"{mode}: {name} -{side} is {from_sdc:g} ps in the SDC"
                              f" and {from_toml:g} ps in the sign-off configuration")
    return faults


def group_of(name, direction):
    for group, group_direction, patterns in GROUPS:
        if direction == group_direction and any(fnmatch.fnmatchcase(name, p) for p in patterns):
            return group
    raise BudgetError(f"port {name} ({direction}) belongs to no budget group")


def show(value):
    return f"{value:,.0f}" if abs(value - round(value)) < TOLERANCE_PS else f"{value:,.1f}"


def table(ports, budgets, periods, clock_ports, sources, target="budget-table"):
    rows = {}
    for name, port in ports.items():
        if name in clock_ports:
            continue
        direction = port["direction"]
        key = (group_of(name, direction), direction) + tuple(
            (budgets[mode][name]["min"], budgets[mode][name]["max"]) for mode in MODES)
        row = rows.setdefault(key, {"names": [], "bits": 0})
        row["names"].append(name)
        row["bits"] += port["bits"]
    order = [group for group, _, _ in GROUPS]
    lines = [
        f".. Generated by scripts/port_budgets.py from {' and '.join(sources)} (make {target}).",
        "   Edit the constraints and the sign-off configuration, then rerun it, not this file.",
        "",
        ".. list-table:: Partition port budgets from the mean clock arrival (ps)",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - Ports",
        "     - Dir",
        "     - Bits",
        "     - Budget",
        "     - Minimum",
        "     - Shift",
    ]
    for key in sorted(rows, key=lambda key: (order.index(key[0]), -key[2][1])):
        group, direction, func, shift = key
        row = rows[key]
        lines += [
            f"   * - {group}",
            f"     - {', '.join(f'``{name}``' for name in sorted(row['names']))}",
            f"     - {'in' if direction == 'input' else 'out'}",
            f"     - {row['bits']:,}",
            f"     - {show(func[1])}",
            f"     - {show(func[0])}",
            f"     - {show(shift[1])}",
        ]
    shift_minimums = {key[3][0] for key in rows}
    if len(shift_minimums) != 1:
        raise BudgetError("the shift-mode minimum differs between ports, which the table cannot show")
    lines += [
        "",
        f"Budget and minimum hold in the functional mode, with its {show(periods['func'])} ps period. In shift",
        f"({show(periods['shift'])} ps) every port has the Shift column's budget and a minimum of"
        f" {show(shift_minimums.pop())} ps.",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--rtl", required=True, type=Path)
    parser.add_argument("--module", default="wiu_quad")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--target", default="budget-table", help="the make target that writes --out")
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    ports = read_ports(args.rtl, args.module)
    budgets, periods, faults = {}, {}, []
    clock_ports = set()
    for mode in MODES:
        period, clocks, from_sdc = sdc_budgets(args.sdc, mode, ports)
        clock_ports |= clocks
        from_toml = toml_budgets(args.config, mode, period, ports)
        faults += compare(mode, ports, clock_ports, from_sdc, from_toml)
        budgets[mode], periods[mode] = from_sdc, period
    if faults:
        raise BudgetError("the SDC and the sign-off configuration disagree:\n  " + "\n  ".join(faults))

    text = table(ports, budgets, periods, clock_ports, [args.sdc.as_posix(), args.config.as_posix()], args.target)
    if args.check:
        if not args.out.exists() or args.out.read_text() != text:
            raise BudgetError(f"{args.out} is not what the constraints give: run make {args.target}")
        print(f"port_budgets: {len(ports) - len(clock_ports)} ports agree, {args.out} is current")
        return 0
    args.out.write_text(text)
    print(f"port_budgets: {len(ports) - len(clock_ports)} ports agree, wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BudgetError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"port_budgets: {error}", file=sys.stderr)
        sys.exit(1)
