#!/usr/bin/env python3
"""Puts the wires routed in the scratch session into the patched DEF.

A net routed again takes its wires from the scratch DEF. A branch is added to
the wires of the net that it taps, which keeps them as they are.
"""
import argparse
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
    for branch, name in branches:
        if name not in patched or not routing(patched[name]):
            faults.append("%s has no wires in %s to add a branch to" % (name, options.patched))
            continue
        added = routing(scratch.get(branch, []))
        if not added:
            faults.append("branch %s of %s has no wires in %s" % (branch, name, options.routed))
            continue
        entry = patched[name]
        last = entry[-1].rstrip()
        if not last.endswith(";"):
            faults.append("%s does not end its entry on a line of its own" % name)
            continue
        indent = entry[-1][:len(entry[-1]) - len(entry[-1].lstrip())]
        entry[-1] = last[:-1].rstrip() + "\n"
        entry.extend("%sNEW %s\n" % (indent, statement) for statement in added)
        entry[-1] = entry[-1].rstrip() + " ;\n"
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
