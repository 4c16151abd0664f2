#!/usr/bin/env python3
"""Four-state simulation after reset: every control output known once the reset has taken effect."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/xcheck_tb.sv"

# Bench module and the DUT module that it instantiates, for a partition and for a top
BENCHES = {"partition": ("xcheck_wiu_quad_tb", "wiu_quad"), "top": ("xcheck_wiu_tb", "wiu")}
RESULT = re.compile(r"^xcheck: (\S+) (?:known after edge (\d+), must be after edge (\d+), checked to edge (\d+)"
                    r"|failed: (.*))$")


class CheckError(Exception):
    pass


def relative(path):
    try:
        return str(Path(os.path.abspath(path)).relative_to(ROOT))
    except ValueError:
        return str(path)


def rtl_files(level, rtl):
    """The level's RTL list, each file taken from the given folder."""
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    files = []
    for name in design["files"]:
        path = rtl / Path(name).name
        if not path.is_file():
            raise CheckError(f"{path} is missing")
        files.append(path)
    models = sorted((ROOT / "sim/macros").glob("*.sv")) + sorted((ROOT / "sim/cells").glob("*.sv"))
    if not models:
        raise CheckError("no macro or cell models in sim/")
    return files + models


def netlist_files(level, netlist, partition, partition_module):
    """A level's netlist with the kit's cell models; the top takes the partition's netlist too."""
    sys.path.insert(0, str(ROOT / "scripts"))
    from scan_shift import cell_library, macro_models, read_netlist

    sources = [netlist]
    cells = [read_netlist(netlist, level)[1]]
    if level != partition_module:
        if partition is None or not partition.is_file():
            raise CheckError(f"partition netlist {partition} is missing")
        sources.append(partition)
        cells.append(read_netlist(partition, partition_module)[1])
    for source in sources:
        if not source.is_file():
            raise CheckError(f"netlist {source} is missing")
    library = cell_library(cells, ROOT / "build/checks/cells")
    return library + macro_models(cells, {partition_module}) + sources


def bench_for(level, role, work):
    """The bench file and its top module. A level of another name gets a copy of the bench in
    which the DUT is that level."""
    module, dut = BENCHES[role]
    if level == dut:
        return BENCH, module
    text = BENCH.read_text()
    start = text.find(f"module {module};")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        raise CheckError(f"{relative(BENCH)} has no module {module}")
    body, count = re.subn(rf"^(\s*){dut}(\s+u_dut\s*\()", rf"\g<1>{level}\g<2>", text[start:end], flags=re.M)
    if count != 1:
        raise CheckError(f"{relative(BENCH)}: {module} instantiates {dut} as u_dut {count} times, not once")
    copy = work / f"xcheck_{level}_tb.sv"
    copy.write_text(text[:start] + body + text[end:])
    return copy, module


def run(args):
    level = args.level
    role = "partition" if level == args.partition_module else "top"
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    if args.netlist:
        netlist = Path(args.netlist)
        if not netlist.is_file():
            raise CheckError(f"netlist {netlist} is missing")
        partition = Path(args.partition) if args.partition else None
        files = netlist_files(level, netlist, partition, args.partition_module)
        source = relative(netlist) + (f" with {relative(partition)}" if role == "top" else "")
    else:
        rtl = Path(args.rtl)
        files = rtl_files(level, rtl)
        source = f"RTL in {relative(rtl)}"
    bench, bench_module = bench_for(level, role, work)
    filelist = work / "files.f"
    filelist.write_text("".join(f"{Path(file).resolve()}\n" for file in files + [bench]))

    command = [args.simulator, str(filelist), bench_module]
    environment = dict(os.environ, SIM_THREADS=str(args.threads), SIM_SEED=str(args.seed),
                       SIM_CELLS="1" if args.netlist else "0",
                       SIM_ASSERT="1" if args.assertions == "on" else "0")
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

    lines = log.read_text(errors="replace").splitlines()
    known = []
    failures = []
    ended = False
    for line in lines:
        if not line.startswith("xcheck:"):
            continue
        if line == "xcheck: end":
            ended = True
            continue
        match = RESULT.match(line)
        if not match:
            raise CheckError(f"unparsed line in {relative(log)}: {line}")
        name = match.group(1)
        if match.group(5) is not None:
            failures.append(f"{name} {match.group(5)}")
        else:
            known.append((name, int(match.group(2)), int(match.group(3)), int(match.group(4))))
    if result.returncode != 0 or not ended:
        raise CheckError(f"simulation ended with code {result.returncode} before its results, "
                         f"see {relative(log)}\n" + "\n".join(lines[-15:]))
    if not known and not failures:
        raise CheckError(f"no output was reported in {relative(log)}")

    assertions = "on" if args.assertions == "on" else "off"
    summary = [f"Four-state reset check of {level}: {source}, assertions {assertions}, seed {args.seed}",
               f"All registers and memories start unknown, resets at their minimum length, idle inputs, "
               f"simulated in {seconds:.0f} s",
               "",
               f"{'output':<12}  {'known after edge':>16}  {'required':>8}  {'checked to edge':>15}"]
    for name, edge, required, last in known:
        summary.append(f"{name:<12}  {edge:>16}  {required:>8}  {last:>15}")
    for failure in failures:
        summary.append(f"FAIL: {failure}")
    summary.append("")
    summary.append("Edges count from the first rising edge that samples the output's reset pin low.")
    return summary, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="module of the level: the partition module, or a top that holds it")
    parser.add_argument("--partition-module", default="wiu_quad",
                        help="the partition's module name (default wiu_quad)")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder (default rtl/)")
    parser.add_argument("--netlist", help="simulate this netlist instead of the RTL")
    parser.add_argument("--partition", help="partition netlist, with --netlist at the top")
    parser.add_argument("--assertions", choices=("on", "off"), default="on")
    parser.add_argument("--simulator", default=str(ROOT / "tools/simulate.sh"),
                        help="simulation command, given the file list, the top and plusargs")
    parser.add_argument("--work", help="work folder (default build/checks/xcheck/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    if args.work is None:
        args.work = str(ROOT / "build/checks/xcheck" / (args.level + ("_netlist" if args.netlist else "")))

    try:
        summary, failures = run(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        summary = [f"Four-state reset check of {args.level}: {error}"]
        failures = [str(error).splitlines()[0]]
    summary.append(f"XCHECK {'FAIL' if failures else 'PASS'} {args.level}")
    text = "\n".join(summary) + "\n"
    print(text, end="")
    Path(args.work).mkdir(parents=True, exist_ok=True)
    (Path(args.work) / "summary.txt").write_text(text)
    return 1 if failures else 0

if __name__ == "__main__":
    sys.exit(main())
