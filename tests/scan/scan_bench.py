#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
FLAVOURS = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.range = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


def parse_range(toks, i):
    if toks[i] != "[":
        return None, i
    msb = int(toks[i + 1])
    lsb = int(toks[i + 3])
    return (msb, lsb), i + 5


def bits_of_range(name, bus_range):
    if bus_range is None:
        return [name]
    msb, lsb = bus_range
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def parse_expression(toks, i, module):
    # bits most significant first, constants as 1'b0 and 1'b1
    if toks[i] == "{":
        bits = []
        i += 1
        while toks[i] != "}":
            part, i = parse_expression(toks, i, module)
            bits.extend(part)
            if toks[i] == ",":
                i += 1
        return bits, i + 1
    token = toks[i]
    if "'" in token:
        size, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        width = int(size) if size else 32
        number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        return ["1'b%d" % ((number >> bit) & 1) for bit in range(width - 1, -1, -1)], i + 1
    if toks[i + 1] == "[":
        if toks[i + 3] == ":":
            return bits_of_range(token, (int(toks[i + 2]), int(toks[i + 4]))), i + 6
        return ["%s[%s]" % (token, toks[i + 2])], i + 4
    return bits_of_range(token, module.range.get(token)), i + 1


def parse_netlist(path, modules):
    with open(path) as handle:
        toks = tokens(handle.read())
    i = 0
    while i < len(toks):
        if toks[i] != "module":
            i += 1
            continue
        module = Module(toks[i + 1])
        i += 2
        if toks[i] == "(":
            i += 1
            while toks[i] != ")":
                if toks[i] != ",":
                    module.ports.append(toks[i])
                i += 1
        i += 2
        while toks[i] != "endmodule":
            keyword = toks[i]
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                i += 1
                bus_range, i = parse_range(toks, i)
                while toks[i] != ";":
                    if toks[i] != ",":
                        module.range[toks[i]] = bus_range
                        if keyword in ("input", "output", "inout"):
                            module.direction[toks[i]] = keyword
                            module.width[toks[i]] = 1 if bus_range is None else abs(bus_range[0] - bus_range[1]) + 1
                    i += 1
                i += 1
            elif keyword == "assign":
                left, i = parse_expression(toks, i + 1, module)
                right, i = parse_expression(toks, i + 1, module)
                module.assigns.extend(zip(left, right[-len(left):]))
                i += 1
            else:
                cell = keyword
                i += 1
                if toks[i] == "#":
                    depth = 0
                    i += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(toks[i], 0)
                        i += 1
                        if depth == 0:
                            break
                name = toks[i]
                i += 2
                pins = {}
                while toks[i] != ")":
                    if toks[i] == ".":
                        pin = toks[i + 1]
                        i += 3
                        if toks[i] == ")":
                            bits = []
                        else:
                            bits, i = parse_expression(toks, i, module)
                        pins[pin] = bits
                    i += 1
                module.instances.append((cell, name, pins))
                i += 2
        modules[module.name] = module
        i += 1


