#!/usr/bin/env python3
"""usage: scripts/eco_same_pins.py BEFORE.lef AFTER.lef

Fails unless both abstracts give every macro the same size and the same pins,
each with its direction, use and port shapes, so that a level placed around
the first can take the second unchanged."""
import re
import sys


def read_macros(path):
    macros = {}
    macro = None
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = {"shapes": [], "direction": None, "use": None}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] in ("RECT", "POLYGON"):
                pin["shapes"].append((layer, " ".join(words)))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and macro is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] in macros:
                    macro = None
    return macros


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = (read_macros(path) for path in sys.argv[1:])
    if not before:
        print("eco_same_pins: no macro in %s" % sys.argv[1])
        return 1
    problems = []
    for name, macro in sorted(before.items()):
        other = after.get(name)
        if other is None:
            problems.append("%s: missing" % name)
            continue
        if macro["size"] != other["size"]:
            problems.append("%s: size %s against %s" % (name, macro["size"], other["size"]))
        for pin in sorted(set(macro["pins"]) | set(other["pins"])):
            first = macro["pins"].get(pin)
            second = other["pins"].get(pin)
            if first is None or second is None:
                problems.append("%s/%s: only in %s" % (name, pin, sys.argv[1] if second is None else sys.argv[2]))
            elif first != second:
                problems.append("%s/%s: differs" % (name, pin))
    pins = sum(len(macro["pins"]) for macro in before.values())
    for problem in problems[:20]:
        print("eco_same_pins: " + problem)
    if problems:
        print("eco_same_pins: %d differences" % len(problems))
        return 1
    print("eco_same_pins: %d macros, %d pins, size and shapes the same" % (len(before), pins))
    return 0


if __name__ == "__main__":
    sys.exit(main())
