#!/usr/bin/env python3
"""Holds the routed levels and the flat timing run to the targets that the sign-off command does not measure.

Exits 1 on any failed target and on any input that is missing or cannot be read.
"""

import argparse
import json
import re
import sys
from pathlib import Path

# The block implementation specification, Targets and Floorplan. Release 1.2's
# starting utilization and chain counts are the options' defaults.
SLVT_LIMIT_PCT = 25.0
START_UTILIZATION_PCT = 62.0
CHANNEL_LIMIT_UM = 12.0
PARTITION_CHAINS = 16
TOP_CHAINS = 8
INSERTION_LIMIT_PS = 650.0
SKEW_LIMIT_PS = 120.0
INSTANCES = ["u_quad0", "u_quad1", "u_quad2", "u_quad3"]

# The outline is rounded up to the placement grid, which moves the starting
# utilization by up to about 1.4 points on a partition of 190 to 200 um.
UTILIZATION_TOLERANCE_PCT = 1.5

FLOORPLAN_LINE = re.compile(r"^floorplan: cells (\d+) um2, macros (\d+) um2, core ([\d.]+) um square$", re.M)

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1

    def note(self, name, detail):
        print(f"INFO {name}: {detail}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None


# Netlists

def clean_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise InputError(f"unbalanced concatenation {text[:60]}")
        return [clean_name(part) for part in re.split(r",\s*", text[1:-1].strip())]
    return [clean_name(text)] if text else []


def read_netlist(path):
    """Module name, port directions by bit and instances (name, master, {pin: [nets, msb first]})."""
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not header:
        raise InputError(f"{path}: no module")
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise InputError(f"{path}: expected exactly one module")
    directions = {}
    instances = []
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    body = text[text.index(";", header.end()) + 1:]
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "supply0", "supply1", "endmodule")):
            continue
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            if high is None:
                directions[clean_name(name)] = kind
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    directions[f"{clean_name(name)}[{bit}]"] = kind
            continue
        instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise InputError(f"{path}: cannot read the statement {statement[:80]!r}")
        master, name, connections = instance.groups()
        pins = {pin: split_connection(net) for pin, net in pin_pattern.findall(connections)}
        if connections.strip() and not pins:
            raise InputError(f"{path}: no pins read on {name}")
        instances.append((clean_name(name), master, pins))
    if not instances:
        raise InputError(f"{path}: no instances")
    return header.group(1), directions, instances


def slvt_share(instances):
    total = slvt = 0
    for _, master, _ in instances:
        tag = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not tag or PHYSICAL_ONLY.match(master):
            continue
        total += 1
        slvt += tag.group(1) == "SL"
    if total == 0:
        raise InputError("no standard cells in the netlist")
    return 100.0 * slvt / total, slvt, total


def trace_chains(directions, instances, box_master=None, box_directions=None):
    """Follows every scan_out bit back to a scan_in bit: {scan_out bit: (scan_in bit, own flops, boxes passed)}."""
    drivers = {}
    by_name = {}
    for name, master, pins in instances:
        by_name[name] = (master, pins)
        for pin, nets in pins.items():
            if master == box_master:
                bus = f"{pin}[0]" in box_directions
                for position, net in enumerate(nets):
                    bit = f"{pin}[{len(nets) - 1 - position}]" if bus else pin
                    if box_directions.get(bit) == "output":
                        drivers[net] = (name, bit)
            elif pin in CELL_OUTPUTS:
                for net in nets:
                    drivers[net] = (name, pin)

    def box_input(name, bit):
        _, pins = by_name[name]
        base, index = re.match(r"(\w+)\[(\d+)\]$", bit).groups()
        nets = pins.get(base)
        if not nets:
            raise InputError(f"{name} has no {base} connection")
        return nets[len(nets) - 1 - int(index)]

    chains = {}
    outputs = sorted((port for port, kind in directions.items() if kind == "output" and port.startswith("scan_out")),
                     key=lambda port: int(re.search(r"\d+", port).group()))
    for port in outputs:
        net = port
        flops = 0
        boxes = []
        for _ in range(1000000):
            if directions.get(net) == "input":
                if not net.startswith("scan_in"):
                    raise InputError(f"chain at {port} ends at the input {net}")
                break
            if net not in drivers:
                raise InputError(f"chain at {port} stops at the undriven net {net}")
            name, pin = drivers[net]
            master, pins = by_name[name]
            if master == box_master:
                boxes.append(name)
                net = box_input(name, pin.replace("scan_out", "scan_in"))
            elif re.match(r"(BUF|HB|INV)", master):
                net = pins["A"][0]
            elif master.startswith("SDF"):
                flops += 1
                net = pins["SI"][0]
            else:
                raise InputError(f"chain at {port} passes {name} ({master}), which is no buffer or scan flop")
        else:
            raise InputError(f"chain at {port} does not end")
        chains[port] = (net, flops, boxes)
    if not chains:
        raise InputError("no scan_out port")
    return chains