def parse_models(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            toks = tokens(handle.read())
        name = None
        for i, token in enumerate(toks):
            if token == "module":
                name = toks[i + 1]
                directions[name] = {}
            elif name and token in ("input", "output", "inout"):
                j = i + 1
                j = parse_range(toks, j)[1] if toks[j] == "[" else j
                while toks[j] not in (";", ")", "input", "output", "inout"):
                    if toks[j] not in (",", "reg", "wire", "logic"):
                        directions[name][toks[j]] = token
                    j += 1
            elif token == "endmodule":
                name = None
    return directions


def base_cell(cell):
    for flavour in FLAVOURS:
        if cell.endswith(flavour):
            return cell[: -len(flavour)]
    return cell


class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}
        self.cache = {}
        self.members = {}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        return self.directions.get(cell, {}).get(pin)

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                if self.pin_direction(cell, pin) != "output":
                    continue
                for index, bit in enumerate(reversed(bits)):
                    pin_bit = pin if len(bits) == 1 and self.port_width(cell, pin) == 1 else "%s[%d]" % (pin, index)
                    drivers[bit] = ("cell", cell, name, pin_bit, pins)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        self.drivers[module.name] = drivers
        return drivers

    def port_width(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].width.get(pin, 1)
        return 1

    def connection(self, pins, pin_bit):
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin_bit)
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))]
        return pins[pin_bit][0] if pins.get(pin_bit) else None

    def trace(self, module_name, out_port):
        # walks back from the chain's output to a port through flops, latches, buffers and blocks
        key = (module_name, out_port)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        inputs = set()
        for port, direction in module.direction.items():
            if direction == "input":
                inputs.update(bits_of_range(port, module.range.get(port)))
        flops = latches = inversions = 0
        blocks = []
        members = []
        net = out_port
        seen = set()
        while True:
            if net in seen:
                raise ValueError("loop at net %s" % net)
            seen.add(net)
            if net in inputs and net != out_port:
                break
            driver = drivers.get(net)
            if driver is None:
                raise ValueError("net %s has no driver" % net)
            if driver[0] == "assign":
                if driver[1].startswith("1'b"):
                    raise ValueError("net %s is tied to %s" % (net, driver[1]))
                net = driver[1]
                continue
            _, cell, name, pin, pins = driver
            kind = base_cell(cell)
            if cell in self.modules:
                block = self.trace(cell, pin)
                flops += block[0]
                latches += block[1]
                inversions += block[2]
                blocks = ["%s/%s@%s" % (name, pin, cell)] + ["%s/%s" % (name, inner) for inner in block[4]] + blocks
                members.append("%s/%s" % (name, pin))
                following = self.connection(pins, block[3])
            elif "SI" in pins and "SE" in pins:
                flops += 1
                members.append(name)
                inversions += pin == "QN"
                following = self.connection(pins, "SI")
            elif re.match(r"D[HL]Lx", kind):
                latches += 1
                following = self.connection(pins, "D")
            elif re.match(r"(BUF|HB\d)x", kind):
                following = self.connection(pins, "A")
            elif kind.startswith("INVx"):
                inversions += 1
                following = self.connection(pins, "A")
            else:
                raise ValueError("net %s is driven by %s (%s) pin %s" % (net, name, cell, pin))
            if following is None:
                raise ValueError("%s (%s) has no scan input connection" % (name, cell))
            if following.startswith("1'b"):
                raise ValueError("%s (%s) takes its scan input from %s" % (name, cell, following))
            net = following
        result = (flops, latches, inversions, net, blocks)
        self.cache[key] = result
        self.members[key] = members
        return result

    def coverage(self, module_name, scan_out):
        module = self.modules[module_name]
        expected = set()
        for cell, name, pins in module.instances:
            if cell in self.modules and scan_out in self.modules[cell].direction:
                block = self.modules[cell]
                expected.update("%s/%s" % (name, bit) for bit in bits_of_range(scan_out, block.range.get(scan_out)))
            elif "SI" in pins and "SE" in pins and not is_spare(name):
                expected.add(name)
        visited = []
        for bit in bits_of_range(scan_out, module.range.get(scan_out)):
            try:
                self.trace(module_name, bit)
            except ValueError:
                continue
            visited.extend(self.members[(module_name, bit)])
        return len(expected), len(expected - set(visited)), len(visited) - len(set(visited))


def top_module(path, modules):
    with open(path) as handle:
        names = re.findall(r"^\s*module\s+(\S+)", COMMENT.sub(" ", handle.read()), re.M)
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in names if name not in used]
    return tops[0] if tops else names[0]


def used_cells(modules, top):
    cells = set()
    pending = [top]
    done = set()
    while pending:
        module = modules[pending.pop()]
        done.add(module.name)
        for cell, _, _ in module.instances:
            if cell in modules:
                if cell not in done:
                    pending.append(cell)
            else:
                cells.add(cell)
    return cells


def cell_models(cells, kit_dir, model_dirs, work):
    # the kit has models of the RVT cells only. They are copied once for each flavour in
    # use, with the names changed, and a cell with a model of the project's own is left out.
    files = []
    missing = []
    kit_cells = {}
    kit_files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    for path in kit_files:
        with open(path) as handle:
            for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M):
                kit_cells[name] = path
    flavours = set()
    for cell in sorted(cells):
        own = [os.path.join(folder, cell + ".v") for folder in model_dirs]
        own = [path for path in own if os.path.exists(path)]
        if own:
            files.append(own[0])
            continue
        if cell.startswith("TAPCELL") or cell.startswith("FILLER") or cell.startswith("DECAP"):
            flavours.add(next((flavour for flavour in FLAVOURS if cell.endswith(flavour)), FLAVOURS[0]))
            continue
        base = base_cell(cell)
        if base + FLAVOURS[0] in kit_cells:
            flavours.add(cell[len(base):])
        else:
            missing.append(cell)
    own_cells = {os.path.basename(path)[:-2] for path in files}
    for flavour in sorted(flavours):
        target = os.path.join(work, "cells%s.v" % flavour.lower())
        with open(target, "w") as out:
            for path in kit_files + [os.path.join(kit_dir, "empty.v")]:
                with open(path) as handle:
                    text = handle.read()
                text = text.replace(FLAVOURS[0], flavour)
                for cell in own_cells:
                    if cell.endswith(flavour):
                        text = re.sub(r"\bmodule\s+%s\b.*?\bendmodule\b" % re.escape(cell), "", text, flags=re.S)
                out.write(text + "\n")
        files.append(target)
    return files, missing


