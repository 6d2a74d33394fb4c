#!/usr/bin/env python3
"""usage: scripts/mask_note.py BASE.def CHANGED.def --held M4 M5 V3 V4 [--out NOTE]

Compares two layouts of one level mask by mask: the cells (the base layers)
and, for each metal and cut layer, the wires, via pads and cuts, whatever net
they belong to. Writes a note of the masks that differ and fails when a cell
or a held layer differs."""
import argparse
import collections
import re
import sys


def via_layers(text):
    """metal and cut layers of each via that the DEF defines"""
    layers = {}
    body = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if body:
        for entry in body.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if match:
                layers[match.group(1)] = sorted(set(re.findall(r"\b([MV]\d)\b", entry)))
    return layers


def kit_via(name):
    match = re.match(r"^VIA(\d)(\d)", name)
    if not match:
        return None
    low, high = match.groups()
    return ["M" + low, "V" + low, "M" + high]


def read(path):
    with open(path) as handle:
        text = handle.read()
    defined = via_layers(text)
    cells = collections.Counter()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise ValueError("%s has no COMPONENTS" % path)
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            cells[match.groups()] += 1
    shapes = collections.defaultdict(collections.Counter)
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
        if not body:
            raise ValueError("%s has no %s" % (path, section))
        for entry in body.group(1).split(";"):
            for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|\bNEW\b", entry)[1:]:
                statement = re.sub(r"\+\s*(SHAPE|MASK|STYLE)\s+\S+", " ", statement)
                statement = statement.split("+", 1)[0].strip()
                words = re.findall(r"\([^)]*\)|[^\s()]+", statement)
                if not words:
                    continue
                layer = words[0]
                points = []
                index = 1
                if index < len(words) and re.match(r"^\d+$", words[index]):
                    index += 1
                extra = ""
                while index < len(words):
                    word = words[index]
                    if word.startswith("("):
                        values = word.strip("()").split()
                        x = points[-1][0] if values[0] == "*" else int(values[0])
                        y = points[-1][1] if values[1] == "*" else int(values[1])
                        points.append((x, y))
                    elif word in ("TAPER", "VIRTUAL"):
                        pass
                    elif word in ("RECT", "MASK", "SHAPE", "STYLE", "TAPERRULE"):
                        extra += " %s %s" % (word, words[index + 1])
                        index += 1
                    else:
                        if not points:
                            raise ValueError("%s: via %s with no point in '%s'" % (path, word, statement[:80]))
                        via = word
                        at = points[-1]
                        for via_layer in defined.get(via) or kit_via(via) or []:
                            shapes[via_layer][("via", via, at)] += 1
                    index += 1
                if len(points) > 1:
                    for start, end in zip(points, points[1:]):
                        shapes[layer][("wire", min(start, end), max(start, end), extra)] += 1
                elif points and extra:
                    shapes[layer][("patch", points[0], extra)] += 1
    return cells, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--held", nargs="+", required=True)
    parser.add_argument("--out")
    options = parser.parse_args()
    try:
        base_cells, base_shapes = read(options.base)
        changed_cells, changed_shapes = read(options.changed)
    except (OSError, ValueError) as error:
        print("mask_note: %s" % error, file=sys.stderr)
        return 1

    lines = ["Masks of %s against %s" % (options.changed, options.base), ""]
    faults = []
    cell_changes = sum(((base_cells - changed_cells) + (changed_cells - base_cells)).values())
    lines.append("%-6s %s" % ("base", "unchanged (%d cells)" % sum(base_cells.values()) if cell_changes == 0
                              else "CHANGED: %d cells differ" % cell_changes))
    if cell_changes:
        faults.append("%d cells differ" % cell_changes)
    order = sorted(set(base_shapes) | set(changed_shapes), key=lambda name: (int(name[1:]), name[0] == "V"))
    changed_layers = []
    for layer in order:
        removed = sum((base_shapes[layer] - changed_shapes[layer]).values())
        added = sum((changed_shapes[layer] - base_shapes[layer]).values())
        if removed or added:
            changed_layers.append(layer)
            lines.append("%-6s changed: %d shapes added, %d removed, of %d" % (layer, added, removed, sum(base_shapes[layer].values())))
            if layer in options.held:
                faults.append("held layer %s changed" % layer)
        else:
            lines.append("%-6s unchanged (%d shapes)" % (layer, sum(base_shapes[layer].values())))
    for layer in options.held:
        if layer not in base_shapes and layer not in changed_shapes:
            faults.append("held layer %s has no shapes in either layout" % layer)
    lines.append("")
    lines.append("masks to make again: %s" % (", ".join(changed_layers) or "none"))
    lines.append("held: %s" % ", ".join(options.held))
    lines.append("MASKS FAIL: %s" % "; ".join(faults) if faults else "MASKS PASS")
    note = "\n".join(lines) + "\n"
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(note)
    sys.stdout.write(note)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
