#!/usr/bin/env python3

import argparse
import gzip
import sys


class ParseError(Exception):
    pass


def tokens_of(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            for word in line.split():
                if word.startswith("#"):
                    break
                yield word, number


class TokenStream:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.line = 0

    def next(self, what="a token"):
        try:
            word, self.line = next(self.tokens)
        except StopIteration:
            raise ParseError(f"{self.path}: file ends where {what} was expected")
        return word

    def statement(self, what):
        words = []
        while True:
            word = self.next(f"';' closing {what}")
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, section):
        previous = None
        while True:
            word = self.next(f"END {section}")
            if previous == "END" and word == section:
                return
            previous = word

    def fail(self, message):
        raise ParseError(f"{self.path}:{self.line}: {message}")


def number(stream, word):
    try:
        return float(word)
    except ValueError:
        stream.fail(f"'{word}' is not a number")


# lef

def read_lef(path, masters, sites):
    stream = TokenStream(path)
    found = 0
    while True:
        try:
            word, stream.line = next(stream.tokens)
        except StopIteration:
            break
        if word == "MACRO":
            name = stream.next("a macro name")
            masters[name] = read_lef_macro(stream, name)
            found += 1
        elif word == "SITE":
            name = stream.next("a site name")
            sites[name] = read_lef_site(stream, name)
            found += 1
        elif word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING", "NONDEFAULTRULE", "LAYER", "VIA",
                      "VIARULE", "ARRAY", "BEGINEXT", "MAXVIASTACK", "USEMINSPACING", "CLEARANCEMEASURE",
                      "MANUFACTURINGGRID", "FIXEDMASK", "VERSION", "BUSBITCHARS", "DIVIDERCHAR",
                      "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN"):
            skip_lef_item(stream, word)
            found += word in ("LAYER", "VIA", "VIARULE")
        elif word == "END":
            if stream.next("LIBRARY") != "LIBRARY":
                stream.fail("END outside a section")
        else:
            stream.fail(f"unexpected '{word}'")
    if found == 0:
        raise ParseError(f"{path}: no MACRO, SITE, LAYER or VIA")


def skip_lef_item(stream, word):
    if word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING", "BEGINEXT"):
        stream.skip_to_end("ENDEXT" if word == "BEGINEXT" else word)
    elif word in ("NONDEFAULTRULE", "LAYER", "VIA", "VIARULE", "ARRAY"):
        name = stream.next(f"a {word} name")
        stream.skip_to_end(name)
    else:
        stream.statement(word)


def read_lef_macro(stream, name):
    size = None
    kind = None
    while True:
        word = stream.next(f"END {name}")
        if word == "SIZE":
            words = stream.statement("SIZE")
            if len(words) != 3 or words[1] != "BY":
                stream.fail(f"bad SIZE in macro {name}")
            size = (number(stream, words[0]), number(stream, words[2]))
        elif word == "CLASS":
            kind = " ".join(stream.statement("CLASS"))
        elif word in ("PIN", "OBS"):
            pin = stream.next("a pin name") if word == "PIN" else "OBS"
            if word == "OBS":
                skip_obs(stream)
            else:
                stream.skip_to_end(pin)
        elif word == "END":
            if stream.next(f"{name}") != name:
                stream.fail(f"END inside macro {name} names another object")
            break
        else:
            stream.statement(word)
    if size is None or kind is None:
        stream.fail(f"macro {name} has no SIZE or CLASS")
    return kind, size[0] * size[1]


def skip_obs(stream):
    while True:
        word = stream.next("END of OBS")
        if word == "END":
            return
        if word != ";":
            stream.statement("OBS geometry")


def read_lef_site(stream, name):
    size = None
    while True:
        word = stream.next(f"END {name}")
        if word == "SIZE":
            words = stream.statement("SIZE")
            if len(words) != 3 or words[1] != "BY":
                stream.fail(f"bad SIZE in site {name}")
            size = (number(stream, words[0]), number(stream, words[2]))
        elif word == "END":
            if stream.next(f"{name}") != name:
                stream.fail(f"END inside site {name} names another object")
            break
        else:
            stream.statement(word)
    if size is None:
        stream.fail(f"site {name} has no SIZE")
    return size


# def

DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                  "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
                "GROUPS"}


def read_def(path):
    """Returns the design name, database units, rows and components of a DEF.

    Rows are (site, x, y, count x, count y, step x, step y) in database units,
    and components are (instance, master) pairs.
    """
    stream = TokenStream(path)
    design = None
    units = None
    rows = []
    components = None
    ended = False
    while not ended:
        try:
            word, stream.line = next(stream.tokens)
        except StopIteration:
            break
        if word == "DESIGN":
            words = stream.statement("DESIGN")
            design = words[0] if words else None
        elif word == "UNITS":
            words = stream.statement("UNITS")
            if words[:2] != ["DISTANCE", "MICRONS"] or len(words) != 3:
                stream.fail("UNITS is not DISTANCE MICRONS n")
            units = number(stream, words[2])
        elif word == "DIEAREA":
            stream.statement("DIEAREA")
        elif word == "ROW":
            rows.append(read_row(stream))
        elif word == "COMPONENTS":
            components = read_components(stream)
        elif word in DEF_STATEMENTS:
            stream.statement(word)
        elif word in DEF_SECTIONS:
            stream.skip_to_end(word)
        elif word == "BEGINEXT":
            stream.skip_to_end("ENDEXT")
        elif word == "END":
            if stream.next("DESIGN") != "DESIGN":
                stream.fail("END outside a section")
            ended = True
        else:
            stream.fail(f"unexpected '{word}'")

    missing = [name for name, value in (("DESIGN", design), ("UNITS", units), ("ROW", rows or None),
                                         ("COMPONENTS", components), ("END DESIGN", ended or None))
               if value is None]
    if missing:
        raise ParseError(f"{path}: no {', '.join(missing)}")
    return design, units, rows, components


