#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist through every chain."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Own chains of a partition and of a top, and the partition instances at the top
PARTITION_CHAINS = 16
TOP_CHAINS = 8
PARTITION_INSTANCES = 4

CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
CHAIN_LINE = re.compile(r"^scan: chain (\d+) (?:length (\d+) parity ([01])|broken: (.*))$")


class CheckError(Exception):
    pass


def read_netlist(path, module):
    """Ports and instance counts of one module of a flat netlist."""
    ports = []
    cells = {}
    inside = False
    found = False
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if not inside:
                match = re.match(r"module\s+(\S+?)\s*\(", stripped)
                if match and match.group(1) == module:
                    inside = True
                    found = True
                continue
            if stripped.startswith("endmodule"):
                inside = False
                continue
            match = PORT.match(line)
            if match:
                direction, msb, lsb, names = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
                for name in names.split(","):
                    ports.append((direction, name.strip(), width))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    if not found:
        raise CheckError(f"{path}: no module {module}")
    if not cells:
        raise CheckError(f"{path}: module {module} has no instances")
    return ports, cells


def scan_flops(cells):
    return sum(count for name, count in cells.items() if SCAN_FLOP.match(name))


def plain_flops(cells):
    return sum(count for name, count in cells.items() if PLAIN_FLOP.match(name))


def port_width(ports, name):
    for direction, port, width in ports:
        if port == name:
            return max(width, 1)
    raise CheckError(f"no port {name}")


def cell_library(netlists, work):
    """Run-time copies of the kit's cell models, one a threshold flavour in use."""
    source = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
    models = sorted(source.glob("asap7sc7p5t_*_RVT_*.v")) + [source / "empty.v"]
    if len(models) < 6 or not all(model.is_file() for model in models):
        raise CheckError(f"no ASAP7 cell models in {source} (is FLOW_HOME set?)")
    flavours = set()
    for cells in netlists:
        for name in cells:
            match = CELL.search(name)
            if match:
                flavours.add(match.group(1))
    work.mkdir(parents=True, exist_ok=True)
    files = []
    text = "".join(model.read_text() for model in models)
    for flavour in sorted(flavours):
        target = work / f"asap7_cells_{flavour}.v"
        renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
        # Checks may run side by side, so each writes its own copy and renames it into place.
        partial = target.with_suffix(f".{os.getpid()}")
        partial.write_text(renamed)
        os.replace(partial, target)
        files.append(target)
    return files


def macro_models(netlists, skip):
    files = []
    names = set()
    for cells in netlists:
        names.update(name for name in cells if not CELL.search(name) and name not in skip)
    for name in sorted(names):
        model = ROOT / "sim/macros" / f"{name}.sv"
        if not model.is_file():
            raise CheckError(f"no simulation model of {name} in sim/macros")
        files.append(model)
    return files


def tie(width):
    return f"{max(width, 1)}'b0"


