#!/usr/bin/env python3
"""Changed registers of a functional ECO and their fan-in cones in the new netlist."""
import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CUT_PREFIX = "eco_cut_"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def bits_of(name, bus_range):
    if bus_range is None:
        return [name]
    msb, lsb = bus_range
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def expression(toks, i, module):
    # bits, most significant first
    if toks[i] == "{":
        bits = []
        i += 1
        while toks[i] != "}":
            part, i = expression(toks, i, module)
            bits.extend(part)
            if toks[i] == ",":
                i += 1
        return bits, i + 1
    token = unescape(toks[i])
    if "'" in token:
        size, value = token.split("'")
        digits = value[1:].replace("_", "")
        width = int(size) if size else 32
        number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
        return ["1'b%d" % ((number >> bit) & 1) for bit in range(width - 1, -1, -1)], i + 1
    if toks[i + 1] == "[":
        if toks[i + 3] == ":":
            return bits_of(token, (int(toks[i + 2]), int(toks[i + 4]))), i + 6
        return ["%s[%s]" % (token, toks[i + 2])], i + 4
    return bits_of(token, module.range.get(token)), i + 1


def parse_netlist(path):
    with open(path) as handle:
        toks = TOKEN.findall(COMMENT.sub(" ", handle.read()))
    modules = {}
    i = 0
    while i < len(toks):
        if toks[i] != "module":
            i += 1
            continue
        module = Module(unescape(toks[i + 1]))
        i += 2
        while toks[i] != ";":
            i += 1
        i += 1
        while toks[i] != "endmodule":
            word = toks[i]
            if word in ("input", "output", "inout", "wire"):
                i += 1
                bus_range = None
                if toks[i] == "[":
                    bus_range = (int(toks[i + 1]), int(toks[i + 3]))
                    i += 5
                while toks[i] != ";":
                    if toks[i] != ",":
                        name = unescape(toks[i])
                        module.range[name] = bus_range
                        if word != "wire":
                            module.ports.append(name)
                            module.direction[name] = word
                    i += 1
                i += 1
            elif word == "assign":
                raise SystemExit("eco_cones: %s: assign statements are not read" % path)
            else:
                cell = unescape(word)
                name = unescape(toks[i + 1])
                i += 2
                assert toks[i] == "(", (path, cell, name)
                i += 1
                pins = {}
                while toks[i] != ")":
                    if toks[i] == ",":
                        i += 1
                        continue
                    assert toks[i] == ".", (path, name, toks[i])
                    pin = unescape(toks[i + 1])
                    i += 3
                    if toks[i] == ")":
                        bits = []
                    else:
                        bits, i = expression(toks, i, module)
                    pins[pin] = bits
                    i += 1
                i += 2
                module.instances.append((cell, name, pins))
        modules[module.name] = module
        i += 1
    return modules


