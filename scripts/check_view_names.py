#!/usr/bin/env python3
"""Design names in a unit's hand-off views: each view is named for its own level, and none for the other unit's."""

import argparse
import os
import re
import sys
import warnings
from collections import Counter

KINDS = [("_scan_chains.txt", "chains"), (".gds", "gds"), (".lef", "lef"), (".lib", "liberty"), (".v", "verilog"),
         (".spef", "spef"), (".sdc", "sdc")]
VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "tri", "reg", "assign", "supply0", "supply1", "parameter",
                    "localparam", "defparam", "specparam", "genvar"}
VERILOG_TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*|"(?:[^"\\\n]|\\.)*"|[0-9]+|\S')
BLOCK_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LINE_COMMENT = re.compile(r"//[^\n]*")
QUOTED = re.compile(r'"(?:[^"\\\n]|\\.)*"')
LIBERTY_GROUP = re.compile(r'^[ \t]*(library|cell)[ \t]*\([ \t]*"?([^")\s]*)"?[ \t]*\)[ \t]*\{', re.M)


class Unreadable(Exception):
    pass


class Names:
    """Which level a view belongs to, and whether a name is the other unit's."""

    def __init__(self, unit, partition, old):
        self.unit = unit
        self.partition = partition
        self.new = [partition, unit]
        self.old = old

    def level(self, path):
        # The partition's name is tried first, since the unit's is a prefix of it.
        base = os.path.basename(path)
        for name in self.new:
            if base.startswith(name + ".") or base.startswith(name + "_"):
                return name
        return None

    def is_old(self, name):
        # KLayout names a renamed duplicate NAME$1, and the GDS writer prefixes via
        # and macro cells with the design's name, as a Liberty library carries its corner.
        base = name.split("$", 1)[0]
        if any(base == new or base.startswith(new + "_") for new in self.new):
            return False
        return any(base == old or base.startswith(old + "_") for old in self.old)


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="strict") as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(str(error)) from error
    if not text.strip():
        raise Unreadable("empty file")
    return text


def balanced(text, opening, closing):
    depth = 0
    for char in text:
        if char == opening:
            depth += 1
        elif char == closing:
            depth -= 1
            if depth < 0:
                return False
    return depth == 0


def gds_layout(path):
    """Cell names, top cells and the placements of each cell in the top cells."""
    try:
        import klayout.db as db
    except ImportError:
        db = None
    if db is not None:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            raise Unreadable(str(error).splitlines()[0].split(", in file")[0]) from error
        tops = [cell.name for cell in layout.top_cells()]
        placements = Counter()
        for top in layout.top_cells():
            for inst in top.each_inst():
                placements[inst.cell.name] += inst.cell_inst.size()
        return [cell.name for cell in layout.each_cell()], tops, placements

    try:
        import gdstk
    except ImportError as error:
        raise Unreadable("no GDS reader: neither klayout nor gdstk can be imported") from error
    try:
        with warnings.catch_warnings():
            warnings.simplefilter("ignore")
            library = gdstk.read_gds(path)
    except Exception as error:
        raise Unreadable(str(error)) from error

    # gdstk keeps a reference to a cell that the file does not define (the
    # register files' empty cells) as a bare name.
    cells = {cell.name for cell in library.cells}
    for cell in library.cells:
        cells.update(reference.cell for reference in cell.references if isinstance(reference.cell, str))
    tops = library.top_level()
    placements = Counter()
    for top in tops:
        for reference in top.references:
            name = reference.cell if isinstance(reference.cell, str) else reference.cell.name
            repetition = reference.repetition
            placements[name] += repetition.size if repetition.size else 1
    return sorted(cells), [top.name for top in tops], placements


def check_gds(path, level, names):
    cells, tops, placements = gds_layout(path)
    if not cells:
        raise Unreadable("no cell")
    errors = [f"cell {cell} is named for the other unit" for cell in cells if names.is_old(cell)]
    if tops != [level]:
        errors.append(f"top cells {', '.join(tops) or 'none'}, expected {level} alone")
    note = f"top cell {', '.join(tops)}, {len(cells)} cells"
    if level == names.unit:
        count = placements.get(names.partition, 0)
        if count == 0:
            errors.append(f"no placement of the partition cell {names.partition} in the top cell")
        note += f", partition cell {names.partition} placed {count} times"
    return errors, note