# Layouts

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", match.group(2))
            if size and kind:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    if not sizes:
        raise InputError("no macro sizes in the LEF files")
    return sizes


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    rows = [(int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale)
            for x, y, count, step in re.findall(
                r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text, re.M)]
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise InputError(f"{path}: no COMPONENTS")
    components = {}
    for name, master, rest in re.findall(r"-\s+(\S+)\s+(\S+)([^;]*);", text[start:end]):
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        components[name] = (master, place and (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)))
    if not components:
        raise InputError(f"{path}: no components")
    return {"die": [int(value) / scale for value in die.groups()], "rows": rows, "components": components}


def utilization(design, sizes):
    """Starting utilization, cell and macro area, core area and the core's width and height."""
    if not design["rows"]:
        raise InputError("no rows in the DEF")
    row_height = None
    cells = macros = 0.0
    for master, _ in design["components"].values():
        if master not in sizes:
            raise InputError(f"no LEF size for {master}")
        width, height, kind = sizes[master]
        if kind.startswith("BLOCK"):
            macros += width * height
        elif kind == "CORE" and not PHYSICAL_ONLY.match(master):
            cells += width * height
            row_height = height if row_height is None else min(row_height, height)
    if row_height is None:
        raise InputError("no standard cells in the DEF")
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + row_height
    core = (x1 - x0) * (y1 - y0)
    return 100.0 * (cells + macros) / core, cells, macros, core, (x1 - x0, y1 - y0)


def planned_core(path):
    """The core side that the partition's floorplan stage measured and printed."""
    found = FLOORPLAN_LINE.findall(read_text(path))
    if not found:
        raise InputError(f"{path}: no 'floorplan: cells ... core ... um square' line")
    return float(found[-1][2])


def channels(top, partition_height):
    boxes = []
    for instance in INSTANCES:
        if instance not in top["components"] or not top["components"][instance][1]:
            raise InputError(f"{instance} is not placed in the top's DEF")
        _, (x, y, orient) = top["components"][instance]
        if orient not in ("N", "S", "FN", "FS"):
            raise InputError(f"{instance} is turned ({orient}), which the channel check does not handle")
        boxes.append((y, y + partition_height, instance))
    boxes.sort()
    return [(upper[0] - lower[1], lower[2], upper[2]) for lower, upper in zip(boxes, boxes[1:])]


# Flat timing

def read_summary(path):
    try:
        with open(path) as handle:
            summary = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}") from None
    for key in ("sessions", "clock"):
        if key not in summary:
            raise InputError(f"{path}: no {key}")
    return summary


