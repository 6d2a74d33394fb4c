#!/usr/bin/env python3
"""Power of one level's sign-off run, by SRAM port, clock, cell class and design unit."""

import argparse
import csv
import gzip
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

# the run keeps no slews, so register clock pins are read from Liberty at this one
CLOCK_SLEW_PS = 20.0

TSV_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                  "macro_power_mw", "workload_ns"]
TOLERANCE = 0.001

# hierarchies split one level further in the unit table
EXPAND = {"u_datapath", "u_datapath.u_fft", "u_link", "u_tables"}

REPAIR_NAMES = ["rebuffer", "hold", "split", "load_slew", "max_length", "input", "output",
                "clone", "wire", "remap", "fanout", "repeater"]
CLOCK_TREE_NAMES = ["clkbuf", "clkbuf_leaf", "clkinv", "clkload", "cts"]


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def need_file(path, what):
    if not os.path.isfile(path):
        fail("%s not found: %s" % (what, path))
    return path


# configuration

def read_config(path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    macro_mw = {}
    window = {}
    blocks = {}
    pending = [os.path.abspath(path)]
    while pending:
        current = need_file(pending.pop(), "configuration")
        try:
            with open(current, "rb") as handle:
                data = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail("%s: %s" % (current, error))
        include = data.get("include", [])
        pending.extend(os.path.join(root, name) for name in ([include] if isinstance(include, str) else include))
        power = data.get("power", {})
        macro_mw.update({cell: float(value) for cell, value in power.get("macro_mw", {}).items()})
        window.update({key: power[key] for key in ("from_ns", "to_ns") if key in power})
        blocks.update((macro["name"], os.path.join(root, macro["report"]) if "report" in macro else None)
                      for macro in data.get("macro", []) if "lib" in macro)
    return {"macro_mw": macro_mw, "window": window, "blocks": blocks}


# sign-off run

def read_report(path):
    need_file(path, "report")
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        fail("%s: %s" % (path, error))
    figures = report.get("figures", {})
    missing = [name for name in REPORT_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail("%s has no figure %s" % (path, ", ".join(missing)))
    power = report.get("checks", {}).get("power", {})
    return figures, power if isinstance(power, dict) else {}


def report_top(folder):
    top = json.load(open(os.path.join(folder, "report.json"))).get("top")
    return top if isinstance(top, str) else os.path.basename(folder)


def find_window(folder, power, figures):
    for key in ("window", "from_ns", "window_from_ns"):
        if key in figures:
            return "report.json figure %s = %s" % (key, figures[key])
    texts = [item.get("text", "") for item in power.get("items", []) if isinstance(item, dict)]
    texts += [note for note in power.get("notes", []) if isinstance(note, str)]
    for text in texts:
        if re.search(r"\bwindow\b|\bfrom [0-9.]+ ?ns", text):
            return "report.json: %s" % text
    command = os.path.join(folder, "activity", "run.log.cmd")
    if os.path.isfile(command):
        text = open(command).read()
        start = re.search(r"\+so_from_ns=(\S+)", text)
        end = re.search(r"\+so_to_ns=(\S+)", text)
        if start or end:
            return "the activity run counts from %s ns to %s" % (
                start.group(1) if start else "0", end.group(1) + " ns" if end else "the end of the run")
    return None


def read_instances(folder):
    path = need_file(os.path.join(folder, "power", "instances.tsv"), "per-instance table")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        absent = [column for column in TSV_COLUMNS if column not in header]
        if absent:
            fail("%s: no column %s" % (path, ", ".join(absent)))
        index = [header.index(column) for column in TSV_COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s:%d: %d fields, the header has %d" % (path, number, len(fields), len(header)))
            try:
                internal, switching, leakage, total = (float(fields[i]) * 1e3 for i in index[2:])
            except ValueError:
                fail("%s:%d: unread number in %r" % (path, number, line.strip()))
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail("%s:%d: total is not internal + switching + leakage" % (path, number))
            rows.append((fields[index[0]], fields[index[1]], internal, switching, leakage))
    if not rows:
        fail("%s holds no instance" % path)
    return rows


def read_clock_groups(folder):
    path = need_file(os.path.join(folder, "power", "clocks.log"), "clock group log")
    groups = defaultdict(set)
    clocks = []
    finished = False
    for number, line in enumerate(open(path), 1):
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "GROUP":
            if len(parts) != 3:
                fail("%s:%d: unread group line" % (path, number))
            groups[parts[1]].add(parts[2])
        elif parts[0] == "CLOCK":
            try:
                clocks.append((parts[1], float(parts[2]) * 1e9, int(parts[3])))
            except (IndexError, ValueError):
                fail("%s:%d: unread clock line" % (path, number))
        elif parts == ["SCRIPT", "FINISHED"]:
            finished = True
    if not finished or not clocks:
        fail("%s did not finish or names no clock" % path)
    return groups, clocks


def read_liberty_list(folder):
    path = need_file(os.path.join(folder, "power", "power.tcl"), "power script")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", open(path).read(), re.M)
    if not match:
        fail("%s: no Liberty list" % path)
    files = []
    for name in re.findall(r'"([^"]+)"', match.group(1)):
        if not os.path.isfile(name):
            # a run folder that was moved still holds its macro Liberty beside power.tcl
            name = need_file(os.path.join(folder, "power", os.path.basename(name)), "Liberty")
        files.append(name)
    return files


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = need_file(os.path.join(folder, "activity", "activity.tcl"), "activity")
    activity = {}
    for number, line in enumerate(open(path), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line.rstrip("\n"))
        if not match:
            fail("%s:%d: unread activity line" % (path, number))
        try:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail("%s:%d: unread activity value" % (path, number))
    if not activity:
        fail("%s holds no activity" % path)
    return activity


def pin_key(instance, pin):
    return instance.replace("/", ".") + "." + pin


# Liberty

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{', re.M)


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) > 1 and text[0] == text[-1] == '"' else text


def parse_group(text, position, path):
    tokens = LIB_TOKEN.finditer(text, position)
    held = []

    def take():
        return held.pop() if held else next(tokens)

    root = Group("root", [])
    stack = [root]
    while True:
        token = take()
        word = token.group(0)
        if word == "}":
            stack.pop()
            if len(stack) == 1:
                return root.groups[-1]
            continue
        following = take().group(0)
        if following == ":":
            # the kit's cell files leave the semicolon off some attributes, so a line end also ends one
            value = []
            end = token.end()
            while True:
                item = take()
                if item.group(0) == ";":
                    break
                if value and "\n" in text[end:item.start()]:
                    held.append(item)
                    break
                value.append(unquote(item.group(0)))
                end = item.end()
            stack[-1].attrs[word] = " ".join(value)
        elif following == "(":
            args = []
            while True:
                item = take().group(0)
                if item == ")":
                    break
                if item != ",":
                    args.append(unquote(item))
            after = take()
            if after.group(0) == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attrs[word] = args
                if after.group(0) != ";":
                    held.append(after)
        else:
            fail("%s: unread Liberty statement near %r" % (path, word))


def unit_scale(text, units):
    match = re.match(r"\s*([0-9.eE+-]+)\s*([a-zA-Z]+)", text)
    if not match or match.group(2).lower() not in units:
        return None
    return float(match.group(1)) * units[match.group(2).lower()]


class Library:
    def __init__(self, path, wanted):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\\[ \t]*\r?\n", " ", text)
        starts = list(CELL_START.finditer(text))
        header = text[:starts[0].start()] if starts else text
        time = re.search(r'time_unit\s*:\s*"?([^";\n]+)', header)
        cap = re.search(r"capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(\w+)\s*\)", header)
        volt = re.search(r'voltage_unit\s*:\s*"?([^";\n]+)', header)
        self.time_ns = unit_scale(time.group(1), {"ns": 1.0, "ps": 1e-3}) if time else None
        cap_pf = unit_scale(cap.group(1) + cap.group(2), {"pf": 1.0, "ff": 1e-3}) if cap else None
        volt_v = unit_scale(volt.group(1), {"v": 1.0, "mv": 1e-3}) if volt else None
        if None in (self.time_ns, cap_pf, volt_v):
            fail("%s: time, capacitance or voltage unit not read" % path)
        # power tables hold energy in capacitance times voltage squared
        self.energy_pj = cap_pf * volt_v * volt_v
        self.templates = {}
        for match in re.finditer(r"(?:lu_table_template|power_lut_template)\s*\(\s*(\w+)\s*\)\s*\{", header):
            group = parse_group(header, match.start(), path)
            self.templates[group.args[0]] = group
        self.bus_types = {}
        for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)\s*\{", header):
            group = parse_group(header, match.start(), path)
            self.bus_types[group.args[0]] = group
        self.cells = {match.group(1): parse_group(text, match.start(), path)
                      for match in starts if match.group(1) in wanted}
        self.path = path


class CellInfo:
    def __init__(self, name, group, library):
        self.name = name
        self.library = library
        self.pins = {}
        self.buses = {}
        self.clock_pins = set()
        self.power = defaultdict(list)
        self.functions = {}
        for pin in group.find("pin"):
            self.add_pin(pin.args[0], pin)
        for bus in group.find("bus"):
            kind = library.bus_types.get(bus.attrs.get("bus_type", ""))
            self.buses[bus.args[0]] = int(kind.attrs["bit_width"]) if kind and "bit_width" in kind.attrs else None
            self.add_pin(bus.args[0], bus)
            for pin in bus.find("pin"):
                self.add_pin(pin.args[0], pin, bus.attrs.get("direction"))
        self.latch = bool(group.find("latch"))
        self.sequential = bool(group.find("ff") or self.latch or group.find("statetable"))
        self.clock_gate = "clock_gating_integrated_cell" in group.attrs
        self.macro = group.attrs.get("is_macro_cell") == "true" or bool(group.find("memory"))
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        self.buffer = False
        if len(inputs) == 1 and len(outputs) == 1 and not self.sequential:
            function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
            self.buffer = function in (inputs[0], "!" + inputs[0], inputs[0] + "'")
        self.tie = not inputs and bool(outputs) and not self.sequential and not self.macro
        self.physical = not inputs and not outputs

    def add_pin(self, name, group, direction=None):
        direction = group.attrs.get("direction", direction)
        if direction is None:
            return
        self.pins[name] = direction
        if group.attrs.get("clock") == "true":
            self.clock_pins.add(name)
        if "function" in group.attrs:
            self.functions[name] = group.attrs["function"]
        self.power[name].extend(group.find("internal_power"))

    def direction(self, pin):
        return self.pins.get(pin) or self.pins.get(pin.split("[")[0])


class LayoutCell:
    """Fill and tap cells, which only the LEF holds."""
    pins = {}
    buses = {}
    clock_pins = set()
    sequential = latch = clock_gate = macro = buffer = tie = False
    physical = True

    def __init__(self, name):
        self.name = name

    def direction(self, pin):
        return None


def load_cells(files, rows, netlist):
    wanted = {cell for _, cell, *_ in rows} | {cell for cell, _ in netlist.instances.values()}
    cells = {}
    for path in files:
        library = Library(path, wanted - set(cells))
        for name, group in library.cells.items():
            cells.setdefault(name, CellInfo(name, group, library))
    connected = {cell for cell, pins in netlist.instances.values() if pins}
    for _, cell, internal, switching, leakage in rows:
        if cell not in cells:
            if cell in connected or internal or switching or leakage:
                fail("no Liberty cell %s, which has power or connections" % cell)
            cells[cell] = LayoutCell(cell)
    return cells


def table_value(table, library, slew_ns):
    values = [float(value) for text in table.attrs.get("values", []) for value in text.split(",")]
    if not values:
        fail("%s: empty power table" % library.path)
    if len(values) == 1:
        return values[0]
    index = table.attrs.get("index_1")
    if index is None:
        template = library.templates.get(table.args[0] if table.args else "")
        index = template.attrs.get("index_1") if template is not None else None
    if index is None:
        fail("%s: power table without index" % library.path)
    points = [float(value) for text in index for value in text.split(",")]
    # an input pin's table has one axis, and a second one (load) is read at its first point
    values = values[:len(points)] if len(values) > len(points) else values
    slew = slew_ns / library.time_ns
    if slew <= points[0]:
        return values[0]
    for left in range(len(points) - 1):
        if slew <= points[left + 1]:
            span = points[left + 1] - points[left]
            return values[left] + (slew - points[left]) / span * (values[left + 1] - values[left])
    return values[-1]


WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[()!*&|+^']|[01])")


def when_probability(expression, duty):
    tokens = WHEN_TOKEN.findall(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = 1.0 - primary()
        elif token == "(":
            value = either()
            if take() != ")":
                fail("unbalanced condition %r" % expression)
        elif token in ("0", "1"):
            value = float(token)
        else:
            value = duty(token)
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    def both():
        value = primary()
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value *= primary()
        return value

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = both()
            value = value * (1 - other) + other * (1 - value) if operator == "^" else value + other - value * other
        return value

    result = either()
    if position != len(tokens):
        fail("unread condition %r" % expression)
    return result


def pin_energy(cell, pin, duty, slew_ns):
    """pJ for one transition of an input pin, each power group weighted by its condition."""
    energy = 0.0
    for power in cell.power.get(pin, []):
        tables = [table for table in power.groups if table.kind in ("rise_power", "fall_power")]
        if tables:
            mean = sum(table_value(table, cell.library, slew_ns) for table in tables) / len(tables)
            when = power.attrs.get("when")
            energy += mean * (when_probability(when, duty) if when else 1.0) * cell.library.energy_pj
    return energy


# netlist

NET_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bhd][0-9a-fA-FxXzZ]+)|([.(){},])")


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*", "", open(need_file(path, "netlist")).read())
        module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
        if not module:
            fail("%s: no module" % path)
        self.path = path
        self.instances = {}
        self.ports = {}
        self.alias = {}
        for statement in module.group(1).split(";")[1:]:
            body = statement.strip()
            keyword = body.split(None, 1)[0] if body else ""
            if keyword in ("", "wire", "supply0", "supply1"):
                continue
            if keyword in ("input", "output", "inout"):
                self.read_port(body)
            elif keyword == "assign":
                match = re.match(r"assign\s+(\\\S+|[\w\[\]$]+)\s*=\s*(\\\S+|[\w\[\]$]+|\d+'[bhd]\w+)\s*$", body)
                if not match:
                    fail("%s: unread assign %r" % (path, body[:80]))
                self.alias[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
            else:
                self.read_instance(body)

    def read_port(self, body):
        match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*$", body)
        if not match:
            fail("%s: unread port %r" % (self.path, body[:80]))
        name = match.group(4).lstrip("\\")
        if match.group(2) is None:
            self.ports[name] = match.group(1)
            return
        high, low = sorted((int(match.group(2)), int(match.group(3))), reverse=True)
        for bit in range(low, high + 1):
            self.ports["%s[%d]" % (name, bit)] = match.group(1)

    def read_instance(self, body):
        bare = re.fullmatch(r"(\S+)\s+\\?(\S+)\s*\(\s*\)", body)
        if bare:
            self.instances[bare.group(2)] = (bare.group(1), {})
            return
        tokens = [next(part for part in match.groups() if part) for match in NET_TOKEN.finditer(body)]
        if len(tokens) < 4 or tokens[2] != "(":
            fail("%s: unread statement %r" % (self.path, body[:80]))
        pins = {}
        position = 3
        try:
            while tokens[position] == ".":
                pin = tokens[position + 1]
                if tokens[position + 2] != "(":
                    fail("%s: unread pin %s of %s" % (self.path, pin, tokens[1]))
                position += 3
                nets = []
                while tokens[position] != ")":
                    if tokens[position] not in ("{", "}", ","):
                        nets.append(tokens[position])
                    position += 1
                pins[pin] = nets
                position += 2 if tokens[position + 1] == "," else 1
        except IndexError:
            fail("%s: unread connections of %s" % (self.path, tokens[1]))
        if tokens[position:] != [")"]:
            fail("%s: unread connections of %s" % (self.path, tokens[1]))
        self.instances[tokens[1]] = (tokens[0], pins)

    def resolve(self, net):
        for _ in range(100):
            if net not in self.alias:
                break
            net = self.alias[net]
        return net


class Graph:
    def __init__(self, netlist, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells[cell_name]
            for pin, nets in pins.items():
                direction = cell.direction(pin)
                if direction is None:
                    fail("pin %s.%s has no direction in Liberty cell %s" % (name, pin, cell_name))
                if len(nets) == 1 and pin not in cell.buses:
                    bits = [(pin, nets[0])]
                else:
                    width = cell.buses.get(pin)
                    if width is not None and width != len(nets):
                        fail("bus %s.%s has %d bits in the netlist, %d in Liberty" % (name, pin, len(nets), width))
                    bits = [("%s[%d]" % (pin, len(nets) - 1 - i), net) for i, net in enumerate(nets)]
                for bit, net in bits:
                    net = netlist.resolve(net)
                    if direction == "output":
                        self.driver[net] = name
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, bit))
                        self.inputs[name].append(net)

    def fan_in(self, name):
        return [self.driver[net] for net in self.inputs.get(name, []) if net in self.driver]

    def fan_out(self, name):
        return [load for net in self.outputs.get(name, []) for load, _ in self.loads.get(net, [])]


# analysis

class Sum:
    __slots__ = ("internal", "switching", "leakage", "count")

    def __init__(self):
        self.internal = self.switching = self.leakage = 0.0
        self.count = 0

    def add(self, internal, switching, leakage, count=1):
        self.internal += internal
        self.switching += switching
        self.leakage += leakage
        self.count += count
        return self

    def merge(self, other):
        return self.add(other.internal, other.switching, other.leakage, other.count)

    @property
    def total(self):
        return self.internal + self.switching + self.leakage


def name_class(name):
    if "." in name or "/" in name or "$" in name or re.fullmatch(r"_\d+_", name):
        return "synthesis"
    match = re.match(r"([A-Za-z_]+?)_?\d", name)
    stem = match.group(1) if match else name
    if stem in CLOCK_TREE_NAMES:
        return "clock tree cells without a running clock"
    return stem if stem in REPAIR_NAMES else "other (%s)" % stem


def unit_of(name, level):
    parts = re.split(r"[./]", name)
    if len(parts) == 1:
        return "(%s top-level registers and logic)" % level if "$" in name else None
    unit = parts[0]
    for part in parts[1:-1]:
        if unit not in EXPAND:
            break
        unit = unit + "." + part
    return unit


def trace_clocks(clocks, activity, groups, netlist, graph, cells):
    """Clock of each clock-network cell and clock pin, toggling clocks first."""
    order = sorted(clocks, key=lambda clock: (-activity.get(clock[0], (0.0, 0.0))[0], clock[1], clock[0]))
    owner = {}
    for clock, _, _ in order:
        frontier = [netlist.resolve(clock)]
        seen = set(frontier)
        while frontier:
            following = []
            for net in frontier:
                for name, pin in graph.loads.get(net, []):
                    cell = cells[netlist.instances[name][0]]
                    if name in groups["clock"] and not (cell.clock_gate and pin not in cell.clock_pins):
                        if name in owner:
                            continue
                        owner[name] = clock
                        following.extend(output for output in graph.outputs.get(name, []) if output not in seen)
                        seen.update(graph.outputs.get(name, []))
                    elif pin.split("[")[0] in cell.clock_pins:
                        owner.setdefault((name, pin), clock)
                        owner.setdefault(name, clock)
            frontier = following
    return owner


def assign_units(rows, cells, classes, owner, netlist, graph, blocks, level):
    """Named cells by hierarchy, flow-named cells by what they drive, then by their drivers."""
    unit = {}
    movable = set()
    for name, cell_name, *_ in rows:
        cell = cells[cell_name]
        if cell_name in blocks or cell.physical or cell.tie or name.startswith("spare_"):
            continue
        named = unit_of(name, level)
        if named is not None:
            unit[name] = named
        elif classes[name] == "clock":
            unit[name] = "(clock tree, %s)" % owner.get(name, "not traced")
        elif name in netlist.instances:
            movable.add(name)
        else:
            unit[name] = "(not in the netlist)"

    def spread(seeds, neighbours):
        frontier = sorted(seeds)
        while frontier:
            votes = defaultdict(lambda: defaultdict(int))
            for name in frontier:
                for other in neighbours(name):
                    if other in movable and other not in unit:
                        votes[other][unit[name]] += 1
            frontier = []
            for other, tally in votes.items():
                unit[other] = max(sorted(tally), key=lambda label: tally[label])
                frontier.append(other)

    seeds = [name for name in unit if name in netlist.instances]
    spread(seeds, graph.fan_in)
    spread([name for name in unit if name in netlist.instances], graph.fan_out)
    for name in [name for name, (cell_name, _) in netlist.instances.items() if cell_name in blocks]:
        unit[name] = "(buffers between ports and hardened blocks)"
    spread([name for name, (cell_name, _) in netlist.instances.items() if cell_name in blocks], graph.fan_in)
    for name in [name for name, (cell_name, _) in netlist.instances.items() if cell_name in blocks]:
        del unit[name]
    for name in movable - set(unit):
        unit[name] = "(unassigned)"
    return unit


def family(label):
    match = re.fullmatch(r"(.*[A-Za-z_])(\d+)(\)?)", label)
    return (match.group(1), match.group(3)) if match else None


def family_names(labels):
    """Display names that join numbered instances of one kind, such as u_lane0 to u_lane7."""
    members = defaultdict(list)
    for label in labels:
        members[family(label) or label].append(label)
    names = {}
    for key, group in members.items():
        if len(group) >= 3 and isinstance(key, tuple):
            numbers = sorted(int(re.search(r"(\d+)\)?$", label).group(1)) for label in group)
            joined = "%s%d..%d%s" % (key[0], numbers[0], numbers[-1], key[1])
            names.update((label, joined) for label in group)
        else:
            names.update((label, label) for label in group)
    return names


def merge_families(units):
    names = family_names(units)
    merged = defaultdict(Sum)
    for label, value in units.items():
        merged[names[label]].merge(value)
    return merged


def analyse(args):
    folder = os.path.abspath(args.run)
    config = read_config(args.config)
    figures, report_power = read_report(os.path.join(folder, "report.json"))
    rows = read_instances(folder)
    groups, clocks = read_clock_groups(folder)
    activity = read_activity(folder)
    netlist = Netlist(args.netlist or os.path.join(folder, "layout", "final.v"))
    cells = load_cells(read_liberty_list(folder), rows, netlist)
    graph = Graph(netlist, cells)
    blocks = config["blocks"]
    level = report_top(folder)
    slew_ns = args.clock_slew_ps * 1e-3

    names = {name for name, *_ in rows}
    absent = [name for name in netlist.instances if name not in names]
    if absent:
        fail("%d netlist instances are not in the per-instance table, e.g. %s" % (len(absent), absent[0]))

    # the running clock with the most registers is the core clock (scan_clk stands still)
    running = [clock for clock in clocks if activity.get(clock[0], (0.0, 0.0))[0] > 0]
    if not running:
        fail("no clock source toggles in the workload")
    core = max(running, key=lambda clock: (clock[2], -clock[1]))
    core_rate = activity[core[0]][0]

    # the sign-off command's own classes
    classes = {}
    for name, cell_name, *_ in rows:
        if cells[cell_name].macro or cell_name in blocks:
            classes[name] = "macro"
        elif name in groups["clock"]:
            classes[name] = "clock"
        elif name in groups["sequential"]:
            classes[name] = "sequential"
        else:
            classes[name] = "combinational"

    owner = trace_clocks(clocks, activity, groups, netlist, graph, cells)

    def duty_of(name, strict):
        def duty(pin):
            value = activity.get(pin_key(name, pin))
            if value is None:
                if strict:
                    fail("no activity on %s, which a Liberty power condition names" % pin_key(name, pin))
                guessed[0] += 1
                return 0.5
            return value[1]
        return duty

    guessed = [0]
    clipped = [0]
    rows_out = defaultdict(Sum)
    sram = []
    charges = []
    block_names = []
    for name, cell_name, internal, switching, leakage in rows:
        cell = cells[cell_name]
        if cell_name in blocks:
            if internal or switching or leakage:
                fail("hardened block %s has power in the table" % name)
            block_names.append(name)
        elif cell.macro:
            if cell_name not in config["macro_mw"]:
                fail("the configuration has no power.macro_mw for %s" % cell_name)
            rows_out[("sram", "macro", name)].add(internal, switching, leakage)
            charges.append((name, cell_name, config["macro_mw"][cell_name]))
            sram.append((name, cell_name, internal))
        elif name.startswith("spare_"):
            rows_out[("physical", "spare cells", "")].add(internal, switching, leakage)
        elif cell.physical:
            rows_out[("physical", "fill and tap", "")].add(internal, switching, leakage)
        elif cell.tie:
            rows_out[("physical", "tie cells", "")].add(internal, switching, leakage)
        elif classes[name] == "clock":
            part = ("clock gates" if cell.clock_gate else
                    "tree buffers and inverters" if cell.buffer else "clock muxes and other cells")
            rows_out[("clock", owner.get(name, "(not traced)"), part)].add(internal, switching, leakage)
        elif classes[name] == "sequential":
            pins = [pin for pin in cell.clock_pins if cell.pins[pin] == "input"]
            if len(pins) != 1:
                fail("register %s (%s) has %d clock pins" % (name, cell_name, len(pins)))
            toggles = activity.get(pin_key(name, pins[0]))
            if toggles is None:
                fail("no activity on %s" % pin_key(name, pins[0]))
            pin_power = pin_energy(cell, pins[0], duty_of(name, False), slew_ns) * toggles[0] * 1e-9
            if pin_power > internal:
                clipped[0] += 1
                pin_power = internal
            clock = owner.get(name, "(not traced)")
            rows_out[("clock", clock, "register clock pins (estimate)")].add(pin_power, 0.0, 0.0)
            rows_out[("registers", clock, "latches" if cell.latch else "flops")].add(internal - pin_power, switching, leakage)
        elif cell.buffer:
            rows_out[("buffers", name_class(name), "")].add(internal, switching, leakage)
        else:
            rows_out[("logic", name_class(name), "")].add(internal, switching, leakage)

    # SRAM clock ports: Liberty energy per edge times the pin's toggles
    ports = []
    for name, cell_name, internal in sorted(sram):
        cell = cells[cell_name]
        estimate = 0.0
        for pin in sorted(cell.clock_pins):
            toggles = activity.get(pin_key(name, pin))
            if toggles is None:
                fail("no activity on the SRAM clock pin %s" % pin_key(name, pin))
            energy = pin_energy(cell, pin, duty_of(name, True), slew_ns)
            power = energy * toggles[0] * 1e-9
            estimate += power
            ports.append({"instance": name, "pin": pin, "clock": owner.get((name, pin), "(not traced)"),
                          "energy": energy, "rate": toggles[0], "power": power})
        ports.append({"instance": name, "pin": None, "power": estimate, "table": internal})

    # charges and the check against the report
    table = Sum()
    for _, _, internal, switching, leakage in rows:
        table.add(internal, switching, leakage)
    sram_charge = sum(value for _, _, value in charges)
    power_mw = float(figures["power_mw"])
    block = block_charge(block_names, blocks, config, report_power, power_mw - table.total - sram_charge, args)
    total = table.total + sram_charge + block["each"] * len(block_names)
    for key, value in (("internal_power_mw", table.internal), ("switching_power_mw", table.switching),
                       ("leakage_power_mw", table.leakage), ("power_mw", total)):
        reference = float(figures[key])
        if abs(value - reference) > TOLERANCE * max(abs(reference), 1e-3):
            fail("%s: the breakdown gives %.4f mW, the report %.4f mW" % (key, value, reference))
    signoff = defaultdict(float)
    for name, _, internal, switching, leakage in rows:
        signoff[classes[name]] += internal + switching + leakage
    signoff["macro"] += sram_charge + block["each"] * len(block_names)

    unit = assign_units(rows, cells, classes, owner, netlist, graph, blocks, level)
    units = defaultdict(Sum)
    for name, cell_name, internal, switching, leakage in rows:
        if name in unit:
            units[unit[name]].add(internal, switching, leakage)
        elif cell_name not in blocks:
            units["(fill, tap, tie and spares)"].add(internal, switching, leakage)

    return {
        "folder": folder, "netlist": netlist.path, "config": config, "figures": figures,
        "window": find_window(folder, report_power, figures), "core": core, "core_rate": core_rate,
        "rows": rows_out, "charges": charges, "blocks": sorted(block_names), "block": block,
        "ports": ports, "units": merge_families(units), "total": total, "table": table,
        "signoff": signoff, "guessed": guessed[0], "clipped": clipped[0], "slew_ns": slew_ns,
    }


def block_charge(names, blocks, config, report_power, remainder, args):
    """Each hardened block counts with a figure of its own; find it and check it."""
    block = {"each": 0.0, "source": None, "run": None}
    if not names:
        return block
    cell = sorted(blocks)[0]
    each = remainder / len(names)
    if cell in config["macro_mw"]:
        block.update(each=config["macro_mw"][cell], source="power.macro_mw.%s of the configuration" % cell)
        return block
    stated = [float(value) for note in report_power.get("notes", []) if isinstance(note, str)
              for value in re.findall(r"counts with the ([0-9.]+) mW of its own run", note)]
    own_report = os.path.join(os.path.abspath(args.block_run), "report.json") if args.block_run else blocks[cell]
    if own_report:
        figures, _ = read_report(own_report)
        own = float(figures["power_mw"])
        if abs(own - each) > TOLERANCE * own:
            fail("hardened blocks: %.4f mW each from the totals, %s gives %.4f mW" % (each, own_report, own))
        block.update(each=own, source="power_mw of %s" % own_report, run=figures)
        return block
    if not stated:
        fail("neither the report nor the configuration gives the hardened blocks' figure, and no --block-run was given")
    places = len(str(stated[0]).partition(".")[2])
    if any(abs(each - value) > 0.6 * 10 ** -places for value in stated):
        fail("hardened blocks: %.4f mW each from the totals, the report states %s mW" % (each, stated[0]))
    block.update(each=each, source="the report's total less the table and SRAM charges "
                 "(the report states %s mW for each block's own run)" % stated[0])
    return block


# output

class Writer:
    def __init__(self, power_mw):
        self.power_mw = power_mw
        self.lines = []
        self.records = []

    def share(self, value):
        return value / self.power_mw if self.power_mw else 0.0

    def record(self, group, subgroup, item, value=None, total=None):
        if value is None:
            self.records.append([group, subgroup, item, "", "", "", "%.5f" % total, "%.6f" % self.share(total)])
        else:
            self.records.append([group, subgroup, item, "%.5f" % value.internal, "%.5f" % value.switching,
                                 "%.5f" % value.leakage, "%.5f" % value.total, "%.6f" % self.share(value.total)])

    def cells(self, value, count=True):
        numbers = ["%.3f" % value.internal, "%.3f" % value.switching, "%.3f" % value.leakage,
                   "%.3f" % value.total, "%.1f%%" % (100 * self.share(value.total))]
        return ([str(value.count)] if count else []) + numbers

    def charge(self, total, count=""):
        return [str(count), "", "", "", "%.3f" % total, "%.1f%%" % (100 * self.share(total))]

    def table(self, title, header, body, text=()):
        self.lines += [title, "-" * len(title), ""]
        if text:
            self.lines += list(text) + [""]
        widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)

        def line(row):
            return "  ".join(cell.ljust(width) if i == 0 else cell.rjust(width)
                             for i, (cell, width) in enumerate(zip(row, widths))).rstrip()

        self.lines += [rule, line(header), rule] + [line(row) for row in body] + [rule, ""]


def write_outputs(args, result):
    figures = result["figures"]
    power_mw = float(figures["power_mw"])
    out = Writer(power_mw)
    rows = result["rows"]
    core_name, core_period, _ = result["core"]
    workload_ns = float(figures["workload_ns"])
    columns = ["internal", "switching", "leakage", "total mW", "share"]

    title = "Power breakdown of %s" % os.path.basename(result["folder"])
    out.lines += ["=" * len(title), title, "=" * len(title), ""]
    out.lines.append("- Generated by scripts/power_breakdown.py%s" % (" from %s" % args.source if args.source else ""))
    out.lines.append("- Run folder: %s" % result["folder"])
    out.lines.append("- Configuration: %s" % args.config)
    out.lines.append("- Netlist: %s" % result["netlist"])
    out.lines.append("- Window: %s" % (result["window"] or "the whole workload run (the run shows no window)"))
    if result["config"]["window"] and not result["window"]:
        out.lines.append("- The configuration sets %s, which this run does not show" % ", ".join(
            "power.%s = %s" % item for item in sorted(result["config"]["window"].items())))
    out.lines.append("- Workload: %.3f ns, %.0f cycles of %s at %.5f ns" % (
        workload_ns, workload_ns / core_period, core_name, core_period))
    out.lines.append("- Power in the workload (power_mw): %.4f mW" % power_mw)
    out.lines.append("")

    # summary
    names = {"sram": "SRAM macros, Liberty power", "clock": "clock tree, gates and muxes",
             "pins": "register clock pins (estimate)", "registers": "registers without their clock pins",
             "logic": "combinational logic", "buffers": "buffers and inverters",
             "physical": "fill, tap, tie and spares"}
    summary = {key: Sum() for key in names}
    for (group, _, part), value in rows.items():
        summary["pins" if part == "register clock pins (estimate)" else group].merge(value)
    sram_charge = sum(value for _, _, value in result["charges"])
    blocks = result["blocks"]
    block_total = result["block"]["each"] * len(blocks)
    block_own = None
    if result["block"]["run"]:
        run = result["block"]["run"]
        block_own = Sum().add(*(float(run[key]) * len(blocks) for key in
                                ("internal_power_mw", "switching_power_mw", "leakage_power_mw")), len(blocks))
    body = [[names[key]] + out.cells(summary[key], count=False) for key in names]
    body.append(["SRAM charge, %d macros" % len(result["charges"])] + out.charge(sram_charge)[1:])
    if block_own:
        body.append(["hardened blocks, %d x their run's Liberty power" % len(blocks)] + out.cells(block_own, count=False))
        body.append(["hardened blocks, %d x their run's SRAM charge" % len(blocks)] +
                    out.charge(block_total - block_own.total)[1:])
    elif blocks:
        body.append(["hardened blocks, %d x %.3f mW" % (len(blocks), result["block"]["each"])] +
                    out.charge(block_total)[1:])
    body.append(["total"] + out.charge(result["total"])[1:])
    out.table("Summary", ["group"] + columns, body, [
        "The rows add up to the total. A charge (the specification's SRAM figure, or a hardened",
        "block's own run) has no split into internal, switching and leakage power."])

    # the report's figures beside
    table, signoff = result["table"], result["signoff"]
    body = []
    for key, value in (("power_mw", result["total"]), ("internal_power_mw", table.internal),
                       ("switching_power_mw", table.switching), ("leakage_power_mw", table.leakage),
                       ("clock_power_mw", signoff["clock"]), ("sequential_power_mw", signoff["sequential"]),
                       ("combinational_power_mw", signoff["combinational"]), ("macro_power_mw", signoff["macro"])):
        reference = float(figures[key])
        body.append([key, "%.4f" % reference, "%.4f" % value, "%+.4f" % (value - reference)])
        out.record("report", key, "report", total=reference)
        out.record("report", key, "breakdown", total=value)
    out.table("Report figures", ["figure", "report", "breakdown", "difference"], body, [
        "The breakdown's clock figure holds every cell with a clock on an output, its sequential",
        "figure every other register (spare flops included), and its macro figure the SRAMs with",
        "their charge and the hardened blocks, which are the groups of the sign-off command."])

    # SRAM
    body = []
    for (group, subgroup, item), value in sorted(rows.items()):
        if group == "sram":
            body.append([item] + out.cells(value, count=False))
            out.record("sram", "macro", item, value)
    for name, cell_name, value in sorted(result["charges"]):
        body.append(["%s, charge of a %s" % (name, cell_name)] + out.charge(value)[1:])
        out.record("sram", "charge", name, total=value)
    out.table("SRAM macros", ["instance"] + columns, body)

    body = []
    for port in result["ports"]:
        if port["pin"] is None:
            difference = 100 * (port["power"] - port["table"]) / port["table"] if port["table"] else 0.0
            body.append([port["instance"], "all", "", "", "", "", "%.3f" % port["power"],
                         "%.3f" % port["table"], "%+.1f%%" % difference])
            continue
        cycles = port["rate"] / 2 * workload_ns * 1e-9
        body.append([port["instance"], port["pin"], port["clock"], "%.3f" % port["energy"], "%.0f" % cycles,
                     "%.1f%%" % (100 * port["rate"] / result["core_rate"]), "%.3f" % port["power"], "", ""])
        value = Sum().add(port["power"], 0.0, 0.0)
        out.record("sram", "port estimate", "%s.%s" % (port["instance"], port["pin"]), value)
    out.table("SRAM clock ports", ["instance", "pin", "clock", "pJ/edge", "clocked cycles", "of %s" % core_name,
                                   "estimate mW", "table internal", "difference"], body, [
        "A port's power is its clock pin's energy per edge in the macro Liberty times the pin's",
        "toggles in the workload. A clocked cycle is a rising and a falling edge, and the share is",
        "taken of the cycles of %s in the same time. The 'all' row sets the ports' sum against the" % core_name,
        "macro's internal power in the table, whose rest is the data and control pins.",
        "Port estimates are part of the macros' internal power above and are not added again."])

    # clock network
    body = []
    shown = family_names({clock for group, clock, _ in rows if group == "clock"})
    merged = defaultdict(Sum)
    for (group, clock, part), value in sorted(rows.items()):
        if group == "clock":
            out.record("clock", clock, part, value)
            merged[(shown[clock], part)].merge(value)
    for clock in sorted(set(shown.values())):
        every = Sum()
        for (name, part), value in sorted(merged.items()):
            if name == clock:
                body.append(["%s: %s" % (clock, part)] + out.cells(value))
                every.merge(value)
        body.append(["%s: all" % clock] + out.cells(every))
    text = [
        "Tree cells, clock gates and clock muxes are the cells with a clock on an output, and each",
        "counts with the first clock that reaches it, toggling clocks first. A register's clock pin",
        "is an estimate: the Liberty energy of the pin, each power group weighted by its condition",
        "under the run's duty cycles and read at a %.0f ps slew, times the pin's toggles. The" % (result["slew_ns"] * 1e3),
        "switching power of a clock net stays with the tree cell that drives it."]
    if result["guessed"]:
        text.append("%d condition pins had no activity and were taken as high half the time." % result["guessed"])
    if result["clipped"]:
        text.append("%d registers had an estimate above their internal power, and were held to it." % result["clipped"])
    out.table("Clock network", ["clock: part", "cells"] + columns, body, text)

    # registers, logic, buffers, physical
    body = []
    for key in ("registers", "logic", "buffers", "physical"):
        for (group, subgroup, item), value in sorted(rows.items()):
            if group == key:
                label = "%s: %s" % (names[key], subgroup + (" " + item if item else ""))
                body.append([label] + out.cells(value))
                out.record(group, subgroup, item, value)
    out.table("Registers, logic, buffers and physical cells", ["class", "cells"] + columns, body, [
        "Registers are split by clock and hold what their clock pin's estimate leaves. Buffers and",
        "logic are split by the name the flow gave them: synthesis cells keep synthesis names, and",
        "the repair steps name theirs rebuffer, hold, split, load_slew, max_length, input, output,",
        "remap or clone."])

    if blocks:
        label = "%s to %s, %d x %s" % (blocks[0], blocks[-1], len(blocks), sorted(result["config"]["blocks"])[0])
        if block_own:
            out.record("block", label, "Liberty power", block_own)
            out.record("block", label, "SRAM charge", total=block_total - block_own.total)
        else:
            out.record("block", label, "own run", total=block_total)
    out.record("total", "", "breakdown", total=result["total"])

    # units
    body = []
    for label, value in sorted(result["units"].items(), key=lambda item: (-item[1].total, item[0])):
        body.append([label] + out.cells(value))
        out.record("unit", label, "", value)
    body.append(["SRAM charge"] + out.charge(sram_charge, len(result["charges"])))
    out.record("unit", "SRAM charge", "", total=sram_charge)
    if blocks:
        body.append(["%s to %s (hardened)" % (blocks[0], blocks[-1])] + out.charge(block_total, len(blocks)))
        out.record("unit", "%s to %s (hardened)" % (blocks[0], blocks[-1]), "", total=block_total)
    body.append(["total"] + out.charge(result["total"]))
    text = [
        "Cells with hierarchical names go to their unit. Cells with flow names go to the unit of",
        "the cells they drive, nearest first and the majority at a tie, else to the unit of their",
        "drivers. Tree cells stay with their clock, and clock gates and muxes carry their unit's",
        "name."]
    if blocks:
        text += ["Each hardened block counts with %s." % result["block"]["source"]]
        run = result["block"]["run"]
        if run:
            text += ["Its run gives %.3f mW internal, %.3f mW switching, %.3f mW leakage and %.3f mW of" % (
                float(run["internal_power_mw"]), float(run["switching_power_mw"]), float(run["leakage_power_mw"]),
                float(run["power_mw"]) - float(run["internal_power_mw"]) - float(run["switching_power_mw"])
                - float(run["leakage_power_mw"])), "SRAM charge."]
    out.table("By design unit", ["unit", "cells"] + columns, body, text)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".txt", "w") as handle:
        handle.write("\n".join(out.lines))
    with open(args.out + ".csv", "w", newline="") as handle:
        handle.write("# generated by scripts/power_breakdown.py%s\n" % (" from %s" % args.source if args.source else ""))
        writer = csv.writer(handle)
        writer.writerow(["group", "subgroup", "item", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share"])
        writer.writerows(out.records)
    print("power_breakdown: %.4f mW against the report's %.4f mW, in %s.txt and %s.csv" % (
        result["total"], power_mw, args.out, args.out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--netlist", help="routed netlist, RUN/layout/final.v if not given")
    parser.add_argument("--out", default="power_breakdown", help="prefix of the .txt and .csv written")
    parser.add_argument("--block-run", help="sign-off run folder of the hardened block, to split its figure")
    parser.add_argument("--source", help="what the run folder holds, written into both outputs")
    parser.add_argument("--clock-slew-ps", type=float, default=CLOCK_SLEW_PS,
                        help="slew at which register clock pins are read from Liberty")
    parser.add_argument("--own-max", type=float,
                        help="fail if the level's own cells and SRAMs, hardened blocks left out, exceed this many mW")
    args = parser.parse_args()
    try:
        result = analyse(args)
        write_outputs(args, result)
    except (BreakdownError, OSError, EOFError, StopIteration, gzip.BadGzipFile) as error:
        print("power_breakdown: error: %s" % (error or type(error).__name__), file=sys.stderr)
        return 1
    if args.own_max is not None:
        blocks = result["block"]["each"] * len(result["blocks"])
        own = result["total"] - blocks
        verdict = "PASS" if own <= args.own_max else "FAIL"
        print("power_breakdown: %s own cells and SRAMs %.3f mW (%.3f mW less %d hardened blocks of %.3f mW), "
              "at most %.2f mW" % (verdict, own, result["total"], len(result["blocks"]), result["block"]["each"],
                                   args.own_max))
        return 0 if verdict == "PASS" else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
