#!/usr/bin/env python3
"""Puts the wires routed in the scratch session into the patched DEF.

A net routed again takes its wires from the scratch DEF. A branch is added to
the wires of the net that it taps, which keeps them as they are.
"""
import argparse
import re
import sys


def sections(path):
    """the DEF's lines, and for the VIAS and NETS sections their line spans"""
    with open(path) as handle:
        lines = handle.readlines()
    spans = {}
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words or line.startswith(" "):
            continue
        if words[0] in ("VIAS", "NETS"):
            start = index
        elif words[0] == "END" and len(words) > 1 and words[1] in ("VIAS", "NETS"):
            spans[words[1]] = (start, index)
    return lines, spans


def net_entries(lines, span):
    """each net's lines by name, in order"""
    entries = {}
    order = []
    name = None
    for line in lines[span[0] + 1:span[1]]:
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1].replace("\\", "")
            entries[name] = []
            order.append(name)
        if name is not None:
            entries[name].append(line)
        if text.endswith(";"):
            name = None
    return entries, order


def routing(entry):
    """the wiring statements of a net entry, each as 'LAYER ...' text"""
    text = " ".join(line.strip() for line in entry).rstrip(";").strip()
    if "+ ROUTED" not in text:
        return []
    wiring = text.split("+ ROUTED", 1)[1]
    for keyword in ("+ USE", "+ SOURCE", "+ WEIGHT", "+ PROPERTY"):
        wiring = wiring.split(keyword, 1)[0]
    return [part.strip() for part in wiring.split(" NEW ") if part.strip()]


def via_layers(lines, span):
    """the two metal layers of every via that the DEF defines, and of the kit's VIAnm"""
    layers = {}
    name = None
    for line in lines[span[0] + 1:span[1]]:
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            layers[name] = set()
        if name is not None:
            layers[name].update(re.findall(r"\b(M\d)\b", text))
    return {name: sorted(found) for name, found in layers.items()}


def via_metals(name, defined):
    if name in defined and len(defined[name]) == 2:
        return defined[name]
    match = re.match(r"^VIA(\d)(\d)", name)
    if match:
        return ["M" + match.group(1), "M" + match.group(2)]
    raise ValueError("no layers known for via %s" % name)


def parse_statement(text, defined):
    """a wiring statement as its layer, points, via and patch"""
    tokens = re.findall(r"\([^)]*\)|[^\s()]+", text)
    layer = tokens[0]
    points = []
    via = None
    patch = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            values = token.strip("()").split()
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
        elif token == "RECT":
            patch = tokens[index + 1]
            index += 1
        elif token == "MASK":
            index += 1
        else:
            via = token
            via_metals(via, defined)
        index += 1
    return {"layer": layer, "points": points, "via": via, "patch": patch}


def write_statement(statement):
    text = statement["layer"] + " " + " ".join("( %d %d )" % point for point in statement["points"])
    if statement["patch"]:
        text += " RECT " + statement["patch"]
    if statement["via"]:
        text += " " + statement["via"]
    return text


def statement_nodes(statement, defined):
    """the (x, y, layer) points that a statement joins"""
    nodes = [(x, y, statement["layer"]) for x, y in statement["points"]]
    if statement["via"]:
        x, y = statement["points"][-1]
        nodes += [(x, y, metal) for metal in via_metals(statement["via"], defined)]
    return nodes


def on_segment(point, start, end):
    return (min(start[0], end[0]) <= point[0] <= max(start[0], end[0]) and
            min(start[1], end[1]) <= point[1] <= max(start[1], end[1]) and
            (start[0] == end[0] == point[0] or start[1] == end[1] == point[1]))


def split_at(statements, node):
    """splits the wire that runs through node there, so that node is one of its points"""
    x, y, layer = node
    for index, statement in enumerate(statements):
        points = statement["points"]
        if statement["layer"] != layer or len(points) < 2:
            continue
        for at in range(len(points) - 1):
            if points[at] != (x, y) and points[at + 1] != (x, y) and on_segment((x, y), points[at], points[at + 1]):
                first = dict(statement, points=points[:at + 1] + [(x, y)], via=None)
                second = dict(statement, points=[(x, y)] + points[at + 1:], patch=None)
                statements[index:index + 1] = [first, second]
                return True
    return False


