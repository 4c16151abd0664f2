#!/usr/bin/env python3
"""Sequential equivalence of a mutant of the derivative's RTL with the original."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

EQUIVALENT, DIFFERS, UNDECIDED = 0, 1, 2

FF_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
            "$dffsr", "$dffsre", "$ff"}


def apply_edits(mutant, sources, copy):
    """Copy the sources and make the mutant's edits, bottom up so that line numbers hold."""
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(sources, copy)
    edits = sorted(mutant["edit"], key=lambda edit: (edit["file"], -edit["line"]))
    for edit in edits:
        path = copy / edit["file"]
        lines = path.read_text().split("\n")
        index = edit["line"] - 1
        if lines[index] != edit["old"]:
            raise SystemExit(f"{path.name}:{edit['line']} reads {lines[index]!r}, not {edit['old']!r}")
        lines[index:index + 1] = edit["new"].rstrip("\n").split("\n")
        path.write_text("\n".join(lines))


def prepare(side, rtl, mutant, models, folder):
    """Elaborate the scope flat, with clock gates turned into enables and memories into registers."""
    scope = mutant["scope"]
    files = sorted(str(path) for path in rtl.glob("*.sv")) + [str(path) for path in models]
    script = folder / f"{side}.ys"
    script.write_text("\n".join([
        f"read_slang --top {scope} --ignore-timing --compat vcs " + " ".join(files),
        f"hierarchy -top {scope}",
        "proc",
        "flatten",
        "chformal -remove",
        "delete t:$print t:$scopeinfo",
        "memory -nomap",
        "formalff -declockgate",
        "memory_map",
        "opt_clean",
        "select -assert-none t:$dlatch t:$dlatchsr t:$mem_v2 t:$mem",
        f"rename {scope} {side}",
        f"write_rtlil {folder}/{side}.il",
        "",
    ]))
    run(["yosys", "-q", "-s", str(script)], folder / f"{side}.log", f"elaboration of the {side} copy")
    check_clock(folder / f"{side}.il", mutant.get("clock", "clk"))


def check_clock(path, clock):
    """Every register must be on the scope's clock once the clock gates are enables."""
    cell_type = None
    for line in path.read_text().split("\n"):
        words = line.split()
        if words[:1] == ["cell"]:
            cell_type = words[1]
        elif words[:1] == ["end"]:
            cell_type = None
        elif cell_type in FF_TYPES and words[:2] == ["connect", "\\CLK"] and words[2] != "\\" + clock:
            raise SystemExit(f"{path.name}: a register is clocked by {words[2]}, not {clock}")


def run(command, log, what, timeout=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=log.parent, env={**os.environ, "TMPDIR": "/tmp"})
        except subprocess.TimeoutExpired:
            return None
    if result.returncode != 0 and timeout is None:
        raise SystemExit(f"{what} failed, see {log}")
    return result.returncode


def write_miter(folder):
    """Both copies on shared inputs, with one output that is 1 where any output pair differs.
    Every register powers up at 0 in both copies, so both start in one state."""
    script = folder / "miter.ys"
    script.write_text("\n".join([
        "read_rtlil gold.il",
        "read_rtlil gate.il",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        "setundef -zero -init -undriven miter",
        "opt -fast",
        "async2sync",
        "dffunmap",
        "techmap",
        "opt -fast",
        "dffunmap",
        "techmap",
        "aigmap",
        "setundef -zero",
        "write_aiger -zinit miter.aig",
        "",
    ]))
    run(["yosys", "-q", "-s", str(script)], folder / "miter.log", "the miter")


def prove(mutant, path, sources, models, out):
    name = path.stem
    folder = (out / name).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    apply_edits(mutant, sources, folder / "rtl")
    prepare("gold", sources, mutant, models, folder)
    prepare("gate", folder / "rtl", mutant, models, folder)
    write_miter(folder)

    # Signal correspondence by k-step induction, retiming and fraiging, then interpolation
    # and IC3 on what is left; only a proof or a failing frame counts.
    limit = mutant.get("timeout", 1800)
    command = mutant.get("prove", "dprove -v")
    code = run(["yosys-abc", "-c", f"read_aiger miter.aig; print_stats; {command}"], folder / "prove.log",
               "the proof", timeout=limit)
    seconds = time.monotonic() - start
    log = (folder / "prove.log").read_text()
    size = re.search(r"lat\s*=\s*(\d+)\s+and\s*=\s*(\d+)", log)
    detail = f"{size.group(1)} registers, {size.group(2)} AND nodes, " if size else ""
    if code is None:
        print(f"{name}: UNDECIDED, no answer within {limit} s ({detail}{seconds:.0f} s)")
        return UNDECIDED
    if "Networks are equivalent" in log:
        print(f"{name}: EQUIVALENT ({detail}{seconds:.0f} s)")
        return EQUIVALENT
    if re.search(r"NOT EQUIVALENT|asserted in frame|Output \d+ .*frame", log):
        frame = re.findall(r"frame (\d+)", log)
        print(f"{name}: DIFFERS" + (f" in frame {frame[-1]}" if frame else "") + f" ({detail}{seconds:.0f} s)")
        return DIFFERS
    print(f"{name}: UNDECIDED, see {folder}/prove.log ({detail}{seconds:.0f} s)")
    return UNDECIDED


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutants", nargs="+", type=Path, help="mutation descriptions (TOML)")
    parser.add_argument("--sources", type=Path, default=Path("build/wiu5_src/rtl"))
    parser.add_argument("--models", type=Path, nargs="+",
                        default=[Path("sim/macros/fakeregfile_32x46.sv"), Path("sim/cells/ICGx1_ASAP7_75t_L.sv")])
    parser.add_argument("--out", type=Path, default=Path("build/mutant_proofs"))
    args = parser.parse_args()

    worst = EQUIVALENT
    for path in args.mutants:
        mutant = tomllib.loads(path.read_text())
        worst = max(worst, prove(mutant, path, args.sources.resolve(), [m.resolve() for m in args.models], args.out))
    sys.exit(worst)


if __name__ == "__main__":
    main()
