#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# floorplan and scan targets of the plan, by level
TARGETS = {
    "cts_lane": {
        "utilization": 0.53,
        "placed_utilization": (0.50, 0.62),
        "aspect": (3.0, 3.8),
        "srams": {"fakeregfile_128x64": 4, "fakeregfile_64x64": 2},
        "sides": [
            ("south", ["rx_clk", "rx_rst_n", "rx_data*", "rx_sync_n"]),
            ("north", ["core_clk", "core_rst_n", "scan_clk", "test_mode", "scan_en", "scan_in*", "scan_out*",
                       "bc_*", "cfg_*", "pw_*", "st_*"]),
        ],
        "pin_layers": ["M5"],
        "supply_layer": "M5",
        "chains": 2,
    },
    "bissau_cts": {
        "aspect": (0.485, 0.515),
        "lanes": 8,
        "lane_master": "cts_lane",
        "channel_um": 12.0,
        "srams": {"fakeram_256x64": 10},
        "sides": [
            ("south", ["rx_clk*", "rx_rst_n*", "rx_data*", "rx_sync_n*", "sysref"]),
            ("north", ["core_clk", "axi_clk", "scan_clk", "core_rst_n", "axi_rst_n", "test_mode", "scan_en",
                       "scan_in*", "scan_out*", "s_axi_*", "seq_*"]),
            ("east", ["ro_*", "cd_out_*"]),
            ("west", ["cd_in_*"]),
        ],
        "pin_layers": ["M6", "M7"],
        "supply_layer": "M7",
        "chains": 16,
        "pass_through": {"u_cd_stage1": 0.2, "u_cd_stage2": 0.8},
        "pass_through_tolerance": 0.03,
    },
}

LAYER_ORDER = [f"M{index}" for index in range(1, 10)]
ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
PASS_THROUGH = ("BUF", "INV", "HB")


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, faults, detail=""):
        faults = list(faults)
        if faults:
            self.failed += 1
            shown = ", ".join(str(fault) for fault in faults[:5])
            more = f" and {len(faults) - 5} more" if len(faults) > 5 else ""
            print(f"FAIL {name}: {shown}{more}")
        else:
            self.passed += 1
            print(f"PASS {name}" + (f": {detail}" if detail else ""))


def settings_of(path):
    """The global variables that a flow settings file sets, read by Tcl itself."""
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[string match tcl* $name] || $name in {argc argv argv0 env auto_path errorCode errorInfo}} continue\n"
        "  if {[array exists ::$name]} continue\n"
        "  set value [set ::$name]\n"
        "  puts -nonewline \"[string length $name] $name [string length $value] $value\"\n"
        "}\n"
    )
    done = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if done.returncode:
        raise RuntimeError(f"{path} does not source: {done.stderr.strip()}")
    text, found, at = done.stdout, {}, 0
    while at < len(text):
        size, _, rest = text[at:].partition(" ")
        name = rest[:int(size)]
        at += len(size) + 1 + int(size) + 1
        size, _, rest = text[at:].partition(" ")
        found[name] = rest[:int(size)]
        at += len(size) + 1 + int(size)
    return found


