#!/usr/bin/env python3
"""Design files and budgets of the two speed grades, from one table.

usage: scripts/grade_files.py [--write | --check]

constraints/grades.tcl holds each grade's periods and port budgets. The
mission grade's design files (designs/cts_lane.json, designs/bissau_cts.json)
are kept by hand; this script writes the fast grade's (designs/*_1250.json) as
copies of them with the clocks of the fast grade, so that the bench, the power
check and the sign-off runs of the two grades differ only in the table's
figures. The fast files are generated: edit the mission's file or the table and
run --write.

--check (the default) fails unless
  - each mission design file's clocks equal the table's mission column,
  - each fast design file equals what --write would write,
  - each configuration (signoff/NAME.toml, signoff/NAME_1250.toml) runs its
    modes at its own grade (vars GRADE) and its lane port entries and power
    window equal the table's,
and prints one line for each item it compared.
"""
import json
import os
import re
import sys

try:
    import tomllib
except ImportError:  # Python before 3.11
    import tomli as tomllib

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
GRADES = ("mission", "fast")
LEVELS = ("cts_lane", "bissau_cts")
SUFFIX = {"mission": "", "fast": "_1250"}


def read_table(path=os.path.join(ROOT, "constraints/grades.tcl")):
    text = open(path).read()
    m = re.search(r"^set grade_table \{\n(.*?)^\}", text, re.S | re.M)
    if not m:
        sys.exit("grade_files: no grade_table in %s" % path)
    table = {}
    for line in m.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) < 3:
            sys.exit("grade_files: unread table line: %r" % line)
        try:
            table[words[0]] = {g: float(words[1 + i]) for i, g in enumerate(GRADES)}
        except ValueError:
            sys.exit("grade_files: unread table line: %r" % line)
    for key in ("core_period", "axi_period", "rx_period", "lane_core_port_max",
                "lane_rx_data_max", "lane_rx_data_min", "window_start_cycles"):
        if key not in table:
            sys.exit("grade_files: the table has no %s" % key)
    return table


def ns(ps):
    return round(ps / 1000.0, 6)


def clocks_for(design, table, grade):
    """The design file's clocks with the periods of the grade."""
    out = []
    for clock in design["clocks"]:
        port = clock["port"]
        clock = dict(clock)
        if port == "core_clk":
            key = "core_period"
        elif port == "axi_clk":
            key = "axi_period"
        elif re.fullmatch(r"rx_clk\d*", port):
            key = "rx_period"
        elif port == "scan_clk":
            out.append(clock)  # the tester's clock: no period of its own, a 10 ns target
            continue
        else:
            sys.exit("grade_files: clock %s is not in the table" % port)
        clock["period_ns"] = ns(table[key][grade])
        clock["target_ns"] = ns(table[key][grade])
        out.append(clock)
    return out


def fast_text(level, table):
    design = json.load(open(os.path.join(ROOT, "designs", level + ".json")))
    design["clocks"] = clocks_for(design, table, "fast")
    return json.dumps(design, indent=2) + "\n"


def window_ns(table, grade):
    return round(table["window_start_cycles"][grade] * table["core_period"][grade] / 1000.0, 3)


def check(table):
    bad = 0

    def report(ok, text):
        nonlocal bad
        print("%s %s" % ("PASS" if ok else "FAIL", text))
        if not ok:
            bad += 1

    for level in LEVELS:
        path = os.path.join(ROOT, "designs", level + ".json")
        design = json.load(open(path))
        want = clocks_for(design, table, "mission")
        report(design["clocks"] == want, "designs/%s.json: clocks equal the mission grade's" % level)
        fast = os.path.join(ROOT, "designs", level + "_1250.json")
        have = open(fast).read() if os.path.exists(fast) else None
        report(have == fast_text(level, table),
               "designs/%s_1250.json: equals the mission file with the fast grade's clocks" % level)
    for level in LEVELS:
        for grade in GRADES:
            name = level + SUFFIX[grade]
            path = os.path.join(ROOT, "signoff", name + ".toml")
            if not os.path.exists(path):
                report(False, "signoff/%s.toml: missing" % name)
                continue
            config = tomllib.load(open(path, "rb"))
            report(config.get("design") == "designs/%s.json" % name,
                   "signoff/%s.toml: design designs/%s.json" % (name, name))
            modes = config.get("mode", [])
            report(bool(modes) and all(m.get("vars", {}).get("GRADE") == grade for m in modes),
                   "signoff/%s.toml: every mode at GRADE %s" % (name, grade))
            want = window_ns(table, grade)
            have = config.get("power", {}).get("from_ns")
            report(have is not None and abs(float(have) - want) < 0.0005,
                   "signoff/%s.toml: power.from_ns %s, the table gives %.3f" % (name, have, want))
            if level != "cts_lane":
                continue
            ports = config.get("timing", {}).get("port", [])
            core_in = [p for p in ports if "core_rst_n" in p.get("name", [])]
            core_out = [p for p in ports if "rx_sync_n" in p.get("name", [])]
            rx = [p for p in ports if p.get("name") == ["rx_data"] and p.get("modes") == ["func"]]
            budget = ns(table["lane_core_port_max"][grade])
            report(len(core_in) == 1 and core_in[0].get("input_ns") == [0.0, budget],
                   "signoff/%s.toml: core_clk input budget %.3f ns" % (name, budget))
            report(len(core_out) == 1 and core_out[0].get("output_ns") == [0.0, budget],
                   "signoff/%s.toml: core_clk output budget %.3f ns" % (name, budget))
            rx_want = [ns(table["lane_rx_data_min"][grade]), ns(table["lane_rx_data_max"][grade])]
            report(len(rx) == 1 and rx[0].get("input_ns") == rx_want,
                   "signoff/%s.toml: rx_data budget %s ns" % (name, rx_want))
    print("%d failed" % bad)
    return bad == 0


def main(argv):
    table = read_table()
    if argv == ["--write"]:
        for level in LEVELS:
            path = os.path.join(ROOT, "designs", level + "_1250.json")
            with open(path, "w") as handle:
                handle.write(fast_text(level, table))
            print("wrote %s" % os.path.relpath(path, ROOT))
        return 0
    if argv in ([], ["--check"]):
        return 0 if check(table) else 1
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