def reaches_flops(module, port):
    # a block's clock that reaches scan flops through buffers and clock gates alone has
    # passed the parent's test clock mux, so the bench drives it with scan_clk.
    loads = {}
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(bit, []).append((cell, pin, pins))
    for left, right in module.assigns:
        loads.setdefault(right, []).append(("assign", "A", {"Y": [left]}))
    pending = bits_of_range(port, module.range.get(port))
    seen = set(pending)
    while pending:
        net = pending.pop()
        for cell, pin, pins in loads.get(net, []):
            kind = base_cell(cell)
            if "SI" in pins and "SE" in pins and pin == "CLK":
                return True
            following = []
            if cell == "assign" or (re.match(r"(BUF|INV|HB\d)x", kind) and pin == "A"):
                following = pins.get("Y", [])
            elif kind.startswith("ICGx") and pin == "CLK":
                following = pins.get("GCLK", [])
            for bit in following:
                if bit not in seen:
                    seen.add(bit)
                    pending.append(bit)
    return False


def classify_ports(module, options):
    roles = {}
    for port in module.ports:
        direction = module.direction[port]
        if direction != "input":
            roles[port] = "output"
        elif port == options.scan_clock:
            roles[port] = "scan_clk"
        elif port == options.test_mode:
            roles[port] = "test_mode"
        elif port == options.scan_enable:
            roles[port] = "scan_en"
        elif port == options.scan_in:
            roles[port] = "scan_in"
        elif re.search(options.clock_pattern, port):
            roles[port] = "scan_clk" if reaches_flops(module, port) else "clock"
        elif re.search(options.reset_pattern, port):
            roles[port] = "reset"
        else:
            roles[port] = "data"
    return roles


def write_wrapper(module, roles, chains, scan_out, work):
    resets = [port for port in module.ports if roles[port] == "reset"]
    data = [port for port in module.ports if roles[port] == "data"]
    reset_width = sum(module.width[port] for port in resets)
    data_width = sum(module.width[port] for port in data)
    lines = [
        "module scan_dut (",
        "  input  logic scan_clk,",
        "  input  logic test_mode,",
        "  input  logic scan_en,",
        "  input  logic [%d:0] scan_in," % (chains - 1),
        "  output logic [%d:0] scan_out," % (chains - 1),
        "  input  logic [%d:0] resets," % max(reset_width - 1, 0),
        "  input  logic [%d:0] data" % max(data_width - 1, 0),
        ");",
        "",
        "  %s dut (" % module.name,
    ]
    reset_bit = 0
    data_bit = 0
    connections = []
    for port in module.ports:
        role = roles[port]
        width = module.width[port]
        if role == "clock":
            value = "1'b0" if width == 1 else "'0"
        elif role == "reset":
            value = "resets[%d:%d]" % (reset_bit + width - 1, reset_bit)
            reset_bit += width
        elif role == "data":
            value = "data[%d:%d]" % (data_bit + width - 1, data_bit)
            data_bit += width
        elif role == "output":
            value = "scan_out" if port == scan_out else ""
        else:
            value = role
        connections.append("    .%s(%s)" % (port, value))
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(os.path.join(work, "scan_dut.sv"), "w") as out:
        out.write("\n".join(lines))
    return reset_width, data_width, resets