def read_lef(paths):
    """{macro: {class, width, height, pins: {name: (direction, [rects])}}} in microns."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["width"], macro["height"] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = ["", []]
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin][0] = words[1]
            elif words[0] == "RECT" and pin:
                macro["pins"][pin][1].append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def statements(section):
    for piece in section.split(";"):
        piece = piece.strip()
        if piece.startswith("-"):
            yield piece[1:].replace("\\", "").split()


def read_def(path):
    text = Path(path).read_text(errors="replace")
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])}
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    rows = [tuple(map(int, match)) for match in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    design["rows"] = rows

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found[1] if found else ""

    components = {}
    for words in statements(section("COMPONENTS")):
        name, master = words[0], words[1]
        where = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                where = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
        components[name] = (master, where)
    design["components"] = components

    pins = {}
    for words in statements(section("PINS")):
        pin = {"net": None, "direction": "", "use": "", "layers": [], "at": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["at"] = (int(words[index + 2]), int(words[index + 3]))
        pins[words[0]] = pin
    design["pins"] = pins

    nets = {}
    for words in statements(section("NETS")):
        body = " ".join(words[1:])
        nets[words[0]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    design["nets"] = nets

    special = set()
    for words in statements(section("SPECIALNETS")):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                special.add(words[index + 1])
    design["special_layers"] = special
    return design


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def top_of(layers):
    """'M2-M5' or 'M2 M3 M4' gives M5."""
    names = re.findall(r"M\d", layers)
    if not names:
        raise RuntimeError(f"no layers in '{layers}'")
    return max(names, key=layer_index)


def box_of(design, lef, name):
    master, where = design["components"][name]
    x, y, orient, _ = where
    scale = design["units"]
    width, height = lef[master]["width"] * scale, lef[master]["height"] * scale
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width), y + round(height))


def core_of(design):
    if not design["rows"]:
        raise RuntimeError("the layout has no rows")
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        boxes.append((x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 270)))
    # a row is as tall as the site, which the step does not give for a single row
    height = min(b[1] for b in boxes[1:]) - min(b[1] for b in boxes) if len(boxes) > 1 else 270
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[1] for b in boxes) + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side_of_macro(lef_macro, orient):
    """The edge of the placed macro that its signal pins stand on."""
    xs = [(rect[0] + rect[2]) / 2 for direction, rects in lef_macro["pins"].values() for rect in rects[:1] if direction in ("INPUT", "OUTPUT")]
    ys = [(rect[1] + rect[3]) / 2 for direction, rects in lef_macro["pins"].values() for rect in rects[:1] if direction in ("INPUT", "OUTPUT")]
    if not xs:
        return None
    width, height = lef_macro["width"], lef_macro["height"]
    spread_x, spread_y = max(xs) - min(xs), max(ys) - min(ys)
    if spread_x < spread_y:
        side = "west" if sum(xs) / len(xs) < width / 2 else "east"
        flip = orient in ("FN", "S")
        return {"west": "east", "east": "west"}[side] if flip else side
    side = "south" if sum(ys) / len(ys) < height / 2 else "north"
    flip = orient in ("FS", "S")
    return {"south": "north", "north": "south"}[side] if flip else side


def edge_of(design, at, slack):
    x0, y0, x1, y1 = design["die"]
    distances = {"west": at[0] - x0, "east": x1 - at[0], "south": at[1] - y0, "north": y1 - at[1]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= slack else None


def side_for(target, name):
    for side, patterns in target["sides"]:
        if any(fnmatchcase(name, pattern) or fnmatchcase(re.sub(r"\[\d+\]$", "", name), pattern) for pattern in patterns):
            return side
    return None


def check_settings(report, level, target, settings, limits):
    top_layer = limits.get("routing", {}).get("top_layer")
    if top_layer is None:
        report.item("settings/routing layers", ["the limits give no routing.top_layer"])
    else:
        found = []
        for key in ("signal_layers", "clock_layers"):
            if key not in settings:
                found.append(f"{key} is not set")
            elif layer_index(top_of(settings[key])) > layer_index(top_layer):
                found.append(f"{key} {settings[key]} reach above {top_layer}")
        for key in ("pin_hor_layer", "pin_ver_layer"):
            if key in settings and layer_index(settings[key]) > layer_index(top_layer):
                found.append(f"{key} {settings[key]} is above {top_layer}")
        report.item("settings/routing layers", found, f"signal {settings.get('signal_layers')}, clock {settings.get('clock_layers')}, top {top_layer}")

    supply = settings.get("strap_layer") or settings.get("supply_pin_layer")
    report.item("settings/supply pins", [] if supply == target["supply_layer"] else [f"supply pins on {supply}, planned on {target['supply_layer']}"],
                f"on {supply}")

    chains = settings.get("scan_chains")
    report.item("settings/scan chains", [] if chains == str(target["chains"]) else [f"{chains} chains, planned {target['chains']}"], f"{chains} chains")

    if "utilization" in target:
        value = float(settings.get("core_utilization", "nan"))
        report.item("settings/utilization", [] if abs(value - target["utilization"]) < 0.005 else [f"{value:g}, planned {target['utilization']:g}"],
                    f"{value:g}")

    halo = float(settings.get("macro_halo", "0"))
    report.item("settings/keep-out", [] if halo > 0 else ["macro_halo is 0 or not set"], f"{halo:g} um around each macro")

    if level == "bissau_cts":
        channel = float(settings.get("lane_channel", "nan"))
        lanes = settings.get("lane_count")
        faults = [] if channel <= target["channel_um"] else [f"lane_channel {channel:g} um, at most {target['channel_um']:g}"]
        faults += [] if lanes == str(target["lanes"]) else [f"lane_count {lanes}, planned {target['lanes']}"]
        report.item("settings/lanes", faults, f"{lanes} lanes, channels of {channel:g} um")
    return halo


def check_layout(report, level, target, design, lef, halo, limits):
    scale = design["units"]
    core = core_of(design)
    macros = {name: master for name, (master, _) in design["components"].items() if lef.get(master, {}).get("class", "").startswith("BLOCK")}
    unplaced = [name for name, (_, where) in design["components"].items() if where is None]
    report.item("placement/placed", unplaced, f"{len(design['components'])} instances")
    unknown = sorted({master for master, _ in design["components"].values() if master not in lef})
    if unknown:
        raise RuntimeError(f"no LEF for {', '.join(unknown[:5])}")

    # outline and utilization
    die = design["die"]
    width, height = (die[2] - die[0]) / scale, (die[3] - die[1]) / scale
    core_width, core_height = (core[2] - core[0]) / scale, (core[3] - core[1]) / scale
    if level == "cts_lane":
        ratio = core_height / core_width
        low, high = target["aspect"]
        report.item("outline", [] if low <= ratio <= high else [f"core {core_width:.1f} x {core_height:.1f} um, height {ratio:.2f} times the width"],
                    f"core {core_width:.1f} x {core_height:.1f} um")
    else:
        ratio = height / width
        low, high = target["aspect"]
        report.item("outline", [] if low <= ratio <= high else [f"die {width:.1f} x {height:.1f} um is not 2:1 with the long side south"],
                    f"die {width:.1f} x {height:.1f} um")

    area = sum(lef[master]["width"] * lef[master]["height"] for master, _ in design["components"].values()
               if not lef[master]["class"].startswith(("CORE SPACER", "CORE ANTENNACELL")))
    utilization = area / (core_width * core_height)
    if "placed_utilization" in target:
        low, high = target["placed_utilization"]
        report.item("utilization", [] if low <= utilization <= high else [f"{100 * utilization:.1f}% (planned {100 * low:.0f} to {100 * high:.0f}%)"],
                    f"{100 * utilization:.1f}% of the core")
    else:
        print(f"NOTE utilization: {100 * utilization:.1f}% of the core")

    # macros: count, place and orientation
    counts = defaultdict(int)
    for master in macros.values():
        counts[master] += 1
    faults = [f"{counts.get(master, 0)} {master}, planned {count}" for master, count in target["srams"].items() if counts.get(master, 0) != count]
    centre_x = (core[0] + core[2]) / 2
    for name, master in sorted(macros.items()):
        orient = design["components"][name][1][2]
        box = box_of(design, lef, name)
        if orient not in ("N", "S", "FN", "FS"):
            faults.append(f"{name} turned {ORIENTS.get(orient, orient)}")
            continue
        if master not in target["srams"]:
            continue
        side = pin_side_of_macro(lef[master], orient)
        facing = "east" if (box[0] + box[2]) / 2 < centre_x else "west"
        if level == "cts_lane":
            on_edge = box[0] - core[0] <= halo * scale + 1 or core[2] - box[2] <= halo * scale + 1
            if not on_edge:
                faults.append(f"{name} stands off the long edges")
            if side != facing:
                faults.append(f"{name} ({ORIENTS[orient]}) has its pins on the {side}, away from the lane's interior")
        elif side not in (facing, "south"):
            faults.append(f"{name} ({ORIENTS[orient]}) has its pins on the {side}, against the die edge")
    report.item("macros", faults, ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))

    # keep-outs
    margin = round(halo * scale)
    keep_outs = [(name, (b[0] - margin, b[1] - margin, b[2] + margin, b[3] + margin)) for name, b in ((name, box_of(design, lef, name)) for name in macros)]
    lanes = []
    if level == "bissau_cts":
        lanes = sorted((box_of(design, lef, name), name) for name, master in macros.items() if master == target["lane_master"])
        for (left, _), (right, _) in zip(lanes, lanes[1:]):
            keep_outs.append(("channel", (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))))
    intruders = []
    for name, (master, where) in design["components"].items():
        if name in macros or where is None:
            continue
        box = box_of(design, lef, name)
        for owner, region in keep_outs:
            if overlap(box, region):
                intruders.append(f"{name} in the keep-out of {owner}")
                break
    report.item("keep-outs", intruders, f"{len(keep_outs)} regions clear")

    if level == "bissau_cts":
        faults = []
        names = [name for _, name in lanes]
        if names != [f"u_lane{index}" for index in range(target["lanes"])]:
            faults.append(f"lanes from west to east are {' '.join(names)}")
        if len({box[1] for box, _ in lanes}) > 1:
            faults.append("the lanes are not in one row")
        for (left, _), (right, name) in zip(lanes, lanes[1:]):
            channel = (right[0] - left[2]) / scale
            if channel > target["channel_um"] + 0.001:
                faults.append(f"channel before {name} is {channel:.2f} um")
        for box, name in lanes:
            if design["components"][name][1][2] not in ("N", "FN"):
                faults.append(f"{name} does not keep its link edge south")
        report.item("lanes", faults, f"{len(lanes)} lanes in one row")

    # pass-through stages, each held at its share of the die width from the west edge
    if "pass_through" in target:
        faults = []
        placed = []
        for stage, share in target["pass_through"].items():
            centres = [(box[0] + box[2]) / 2 for box in (box_of(design, lef, name) for name, (_, where) in design["components"].items()
                                                          if where is not None and name.startswith(stage + "."))]
            if not centres:
                faults.append(f"no cells of {stage}")
                continue
            at = (sum(centres) / len(centres) - die[0]) / (die[2] - die[0])
            placed.append(f"{stage} at {at:.3f}")
            if abs(at - share) > target["pass_through_tolerance"]:
                faults.append(f"{stage} at {at:.3f} of the width, planned {share:.2f}")
        report.item("pass-through stages", faults, ", ".join(placed))

    # pins
    faults = []
    allowed = target["pin_layers"]
    slack = 2 * scale
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = side_for(target, name)
        if pin["at"] is None:
            faults.append(f"{name} unplaced")
            continue
        side = edge_of(design, pin["at"], slack)
        if wanted is None:
            faults.append(f"{name} has no planned edge")
        elif side != wanted:
            faults.append(f"{name} on the {side or 'interior'}, planned {wanted}")
        if any(layer not in allowed for layer in pin["layers"]):
            faults.append(f"{name} on {'/'.join(pin['layers'])}")
        match = re.match(r"(rx_clk|rx_rst_n|rx_data|rx_sync_n)(\d+)", name)
        if lanes and match:
            lane = dict((name_, box) for box, name_ in lanes).get(f"u_lane{match[2]}")
            if lane and not lane[0] <= pin["at"][0] <= lane[2]:
                faults.append(f"{name} is not under u_lane{match[2]}")
        if lanes and name == "sysref":
            middle = target["lanes"] // 2
            west, east = lanes[middle - 1][0][2], lanes[middle][0][0]
            if not west - scale <= pin["at"][0] <= east + scale:
                faults.append("sysref is not under the centre channel")
    report.item("pins", faults, f"{sum(1 for pin in design['pins'].values() if pin['use'] not in ('POWER', 'GROUND'))} signal pins on {'/'.join(allowed)}")

    top_layer = limits.get("routing", {}).get("top_layer", "M9")
    high = sorted(layer for layer in design["special_layers"] if layer_index(layer) > layer_index(top_layer))
    supply_pins = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    faults = [f"supply wires on {layer}" for layer in high]
    faults += [] if not supply_pins or supply_pins == {target["supply_layer"]} else [f"supply pins on {'/'.join(sorted(supply_pins))}"]
    report.item("routing layers", faults, f"supply wires up to {max(design['special_layers'], key=layer_index, default='none')}, limit {top_layer}")


def check_chains(report, level, target, design, lef):
    masters = {name: master for name, (master, _) in design["components"].items()}
    at_pin = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            at_pin[owner, pin] = net
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif lef[masters[owner]]["pins"].get(pin, ("",))[0] == "OUTPUT":
                drivers[net] = (owner, pin)
    for name, pin in design["pins"].items():
        if pin["net"] and pin["direction"] == "OUTPUT":
            at_pin["PIN", name] = pin["net"]
        if pin["net"] and pin["direction"] == "INPUT":
            drivers.setdefault(pin["net"], ("PIN", name))
    sinks = defaultdict(list)
    for net, connections in design["nets"].items():
        sinks[net] = [(owner, pin) for owner, pin in connections if not (owner, pin) == drivers.get(net)]

    def is_scan_flop(name):
        pins = lef[masters[name]]["pins"]
        return "SI" in pins and "SE" in pins

    def is_flop(name):
        return masters[name].startswith(("DFF", "SDF"))

    def output_of(name):
        return [pin for pin, (direction, _) in lef[masters[name]]["pins"].items() if direction == "OUTPUT"]

    def next_hops(net):
        """Scan inputs, outputs and block pins that a net reaches through buffers and lockup latches."""
        found, waiting, seen = [], [net], set()
        while waiting:
            net = waiting.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for owner, pin in sinks.get(net, []):
                if owner == "PIN":
                    if fnmatchcase(pin, "scan_out*"):
                        found.append(("PIN", pin))
                elif is_scan_flop(owner) and pin == "SI":
                    found.append((owner, pin))
                elif lef[masters[owner]]["class"].startswith("BLOCK") and pin.startswith("scan_in"):
                    found.append((owner, pin))
                elif masters[owner].startswith(PASS_THROUGH) or (masters[owner].startswith("DLL") and pin == "D"):
                    waiting += [at_pin.get((owner, out)) for out in output_of(owner)]
        return found

    chains, on_chain, faults = [], set(), []
    for index in range(target["chains"]):
        start = f"scan_in[{index}]"
        if start not in design["pins"]:
            faults.append(f"no port {start}")
            continue
        net, length, blocks, last = design["pins"][start]["net"], 0, [], None
        while True:
            hops = next_hops(net)
            if len(hops) != 1:
                faults.append(f"chain {index} forks or stops after {last or start} ({len(hops)} next stages)")
                break
            owner, pin = hops[0]
            if owner == "PIN":
                if pin != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {pin}")
                break
            # a hardened block carries two chains, one through each scan pin pair
            block_pin = f"{owner}/{pin}"
            if owner in on_chain or block_pin in on_chain:
                faults.append(f"chain {index} meets {owner} a second time")
                break
            if lef[masters[owner]]["class"].startswith("BLOCK"):
                on_chain.add(block_pin)
                blocks.append(block_pin)
                net = at_pin.get((owner, pin.replace("scan_in", "scan_out")))
            else:
                on_chain.add(owner)
                length += 1
                last = owner
                net = at_pin.get((owner, "QN")) or at_pin.get((owner, "Q"))
        if last and re.search(r"/stage1", last):
            faults.append(f"chain {index} ends on the synchronizer stage {last}")
        chains.append((index, length, blocks))

    # spare flops stay off the chains and have a check of their own
    flops = [name for name in masters if is_flop(name) and not name.startswith("spare_")]
    plain = [name for name in flops if not is_scan_flop(name)]
    missed = [name for name in flops if is_scan_flop(name) and name not in on_chain]
    faults += [f"{name} is no scan flop" for name in plain[:3]] + ([f"{len(plain)} flops are not scan flops"] if plain else [])
    faults += [f"{len(missed)} scan flops on no chain, such as {missed[0]}"] if missed else []
    lengths = [length for _, length, _ in chains]
    if level == "cts_lane" and lengths and max(lengths) - min(lengths) > max(2, 0.05 * sum(lengths) / len(lengths)):
        faults.append(f"chains of {min(lengths)} to {max(lengths)} flops")
    if level == "bissau_cts":
        for index, _, blocks in chains:
            lane, half = divmod(index, 2)
            if blocks != [f"u_lane{lane}/scan_in[{half}]"]:
                faults.append(f"chain {index} passes {' '.join(blocks) or 'no lane'}, planned u_lane{lane}/scan_in[{half}]")
    report.item("scan/chains", faults, f"{len(chains)} chains of {' '.join(map(str, lengths))} flops")

    # every scan enable comes from the port, through buffers and pairs of inverters
    stray = []
    for name in flops:
        if not is_scan_flop(name):
            continue
        net, inverted = at_pin.get((name, "SE")), False
        for _ in range(64):
            owner, pin = drivers.get(net, (None, None))
            if owner == "PIN" or owner is None or not masters[owner].startswith(("BUF", "INV")):
                break
            inverted ^= masters[owner].startswith("INV")
            inputs = [p for p, (direction, _) in lef[masters[owner]]["pins"].items() if direction == "INPUT"]
            net = at_pin.get((owner, inputs[0]))
        if (owner, pin) != ("PIN", "scan_en") or inverted:
            stray.append(name)
    report.item("scan/enable", stray, "every scan enable follows scan_en through its buffer tree")


def check_spares(report, design, lef):
    """Every spare input on its own cluster's tie net, which that cluster's tie cell alone drives, and every other output open."""
    masters = {name: master for name, (master, _) in design["components"].items()}
    spares = sorted(name for name in masters if name.startswith("spare_"))
    at_pin = {(owner, pin): net for net, connections in design["nets"].items() for owner, pin in connections}

    def drives(owner, pin):
        if owner == "PIN":
            return design["pins"].get(pin, {}).get("direction") == "INPUT"
        return lef[masters[owner]]["pins"].get(pin, ("",))[0] == "OUTPUT"

    faults, inputs, tie_faults = [], 0, {}
    for name in spares:
        match = re.match(r"spare_(\d+)_", name)
        cluster = match[1] if match else "none"
        for pin, (pin_direction, _) in lef[masters[name]]["pins"].items():
            net = at_pin.get((name, pin))
            if pin_direction == "INPUT":
                inputs += 1
                tie = re.fullmatch(rf"spare_{cluster}_(low|high)", net or "")
                if net is None:
                    faults.append(f"{name}/{pin} open")
                elif not tie:
                    faults.append(f"{name}/{pin} on {net}")
                elif net not in tie_faults:
                    cell, output, kind = (f"spare_{cluster}_tielo", "L", "TIELO") if tie[1] == "low" else (f"spare_{cluster}_tiehi", "H", "TIEHI")
                    drivers = [connection for connection in design["nets"][net] if drives(*connection)]
                    good = drivers == [(cell, output)] and masters.get(cell, "").startswith(kind)
                    tie_faults[net] = None if good else f"{net} driven by {' and '.join('/'.join(driver) for driver in drivers) or 'nothing'}"
            elif pin_direction == "OUTPUT" and net is not None:
                others = [connection for connection in design["nets"][net] if connection != (name, pin)]
                if masters[name].startswith("TIE"):
                    others = [connection for connection in others if not connection[0].startswith(f"spare_{cluster}_")]
                faults += [f"{name}/{pin} reaches {owner}/{other}" for owner, other in others]
    faults = [fault for fault in tie_faults.values() if fault] + faults
    if not spares:
        faults.append("no spare cells")
    report.item("spares/tied", faults, f"{inputs} inputs of {len(spares)} spare cells on their own cluster's tie nets, outputs open")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", help="the placed design, as DEF")
    parser.add_argument("--settings", help="the flow's settings (default flow/LEVEL.tcl)")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as a hardened block's")
    args = parser.parse_args()

    target = TARGETS[args.level]
    report = Report()
    try:
        limits = tomllib.loads((ROOT / "signoff" / f"{args.level}.limits.toml").read_text())
        settings = settings_of(Path(args.settings or ROOT / "flow" / f"{args.level}.tcl").resolve())
        halo = check_settings(report, args.level, target, settings, limits)
        lefs = sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted((PLATFORM / "lef").glob("fake*.lef"))
        if args.level == "bissau_cts":
            lefs.append(ROOT / "build" / "cts_lane" / "cts_lane.lef")
        lef = read_lef([*lefs, *args.lef])
        design = read_def(args.def_file)
        check_layout(report, args.level, target, design, lef, halo, limits)
        check_chains(report, args.level, target, design, lef)
        check_spares(report, design, lef)
    except (OSError, RuntimeError, ValueError, KeyError, TypeError, IndexError) as error:
        report.item("run", [f"the check could not run: {error}"])
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