def read_row(stream):
    words = stream.statement("ROW")
    if len(words) < 5:
        stream.fail("ROW is too short")
    site = words[1]
    x = number(stream, words[2])
    y = number(stream, words[3])
    count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
    rest = words[5:]
    if rest[:1] == ["DO"]:
        if len(rest) < 4 or rest[2] != "BY":
            stream.fail("ROW has a bad DO clause")
        count_x = int(number(stream, rest[1]))
        count_y = int(number(stream, rest[3]))
        rest = rest[4:]
        if rest[:1] == ["STEP"]:
            if len(rest) < 3:
                stream.fail("ROW has a bad STEP clause")
            step_x = number(stream, rest[1])
            step_y = number(stream, rest[2])
            rest = rest[3:]
    if rest and rest[0] != "+":
        stream.fail(f"ROW has unparsed words from '{rest[0]}'")
    return site, x, y, count_x, count_y, step_x, step_y


def read_components(stream):
    declared = int(number(stream, stream.next("the component count")))
    if stream.next("';'") != ";":
        stream.fail("COMPONENTS count is not followed by ';'")
    components = []
    while True:
        word = stream.next("END COMPONENTS")
        if word == "END":
            if stream.next("COMPONENTS") != "COMPONENTS":
                stream.fail("END inside COMPONENTS names another section")
            break
        if word != "-":
            stream.fail(f"component statement starts with '{word}', not '-'")
        words = stream.statement("a component")
        if len(words) < 2 or words[1] == "+":
            stream.fail("component without a master")
        components.append((words[0], words[1]))
    if len(components) != declared:
        stream.fail(f"COMPONENTS declares {declared} but lists {len(components)}")
    return components


# areas

# the kit's fill and decap cells are CORE SPACER and its tap cells CORE WELLTAP
EXCLUDED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
CELL_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL")


def measure(def_path, lef_paths):
    masters = {}
    sites = {}
    for lef_path in lef_paths:
        read_lef(lef_path, masters, sites)
    design, units, rows, components = read_def(def_path)

    # the core is the bounding box of the rows
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise ParseError(f"{def_path}: row site {site} is in no LEF")
        width, height = sites[site]
        span_x = (count_x - 1) * step_x / units + width if step_x else count_x * width
        span_y = (count_y - 1) * step_y / units + height if step_y else count_y * height
        left = min(left, x / units)
        bottom = min(bottom, y / units)
        right = max(right, x / units + span_x)
        top = max(top, y / units + span_y)
    core_area = (right - left) * (top - bottom)

    result = {"design": design, "core_area": core_area, "cell_area": 0.0, "macro_area": 0.0,
              "cells": 0, "macros": 0, "excluded": 0, "excluded_area": 0.0}
    unknown = set()
    for instance, master in components:
        if master not in masters:
            unknown.add(master)
            continue
        kind, area = masters[master]
        if kind.startswith("BLOCK"):
            result["macros"] += 1
            result["macro_area"] += area
        elif kind in CELL_CLASSES:
            result["cells"] += 1
            result["cell_area"] += area
        elif kind.startswith(EXCLUDED_CLASSES):
            result["excluded"] += 1
            result["excluded_area"] += area
        else:
            raise ParseError(f"{def_path}: instance {instance} of {master} has LEF class {kind}")
    if unknown:
        names = ", ".join(sorted(unknown)[:5])
        raise ParseError(f"{def_path}: {len(unknown)} masters are in no LEF, such as {names}")
    if core_area <= 0.0:
        raise ParseError(f"{def_path}: the rows enclose no area")
    result["utilization"] = 100.0 * (result["cell_area"] + result["macro_area"]) / core_area
    return result


def main():
    parser = argparse.ArgumentParser(
        description="Utilization of a placed DEF: standard cells and macros over the core area, the core "
                    "being the rows' bounding box. Fill, decap, tap and end cap cells are not counted.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lef_files", metavar="LEF", nargs="+")
    parser.add_argument("--min", type=float, help="lowest utilization allowed, in percent")
    parser.add_argument("--max", type=float, help="highest utilization allowed, in percent")
    args = parser.parse_args()

    try:
        result = measure(args.def_file, args.lef_files)
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"utilization: {error}", file=sys.stderr)
        print("FAIL utilization: input not read")
        return 1

    print(f"{'design':<24}{result['design']}")
    print(f"{'core_area_um2':<24}{result['core_area']:.1f}")
    print(f"{'cell_area_um2':<24}{result['cell_area']:.1f} ({result['cells']} cells)")
    print(f"{'macro_area_um2':<24}{result['macro_area']:.1f} ({result['macros']} macros)")
    print(f"{'excluded_area_um2':<24}{result['excluded_area']:.1f} "
          f"({result['excluded']} fill, decap, tap and end cap cells)")
    print(f"{'utilization_pct':<24}{result['utilization']:.1f}")

    low = args.min if args.min is not None else float("-inf")
    high = args.max if args.max is not None else float("inf")
    if low <= result["utilization"] <= high:
        print("PASS utilization")
        return 0
    print(f"FAIL utilization: {result['utilization']:.1f}% is outside {args.min} to {args.max}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
