#!/usr/bin/env python3
"""Maps the gates of a metal-only change onto spare cells of a routed layout.

Reads the change (gates on the layout's nets and moved pins), the layout's DEF
and its Verilog netlist, and writes the spare map, the moved pins and the
touched nets. A gate takes the nearest free spare of its kind in the named
region, nearest to the points it joins: the low-layer wiring of the nets it
taps, the cells of the pins it drives and the spares of the gates it joins.
"""
import argparse
import csv
import math
import re
import sys

KINDS = {
    "nand2": ("NAND2x1_ASAP7_75t_R", ["A", "B"], "Y", "high"),
    "nor2": ("NOR2x1_ASAP7_75t_R", ["A", "B"], "Y", "low"),
    "inv": ("INVx1_ASAP7_75t_R", ["A"], "Y", "low"),
    "aoi22": ("AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y", "high"),
    "oai22": ("OAI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y", "high"),
    "xor2": ("XOR2x1_ASAP7_75t_R", ["A", "B"], "Y", "high"),
    "buf": ("BUFx8_ASAP7_75t_R", ["A"], "Y", "low"),
    "hold": ("HB1xp67_ASAP7_75t_R", ["A"], "Y", "low"),
}
LOW_LAYERS = {"M1", "M2", "M3"}
LOW_VIAS = re.compile(r"^(VIA12|VIA23|V1|V2)")
TAP_LAYERS = {"M2", "M3"}


class Fault(Exception):
    pass


