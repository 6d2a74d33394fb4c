#!/usr/bin/env python3
"""Feed points of the lane's static drop run, where the top's M6 straps cross
the lane's M5 supply straps, written into the [power] table of the lane's
sign-off configuration between two marker lines."""
import argparse
import re
import sys

BEGIN = "# feed points from scripts/lane_ir_sources.py, do not edit by hand"
END = "# end of feed points"
STRIPE = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")


def read_def(path):
    units = None
    stripes = {"VDD": [], "VSS": []}
    components = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                if match and ("FIXED" in words or "PLACED" in words):
                    components[words[1]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = STRIPE.search(line)
                if match and net in stripes:
                    layer, width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    stripes[net].append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    if units is None:
        sys.exit(f"lane_ir_sources: no UNITS line in {path}")
    return units, stripes, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def", help="the top's DEF with its power grid")
    parser.add_argument("lane_def", help="the lane's DEF with its power grid")
    parser.add_argument("config", help="the lane's sign-off configuration to update")
    parser.add_argument("--instance", default="u_lane0")
    parser.add_argument("--check", action="store_true", help="fail if the configuration is not up to date")
    args = parser.parse_args()

    top_units, top_stripes, components = read_def(args.top_def)
    lane_units, lane_stripes, _ = read_def(args.lane_def)
    if args.instance not in components:
        sys.exit(f"lane_ir_sources: {args.instance} is not placed in {args.top_def}")
    master, origin_x, origin_y, orientation = components[args.instance]
    if orientation != "N":
        sys.exit(f"lane_ir_sources: {args.instance} is placed {orientation}, only N is handled")

    lines = []
    for net in ("VDD", "VSS"):
        columns = sorted({(x0 + x1) / 2 / lane_units for layer, width, x0, y0, x1, y1 in lane_stripes[net]
                          if layer == "M5" and x0 == x1})
        lane_height = max((max(y0, y1) for layer, width, x0, y0, x1, y1 in lane_stripes[net] if layer == "M5"), default=0) / lane_units
        rows = sorted({(y0 - origin_y) / top_units for layer, width, x0, y0, x1, y1 in top_stripes[net]
                       if layer == "M6" and y0 == y1
                       and min(x0, x1) <= origin_x and max(x0, x1) >= origin_x + columns[-1] * top_units})
        rows = [row for row in rows if -0.3 <= row <= lane_height + 0.3]
        if not columns or not rows:
            sys.exit(f"lane_ir_sources: no {net} crossings ({len(columns)} M5 straps, {len(rows)} M6 straps)")
        rows = [min(max(row, 0.0), lane_height) for row in rows]
        points = [f'["M5", {x:.3f}, {y:.3f}]' for y in rows for x in columns]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 6):
            lines.append("  " + ", ".join(points[start:start + 6]) + ",")
        lines.append("]")
        print(f"lane_ir_sources: {net} {len(columns)} straps x {len(rows)} rows = {len(points)} points")

    with open(args.config) as handle:
        text = handle.read()
    if BEGIN not in text or END not in text:
        sys.exit(f"lane_ir_sources: the marker lines are missing from {args.config}")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    updated = head + BEGIN + "\n" + "\n".join(lines) + "\n" + END + tail
    if args.check:
        if updated != text:
            sys.exit(f"lane_ir_sources: {args.config} does not match the grids")
        return
    with open(args.config, "w") as handle:
        handle.write(updated)


if __name__ == "__main__":
    main()
