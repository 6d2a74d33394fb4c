#!/usr/bin/env python3
"""The [frozen] exceptions of an ECO'd level, from the records of its ECO build.

Writes the names between the two marker lines of the configuration's except list,
or with --check only compares them.
"""
import argparse
import json
import os
import re
import sys

BEGIN = "  # changed cells and nets from scripts/eco_except.py, do not edit by hand"
END = "  # end of changed cells and nets"


def pattern(name):
    # the check prints names without escapes
    return name.replace("\\", "")


def net_routes(path, wanted):
    """each wanted net's wiring in a DEF, as a set of its segments"""
    routes = {}
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                if name not in wanted:
                    name = None
                else:
                    routes[name] = set()
            if name is not None:
                for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:] if "ROUTED" in text or "NEW" in text else []:
                    routes[name].add(" ".join(segment.replace(";", "").split()))
            if text.endswith(";"):
                name = None
    return routes


def register_sources(path):
    sources = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and not line.startswith("#"):
                sources[fields[2]] = fields[0]
    return sources


def names(build, base):
    with open(os.path.join(build, "changes", "cones.json")) as handle:
        cones = json.load(handle)
    old = register_sources(os.path.join(base, "synth_registers.tsv"))
    groups = [["eco_*"]]

    # new flops by instance, as sinks of the clock tree, and changed registers by name
    groups.append(sorted(cones["new_registers"]))
    groups.append(sorted(cones["changed_registers"]))

    # cells swept, scan successors of the new flops, and nets swept or routed again
    swept = []
    successors = []
    nets = []
    with open(os.path.join(build, "reports", "eco_patch.txt")) as handle:
        for line in handle:
            if line.startswith("swept: "):
                swept.append(line.split(" ", 1)[1].strip())
            elif line.startswith("net swept: "):
                nets.append(line.split(" ", 2)[2].strip())
            elif line.startswith("scan: "):
                match = re.match(r"scan: (\S+) between (\S+) and (\S+)$", line.strip())
                successor = match.group(3).replace("\\", "")
                if successor in old:
                    successors.append(old[successor])
    # a net routed again that came out as it was is no change
    with open(os.path.join(build, "9_2_route_nets.txt")) as handle:
        routed = {line.strip().replace("\\", "") for line in handle if line.strip() and not line.startswith("eco_")}
    before = net_routes(os.path.join(base, "final.def"), routed)
    after = net_routes(os.path.join(build, "final.def"), routed)
    nets.extend(name for name in routed if before.get(name) != after.get(name))
    added = {name.replace("\\", "") for name in cones["new_registers"]}
    successors = [name for name in successors if name not in added]
    groups.append(sorted(set(swept)))
    groups.append(sorted(set(successors) - set(groups[2])))
    groups.append(sorted(set(nets)))
    return groups


def block(groups):
    lines = [BEGIN]
    for group in groups:
        entries = ['"%s"' % pattern(name) for name in group]
        line = " "
        for entry in entries:
            if len(line) + len(entry) + 2 > 110:
                lines.append(line.rstrip())
                line = " "
            line += " " + entry + ","
        if line.strip():
            lines.append(line.rstrip())
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true")
    options = parser.parse_args()

    with open(options.config) as handle:
        text = handle.read()
    start = text.find(BEGIN + "\n")
    stop = text.find(END + "\n")
    if start < 0 or stop < start:
        print("eco_except: %s has no marked except list" % options.config, file=sys.stderr)
        return 2
    wanted = block(names(options.build, options.base))
    current = text[start:stop + len(END) + 1]
    if options.check:
        if current != wanted:
            print("eco_except: the except list of %s is out of date; run make eco_except" % options.config)
            return 1
        print("eco_except: %s is current" % options.config)
        return 0
    with open(options.config, "w") as handle:
        handle.write(text[:start] + wanted + text[stop + len(END) + 1:])
    print("eco_except: %d names written to %s" % (wanted.count('",') , options.config))
    return 0


if __name__ == "__main__":
    sys.exit(main())