def generate(options):
    modules = {}
    for path in options.netlists:
        parse_netlist(path, modules)
    top = top_module(options.netlists[0], modules)
    module = modules[top]
    for port in (options.scan_clock, options.test_mode, options.scan_enable, options.scan_in, options.scan_out):
        if port not in module.direction:
            sys.exit("scan_bench: %s has no port %s" % (top, port))
    chains = module.width[options.scan_in]
    if module.width[options.scan_out] != chains:
        sys.exit("scan_bench: %s has %d scan inputs and %d scan outputs"
                 % (top, chains, module.width[options.scan_out]))

    cells = used_cells(modules, top)
    models, missing = cell_models(cells, options.kit_models, options.models, options.work)
    if missing:
        sys.exit("scan_bench: no model for %s" % " ".join(sorted(missing)))
    directions = parse_models(models)

    tracer = Tracer(modules, directions)
    sequential = scan_cells(modules, top)
    expected = []
    for chain in range(chains):
        out_bit = bits_of_range(options.scan_out, module.range[options.scan_out])[::-1][chain]
        try:
            flops, latches, inversions, start, blocks = tracer.trace(top, out_bit)
            expected.append("%d %d %d %d %s %s" % (chain, flops, latches, inversions, ",".join(blocks) or "-", start))
        except ValueError as error:
            expected.append("%d - - - - %s" % (chain, error))
    for name in used_modules(modules, top):
        if options.scan_out in modules[name].direction:
            expected.append("cover %s %d %d %d" % ((name,) + tracer.coverage(name, options.scan_out)))
    with open(os.path.join(options.work, "chains.txt"), "w") as out:
        out.write("top %s\n" % top)
        out.write("\n".join(expected) + "\n")

    roles = classify_ports(module, options)
    reset_width, data_width, resets = write_wrapper(module, roles, chains, options.scan_out, options.work)
    followers = [port for port in module.ports if roles[port] == "scan_clk" and port != options.scan_clock]
    traced = [int(line.split()[1]) for line in expected[:chains] if line.split()[1] != "-"]
    limit = (max(traced) if len(traced) == chains else sequential) + 32
    with open(os.path.join(options.work, "scan_config.svh"), "w") as out:
        out.write("localparam int CHAINS = %d;\n" % chains)
        out.write("localparam int RESET_WIDTH = %d;\n" % max(reset_width, 1))
        out.write("localparam int DATA_WIDTH = %d;\n" % max(data_width, 1))
        out.write("localparam int LENGTH_LIMIT = %d;\n" % limit)
    with open(os.path.join(options.work, "files.f"), "w") as out:
        out.write("\n".join(models + options.netlists + [os.path.join(options.work, "scan_dut.sv")]) + "\n")
    print("scan_bench: %s, %d chains, %d scan flops, %d cell types" % (top, chains, sequential, len(cells)))
    print("scan_bench: resets %s" % (" ".join(resets) or "none"))
    print("scan_bench: held low %s" % (" ".join(port for port in module.ports if roles[port] == "clock") or "none"))
    for port in followers:
        print("scan_bench: %s follows scan_clk, since it reaches scan flops without a test clock mux" % port)


def used_modules(modules, top):
    names = []
    pending = [top]
    while pending:
        name = pending.pop()
        if name not in names:
            names.append(name)
            pending.extend(cell for cell, _, _ in modules[name].instances if cell in modules)
    return names


# spare flops are tied off and join no chain
def is_spare(name):
    return name.lstrip("\\").startswith("spare_")


def scan_cells(modules, name):
    count = 0
    for cell, instance, pins in modules[name].instances:
        if cell in modules:
            count += scan_cells(modules, cell)
        elif "SI" in pins and "SE" in pins and not is_spare(instance):
            count += 1
    return count


def stitch_lengths(entries):
    levels = {}
    for entry in entries:
        module, path = entry.split("=", 1)
        level = {}
        if os.path.exists(path):
            with open(path) as handle:
                for line in handle:
                    match = re.match(r"scan: chain (\d+) holds (\d+) flops", line)
                    if match:
                        level[int(match.group(1))] = int(match.group(2))
        levels[module] = level
    return levels


def logged_length(levels, top, chain, blocks):
    # the chain's own segment plus the block chains that it passes
    parts = [(top, chain)]
    for block in blocks.split(","):
        match = re.fullmatch(r"[^/]+/[^\[]+\[(\d+)\]@(\S+)", block)
        if match:
            parts.append((match.group(2), int(match.group(1))))
    lengths = [levels.get(module, {}).get(index) for module, index in parts]
    return None if None in lengths else sum(lengths)