def check_lef(path, level, names):
    text = read_text(path)
    macros = re.findall(r"^[ \t]*MACRO[ \t]+(\S+)", text, re.M)
    ends = set(re.findall(r"^[ \t]*END[ \t]+(\S+)", text, re.M))
    if not re.search(r"^[ \t]*END[ \t]+LIBRARY\b", text, re.M):
        raise Unreadable("no END LIBRARY, the file is cut short")
    if not macros:
        raise Unreadable("no MACRO")
    errors = [f"MACRO {macro} has no END" for macro in macros if macro not in ends]
    errors += [f"MACRO {macro} is named for the other unit" for macro in macros if names.is_old(macro)]
    if macros != [level]:
        errors.append(f"MACRO {', '.join(macros)}, expected {level} alone")
    return errors, f"MACRO {', '.join(macros)}"


def check_liberty(path, level, names):
    text = BLOCK_COMMENT.sub(" ", read_text(path))
    groups = LIBERTY_GROUP.findall(text)
    if not balanced(QUOTED.sub('""', text), "{", "}"):
        raise Unreadable("unbalanced braces, the file is cut short or malformed")
    libraries = [name for kind, name in groups if kind == "library"]
    cells = [name for kind, name in groups if kind == "cell"]
    if len(libraries) != 1:
        raise Unreadable(f"{len(libraries)} library groups")
    expected = os.path.splitext(os.path.basename(path))[0]
    errors = [f"{kind} {name} is named for the other unit" for kind, name in groups if names.is_old(name)]
    if libraries[0] != expected:
        errors.append(f"library {libraries[0]}, expected {expected}")
    if cells != [level]:
        errors.append(f"cells {', '.join(cells) or 'none'}, expected {level} alone")
    return errors, f"library {libraries[0]}, cell {', '.join(cells)}"


def check_verilog(path, level, names):
    text = LINE_COMMENT.sub(" ", BLOCK_COMMENT.sub(" ", read_text(path)))
    tokens = VERILOG_TOKEN.findall(text)
    modules, ends, types = [], 0, Counter()
    index, count = 0, len(tokens)
    while index < count:
        token = tokens[index]
        if token == "endmodule":
            ends += 1
            index += 1
            continue
        if token.startswith("`"):
            index += 1
            continue
        if token == "module" and index + 1 < count:
            modules.append(tokens[index + 1].lstrip("\\"))
        elif token not in VERILOG_KEYWORDS and (token[0].isalpha() or token[0] in "_\\"):
            types[token.lstrip("\\")] += 1
        while index < count and tokens[index] != ";":
            index += 1
        index += 1
    if not modules:
        raise Unreadable("no module")
    if ends != len(modules):
        raise Unreadable(f"{len(modules)} modules and {ends} endmodule, the file is cut short")
    errors = [f"module {module} is named for the other unit" for module in modules if names.is_old(module)]
    errors += [f"instances of the other unit's cell {cell}: {types[cell]}"
               for cell in sorted(types) if names.is_old(cell)]
    if modules != [level]:
        errors.append(f"modules {', '.join(modules)}, expected {level} alone")
    note = f"module {', '.join(modules)}, {sum(types.values())} instances"
    if level == names.unit:
        if types[names.partition] == 0:
            errors.append(f"no instance of the partition {names.partition}")
        note += f", {types[names.partition]} of {names.partition}"
    return errors, note


