#!/usr/bin/env python3
"""Wires of the changed nets, routed in a scratch session, spliced into the patched DEF."""
import argparse
import sys


def sections(path):
    """the DEF's lines, and for the VIAS and NETS sections their line spans"""
    with open(path) as handle:
        lines = handle.readlines()
    spans = {}
    for index, line in enumerate(lines):
        word = line.split(maxsplit=1)[0] if line.strip() else ""
        if word in ("VIAS", "NETS") and not line.startswith(" "):
            start = index
        elif word == "END" and line.split()[1] in ("VIAS", "NETS") and not line.startswith(" "):
            spans[line.split()[1]] = (start, index)
    return lines, spans


def net_entries(lines, span):
    """each net's lines by name, in order"""
    entries = {}
    order = []
    name = None
    for line in lines[span[0] + 1:span[1]]:
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            entries[name] = []
            order.append(name)
        if name is not None:
            entries[name].append(line)
        if text.endswith(";"):
            name = None
    return entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.nets) as handle:
        changed = {name.strip() for name in handle if name.strip()}
    lines, spans = sections(options.patched)
    routed_lines, routed_spans = sections(options.routed)
    patched_nets, order = net_entries(lines, spans["NETS"])
    routed_nets, _ = net_entries(routed_lines, routed_spans["NETS"])

    # the list holds the layout's names, whose escapes the DEF may write otherwise
    def plain(name):
        return name.replace("\\", "")

    changed = {plain(name) for name in changed}
    unknown = changed - {plain(name) for name in order}
    if unknown:
        print("eco_splice: %d changed nets are not in %s, such as %s"
              % (len(unknown), options.patched, sorted(unknown)[0]), file=sys.stderr)
        return 1
    routed_by_plain = {plain(name): name for name in routed_nets}
    missing = []
    spliced = 0
    for name in order:
        if plain(name) not in changed:
            continue
        source = routed_by_plain.get(plain(name))
        if source is None or not any("ROUTED" in line for line in routed_nets[source]):
            missing.append(name)
            continue
        patched_nets[name] = routed_nets[source]
        spliced += 1
    if missing:
        print("eco_splice: no wires for %d changed nets, such as %s" % (len(missing), missing[0]), file=sys.stderr)
        return 1

    # vias that the router made are defined in the scratch DEF
    out = lines[:spans["VIAS"][0]] + routed_lines[routed_spans["VIAS"][0]:routed_spans["VIAS"][1] + 1] \
        + lines[spans["VIAS"][1] + 1:spans["NETS"][0] + 1]
    for name in order:
        out.extend(patched_nets[name])
    out.extend(lines[spans["NETS"][1]:])
    with open(options.out, "w") as handle:
        handle.writelines(out)
    print("eco_splice: %d nets spliced into %s" % (spliced, options.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