def report(options):
    expected = {}
    with open(os.path.join(options.work, "chains.txt")) as handle:
        top = handle.readline().split()[-1]
        coverage = []
        for line in handle:
            if line.startswith("cover "):
                coverage.append(line.split()[1:])
                continue
            chain, flops, latches, inversions, blocks, start = line.rstrip("\n").split(" ", 5)
            expected[int(chain)] = (flops, latches, inversions, start, blocks)
    measured = {}
    if os.path.exists(options.log):
        with open(options.log) as handle:
            for line in handle:
                if line.startswith("SCAN chain="):
                    fields = dict(field.split("=", 1) for field in line.split()[1:])
                    measured[int(fields["chain"])] = fields
    levels = stitch_lengths(options.stitch_logs)

    rows = []
    notes = []
    passed = failed = 0
    logged_chains = 0
    for chain in sorted(expected):
        flops, latches, inversions, start, blocks = expected[chain]
        fields = measured.get(chain, {})
        length = fields.get("length", "-").replace("-1", "-")
        polarity = fields.get("polarity", "-")
        problems = []
        if flops == "-":
            problems.append("not traced: " + start.strip())
        elif start != "%s[%d]" % (options.scan_in, chain):
            problems.append("starts at %s" % start)
        if not fields:
            problems.append("no result from the bench")
        else:
            if fields["status"] != "ok":
                problems.append(fields["status"].replace("_", " "))
            if flops != "-" and length != flops:
                problems.append("netlist has %s flops" % flops)
            if flops != "-" and polarity in ("inverted", "true"):
                traced = "inverted" if int(inversions) % 2 else "true"
                if polarity != traced:
                    problems.append("netlist gives %s" % traced)
            if int(fields["mismatches"]) > 0:
                problems.append("%s of %s bits wrong, first at bit %s"
                                % (fields["mismatches"], fields["compared"], fields["first"]))
        logged = logged_length(levels, top, chain, blocks)
        if logged is not None:
            logged_chains += 1
            if length != "-" and length != str(logged):
                problems.append("stitch log gives %d" % logged)
        via = "-" if blocks == "-" else re.sub(r"@\S+?(,|$)", r"\1", blocks)
        rows.append((str(chain), "FAIL" if problems else "pass", length, polarity, latches,
                     fields.get("compared", "0"), via))
        if problems:
            notes.append("chain %d: %s" % (chain, ", ".join(problems)))
            failed += 1
        else:
            passed += 1
    for module, total, missed, shared in coverage:
        if int(shared):
            notes.append("%s: %s scan flops or block chains on two chains" % (module, shared))
        if int(missed) or int(shared):
            failed += 1
    if not expected:
        failed = 1

    header = ("chain", "result", "length", "polarity", "latches", "bits", "block chain")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.append("")
    lines += notes
    lines.append("Lengths were checked against the netlist for %d chains and against the stitch log for %d."
                 % (sum(1 for entry in expected.values() if entry[0] != "-"), logged_chains))
    lines.append("Scan flops and block chains that no traced chain passes: %s."
                 % ", ".join("%s %s of %s" % (module, missed, total) for module, total, missed, _ in coverage))
    lines.append("%d passed, %d failed" % (passed, failed))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.output:
        os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
        with open(options.output, "w") as out:
            for heading in options.headings:
                out.write(heading + "\n")
            out.write(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate")
    make.add_argument("--work", required=True, type=os.path.abspath)
    make.add_argument("--kit-models", required=True)
    make.add_argument("--models", action="append", default=[])
    make.add_argument("--scan-clock", default="scan_clk")
    make.add_argument("--test-mode", default="test_mode")
    make.add_argument("--scan-enable", default="scan_en")
    make.add_argument("--scan-in", default="scan_in")
    make.add_argument("--scan-out", default="scan_out")
    make.add_argument("--clock-pattern", default=r"clk")
    make.add_argument("--reset-pattern", default=r"rst|reset")
    make.add_argument("netlists", nargs="+")
    check = commands.add_parser("report")
    check.add_argument("--work", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--scan-in", default="scan_in")
    check.add_argument("--stitch-log", dest="stitch_logs", action="append", default=[])
    check.add_argument("--output")
    check.add_argument("--heading", dest="headings", action="append", default=[])
    options = parser.parse_args()
    if options.command == "generate":
        generate(options)
        return 0
    return report(options)


if __name__ == "__main__":
    sys.exit(main())