def join_branch(net_statements, branch_statements, defined):
    """The net's wiring with the branch added so that every branch path starts
    at a point already on the net: the reader of a DEF joins a path to the
    net's tree only where the path begins."""
    net = [parse_statement(text, defined) for text in net_statements]
    branch = [parse_statement(text, defined) for text in branch_statements]
    known = set()
    for statement in net:
        known.update(statement_nodes(statement, defined))

    # the branch meets the net at a point of its own that lies on the net's wire
    if not any(node in known for statement in branch for node in statement_nodes(statement, defined)):
        for statement in branch:
            for node in statement_nodes(statement, defined):
                if split_at(net, node):
                    known.add(node)
                    break
            else:
                continue
            break
    added = []
    left = list(branch)
    while left:
        for index, statement in enumerate(left):
            nodes = statement_nodes(statement, defined)
            if nodes[0] in known:
                chosen = statement
            elif statement["via"] and len(statement["points"]) == 1 and any(node in known for node in nodes):
                # a via met from its other layer begins there
                chosen = dict(statement, layer=next(node for node in nodes if node in known)[2])
            elif statement["via"] is None and statement["patch"] is None and nodes[-1] in known:
                chosen = dict(statement, points=list(reversed(statement["points"])))
            elif statement["via"] is None and any(node in known for node in nodes):
                start = next(position for position, node in enumerate(nodes) if node in known)
                points = statement["points"]
                chosen = dict(statement, points=points[start:])
                left.append(dict(statement, points=list(reversed(points[:start + 1]))))
            else:
                continue
            del left[index]
            added.append(chosen)
            known.update(statement_nodes(chosen, defined))
            break
        else:
            raise ValueError("the branch does not reach the net's wire")
    return [write_statement(statement) for statement in net + added]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    routed_names = []
    dropped = []
    branches = []
    with open(options.nets) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "route" and len(words) == 2:
                routed_names.append(words[1].replace("\\", ""))
            elif words[0] == "drop" and len(words) == 2:
                dropped.append(words[1].replace("\\", ""))
            elif words[0] == "branch" and len(words) == 3:
                branches.append((words[1].replace("\\", ""), words[2].replace("\\", "")))
            else:
                print("eco_splice: cannot read '%s' in %s" % (line.strip(), options.nets), file=sys.stderr)
                return 1

    lines, spans = sections(options.patched)
    scratch_lines, scratch_spans = sections(options.routed)
    patched, order = net_entries(lines, spans["NETS"])
    scratch, _ = net_entries(scratch_lines, scratch_spans["NETS"])

    faults = []
    for name in routed_names:
        if name not in patched:
            faults.append("%s is not in %s" % (name, options.patched))
        elif name not in scratch or not routing(scratch[name]):
            faults.append("%s has no wires in %s" % (name, options.routed))
        else:
            patched[name] = scratch[name]
    for name in dropped:
        if name not in patched:
            faults.append("%s is not in %s" % (name, options.patched))
            continue
        text = "".join(patched[name])
        head = text.split("+ ROUTED", 1)[0].rstrip()
        patched[name] = [head + " ;\n"]
    defined = via_layers(scratch_lines, scratch_spans["VIAS"])
    for branch, name in branches:
        if name not in patched or not routing(patched[name]):
            faults.append("%s has no wires in %s to add a branch to" % (name, options.patched))
            continue
        added = routing(scratch.get(branch, []))
        if not added:
            faults.append("branch %s of %s has no wires in %s" % (branch, name, options.routed))
            continue
        entry = patched[name]
        text = " ".join(line.strip() for line in entry)
        if "+ ROUTED" not in text or not text.rstrip().endswith(";"):
            faults.append("cannot read the wires of %s" % name)
            continue
        try:
            joined = join_branch(routing(entry), added, defined)
        except ValueError as error:
            faults.append("branch %s of %s: %s" % (branch, name, error))
            continue
        head = text.split("+ ROUTED", 1)[0].rstrip()
        indent = entry[0][:len(entry[0]) - len(entry[0].lstrip())]
        patched[name] = ["%s%s\n" % (indent, head), "%s  + ROUTED %s\n" % (indent, joined[0])] + \
            ["%s  NEW %s\n" % (indent, statement) for statement in joined[1:]]
        patched[name][-1] = patched[name][-1].rstrip() + " ;\n"
    if faults:
        for fault in faults:
            print("eco_splice: %s" % fault, file=sys.stderr)
        return 1

    # vias that the router made are defined in the scratch DEF
    out = lines[:spans["VIAS"][0]] + scratch_lines[scratch_spans["VIAS"][0]:scratch_spans["VIAS"][1] + 1] \
        + lines[spans["VIAS"][1] + 1:spans["NETS"][0] + 1]
    for name in order:
        out.extend(patched[name])
    out.extend(lines[spans["NETS"][1]:])
    with open(options.out, "w") as handle:
        handle.writelines(out)
    print("eco_splice: %d nets routed again, %d left without wires and %d branches added in %s"
          % (len(routed_names), len(dropped), len(branches), options.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