def session(summary, name):
    if name not in summary["sessions"]:
        raise InputError(f"the flat run has no session {name}")
    return summary["sessions"][name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="flat timing summary.json")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True, help="the partition's routed DEF")
    parser.add_argument("--partition-floorplan", required=True, help="the partition's floorplan DEF")
    parser.add_argument("--partition-lef", required=True, help="the partition abstract that the top was placed with")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--top", default="wiu", help="the top's module (default wiu)")
    parser.add_argument("--partition", default="wiu_quad", help="the partition's module (default wiu_quad)")
    parser.add_argument("--partition-cell", help="the partition's cell in its abstract (default its module)")
    parser.add_argument("--partition-chains", type=int, default=PARTITION_CHAINS,
                        help=f"planned scan chains of the partition (default {PARTITION_CHAINS})")
    parser.add_argument("--top-chains", type=int, default=TOP_CHAINS,
                        help=f"planned chains of the top's own flops (default {TOP_CHAINS})")
    parser.add_argument("--utilization-pct", type=float, default=START_UTILIZATION_PCT,
                        help=f"the partition's starting utilization target (default {START_UTILIZATION_PCT:.0f})")
    parser.add_argument("--utilization-tolerance-pct", type=float, default=UTILIZATION_TOLERANCE_PCT,
                        help=f"points either side of that target (default {UTILIZATION_TOLERANCE_PCT})")
    parser.add_argument("--floorplan-log",
                        help="the partition floorplan stage's log, whose measured core is the planned outline")
    args = parser.parse_args()
    top, partition = args.top, args.partition
    partition_cell = args.partition_cell or partition
    report = Report()

    # Threshold voltage mix
    top_name, top_directions, top_instances = read_netlist(args.top_netlist)
    partition_name, partition_directions, partition_instances = read_netlist(args.partition_netlist)
    if (top_name, partition_name) != (top, partition):
        raise InputError(f"netlists of {top_name} and {partition_name}, not {top} and {partition}")
    for level, instances in ((partition, partition_instances), (top, top_instances)):
        share, slvt, total = slvt_share(instances)
        report.check(f"slvt/{level}", share <= SLVT_LIMIT_PCT,
                     f"{share:.1f}% ({slvt} of {total} cells), at most {SLVT_LIMIT_PCT:.0f}%")

    # Partition utilization
    sizes = read_lef_sizes(args.lef)
    start, cells, macros, core, _ = utilization(read_def(args.partition_floorplan), sizes)
    report.check(f"utilization/{partition}", abs(start - args.utilization_pct) <= args.utilization_tolerance_pct,
                 f"{start:.1f}% at the floorplan ({cells:.0f} um2 cells, {macros:.0f} um2 macros, {core:.0f} um2 core),"
                 f" starting target {args.utilization_pct:.0f}% within {args.utilization_tolerance_pct} points")
    routed_layout = read_def(args.partition_def)
    routed, cells, _, _, routed_core = utilization(routed_layout, sizes)
    report.note(f"utilization/{partition}/routed", f"{routed:.1f}% ({cells:.0f} um2 cells)")

    # Channels between the partitions
    abstract = read_lef_sizes([args.partition_lef])
    if partition_cell not in abstract:
        raise InputError(f"{args.partition_lef} has no {partition_cell}")
    width, height, _ = abstract[partition_cell]
    die = routed_layout["die"]
    outline = (die[2] - die[0], die[3] - die[1])
    report.check(f"outline/{partition}", abs(outline[0] - width) < 0.001 and abs(outline[1] - height) < 0.001,
                 f"partition layout {outline[0]:.2f} x {outline[1]:.2f} um, abstract at the top {width:.2f} x {height:.2f} um")
    if args.floorplan_log:
        side = planned_core(args.floorplan_log)
        report.check(f"outline/{partition}/plan",
                     abs(routed_core[0] - side) < 0.001 and abs(routed_core[1] - side) < 0.001,
                     f"routed core {routed_core[0]:.2f} x {routed_core[1]:.2f} um,"
                     f" {side:.2f} um square measured at the floorplan")
    for gap, lower, upper in channels(read_def(args.top_def), height):
        report.check(f"channel/{lower}-{upper}", 0.0 <= gap <= CHANNEL_LIMIT_UM,
                     f"{gap:.2f} um, at most {CHANNEL_LIMIT_UM:.0f} um")

    # Scan chains
    # The top's trace passes a partition from scan_out[i] to scan_in[i], so
    # each partition chain must run between the bits of one index.
    chains = trace_chains(partition_directions, partition_instances)
    stitched = [port for port, (_, flops, _) in chains.items() if flops > 0]
    crossed = [port for port, (start, _, _) in chains.items() if start != port.replace("scan_out", "scan_in")]
    lengths = [chains[port][1] for port in stitched]
    report.check(f"scan/{partition}",
                 len(stitched) == args.partition_chains and len(chains) == args.partition_chains and not crossed,
                 f"{len(stitched)} of {len(chains)} scan outputs reach a scan input through flops"
                 + (f" ({min(lengths)} to {max(lengths)} flops)" if lengths else "")
                 + (f", {len(crossed)} from another index" if crossed else "") + f", target {args.partition_chains}")
    chains = trace_chains(top_directions, top_instances, partition, partition_directions)
    own = [port for port, (_, flops, boxes) in chains.items() if flops > 0 and not boxes]
    through = [port for port, (_, _, boxes) in chains.items() if boxes]
    lengths = [chains[port][1] for port in own]
    report.check(f"scan/{top}", len(own) == args.top_chains and len(own) + len(through) == len(chains),
                 f"{len(own)} chains of the top's own flops"
                 + (f" ({min(lengths)} to {max(lengths)} flops)" if lengths else "")
                 + f" and {len(through)} through the partitions, target {args.top_chains}")

    # Clock tree and timing through the hierarchy
    summary = read_summary(args.summary)
    names = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
    for name in names:
        entry = session(summary, name)
        loaded = entry.get("unannotated_loaded_drivers")
        if loaded is None:
            raise InputError(f"session {name} has no parasitic annotation count")
        report.check(f"flat/parasitics/{name}", not loaded, f"{len(loaded)} loaded drivers without parasitics")
    insertion = max(session(summary, name)["clock"]["insertion_ps"] for name in names)
    skew = max(session(summary, name)["clock"]["skew_ps"] for name in names)
    report.check("clock/insertion", insertion <= INSERTION_LIMIT_PS,
                 f"{insertion:.1f} ps latest register arrival, at most {INSERTION_LIMIT_PS:.0f} ps")
    report.check("clock/skew", skew <= SKEW_LIMIT_PS,
                 f"{skew:.1f} ps between the earliest and latest register of clk across both levels,"
                 f" at most {SKEW_LIMIT_PS:.0f} ps")
    for name, side in (("func_slow", "setup"), ("shift_slow", "setup"), ("func_fast", "hold"), ("shift_fast", "hold")):
        entry = session(summary, name)[side]
        report.check(f"flat/{side}/{name}", entry["wns_ps"] >= 0.0,
                     f"worst {entry['wns_ps']:.1f} ps, {entry['violations']} failing endpoints,"
                     f" {entry['startpoint']} to {entry['endpoint']}")

    print(f"targets: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL check_targets: {error}", file=sys.stderr)
        sys.exit(1)