def write_wrapper(path, level, ports, chains):
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_dut (",
        "  input  logic         clk,",
        "  input  logic         scan_en,",
        "  input  logic [127:0] scan_in,",
        "  output logic [127:0] scan_out",
        ");",
        "",
        f"  {level} u_dut (",
    ]
    connections = []
    for direction, name, width in ports:
        if name in ("clk", "cfg_clk"):
            value = "clk"
        elif name == "scan_en":
            value = "scan_en"
        elif name == "scan_in":
            value = f"scan_in[{chains - 1}:0]"
        elif name == "scan_out":
            value = f"scan_out[{chains - 1}:0]"
        elif direction == "input":
            value = tie(width)
        else:
            value = ""
        connections.append(f"    .{name} ({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", f"  assign scan_out[127:{chains}] = '0;", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def write_box(path, module, ports):
    """Partition stand-in whose chains are plain wires from scan_in to scan_out."""
    lines = ["`timescale 1ns/1ps", "", f"module {module} ("]
    lines.append(",\n".join(f"  {name}" for _, name, _ in ports))
    lines.append(");")
    for direction, name, width in ports:
        bus = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {direction} {bus}{name};")
    lines.append("")
    for direction, name, width in ports:
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = {tie(width)};")
    lines += ["  assign scan_out = scan_in;", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def stitch_list(path):
    """Flops per chain in the layout's stitch report, if there is one."""
    counts = {}
    if path is None or not path.is_file():
        return counts
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0].isdigit():
            counts[int(fields[0])] = counts.get(int(fields[0]), 0) + 1
    return counts


def latest_netlist(level):
    for stage in ("route", "cts", "place"):
        path = ROOT / "build" / level / f"{stage}.v"
        if path.is_file():
            return path
    return ROOT / "build" / level / "place.v"


def relative(path):
    try:
        return str(Path(os.path.abspath(path)).relative_to(ROOT))
    except ValueError:
        return str(path)


def run(args):
    level = args.level
    partition_module = args.partition_module
    partition_chains = args.partition_chains
    layout = {"own": args.own_chains, "partitions": args.partitions}
    netlist = Path(args.netlist) if args.netlist else ROOT / "build" / level / "place.v"
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    summary = [f"Scan shift of {level}: {relative(netlist)}"]

    if not netlist.is_file():
        raise CheckError(f"netlist {netlist} is missing")
    ports, cells = read_netlist(netlist, level)
    own_flops = scan_flops(cells)
    chains = port_width(ports, "scan_in")
    expected = layout["own"] + layout["partitions"] * partition_chains
    if chains != expected or port_width(ports, "scan_out") != expected:
        raise CheckError(f"scan_in and scan_out of {level} should have {expected} bits")
    if own_flops == 0:
        raise CheckError(f"{relative(netlist)} holds no scan flops: are the chains stitched?")

    netlists = [cells]
    sources = [netlist]
    partition_flops = 0
    if layout["partitions"]:
        instances = cells.get(partition_module, 0)
        if instances != layout["partitions"]:
            raise CheckError(f"{relative(netlist)} has {instances} instances of {partition_module}, "
                             f"not {layout['partitions']}")
        partition = Path(args.partition) if args.partition != "box" else None
        if partition is None:
            box_ports = Path(args.partition_ports) if args.partition_ports else latest_netlist(partition_module)
            if not box_ports.is_file():
                raise CheckError(f"the partition's ports are read from {box_ports}, which is missing")
            quad_ports, _ = read_netlist(box_ports, partition_module)
            box = work / f"{partition_module}_box.sv"
            write_box(box, partition_module, quad_ports)
            sources.append(box)
            summary.append(f"Partitions: wire stand-ins, chains {layout['own']} to {expected - 1} "
                           f"checked from the top's pins through each partition's pins")
        else:
            if not partition.is_file():
                raise CheckError(f"partition netlist {partition} is missing")
            _, quad_cells = read_netlist(partition, partition_module)
            partition_flops = scan_flops(quad_cells)
            netlists.append(quad_cells)
            sources.append(partition)
            summary.append(f"Partitions: {relative(partition)}, {partition_flops} scan flops each")

    library = cell_library(netlists, ROOT / "build/checks/cells")
    macros = macro_models(netlists, {partition_module})
    wrapper = work / "scan_shift_dut.sv"
    write_wrapper(wrapper, level, ports, chains)
    filelist = work / "files.f"
    files = library + macros + sources + [wrapper, ROOT / "tests/scan_shift_tb.sv"]
    filelist.write_text("".join(f"{Path(file).resolve()}\n" for file in files))

    # A chain may be twice the mean length of its group before it counts as broken. The
    # other 128 cycles hold the testbench's fill, marker, pattern and tail.
    longest = max(own_flops // layout["own"] + 1,
                  partition_flops // partition_chains + 1 if partition_flops else 0)
    limit = 2 * longest + 128
    command = [args.simulator, str(filelist), "scan_shift_tb",
               f"+chains={chains}", f"+limit={limit}", f"+period_ns={args.period_ns}"]
    environment = dict(os.environ, SIM_CELLS="1", SIM_THREADS=str(args.threads))
    log = work / "simulation.log"
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation stopped after {args.timeout} s, see {relative(log)}")
    except OSError as error:
        raise CheckError(f"simulation did not start: {error}")
    seconds = time.time() - start

    # Results, one line a chain
    results = {}
    ended = False
    shifted = None
    for line in log.read_text(errors="replace").splitlines():
        if not line.startswith("scan:"):
            continue
        match = CHAIN_LINE.match(line)
        if match:
            index = int(match.group(1))
            if match.group(2) is not None:
                results[index] = (int(match.group(2)), int(match.group(3)), None)
            else:
                results[index] = (None, None, match.group(4))
        elif line == "scan: end":
            ended = True
        elif line.startswith("scan: shifted "):
            shifted = int(line.split()[2])
        else:
            raise CheckError(f"unparsed line in {relative(log)}: {line}")
    if result.returncode != 0 or not ended:
        tail = log.read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"simulation ended with code {result.returncode} before its results, "
                         f"see {relative(log)}\n" + "\n".join(tail))

    listed = stitch_list(netlist.parent / "reports/scan_chains.txt")
    if shifted is None:
        raise CheckError(f"no cycle count in {relative(log)}")
    summary.append(f"Shift mode at {args.period_ns} ns, {shifted} cycles from an unknown start, "
                   f"simulated in {seconds:.0f} s")
    summary.append("")
    header = f"{'chain':>5}  {'length':>6}  {'parity':<14}  {'stitch list':>11}  result"
    summary.append(header)
    failures = []
    lengths = {}
    for index in range(chains):
        if index not in results:
            failures.append(f"chain {index} gave no result")
            summary.append(f"{index:>5}  {'-':>6}  {'-':<14}  {'':>11}  no result")
            continue
        length, parity, broken = results[index]
        if broken is not None:
            failures.append(f"chain {index} broken: {broken}")
            summary.append(f"{index:>5}  {'-':>6}  {'-':<14}  {listed.get(index, ''):>11}  broken: {broken}")
            continue
        lengths[index] = length
        kind = "inverting" if parity else "non-inverting"
        # Every QN-only scan flop inverts once; any other parity means the stitch compensates.
        note = "" if parity == length % 2 else ", compensated"
        summary.append(f"{index:>5}  {length:>6}  {kind + note:<14}  {listed.get(index, ''):>11}  intact")
        if index < layout["own"] and length == 0:
            failures.append(f"chain {index} has no flops")

    # Lengths against the netlists' scan flops
    summary.append("")
    own = [lengths.get(index) for index in range(layout["own"])]
    if None not in own:
        total = sum(own)
        summary.append(f"Own chains 0 to {layout['own'] - 1}: {total} flops in the chains, "
                       f"{own_flops} scan flops in the netlist")
        if total != own_flops:
            failures.append(f"own chains hold {total} flops, the netlist {own_flops}")
    for quad in range(layout["partitions"]):
        first = layout["own"] + quad * partition_chains
        group = [lengths.get(index) for index in range(first, first + partition_chains)]
        if None in group:
            continue
        total = sum(group)
        if partition_flops:
            summary.append(f"Partition {quad}, chains {first} to {first + partition_chains - 1}: "
                           f"{total} flops in the chains, {partition_flops} in its netlist")
            if total != partition_flops:
                failures.append(f"partition {quad} chains hold {total} flops, its netlist {partition_flops}")
        else:
            summary.append(f"Partition {quad}, chains {first} to {first + partition_chains - 1}: "
                           f"connected through its pins")
            if total != 0:
                failures.append(f"partition {quad} chains pass {total} flops outside the partition")
    plain = sum(plain_flops(cells) for cells in netlists)
    if plain:
        summary.append(f"Note: {plain} flops and latches without scan stay off the chains")
    for index, count in sorted(listed.items()):
        if index in lengths and lengths[index] != count:
            summary.append(f"Note: chain {index} is {lengths[index]} flops long, the stitch list says {count}")

    return summary, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="module of the level: the partition module, or a top that holds it")
    parser.add_argument("--partition-module", default="wiu_quad",
                        help="the partition's module name (default wiu_quad)")
    parser.add_argument("--own-chains", type=int,
                        help=f"chains of the level's own flops (default {PARTITION_CHAINS} in the partition, "
                             f"{TOP_CHAINS} at a top)")
    parser.add_argument("--partitions", type=int,
                        help=f"partition instances at a top (default {PARTITION_INSTANCES})")
    parser.add_argument("--partition-chains", type=int, default=PARTITION_CHAINS,
                        help=f"chains of each partition (default {PARTITION_CHAINS})")
    parser.add_argument("--netlist", help="stitched netlist (default build/LEVEL/place.v)")
    parser.add_argument("--partition", default=None,
                        help="partition netlist at the top, or 'box' for wire stand-ins "
                             "(default build/PARTITION_MODULE/place.v)")
    parser.add_argument("--partition-ports", help="netlist that gives the stand-ins' ports")
    parser.add_argument("--work", help="work folder (default build/checks/scan_shift/LEVEL)")
    parser.add_argument("--simulator", default=str(ROOT / "tools/simulate.sh"),
                        help="simulation command, given the file list, the top and plusargs")
    parser.add_argument("--period-ns", type=float, default=10.0, help="shift clock period")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()
    top = args.level != args.partition_module
    if args.own_chains is None:
        args.own_chains = TOP_CHAINS if top else args.partition_chains
    if args.partitions is None:
        args.partitions = PARTITION_INSTANCES if top else 0
    if args.own_chains < 1 or args.partitions < 0 or args.partition_chains < 1:
        parser.error("a level needs at least one chain of its own, and a partition at least one chain")
    if args.partition is None:
        args.partition = str(ROOT / "build" / args.partition_module / "place.v")

    if args.work is None:
        args.work = str(ROOT / "build/checks/scan_shift" / args.level)

    try:
        summary, failures = run(args)
    except (CheckError, OSError, ValueError) as error:
        summary = [f"Scan shift of {args.level}: {error}"]
        failures = [str(error).splitlines()[0]]
    else:
        summary += [f"FAIL: {failure}" for failure in failures]
    summary.append(f"SCAN SHIFT {'FAIL' if failures else 'PASS'} {args.level}")
    text = "\n".join(summary) + "\n"
    print(text, end="")
    Path(args.work).mkdir(parents=True, exist_ok=True)
    (Path(args.work) / "summary.txt").write_text(text)
    return 1 if failures else 0

if __name__ == "__main__":
    sys.exit(main())
