#!/usr/bin/env python3
"""Holds a placed partition and its flow settings to the floorplan and scan targets.

Usage: check_floorplan.py --def PLACED.def --settings flow/NAME/setup.tcl [--settings DERIVATIVE.tcl]
       --limits signoff/NAME.limits.toml --lef FILE [--lef FILE ...]
"""

import argparse
import math
import re
import sys
import tomllib
from collections import defaultdict

# The block implementation specification, Targets and Floorplan
TARGET_UTILIZATION = 0.62
TARGET_SCAN_CHAINS = 16
TARGET_PIN_LAYERS = ["M4", "M6"]
PLACED_UTILIZATION_LIMIT = 0.70
CLOCK_PIN_TOLERANCE_UM = 1.0


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise ValueError(f"unbalanced braces in {text!r}")
            words.append(text[position + 1:end])
            position = end + 1
        elif text[position] == '"':
            end = text.index('"', position + 1)
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+design\((\w+)\)\s+(.*)$", line)
            if match:
                words = tcl_words(match.group(2).strip())
                if len(words) != 1:
                    raise ValueError(f"{path}: cannot read the value of design({match.group(1)})")
                settings[match.group(1)] = words[0]
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            if not size or not kind:
                raise ValueError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            macros[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "pins": pins,
            }
    return macros


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\s*$", text, re.M | re.S)
    return match.group(1) if match else None


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["scale"] = scale
    design["die"] = [int(value) / scale for value in die.groups()]

    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    if not design["rows"]:
        raise ValueError(f"{path}: no rows")

    components = section(text, "COMPONENTS")
    if components is None:
        raise ValueError(f"{path}: no COMPONENTS")
    design["components"] = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", components):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if place:
            status, x, y, orient = place.groups()
            design["components"][name] = (master, status, int(x) / scale, int(y) / scale, orient)
        else:
            design["components"][name] = (master, "UNPLACED", None, None, None)

    pins = section(text, "PINS")
    if pins is None:
        raise ValueError(f"{path}: no PINS")
    design["pins"] = {}
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)([^;]*);", pins):
        name, net, rest = match.groups()
        if "+ SPECIAL" in rest:
            layers = re.findall(r"LAYER\s+(\w+)", rest)
            design.setdefault("supply_pin_layers", set()).update(layers)
            continue
        layer = re.search(r"LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if not layer or not place:
            design["pins"][name] = None
            continue
        x, y = int(place.group(2)), int(place.group(3))
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        design["pins"][name] = (net, layer.group(1), (x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)

    nets = section(text, "NETS")
    if nets is None:
        raise ValueError(f"{path}: no NETS")
    design["nets"] = {}
    design["wire_layers"] = set()
    for match in re.finditer(r"-\s+(\S+)([^;]*);", nets):
        name, rest = match.groups()
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", rest))

    special = section(text, "SPECIALNETS") or ""
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", special))
    return design


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"not a metal layer: {name}")
    return int(match.group(1))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_settings(report, settings, limits):
    report.check("settings/utilization", float(settings["utilization"]) == TARGET_UTILIZATION,
                 f"{settings['utilization']} against {TARGET_UTILIZATION}")
    report.check("settings/scan_chains", int(settings["scan_chains"]) == TARGET_SCAN_CHAINS,
                 f"{settings['scan_chains']} against {TARGET_SCAN_CHAINS}")
    top = limits["routing"]["top_layer"]
    report.check("settings/max_layer", settings["max_layer"] == top, f"{settings['max_layer']} against {top}")
    pin_layers = settings["pin_layers"].split()
    report.check("settings/pin_layers", pin_layers == TARGET_PIN_LAYERS, f"{pin_layers} against {TARGET_PIN_LAYERS}")


def check_outline(report, design, lefs, settings):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    report.check("outline/square", abs(width / height - 1) <= 0.02, f"{width:.2f} x {height:.2f} um")

    unplaced = [name for name, entry in design["components"].items() if entry[1] == "UNPLACED"]
    report.check("placement/placed", not unplaced,
                 f"{len(unplaced)} unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]))
    row_height = min(lefs[entry[0]]["height"] for entry in design["components"].values()
                     if lefs.get(entry[0], {}).get("class") == "CORE")
    core = (core[0], core[1], core[2], core[3] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for master, *_ in design["components"].values():
        view = lefs[master]
        area = view["width"] * view["height"]
        if view["class"].startswith("BLOCK"):
            macros += area
        elif view["class"] == "CORE":
            cells += area
    utilization = (cells + macros) / core_area
    cores = [master for master, *_ in design["components"].values()
             if lefs[master]["class"] == "CORE"]
    slvt = 100.0 * sum(1 for master in cores if master.endswith("_SL")) / max(len(cores), 1)
    limit = float(settings["slvt_limit"])
    report.check("cells/slvt", slvt <= limit, f"{slvt:.1f}% of the cells are SLVT, at most {limit:.0f}%")
    report.check("outline/utilization", utilization <= PLACED_UTILIZATION_LIMIT,
                 f"{100 * utilization:.1f}% of the core ({cells:.0f} um2 cells, {macros:.0f} um2 macros,"
                 f" {core_area:.0f} um2 core), at most {100 * PLACED_UTILIZATION_LIMIT:.0f}% once placed")
    return core


def check_macros(report, design, lefs, settings, core):
    halo = float(settings["macro_halo"])
    slices = int(settings["slices"])
    banks = int(settings["banks"])
    band = (core[3] - core[1]) / slices
    boxes = {}
    for name, (master, status, x, y, orient) in design["components"].items():
        if lefs[master]["class"].startswith("BLOCK"):
            boxes[name] = (master, status, x, y, orient,
                           (x, y, x + lefs[master]["width"], y + lefs[master]["height"]))

    rf = {name: entry for name, entry in boxes.items() if entry[0] == settings["rf_macro"]}
    lists = {name: entry for name, entry in boxes.items() if entry[0] == settings["list_macro"]}
    report.check("macros/count", len(rf) == slices * banks and len(lists) == 4,
                 f"{len(rf)} register-file and {len(lists)} list macros")
    fixed = [name for name, entry in boxes.items() if entry[1] not in ("FIXED", "FIRM")]
    report.check("macros/fixed", not fixed, f"{len(fixed)} not fixed")
    outside = [name for name, entry in boxes.items()
               if entry[5][0] < core[0] or entry[5][1] < core[1] or entry[5][2] > core[2] or entry[5][3] > core[3]]
    report.check("macros/inside", not outside, f"{len(outside)} outside the core")
    names = sorted(boxes)
    overlapping = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a][5], boxes[b][5])]
    report.check("macros/overlap", not overlapping, f"{len(overlapping)} overlapping pairs")
    off_track = [name for name, entry in boxes.items() if round(entry[3] * 1000) % 48]
    report.check("macros/track", not off_track, f"{len(off_track)} with M4 pins off the track grid")

    by_slice = defaultdict(list)
    for name, entry in rf.items():
        match = re.search(r"u_slice(\d+)", name)
        by_slice[int(match.group(1)) if match else -1].append(entry)
    for slice_index in range(slices):
        row = sorted(by_slice.get(slice_index, []), key=lambda entry: entry[2])
        top = core[3] - slice_index * band
        in_band = all(entry[5][1] >= top - band and entry[5][3] <= top for entry in row)
        report.check(f"macros/slice{slice_index}/band", len(row) == banks and in_band,
                     f"{len(row)} macros within y {top - band:.1f} to {top:.1f} um")
        orients = [entry[4] for entry in row]
        expected = ["FN", "N"] * (banks // 2)
        report.check(f"macros/slice{slice_index}/orientation", orients == expected,
                     f"{' '.join(orients)} west to east, pins facing shared channels")
        channels = []
        backs = []
        for left, right in zip(row, row[1:]):
            gap = right[5][0] - left[5][2]
            (channels if left[4] == "FN" else backs).append(gap)
        channel_ok = channels and min(channels) >= 2 * halo and max(channels) <= float(settings["channel"]) + 0.5
        backs_ok = all(gap < float(settings["macro_step_x"]) for gap in backs)
        report.check(f"macros/slice{slice_index}/channels", bool(channel_ok and backs_ok),
                     f"channels {min(channels or [0]):.2f} to {max(channels or [0]):.2f} um,"
                     f" back-to-back gaps up to {max(backs or [0]):.2f} um")
    slice_west = min((entry[5][0] for entry in rf.values()), default=0)
    list_ok = all(entry[4] == "N" and entry[5][2] <= slice_west + 0.001 for entry in lists.values())
    report.check("macros/list", bool(lists) and list_ok, "list macros in R0 (pins west), west of the slices")
    return boxes, halo


def check_keepouts(report, design, lefs, boxes, halo):
    zones = [(box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001)
             for *_, box in boxes.values()]
    intruders = []
    for name, (master, status, x, y, orient) in design["components"].items():
        view = lefs[master]
        if view["class"].startswith("BLOCK") or x is None:
            continue
        box = (x, y, x + view["width"], y + view["height"])
        if any(overlaps(box, zone) for zone in zones):
            intruders.append(name)
    report.check("keepouts/cells", not intruders,
                 f"{len(intruders)} cells within {halo} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))
    height = 0.27
    rows = [row for row in design["rows"] if any(overlaps((row[0], row[1], row[2], row[1] + height), zone) for zone in zones)]
    report.check("keepouts/rows", not rows, f"{len(rows)} rows within the macro halo")


def check_taps(report, design, lefs, settings):
    distance = float(settings["tap_distance"])
    taps = defaultdict(list)
    for master, status, x, y, orient in design["components"].values():
        if lefs[master]["class"] == "CORE WELLTAP" and x is not None:
            taps[round(y, 3)].append((x, x + lefs[master]["width"]))
    bad = []
    for x0, y, x1 in design["rows"]:
        spans = sorted(span for span in taps.get(round(y, 3), []) if span[1] > x0 and span[0] < x1)
        if not spans:
            bad.append((x0, y))
            continue
        gaps = [after[0] - before[1] for before, after in zip(spans, spans[1:])]
        if spans[0][0] - x0 > distance or x1 - spans[-1][1] > distance or max(gaps, default=0) > 2 * distance:
            bad.append((x0, y))
    report.check("taps/rows", not bad,
                 f"{len(bad)} of {len(design['rows'])} rows have a site over {distance} um from a tap"
                 + (f", such as the row at ({bad[0][0]:.2f}, {bad[0][1]:.2f})" if bad else ""))


def check_pins(report, design, settings, core):
    x0, y0, x1, y1 = design["die"]
    layers = settings["pin_layers"].split()
    middle = (core[1] + core[3]) / 2
    half_band = float(settings["middle_band"]) / 2
    slices = int(settings["slices"])
    band = (core[3] - core[1]) / slices
    west_patterns = settings["west_ports"].split()
    east_patterns = settings["east_ports"].split()

    def matches(name, patterns):
        return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)

    unplaced = [name for name, pin in design["pins"].items() if pin is None]
    report.check("pins/placed", not unplaced, f"{len(unplaced)} ports without a placed shape")
    wrong_layer = [name for name, pin in design["pins"].items() if pin and pin[1] not in layers]
    report.check("pins/layers", not wrong_layer, f"{len(wrong_layer)} ports off {layers}")
    west = [name for name in design["pins"] if matches(name, west_patterns)]
    east = [name for name in design["pins"] if matches(name, east_patterns)]
    other = set(design["pins"]) - set(west) - set(east)
    report.check("pins/assigned", not other, f"{len(other)} ports on neither side's list")
    off_west = [name for name in west if design["pins"][name] and abs(design["pins"][name][2] - x0) > 0.001]
    off_east = [name for name in east if design["pins"][name] and abs(design["pins"][name][4] - x1) > 0.001]
    report.check("pins/west", west and not off_west, f"{len(west)} spine ports, {len(off_west)} off the west edge")
    report.check("pins/east", east and not off_east, f"{len(east)} lane ports, {len(off_east)} off the east edge")

    clock = design["pins"].get("clk")
    clock_y = (clock[3] + clock[5]) / 2 if clock else math.inf
    report.check("pins/clock", abs(clock_y - middle) <= CLOCK_PIN_TOLERANCE_UM,
                 f"clk at y {clock_y:.2f} um, middle {middle:.2f} um")

    misplaced = []
    for name, pin in design["pins"].items():
        if pin is None:
            continue
        y = (pin[3] + pin[5]) / 2
        match = re.fullmatch(r"(dsp_operand|wb_data)\[(\d+)\]", name)
        if match:
            lane = (int(match.group(2)) % 256) // 32
            top = core[3] - (lane // 2) * band
            if not top - band - 0.001 <= y <= top + 0.001:
                misplaced.append(name)
        elif matches(name, ["dsp_valid*", "dsp_op[*", "wb_valid*", "wb_reg*", "wb_mask*", "br_*"]):
            if abs(y - middle) > half_band + 0.001:
                misplaced.append(name)
    report.check("pins/slices", not misplaced,
                 f"{len(misplaced)} lane ports outside their slice or the middle band"
                 + (f", such as {misplaced[0]}" if misplaced else ""))


def check_scan(report, design, lefs, settings):
    components = design["components"]
    net_of = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            net_of[(component, pin)] = net
    port_net = {name: pin[0] for name, pin in design["pins"].items() if pin}

    scan_flops = {name for name, entry in components.items() if re.match(r"SDF[HL]x", entry[0])}
    plain_flops = [name for name, entry in components.items() if re.match(r"DFF|DHL|DLL", entry[0])]
    report.check("scan/swapped", scan_flops and not plain_flops,
                 f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops or latches")

    def is_repeater(master):
        return re.match(r"(BUF|INV|HB|CKINV)", master) is not None

    def successors(net):
        found_flops, found_ports, seen, queue = [], [], {net}, [net]
        while queue:
            current = queue.pop()
            for component, pin in design["nets"].get(current, []):
                if component == "PIN":
                    found_ports.append(pin)
                    continue
                master = components[component][0]
                if component in scan_flops and pin == "SI":
                    found_flops.append(component)
                elif is_repeater(master) and lefs[master]["pins"].get(pin) == "INPUT":
                    output = net_of.get((component, "Y"))
                    if output and output not in seen:
                        seen.add(output)
                        queue.append(output)
        return found_flops, found_ports

    chains = int(settings["scan_chains"])
    in_bus, out_bus = settings["scan_in"], settings["scan_out"]
    avoid = settings.get("scan_avoid", "")
    lengths = {}
    on_chain = set()
    problems = []
    for index in range(chains):
        net = port_net.get(f"{in_bus}[{index}]")
        order = []
        while net is not None:
            flops, ports = successors(net)
            if len(flops) == 1 and flops[0] not in on_chain:
                order.append(flops[0])
                on_chain.add(flops[0])
                net = net_of.get((flops[0], "QN"))
            elif not flops and f"{out_bus}[{index}]" in ports:
                break
            else:
                problems.append(f"chain {index} breaks after {len(order)} flops")
                break
        else:
            problems.append(f"chain {index} has no net on its ports")
        lengths[index] = len(order)
        if order and avoid and re.search(avoid, order[-1]):
            problems.append(f"chain {index} ends on {order[-1]}")
    report.check("scan/chains", not problems, "; ".join(problems[:4]) or f"{chains} chains traced port to port")
    spread = max(lengths.values()) - min(lengths.values()) if lengths else 0
    report.check("scan/balance", lengths and spread <= 1,
                 f"{min(lengths.values(), default=0)} to {max(lengths.values(), default=0)} flops a chain")
    missing = scan_flops - on_chain
    report.check("scan/coverage", not missing,
                 f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain" + (f", not {sorted(missing)[0]}" if missing else ""))

    enable = port_net.get(settings["scan_enable"])
    tree, queue = {enable}, [enable]
    while queue:
        current = queue.pop()
        for component, pin in design["nets"].get(current, []):
            if component != "PIN" and is_repeater(components[component][0]) and lefs[components[component][0]]["pins"].get(pin) == "INPUT":
                output = net_of.get((component, "Y"))
                if output and output not in tree:
                    tree.add(output)
                    queue.append(output)
    loose = [name for name in scan_flops if net_of.get((name, "SE")) not in tree]
    largest = max((len(design["nets"].get(net, [])) for net in tree), default=0)
    report.check("scan/enable", enable is not None and not loose,
                 f"{len(loose)} scan enables off the {settings['scan_enable']} tree of {len(tree)} nets, largest fanout {largest - 1}")


def check_layers(report, design, settings):
    top = layer_number(settings["max_layer"])
    signal = sorted(layer for layer in design["wire_layers"] if layer_number(layer) > top)
    supply = sorted(layer for layer in design["supply_layers"] | design.get("supply_pin_layers", set())
                    if layer_number(layer) > top)
    report.check("layers/signal", not signal, f"signal wiring above {settings['max_layer']}: {signal or 'none'}")
    report.check("layers/supply", not supply and design["supply_layers"],
                 f"supply wiring on {sorted(design['supply_layers'])}, above {settings['max_layer']}: {supply or 'none'}")
    pin_layers = design.get("supply_pin_layers", set())
    report.check("layers/supply_pins", pin_layers == {settings["max_layer"]},
                 f"supply pins on {sorted(pin_layers)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="settings file; a later one overrides an earlier one, as the flow sources them")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        lefs = read_lefs(args.lef)
        design = read_def(args.def_file)
        missing = sorted({entry[0] for entry in design["components"].values()} - set(lefs))
        if missing:
            raise ValueError(f"no LEF view of {', '.join(missing[:3])}")
        check_settings(report, settings, limits)
        core = check_outline(report, design, lefs, settings)
        boxes, halo = check_macros(report, design, lefs, settings, core)
        check_keepouts(report, design, lefs, boxes, halo)
        check_taps(report, design, lefs, settings)
        check_pins(report, design, settings, core)
        check_scan(report, design, lefs, settings)
        check_layers(report, design, settings)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        report.check("input", False, f"{type(error).__name__}: {error}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