def check_spef(path, level, names):
    designs, defines = [], []
    try:
        with open(path, encoding="utf-8") as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] in ("*NAME_MAP", "*PORTS", "*D_NET", "*R_NET"):
                    break
                if fields[0] == "*DESIGN" and len(fields) > 1:
                    designs.append(fields[1].strip('"'))
                elif fields[0] in ("*DEFINE", "*PDEFINE") and len(fields) > 2:
                    defines.append(fields[-1].strip('"'))
            stream.seek(max(0, os.path.getsize(path) - 4096))
            tail = stream.buffer.read().decode("utf-8", "replace").split()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(str(error)) from error
    if len(designs) != 1:
        raise Unreadable(f"{len(designs)} *DESIGN lines in the header")
    if not tail or tail[-1] != "*END":
        raise Unreadable("the last net has no *END, the file is cut short")
    errors = [f"*DESIGN {name} is named for the other unit" for name in designs if names.is_old(name)]
    errors += [f"*DEFINE of the other unit's design {name}" for name in defines if names.is_old(name)]
    if designs != [level]:
        errors.append(f"*DESIGN {designs[0]}, expected {level}")
    return errors, f"*DESIGN {designs[0]}"


def check_sdc(path, level, names):
    text = read_text(path)
    # write_sdc lists the Liberty files of its session in a comment, which shows
    # a unit linked with the wrong partition views.
    read = []
    for line in text.splitlines():
        if line.startswith("# libraries:"):
            read += [os.path.basename(entry.split()[0]) for entry in line[12:].split(",") if entry.split()]
    read = [re.sub(r"\.lib(\.gz)?$", "", name) for name in read]
    lines = [line.split("#", 1)[0].strip() for line in text.splitlines()]
    commands = [line for line in lines if line]
    if not commands:
        raise Unreadable("no command")
    body = "\n".join(commands)
    if not balanced(body, "[", "]") or not balanced(body, "{", "}"):
        raise Unreadable("unbalanced brackets, the file is cut short or malformed")
    designs = [line.split()[1] for line in commands if line.startswith("current_design ") and len(line.split()) > 1]
    libraries = re.findall(r"-library\s+\{?([^\s}]+)", body)
    errors = [f"current_design {name} is named for the other unit" for name in designs if names.is_old(name)]
    errors += [f"library {name} is named for the other unit" for name in libraries + read if names.is_old(name)]
    errors += [f"current_design {name}, expected {level}" for name in designs if name != level]
    return errors, f"{len(commands)} commands, current_design {', '.join(designs) or 'not set'}"


def check_chains(path, level, names):
    lines = [line.split() for line in read_text(path).splitlines() if line.strip()]
    bad = [number for number, fields in enumerate(lines, 1) if len(fields) not in (2, 3) or not fields[0].isdigit()]
    if bad:
        raise Unreadable(f"{len(bad)} lines are not 'chain [clock] flop', the first is line {bad[0]}")
    chains = {fields[0] for fields in lines}
    return [], f"{len(chains)} chains, {len(lines)} flops (instance names only)"


CHECKS = {"gds": check_gds, "lef": check_lef, "liberty": check_liberty, "verilog": check_verilog,
          "spef": check_spef, "sdc": check_sdc, "chains": check_chains}


def check(path, names):
    name = os.path.basename(path)
    level = names.level(path)
    kind = next((kind for suffix, kind in KINDS if name.endswith(suffix)), None)
    if level is None or kind is None:
        return [f"not a view of {' or '.join(names.new)} by its name"], ""
    if not os.path.isfile(path):
        return ["cannot read: no such file"], ""
    try:
        return CHECKS[kind](path, level, names)
    except Unreadable as error:
        return [f"cannot read: {error}"], ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", required=True, help="the unit's cell name")
    parser.add_argument("--partition", required=True, help="the partition's cell name")
    parser.add_argument("--old", action="append", required=True, help="a cell name of the other unit")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    names = Names(args.unit, args.partition, args.old)
    failed = 0
    for path in args.views:
        errors, note = check(path, names)
        if errors:
            failed += 1
            print(f"FAIL  {os.path.basename(path)}: {'; '.join(errors)}")
        else:
            print(f"pass  {os.path.basename(path)}: {note}")
    print(f"view names: {'FAIL' if failed else 'PASS'}, {failed} of {len(args.views)} views failed, "
          f"names of {' and '.join(names.new)} checked against {' and '.join(args.old)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
