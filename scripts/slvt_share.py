#!/usr/bin/env python3

import argparse
import collections
import re
import sys

from utilization import ParseError, read_def

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
EXCLUDED_PREFIXES = ("FILLER", "DECAP", "TAPCELL")

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0",
                "supply1", "assign", "parameter", "localparam", "defparam", "genvar", "integer",
                "specparam"}

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<number>[0-9][\w']*|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


def verilog_statements(path):
    with open(path) as handle:
        text = handle.read()
    statement = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        word = match.group()
        if word == ";":
            yield statement
            statement = []
        elif word == "endmodule" and not statement:
            yield [word]
        else:
            statement.append(word)
    if statement:
        yield statement


def read_netlist(path, top):
    """Returns the cells below the top module of a Verilog netlist, by master."""
    modules = {}
    current = None
    for statement in verilog_statements(path):
        if statement[0] == "module":
            if current is not None or len(statement) < 2:
                raise ParseError(f"{path}: module {statement[1:2]} starts inside module {current}")
            current = statement[1]
            modules[current] = collections.Counter()
            continue
        if statement == ["endmodule"]:
            if current is None:
                raise ParseError(f"{path}: endmodule outside a module")
            current = None
            continue
        if current is None:
            raise ParseError(f"{path}: text outside a module: {' '.join(statement[:6])}")
        if statement[0] in DECLARATIONS:
            continue
        if not is_instance(statement):
            raise ParseError(f"{path}: module {current}: unparsed statement: {' '.join(statement[:8])}")
        modules[current][statement[0]] += 1
    if current is not None:
        raise ParseError(f"{path}: module {current} has no endmodule")
    if not modules:
        raise ParseError(f"{path}: no module")

    if top is None:
        used = {master for counts in modules.values() for master in counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ParseError(f"{path}: {len(tops)} top modules ({', '.join(tops)}); name one with --top")
        top = tops[0]
    if top not in modules:
        raise ParseError(f"{path}: no module {top}")

    cells = collections.Counter()

    def expand(module, copies, path_so_far):
        if module in path_so_far:
            raise ParseError(f"{path}: module {module} instantiates itself")
        for master, count in modules[module].items():
            if master in modules:
                expand(master, copies * count, path_so_far + [module])
            else:
                cells[master] += copies * count

    expand(top, 1, [])
    return top, cells


def is_instance(statement):
    # master [#(...)] name [range] ( ... ), possibly several names
    if len(statement) < 4 or not re.match(r"^[A-Za-z_\\]", statement[0]):
        return False
    position = 1
    if statement[position] == "#":
        position = skip_group(statement, position + 1)
        if position is None:
            return False
    if position >= len(statement) or not re.match(r"^[A-Za-z_\\]", statement[position]):
        return False
    return "(" in statement[position + 1:] and statement[-1] == ")"


def skip_group(words, position):
    if position >= len(words) or words[position] != "(":
        return None
    depth = 0
    for index in range(position, len(words)):
        if words[index] == "(":
            depth += 1
        elif words[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    return None


def read_placement(path):
    design, units, rows, components = read_def(path)
    return design, collections.Counter(master for instance, master in components)


def main():
    parser = argparse.ArgumentParser(
        description="Share of SLVT cells by count in a Verilog netlist or a DEF, from the cell name "
                    "suffixes of the kit. Fill, decap and tap cells are not counted, nor are macros "
                    "and hardened blocks.")
    parser.add_argument("design", metavar="NETLIST_OR_DEF")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share allowed, in percent")
    parser.add_argument("--top", help="top module of a netlist that holds several")
    args = parser.parse_args()

    try:
        if args.design.endswith((".def", ".def.gz")):
            design, masters = read_placement(args.design)
        else:
            design, masters = read_netlist(args.design, args.top)
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"slvt_share: {error}", file=sys.stderr)
        print("FAIL slvt_share: input not read")
        return 1

    counts = collections.Counter()
    excluded = 0
    others = collections.Counter()
    for master, count in masters.items():
        match = CELL_NAME.match(master)
        if match is None:
            others[master] += count
        elif match.group(1).startswith(EXCLUDED_PREFIXES):
            excluded += count
        else:
            counts[FLAVOURS[match.group(2)]] += count
    cells = sum(counts.values())

    print(f"{'design':<12}{design}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<12}{counts[flavour]}")
    print(f"{'cells':<12}{cells}")
    print(f"{'excluded':<12}{excluded} fill, decap and tap cells")
    listed = ", ".join(f"{master} {count}" for master, count in sorted(others.items()))
    print(f"{'other':<12}{sum(others.values())} not of the kit's cells{': ' + listed if listed else ''}")

    if cells == 0:
        print("FAIL slvt_share: no standard cells found")
        return 1
    share = 100.0 * counts["SLVT"] / cells
    print(f"{'slvt_pct':<12}{share:.1f}")
    if share > args.limit:
        print(f"FAIL slvt_share: {share:.1f}% is above {args.limit:.1f}%")
        return 1
    print(f"PASS slvt_share: at most {args.limit:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