def read_change(path):
    gates = []
    moves = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if words[0] == "pin" and len(words) == 3 and "/" in words[1]:
                instance, pin = words[1].rsplit("/", 1)
                moves.append((instance, pin, words[2]))
                continue
            if len(words) < 4 or words[1] not in KINDS or not all("=" in word for word in words[3:]):
                raise Fault("%s:%d: cannot read '%s'" % (path, number, text))
            inputs = dict(word.split("=", 1) for word in words[3:])
            expected = KINDS[words[1]][1]
            if sorted(inputs) != sorted(expected):
                raise Fault("%s:%d: a %s has inputs %s" % (path, number, words[1], " ".join(expected)))
            gates.append({"name": words[0], "kind": words[1], "output": words[2], "inputs": inputs})
    return gates, moves


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """die, components (cell, x, y) and for every net its pins and wiring"""
    components = {}
    nets = {}
    die = None
    units = 1000
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            entry += " " + stripped
            if not stripped.endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                if match:
                    components[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
            else:
                read_net(entry, nets)
            entry = ""
    if die is None:
        raise Fault("%s has no DIEAREA" % path)
    return units, die, components, nets


def read_net(entry, nets):
    head, _, routing = entry.partition("+ ROUTED")
    words = head.split()
    name = plain(words[1])
    pins = [(plain(component), pin) for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    segments = []
    layers = set()
    vias = set()
    for path in re.split(r"\bNEW\b", routing) if routing else []:
        path = path.split("+", 1)[0]
        match = re.match(r"\s*(\w+)\s+(.*)", path)
        if not match:
            continue
        layer = match.group(1)
        layers.add(layer)
        points = []
        previous = None
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", match.group(2))
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT" or token == "MASK":
                index += 2
                continue
            if token.startswith("("):
                values = token.strip("()").split()
                point = (previous[0] if values[0] == "*" else int(values[0]),
                         previous[1] if values[1] == "*" else int(values[1]))
                points.append(point)
                previous = point
            elif re.match(r"^[A-Za-z]", token):
                vias.add(token)
            index += 1
        for start, end in zip(points, points[1:]):
            segments.append((layer, start, end))
    nets[name] = {"pins": pins, "segments": segments, "layers": layers, "vias": vias}


def high_wiring(entry):
    return sorted(entry["layers"] - LOW_LAYERS) + sorted(via for via in entry["vias"] if not LOW_VIAS.match(via))


def low_only(entry):
    return entry is not None and not high_wiring(entry)


def nearest_on_segment(point, start, end):
    x = min(max(point[0], min(start[0], end[0])), max(start[0], end[0]))
    y = min(max(point[1], min(start[1], end[1])), max(start[1], end[1]))
    return (x, y)


def tap_point(net, point):
    best = None
    for layer, start, end in net["segments"]:
        if layer not in TAP_LAYERS:
            continue
        near = nearest_on_segment(point, start, end)
        distance = abs(near[0] - point[0]) + abs(near[1] - point[1])
        if best is None or distance < best[0]:
            best = (distance, layer, near)
    return best


def read_directions(paths):
    """output pins of every macro in the LEFs"""
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs.setdefault(macro, set()).add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def spare_clusters(components, die, region):
    """free spares by kind, with cluster number and place, inside the region"""
    x0, y0, x1, y1 = die
    low_y = y0 + region[1] * (y1 - y0)
    high_y = y0 + region[3] * (y1 - y0)
    free = {}
    for name, (cell, x, y) in components.items():
        match = re.match(r"^spare_(\d+)_([a-z0-9]+?)(?:_(\d+))?$", name)
        if not match or match.group(2) not in KINDS:
            continue
        if not low_y <= y < high_y:
            continue
        kind = match.group(2)
        if cell != KINDS[kind][0]:
            raise Fault("%s is a %s, not a %s" % (name, cell, KINDS[kind][0]))
        free.setdefault(kind, []).append((name, int(match.group(1)), x, y))
    return free


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--region", required=True, help="fractions of the die: x0 y0 x1 y1")
    parser.add_argument("--map", required=True)
    parser.add_argument("--moves", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    try:
        gates, moves = read_change(options.change)
        units, die, components, nets = read_def(options.def_path)
        region = [float(value) for value in options.region.split()]
        directions = read_directions(options.lef)

        def driver_place(net):
            for component, pin in nets[net]["pins"]:
                if component in components and pin in directions.get(components[component][0], ()):
                    return components[component][1:]
            raise Fault("net %s has no driver in the layout" % net)

        free = spare_clusters(components, die, region)
        outputs = {gate["output"]: gate for gate in gates}
        for gate in gates:
            if gate["output"] in nets:
                raise Fault("gate %s drives %s, a net of the layout" % (gate["name"], gate["output"]))
        moved = {}
        for instance, pin, net in moves:
            if instance not in components:
                raise Fault("pin %s/%s: no cell %s" % (instance, pin, instance))
            if net not in outputs:
                raise Fault("pin %s/%s goes to %s, which no gate drives" % (instance, pin, net))
            old = [name for name, entry in nets.items() if (instance, pin) in entry["pins"]]
            if len(old) != 1:
                raise Fault("pin %s/%s is on %d nets of the layout" % (instance, pin, len(old)))
            moved[(instance, pin)] = (old[0], net)

        # nets of the layout that a gate reads: tapped, or cut where a moved pin leaves them
        cut = {old for old, _ in moved.values()}
        for gate in gates:
            for pin, net in gate["inputs"].items():
                if net in ("high", "low") or net in outputs:
                    continue
                if net not in nets:
                    raise Fault("gate %s reads %s, which is not a net of the layout" % (gate["name"], net))

        # each gate's fixed points: the drivers of the layout's nets it reads
        # and the cells of the pins it drives; gates it joins count as well
        fixed = {}
        links = {}
        for gate in gates:
            points = [driver_place(net) for net in gate["inputs"].values() if net in nets]
            points += [components[instance][1:] for (instance, pin), (_, net) in moved.items() if net == gate["output"]]
            fixed[gate["name"]] = points
            links[gate["name"]] = [other["name"] for other in gates if other is not gate and
                                   (other["output"] in gate["inputs"].values() or gate["output"] in other["inputs"].values())]

        def usable(spare, kind):
            return low_only(nets.get("spare_%02d_%s" % (spare[1], KINDS[kind][3])))

        def cost(assignment):
            total = 0.0
            for gate in gates:
                x, y = assignment[gate["name"]][2:4]
                points = fixed[gate["name"]] + [assignment[other][2:4] for other in links[gate["name"]]]
                total += sum(abs(x - px) + abs(y - py) for px, py in points)
            return total

        # nearest suitable spares first, one gate at a time, then swaps and
        # moves to free spares while the total distance falls
        assignment = {}
        used = set()
        order = sorted(gates, key=lambda gate: any(net in outputs for net in gate["inputs"].values()))
        for gate in order:
            points = fixed[gate["name"]] + [assignment[other][2:4] for other in links[gate["name"]] if other in assignment]
            if not points:
                raise Fault("gate %s joins nothing" % gate["name"])
            centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            candidates = [spare for spare in free.get(gate["kind"], []) if spare[0] not in used and usable(spare, gate["kind"])]
            if not candidates:
                raise Fault("no free %s spare in the region for gate %s" % (gate["kind"], gate["name"]))
            spare = min(candidates, key=lambda spare: (abs(spare[2] - centre[0]) + abs(spare[3] - centre[1]), spare[0]))
            used.add(spare[0])
            assignment[gate["name"]] = spare
        improved = True
        while improved:
            improved = False
            best = cost(assignment)
            for gate in gates:
                kind = gate["kind"]
                choices = [spare for spare in free.get(kind, []) if usable(spare, kind)]
                for spare in sorted(choices):
                    trial = dict(assignment)
                    holder = [name for name, held in assignment.items() if held[0] == spare[0]]
                    if holder:
                        trial[holder[0]] = assignment[gate["name"]]
                    trial[gate["name"]] = spare
                    if cost(trial) < best - 1:
                        assignment = trial
                        best = cost(trial)
                        improved = True
        placed = {gate["output"]: assignment[gate["name"]] for gate in gates}

        # every tapped net needs low wiring near its spare, every cut net low wiring only
        touched = []
        for gate in gates:
            spare = placed[gate["output"]]
            for pin, net in sorted(gate["inputs"].items()):
                if net in ("high", "low") or net in outputs:
                    continue
                entry = nets[net]
                if net in cut:
                    continue
                found = tap_point(entry, (spare[2], spare[3]))
                if found is None:
                    raise Fault("net %s has no wiring on %s to tap for %s" % (net, "/".join(sorted(TAP_LAYERS)), spare[0]))
                touched.append((net, "tap", entry, "%s %.3f %.3f" % (found[1], found[2][0] / units, found[2][1] / units),
                                found[0] / units, "%s/%s" % (spare[0], pin)))
        for net in sorted(cut):
            entry = nets[net]
            high = high_wiring(entry)
            if high:
                raise Fault("net %s loses a pin but has wiring on %s, which the change may not touch" % (net, ", ".join(high)))
            touched.append((net, "cut", entry, "", 0.0, ""))
        for gate in gates:
            spare = placed[gate["output"]]
            ties = sorted({"spare_%02d_%s" % (spare[1], KINDS[gate["kind"]][3])})
            for tie in ties:
                if tie not in [item[0] for item in touched]:
                    touched.append((tie, "tie", nets.get(tie, {"layers": set(), "vias": set()}), "", 0.0, ""))
        for gate in gates:
            touched.append((gate["output"], "new", {"layers": set(), "vias": set()}, "", 0.0, ""))

        with open(options.map, "w", newline="") as handle:
            handle.write("# written by scripts/eco_map.py from %s and the 1.2 layout; do not edit\n" % options.change)
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["spare", "cell", "cluster", "pin", "net"])
            for gate in gates:
                name, cluster, _, _ = placed[gate["output"]]
                cell, pins, output, tie = KINDS[gate["kind"]]
                for pin in pins:
                    net = gate["inputs"][pin]
                    if net in ("high", "low"):
                        net = "spare_%02d_%s" % (cluster, net)
                    writer.writerow([name, cell, "%02d" % cluster, pin, net])
                writer.writerow([name, cell, "%02d" % cluster, output, gate["output"]])
        with open(options.moves, "w", newline="") as handle:
            handle.write("# written by scripts/eco_map.py from %s; do not edit\n" % options.change)
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["instance", "pin", "old_net", "new_net"])
            for (instance, pin), (old, new) in moved.items():
                writer.writerow([instance, pin, old, new])
        with open(options.nets, "w", newline="") as handle:
            handle.write("# written by scripts/eco_map.py from %s and the 1.2 layout; do not edit\n" % options.change)
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["net", "role", "layers", "tap", "tap_distance_um", "for"])
            for net, role, entry, tap, distance, pin in touched:
                layers = " ".join(sorted(entry["layers"]))
                writer.writerow([net, role, layers, tap, "%.3f" % distance if tap else "", pin])
        print("eco_map: %d gates on spares %s; %d nets tapped, %d cut, %d tie nets, %d new"
              % (len(gates), ", ".join(placed[gate["output"]][0] for gate in gates),
                 sum(1 for item in touched if item[1] == "tap"), len(cut),
                 sum(1 for item in touched if item[1] == "tie"), len(gates)))
        return 0
    except (Fault, OSError) as error:
        print("eco_map: %s" % error, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
