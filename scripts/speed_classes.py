#!/usr/bin/env python3
"""Group the endpoints under the floor, as scripts/speed_paths.tcl lists them,
by path class and unit."""

import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict

LEVELS = ["lane", "top", "flat"]

# first match wins, so every endpoint lands in exactly one class
CLASSES = [
    ("scan", "scan shift through the lockup latches"),
    ("core_axi", "core_clk to axi_clk"),
    ("axi_core", "axi_clk to core_clk"),
    ("reset", "reset fan-out"),
    ("integrator", "integrators' read-modify-write"),
    ("sram_output", "SRAM clock-to-output"),
    ("sram_setup", "SRAM setup"),
    ("boundary", "broadcast and lane boundary"),
    ("ports", "ports"),
    ("fft", "FFT butterflies and twiddle multipliers"),
    ("spectrum", "spectrum multiplier"),
    ("premultiplier", "premultiplier"),
    ("other", "other"),
]
TITLES = dict(CLASSES)

MEMORY = re.compile(r"^(fakeram|fakeregfile)")
LANE = re.compile(r"^u_lane(\d)/")
RESET = re.compile(r"(^|[./_])rst_n\b|u_\w*reset\w*[./]stage2")

# cell families of the stage breakdown
FAMILIES = [
    ("hold buffer", re.compile(r"^hold/")),
    ("adder", re.compile(r"^(FA|HA|MAJ)")),
    ("xor", re.compile(r"^(XOR|XNOR)")),
    ("complex", re.compile(r"^(AO|OA|AOI|OAI)\d")),
    ("gate", re.compile(r"^(AND|OR|NAND|NOR)\d")),
    ("buffer", re.compile(r"^(BUF|HB|INV)")),
]


def instance(pin, cell):
    """Instance of a pin, or the port itself."""
    if cell == "port":
        return pin
    return pin.rsplit("/", 1)[0]


def split_lane(name):
    match = LANE.match(name)
    if match:
        return match.group(1), name[match.end():]
    return None, name


def unit(name, cell):
    """Hierarchy of an instance without its own name or indices: u_datapath.u_fft.g_stage[*]..."""
    if cell == "port":
        return "port"
    if cell == "cts_lane":
        return "lane view"
    lane, local = split_lane(name)
    parts = local.split("/")[0].split(".")
    scope = re.sub(r"\[\d+\]", "[*]", ".".join(parts[:-1][:4])) or "(top)"
    return scope if lane is None else "lane/" + scope


def classify(row):
    level = row["level"]
    start_cell, end_cell = row["start_cell"], row["end_cell"]
    start = instance(row["startpoint"], start_cell)
    end = instance(row["endpoint"], end_cell)
    start_lane, start_local = split_lane(start)
    end_lane, end_local = split_lane(end)
    end_pin = row["endpoint"].rsplit("/", 1)[-1]
    clocks = (row["launch_clock"], row["capture_clock"])

    if end_pin == "SI" or "scan_lockup" in start_local or "scan_lockup" in end_local \
            or start_local.startswith("scan_in") or end_local.startswith("scan_out"):
        return "scan"
    if clocks == ("core_clk", "axi_clk"):
        return "core_axi"
    if clocks == ("axi_clk", "core_clk"):
        return "axi_core"
    if RESET.search(start_local):
        return "reset"
    if start_local.startswith("u_integrator") or end_local.startswith("u_integrator"):
        return "integrator"
    if MEMORY.match(start_cell):
        return "sram_output"
    if MEMORY.match(end_cell):
        return "sram_setup"
    if level == "lane" and "port" in (start_cell, end_cell):
        return "boundary"
    if level == "top" and "cts_lane" in (start_cell, end_cell):
        return "boundary"
    if level == "flat" and start_lane != end_lane and "port" not in (start_cell, end_cell):
        return "boundary"
    if any(name.startswith(("u_bc_stage", "u_broadcast")) for name in (start_local, end_local)):
        return "boundary"
    if "port" in (start_cell, end_cell):
        return "ports"
    # datapath units by the register that captures
    for key, pattern in (("fft", "u_fft."), ("spectrum", "u_spectrum."), ("premultiplier", "u_premultiplier.")):
        if pattern in end_local:
            return key
    return "other"