def read_lef_pins(paths):
    """direction and width of each pin of each LEF macro"""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    cells[cell] = {}
                elif words[0] == "CLASS" and cell and not pin and words[1] == "BLOCK":
                    cells[cell]["@block"] = "block"
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and cell and pin:
                    cells[cell][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                    cell = None
    return cells


class Flat:
    """a flat view of the top, instance and net names joined with '/' below kept modules"""

    def __init__(self, modules, top, lef_pins):
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        self.macros = set()
        module = modules[top]
        for port in module.ports:
            for bit in bits_of(port, module.range[port]):
                self.ports[bit] = module.direction[port]
                if module.direction[port] == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        self.expand(modules, module, "", {}, lef_pins)

    def expand(self, modules, module, prefix, bound, lef_pins):
        def net_of(bit):
            if bit.startswith("1'b"):
                return bit
            return bound.get(bit, prefix + bit)

        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                inner = {}
                for pin, bits in pins.items():
                    for port_bit, bit in zip(bits_of(pin, child.range[pin]), bits):
                        inner[port_bit] = net_of(bit)
                self.expand(modules, child, prefix + name + "/", inner, lef_pins)
                continue
            if cell not in lef_pins:
                raise SystemExit("eco_cones: no LEF view of %s" % cell)
            flat_name = prefix + name
            connections = {}
            for pin, bits in pins.items():
                names = [pin] if len(bits) == 1 else ["%s[%d]" % (pin, len(bits) - 1 - k) for k in range(len(bits))]
                for pin_bit, bit in zip(names, bits):
                    net = net_of(bit)
                    connections[pin_bit] = net
                    base = pin_bit.split("[")[0]
                    direction = lef_pins[cell].get(base) or lef_pins[cell].get(pin_bit)
                    if direction == "output":
                        self.drivers[net] = ("cell", flat_name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append(("cell", flat_name, pin_bit))
            self.cells[flat_name] = (cell, connections)
            if "@block" in lef_pins[cell]:
                self.macros.add(flat_name)

    def boundary(self, name):
        cell = self.cells[name][0]
        return bool(SEQUENTIAL.match(cell)) or name in self.macros


def read_registers(path):
    """source name by instance, and instance by source name"""
    by_instance = {}
    by_source = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or fields[1] != "kept":
                continue
            by_instance[fields[2]] = fields[0]
            by_source[fields[0]] = fields[2]
    return by_instance, by_source


def new_registers(options):
    _, old_sources = read_registers(options.old_registers)
    by_instance, _ = read_registers(options.new_registers)
    return sorted(instance for instance, source in by_instance.items() if source not in old_sources)


def write_cut(modules, top, path, renamed, dropped, extra_ports):
    """the netlist with nets of the top renamed, instances dropped and input ports added"""
    with open(path, "w") as out:
        for name, module in modules.items():
            is_top = name == top
            ports = list(module.ports)
            extra = list(extra_ports) if is_top else []
            out.write("module %s(%s);\n" % (escape(name), ", ".join(escape(p) for p in ports + extra)))
            for port in ports:
                out.write("  %s %s%s;\n" % (module.direction[port], width(module.range[port]), escape(port)))
            for port in extra:
                out.write("  input %s;\n" % escape(port))
            for wire, bus_range in module.range.items():
                if wire not in module.direction:
                    out.write("  wire %s%s;\n" % (width(bus_range), escape(wire)))
            for cell, instance, pins in module.instances:
                if is_top and instance in dropped:
                    continue
                connections = []
                for pin, bits in pins.items():
                    if is_top:
                        bits = [renamed.get(bit, bit) for bit in bits]
                    connections.append(".%s(%s)" % (pin, concat(bits)))
                out.write("  %s %s(%s);\n" % (escape(cell), escape(instance), ", ".join(connections)))
            out.write("endmodule\n")


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def width(bus_range):
    return "" if bus_range is None else "[%d:%d] " % bus_range


def bit_text(bit):
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if bit.startswith("1'b") or not match:
        return escape(bit) if not bit.startswith("1'b") else bit
    return "%s[%s]" % (escape(match.group(1)), match.group(2))


def concat(bits):
    if len(bits) == 1:
        return bit_text(bits[0])
    return "{ " + ", ".join(bit_text(bit) for bit in bits) + " }"


def cut(options):
    lef_pins = read_lef_pins(options.lef)
    old = parse_netlist(options.old)
    new = parse_netlist(options.new)
    top = options.top
    added = new_registers(options)
    top_module = new[top]
    instances = {name: pins for _, name, pins in top_module.instances}
    # each new register's outputs become inputs of both copies
    cut_nets = {}
    for index, register in enumerate(added):
        if register not in instances:
            raise SystemExit("eco_cones: new register %s is not in the top module" % register)
        cell = [c for c, n, _ in top_module.instances if n == register][0]
        for pin, bits in instances[register].items():
            if lef_pins[cell].get(pin) == "output":
                for bit in bits:
                    cut_nets[bit] = "%s%d_%s" % (CUT_PREFIX, index, pin)
    write_cut(new, top, options.out_new, cut_nets, set(added), sorted(set(cut_nets.values())))
    write_cut(old, top, options.out_old, {}, set(), sorted(set(cut_nets.values())))
    print("eco_cones: %d new registers cut to %d inputs" % (len(added), len(cut_nets)))


def point_of(name):
    """a changed point as (kind, instance, pin)"""
    if ":" in name:
        instance, pin = name.rsplit(":", 1)
        if pin == "data":
            return ("register", instance, "D")
        return ("pin", instance, pin)
    return ("port", name, None)


def cones(options):
    lef_pins = read_lef_pins(options.lef)
    modules = parse_netlist(options.new)
    flat = Flat(modules, options.top, lef_pins)
    _, old_sources = read_registers(options.old_registers)
    new_instances, _ = read_registers(options.new_registers)
    added = new_registers(options)
    with open(options.points) as handle:
        names = {line.strip() for line in handle if line.strip()}

    def odb_name(instance):
        # registers keep the released instance names, which carry the old cell suffix
        source = new_instances.get(instance)
        if source is not None and source in old_sources:
            return old_sources[source]
        return instance

    sinks = []
    for name in sorted(names):
        kind, instance, pin = point_of(name)
        if kind == "port":
            raise SystemExit("eco_cones: output port %s changed; ports are not patched" % instance)
        if instance not in flat.cells:
            raise SystemExit("eco_cones: point %s is not in the new netlist" % name)
        sinks.append((instance, pin))
    for register in added:
        sinks.append((register, "D"))

    # fan-in cones, to registers, macros and ports
    copied = {}
    boundary = {}
    pending = []
    roots = []
    for instance, pin in sinks:
        net = flat.cells[instance][1].get(pin)
        if net is None:
            raise SystemExit("eco_cones: %s has no pin %s" % (instance, pin))
        roots.append((instance, pin, net))
        pending.append(net)
    while pending:
        net = pending.pop()
        if net in copied or net in boundary:
            continue
        if net.startswith("1'b"):
            raise SystemExit("eco_cones: constant %s in a cone; synthesis ties through cells" % net)
        driver = flat.drivers.get(net)
        if driver is None:
            raise SystemExit("eco_cones: net %s has no driver" % net)
        if driver[0] == "port":
            boundary[net] = ("port", driver[1], "")
            continue
        _, instance, pin = driver
        if flat.boundary(instance) and instance not in added:
            boundary[net] = ("pin", odb_name(instance), pin)
            continue
        if instance in added:
            boundary[net] = ("new", instance, pin)
            continue
        copied[net] = instance
        cell, connections = flat.cells[instance]
        for input_pin, input_net in connections.items():
            if lef_pins[cell].get(input_pin.split("[")[0]) != "output":
                pending.append(input_net)

    gates = sorted(set(copied.values()))
    sequential = [g for g in gates if flat.boundary(g)]
    if sequential:
        raise SystemExit("eco_cones: sequential cells in a cone: %s" % ", ".join(sequential))

    def tcl(words):
        return "{" + " ".join("{%s}" % w for w in words) + "}"

    with open(options.out, "w") as out:
        out.write("# generated by scripts/eco_cones.py from %s and %s\n" % (options.new, options.points))
        out.write("set eco_registers {\n")
        clocks = {}
        for register in added:
            cell, connections = flat.cells[register]
            clock = connections.get("CLK")
            clocks.setdefault(clock, None)
            out.write("  %s\n" % tcl([register, cell, new_instances.get(register, register),
                                       connections.get("QN", ""), clock]))
        out.write("}\n")
        # the released registers on each new flop's clock net, of which the layout takes a near one
        out.write("set eco_clock_peers {\n")
        for clock in clocks:
            peers = sorted(odb_name(load[1]) for load in flat.loads.get(clock, [])
                           if load[0] == "cell" and load[2] == "CLK" and load[1] not in added
                           and flat.boundary(load[1]))
            out.write("  {%s} {%s}\n" % (clock, " ".join(peers)))
        out.write("}\n")
        out.write("set eco_gates {\n")
        for gate in gates:
            cell, connections = flat.cells[gate]
            pins = " ".join("%s %s" % (pin, net) for pin, net in sorted(connections.items()))
            out.write("  %s\n" % tcl([gate, cell, pins]))
        out.write("}\n")
        out.write("set eco_boundary {\n")
        for net, (kind, instance, pin) in sorted(boundary.items()):
            out.write("  %s\n" % tcl([net, kind, instance, pin]))
        out.write("}\n")
        out.write("set eco_sinks {\n")
        for instance, pin, net in roots:
            target = instance if instance in added else odb_name(instance)
            source = new_instances.get(instance, "")
            out.write("  %s\n" % tcl([target, pin, net, source]))
        out.write("}\n")
    summary = {
        "new_registers": added,
        "changed_points": sorted(names),
        "changed_registers": sorted(new_instances.get(i, i) for i, p in sinks if p == "D" and i not in added),
        "gates": len(gates),
        "boundary_nets": len(boundary),
    }
    with open(options.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print("eco_cones: %d new registers, %d changed points, %d gates in their cones, %d boundary nets"
          % (len(added), len(names), len(gates), len(boundary)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("cut", "cones"):
        command = commands.add_parser(name)
        command.add_argument("--top", required=True)
        command.add_argument("--new", required=True)
        command.add_argument("--old-registers", required=True)
        command.add_argument("--new-registers", required=True)
        command.add_argument("--lef", nargs="+", required=True)
    commands.choices["cut"].add_argument("--old", required=True)
    commands.choices["cut"].add_argument("--out-old", required=True)
    commands.choices["cut"].add_argument("--out-new", required=True)
    commands.choices["cones"].add_argument("--points", required=True)
    commands.choices["cones"].add_argument("--out", required=True)
    commands.choices["cones"].add_argument("--summary", required=True)
    options = parser.parse_args()
    {"cut": cut, "cones": cones}[options.command](options)


if __name__ == "__main__":
    main()