def stages(row):
    """Where the time of one path goes, from its cell arcs."""
    totals = defaultdict(lambda: [0, 0.0])
    for arc in row["arcs"].split():
        cell, delay = arc.rsplit(":", 1)
        family = next((name for name, pattern in FAMILIES if pattern.match(cell)), cell)
        totals[family][0] += 1
        totals[family][1] += float(delay)
    parts = []
    if row["clock_to_output_ps"] != "-":
        parts.append(f"clock to output {row['start_cell'].replace('_ASAP7_75t', '')} {row['clock_to_output_ps']}")
    for family, (count, delay) in sorted(totals.items(), key=lambda item: -item[1][1]):
        parts.append(f"{count} {family} {delay:.1f}")
    parts.append(f"wire {float(row['wire_delay_ps']):.1f}")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="paths_LEVEL_MODE_CORNER.tsv of scripts/speed_paths.tcl")
    parser.add_argument("--out", help="class table (TSV)")
    arguments = parser.parse_args()

    rows = []
    sessions = {}
    for name in arguments.tables:
        match = re.search(r"paths_(\w+?)_(\w+)_(slow|fast)\.tsv$", name)
        if not match or match.group(1) not in LEVELS:
            sys.exit(f"speed_classes: {name} is no table of scripts/speed_paths.tcl")
        level, mode, corner = match.groups()
        key = (level, mode, corner, "setup" if corner == "slow" else "hold")
        with open(name, newline="") as handle:
            found = list(csv.DictReader(handle, delimiter="\t"))
        if any(tuple(row[field] for field in ("level", "mode", "corner", "side")) != key for row in found):
            sys.exit(f"speed_classes: {name} holds rows of another session")
        sessions[key] = found
        rows.extend(found)

    groups = defaultdict(list)
    for row in rows:
        key = (row["level"], row["mode"], row["corner"], row["side"])
        groups[key + (classify(row),)].append(row)
    if sum(len(members) for members in groups.values()) != len(rows):
        sys.exit("speed_classes: an endpoint was lost")

    order = {key: index for index, (key, _) in enumerate(CLASSES)}
    header = ["level", "mode", "corner", "side", "class", "count", "worst_ps", "depth_median", "depth_max",
              "worst_data_delay_ps", "worst_startpoint", "worst_endpoint", "units", "worst_path_stages"]
    table = []
    for key in sorted(groups, key=lambda key: (LEVELS.index(key[0]), key[1], key[2], order[key[4]])):
        members = groups[key]
        worst = min(members, key=lambda row: float(row["slack_ps"]))
        depths = [int(row["depth"]) for row in members]
        units = Counter(unit(instance(row["endpoint"], row["end_cell"]), row["end_cell"]) for row in members)
        listed = ", ".join(f"{name} {count}" for name, count in units.most_common(4))
        if len(units) > 4:
            listed += f", {len(units) - 4} more"
        table.append(list(key[:4]) + [TITLES[key[4]], len(members), worst["slack_ps"],
                                      statistics.median_low(depths), max(depths), worst["data_delay_ps"],
                                      worst["startpoint"], worst["endpoint"], listed, stages(worst)])

    if arguments.out:
        with open(arguments.out, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(header)
            writer.writerows(table)

    # counts and worst slack, then totals of every session
    print("level mode  corner side  class                                      count  worst_ps  depth")
    for line in table:
        print(f"{line[0]:5} {line[1]:5} {line[2]:6} {line[3]:5} {line[4]:42} {line[5]:>5}  {line[6]:>8}  {line[7]:>5}")
    print()
    print("level mode  corner side  endpoints  worst_ps")
    for key in sorted(sessions, key=lambda key: (LEVELS.index(key[0]), key[1], key[2])):
        found = sessions[key]
        worst = f"{min(float(row['slack_ps']) for row in found):.1f}" if found else "-"
        print(f"{key[0]:5} {key[1]:5} {key[2]:6} {key[3]:5} {len(found):>9}  {worst:>8}")


if __name__ == "__main__":
    main()
