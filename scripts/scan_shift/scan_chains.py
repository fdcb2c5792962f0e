#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

CHAINS = 10
CHAIN_CLOCKS = ["clk_ic"] * 8 + ["hclk", "clk_aon"]
CLOCK_OFFSETS_NS = {"clk_ic": 0.0, "hclk": 3.0, "clk_aon": 6.5}
HALF_PERIOD_NS = 5.0
RESETS = ["rst_ic_n", "hresetn", "rst_aon_n"]
OUTPUT_DELAY_NS = 0.05

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


# VERILOG NETLIST

def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    if name.startswith("\\"):
        bare = name[1:]
        return bare if SIMPLE_NAME.match(bare) else name
    return name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def width(self, name):
        msb, lsb = self.ranges.get(name, (None, None))
        return 1 if msb is None else abs(msb - lsb) + 1

    def bits(self, name):
        msb, lsb = self.ranges.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError("expected '%s', found '%s' near token %d" % (expected, token, self.position))
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.parse_expression(module))
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        self.take()
        if "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            count = int(width) if width else 32
            try:
                number = int(digits, base)
                text = format(number, "0%db" % count)[-count:]
            except ValueError:
                text = "x" * count
            return ["1'b" + bit for bit in text]
        if token.isdigit():
            return ["1'b" + bit for bit in format(int(token), "032b")]
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, msb)]
        return module.bits(name)

    def parse_file(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                continue
            module = Module(plain(self.take()))
            self.parse_module(module)
            modules[module.name] = module
        return modules

    def parse_module(self, module):
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token not in (",", "input", "output", "inout", "wire"):
                    module.ports.append(plain(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                declared = None
                while self.peek() != ";":
                    if self.peek() in ("wire", "reg", "signed"):
                        self.take()
                    elif self.peek() == "[":
                        declared = self.parse_range()
                    elif self.peek() == ",":
                        self.take()
                    else:
                        name = plain(self.take())
                        if declared is not None:
                            module.ranges[name] = declared
                        if token in ("input", "output", "inout"):
                            module.directions[name] = token
                self.take(";")
            elif token == "assign":
                target = self.parse_expression(module)
                self.take("=")
                source = self.parse_expression(module)
                self.take(";")
                module.assigns.append((target, source))
            elif token in ("specify", "initial", "always", "primitive", "function", "task"):
                raise NetlistError("module %s is not a structural netlist (found '%s')" % (module.name, token))
            elif SIMPLE_NAME.match(token) or token.startswith("\\"):
                self.parse_instance(module, token)
            else:
                raise NetlistError("unexpected '%s' in module %s" % (token, module.name))

    def parse_instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = plain(self.take())
            self.take("(")
            pins[pin] = self.parse_expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((plain(cell), name, pins))


def read_netlist(path):
    with open(path) as handle:
        try:
            modules = Parser(tokenize(handle.read())).parse_file()
        except NetlistError as error:
            raise NetlistError("cannot parse %s: %s" % (path, error))
    if not modules:
        raise NetlistError("no module in %s" % path)
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError("expected one top module, found %s" % (", ".join(tops) or "none"))
    top = modules[tops[0]]
    if any(cell in modules for cell, _, _ in top.instances):
        raise NetlistError("hierarchical netlist: only a flat netlist is traced")
    return top


# CELL MODELS

class Cell:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.outputs = {}
        self.inputs = {}
        self.function = None
        direction = None
        for token in re.findall(r"\[[^\]]*\]|[A-Za-z_]\w*|[;()]", re.sub(r"//[^\n]*", "", text)):
            if token in ("input", "output"):
                direction = token
            elif token in (";", ")"):
                direction = None
            elif direction and token not in ("reg", "wire", "signed") and not token.startswith("["):
                (self.outputs if direction == "output" else self.inputs)[token] = True
        # A one-input cell whose function is a single buf or not primitive.
        body = text.split("// Timing")[0]
        primitives = re.findall(r"^\s*(buf|not|and|or|nand|nor|xor|xnor)\s*\(([^)]*)\)", body, re.M)
        if len(self.inputs) == 1 and len(self.outputs) == 1 and len(primitives) == 1:
            kind, pins = primitives[0]
            if kind in ("buf", "not") and [pin.strip() for pin in pins.split(",")] == list(self.outputs) + list(self.inputs):
                self.function = "buffer" if kind == "buf" else "inverter"


def read_models(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "*.v")))
    files = [path for path in files if os.path.basename(path) != "dff.v"]
    # Icarus cannot read the specify block of the kit's SRAM model, so the
    # project's own model of the macro is used.
    files.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "xcheck", "fakeram_256x128.v"))
    sources = []
    cells = {}
    for path in files:
        if not os.path.exists(path):
            raise NetlistError("missing kit model %s" % path)
        with open(path) as handle:
            text = handle.read()
        sources.append((path, text))
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
            cells[match.group(1)] = Cell(match.group(1), match.group(0))
    return sources, cells


def kit_cell(cells, name):
    # The kit ships models of the RVT cells only. Other flavours have the
    # same function, so they are simulated from the RVT model under their own name.
    if name in cells:
        return cells[name], name
    match = re.match(r"(.*_ASAP7_75t_)(L|SL|SRAM)$", name)
    if match and match.group(1) + "R" in cells:
        return cells[match.group(1) + "R"], match.group(1) + "R"
    return None, None


def write_models(sources, cells, used, path):
    renamed = {}
    for name in sorted(used):
        cell, source = kit_cell(cells, name)
        if cell is None:
            raise NetlistError("no kit model for cell %s" % name)
        renamed.setdefault(source, []).append(name)
    with open(path, "w") as out:
        for file_path, text in sources:
            out.write("// from %s\n" % file_path)
            position = 0
            for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule[^\n]*\n", text, re.M | re.S):
                out.write(text[position:match.start()])
                position = match.end()
                for name in renamed.get(match.group(1), []):
                    body = match.group(0).replace("module " + match.group(1), "module " + name, 1)
                    # Flop outputs change a little after the clock edge. The
                    # clock tree has no delay here, so a flop clocked a few
                    # buffers later would otherwise see its neighbour's new value.
                    if re.match(r"(S?DFF|SDF)", name):
                        body = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #%g (\2, " % OUTPUT_DELAY_NS, body, flags=re.M)
                    out.write(body)
            out.write(text[position:])
            out.write("\n")


# NETS AND DRIVERS

class Design:
    def __init__(self, top, cells):
        self.top = top
        self.cells = cells
        self.instances = {}
        self.drivers = {}
        self.aliases = {}
        for port, direction in top.directions.items():
            if direction == "input":
                for bit in top.bits(port):
                    self.drivers.setdefault(bit, []).append(("port", port, None))
        for cell_name, name, pins in top.instances:
            cell, _ = kit_cell(cells, cell_name)
            if cell is None:
                raise NetlistError("no kit model for cell %s (instance %s)" % (cell_name, name))
            self.instances[name] = (cell_name, cell, pins)
            for pin, bits in pins.items():
                if pin in cell.outputs:
                    for bit in bits:
                        self.drivers.setdefault(bit, []).append(("cell", name, pin))
        for target, source in top.assigns:
            if len(target) != len(source):
                raise NetlistError("assign with unequal widths (%s)" % target[0])
            for left, right in zip(target, source):
                self.drivers.setdefault(left, []).append(("assign", right, None))

    def driver(self, net):
        if net.startswith("1'b"):
            return ("constant", net, None)
        found = self.drivers.get(net, [])
        if not found:
            return ("undriven", net, None)
        if len(found) > 1:
            return ("multiple", net, None)
        return found[0]

    def pin(self, name, pin):
        bits = self.instances[name][2].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def through_buffers(self, net, limit=10000):
        inversions = 0
        for _ in range(limit):
            kind, name, pin = self.driver(net)
            if kind == "assign":
                net = name
                continue
            if kind == "cell":
                cell = self.instances[name][1]
                if cell.function in ("buffer", "inverter"):
                    inversions += cell.function == "inverter"
                    net = self.pin(name, list(cell.inputs)[0])
                    if net is None:
                        return (("open", name, None), inversions, None)
                    continue
            return ((kind, name, pin), inversions, net)
        return (("loop", net, None), inversions, net)


def describe(driver, design):
    kind, name, pin = driver
    if kind == "cell":
        return "%s/%s (%s)" % (name, pin, design.instances[name][0])
    if kind == "port":
        return "port %s" % name
    return "%s net %s" % (kind, name)


def is_scan_flop(cell_name):
    return re.match(r"SDFH", cell_name) is not None


# CLOCK ROOTS

def clock_root(design, net, cache):
    if net in cache:
        return cache[net]
    driver, inversions, _ = design.through_buffers(net)
    kind, name, pin = driver
    if kind == "port":
        result = (name, 0, inversions)
    elif kind == "cell" and pin == "GCLK" and design.pin(name, "CLK") is not None:
        root, gates, more = clock_root(design, design.pin(name, "CLK"), cache)
        result = (root, gates + 1, inversions + more)
    else:
        result = ("none: " + describe(driver, design), 0, inversions)
    cache[net] = result
    return result


# CHAIN TRACE

def trace_chain(design, index, clock_cache):
    chain = {"index": index, "flops": [], "parity": 0, "error": None, "clock": None, "gated": 0}
    output = "scan_out[%d]" % index
    source = "scan_in[%d]" % index
    net = output
    seen = set()
    while True:
        driver, inversions, net = design.through_buffers(net)
        chain["parity"] ^= inversions & 1
        kind, name, pin = driver
        if kind == "port" and net == source:
            break
        if kind == "cell" and is_scan_flop(design.instances[name][0]) and pin == "QN":
            if name in seen:
                chain["error"] = "loop at %s" % name
                return chain
            seen.add(name)
            chain["flops"].append(name)
            chain["parity"] ^= 1
            net = design.pin(name, "SI")
            if net is None:
                chain["error"] = "SI of %s is open" % name
                return chain
            continue
        chain["error"] = "link %d from %s is driven by %s" % (len(chain["flops"]), output, describe(driver, design))
        return chain
    chain["flops"].reverse()

    # One clock for the chain
    roots = {}
    for flop in chain["flops"]:
        clock = design.pin(flop, "CLK")
        root, gates, inversions = clock_root(design, clock, clock_cache) if clock else ("open", 0, 0)
        roots.setdefault((root, inversions & 1), []).append(flop)
        chain["gated"] += gates > 0
    if not chain["flops"]:
        chain["error"] = "scan_in[%d] reaches scan_out[%d] without a flop" % (index, index)
    elif len(roots) > 1:
        listed = ", ".join("%s%s (%d flops)" % (root, " inverted" if inverted else "", len(flops))
                           for (root, inverted), flops in sorted(roots.items()))
        chain["error"] = "mixed clocks: " + listed
    else:
        (root, inverted), = roots.keys()
        chain["clock"] = root
        if inverted:
            chain["error"] = "flops are clocked on the falling edge of %s" % root
        elif root != CHAIN_CLOCKS[index]:
            chain["error"] = "shifts on %s, expected %s" % (root, CHAIN_CLOCKS[index])
    return chain


# TESTBENCH

def write_testbench(path, top, chains, extra, seed):
    lines = []
    emit = lines.append
    traced = [chain for chain in chains if chain["error"] is None]
    shifts = {}
    for clock in CLOCK_OFFSETS_NS:
        lengths = [len(chain["flops"]) for chain in traced if chain["clock"] == clock]
        shifts[clock] = max(lengths) + extra if lengths else 0
    width = max(shifts.values()) + 1

    emit("`timescale 1ns/10ps")
    emit("module scan_shift_tb;")
    emit("")
    for port in top.ports:
        direction = top.directions.get(port)
        vector = "[%d:%d] " % top.ranges[port] if port in top.ranges else ""
        emit("  %s %s%s;" % ("reg" if direction == "input" else "wire", vector, port))
    emit("")
    emit("  reg [%d:0] stimulus [0:%d];" % (width - 1, CHAINS - 1))
    emit("  integer length [0:%d];" % (CHAINS - 1))
    emit("  reg parity [0:%d];" % (CHAINS - 1))
    emit("  integer compared [0:%d];" % (CHAINS - 1))
    emit("  integer mismatches [0:%d];" % (CHAINS - 1))
    emit("  integer first_mismatch [0:%d];" % (CHAINS - 1))
    emit("  integer finished;")
    emit("  integer chain;")
    emit("  integer bit_index;")
    emit("  reg [31:0] state;")
    emit("")
    emit("  %s dut (" % top.name)
    emit(",\n".join("    .%s(%s)" % (port, port) for port in top.ports))
    emit("  );")
    emit("")

    emit("  // PSEUDO-RANDOM STIMULUS")
    emit("  initial begin")
    for port in top.ports:
        if top.directions.get(port) != "input":
            continue
        if port in RESETS or port == "scan_en":
            emit("    %s = 1'b1;" % port)
        else:
            emit("    %s = 0;" % port)
    emit("    finished = 0;")
    emit("    for (chain = 0; chain < %d; chain = chain + 1) begin" % CHAINS)
    emit("      state = 32'h%08x ^ (chain * 32'h9e3779b9);" % seed)
    emit("      compared[chain] = 0;")
    emit("      mismatches[chain] = 0;")
    emit("      first_mismatch[chain] = -1;")
    emit("      length[chain] = -1;")
    emit("      parity[chain] = 1'b0;")
    emit("      for (bit_index = 0; bit_index < %d; bit_index = bit_index + 1) begin" % width)
    emit("        state = state ^ (state << 13);")
    emit("        state = state ^ (state >> 17);")
    emit("        state = state ^ (state << 5);")
    emit("        stimulus[chain][bit_index] = state[0];")
    emit("      end")
    emit("    end")
    for chain in traced:
        emit("    length[%d] = %d;" % (chain["index"], len(chain["flops"])))
        emit("    parity[%d] = 1'b%d;" % (chain["index"], chain["parity"]))
    emit("  end")
    emit("")

    emit("  task automatic check(input integer index, input integer cycle);")
    emit("    reg expected;")
    emit("    begin")
    emit("      if (length[index] >= 0 && cycle >= length[index]) begin")
    emit("        expected = stimulus[index][cycle - length[index]] ^ parity[index];")
    emit("        compared[index] = compared[index] + 1;")
    emit("        if (scan_out[index] !== expected) begin")
    emit("          mismatches[index] = mismatches[index] + 1;")
    emit("          if (first_mismatch[index] < 0)")
    emit("            first_mismatch[index] = cycle;")
    emit("        end")
    emit("      end")
    emit("    end")
    emit("  endtask")
    emit("")

    for clock, offset in CLOCK_OFFSETS_NS.items():
        members = [index for index in range(CHAINS) if CHAIN_CLOCKS[index] == clock]
        emit("  // SHIFT ON %s" % clock.upper())
        emit("  initial begin : shift_%s" % clock)
        emit("    integer cycle;")
        emit("    %s = 1'b0;" % clock)
        emit("    #%g;" % (offset + 1.0))
        emit("    for (cycle = 0; cycle <= %d; cycle = cycle + 1) begin" % shifts[clock])
        for index in members:
            emit("      check(%d, cycle);" % index)
        for index in members:
            emit("      scan_in[%d] = stimulus[%d][cycle];" % (index, index))
        emit("      #%g %s = 1'b1;" % (HALF_PERIOD_NS, clock))
        emit("      #%g %s = 1'b0;" % (HALF_PERIOD_NS, clock))
        emit("    end")
        emit("    finished = finished + 1;")
        emit("  end")
        emit("")

    emit("  // REPORT")
    emit("  initial begin")
    emit("    wait (finished == %d);" % len(CLOCK_OFFSETS_NS))
    emit("    for (chain = 0; chain < %d; chain = chain + 1)" % CHAINS)
    emit('      $display("SHIFTED %0d compared %0d mismatches %0d first %0d", chain, compared[chain], mismatches[chain], first_mismatch[chain]);')
    emit('    $display("SHIFT DONE");')
    emit("    $finish;")
    emit("  end")
    emit("")
    emit("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return shifts


# COMMANDS

def prepare(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    sources, cells = read_models(arguments.flow_home)
    top = read_netlist(arguments.netlist)
    for port in ["scan_en", "scan_in", "scan_out"] + list(CLOCK_OFFSETS_NS) + RESETS:
        if port not in top.directions:
            raise NetlistError("top module %s has no port %s" % (top.name, port))
    if top.width("scan_in") != CHAINS or top.width("scan_out") != CHAINS:
        raise NetlistError("scan_in and scan_out must be %d bits wide" % CHAINS)

    used = {cell for cell, _, _ in top.instances}
    write_models(sources, cells, used, os.path.join(arguments.work, "cells.v"))
    design = Design(top, cells)

    clock_cache = {}
    chains = [trace_chain(design, index, clock_cache) for index in range(CHAINS)]
    chained = {flop for chain in chains for flop in chain["flops"]}
    scan_flops = [name for name, (cell_name, _, _) in design.instances.items() if is_scan_flop(cell_name)]
    other_flops = [name for name, (cell_name, _, _) in design.instances.items()
                   if re.match(r"(DFF|DHL|DLL|SDF)", cell_name) and not is_scan_flop(cell_name)]
    off_chain = [name for name in scan_flops if name not in chained]
    shifts = write_testbench(os.path.join(arguments.work, "scan_shift_tb.v"), top, chains, arguments.extra, arguments.seed)

    with open(os.path.join(arguments.work, "chains.txt"), "w") as handle:
        handle.write("top %s\n" % top.name)
        handle.write("scan_flops %d\n" % len(scan_flops))
        handle.write("other_flops %d\n" % len(other_flops))
        handle.write("off_chain %d %s\n" % (len(off_chain), " ".join(off_chain[:5])))
        for clock, count in shifts.items():
            handle.write("shifts %s %d\n" % (clock, count))
        for chain in chains:
            handle.write("chain %d length %d parity %d gated %d clock %s error %s\n" % (
                chain["index"], len(chain["flops"]), chain["parity"], chain["gated"],
                chain["clock"] or "-", chain["error"] or "-"))
        for chain in chains:
            if chain["error"] is None:
                handle.write("order %d %s\n" % (chain["index"], " ".join(chain["flops"])))


def verdict(arguments):
    facts = {"chains": {}, "shifts": {}}
    with open(os.path.join(arguments.work, "chains.txt")) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "chain":
                facts["chains"][int(words[1])] = {
                    "length": int(words[3]), "parity": int(words[5]), "gated": int(words[7]),
                    "clock": words[9], "error": " ".join(words[11:])}
            elif words[0] == "shifts":
                facts["shifts"][words[1]] = int(words[2])
            elif words[0] in ("scan_flops", "other_flops"):
                facts[words[0]] = int(words[1])
            elif words[0] == "off_chain":
                facts["off_chain"] = (int(words[1]), words[2:])
    simulated = {}
    done = False
    with open(arguments.log, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if line.startswith("SHIFTED "):
                simulated[int(words[1])] = (int(words[3]), int(words[5]), int(words[7]))
            elif line.startswith("SHIFT DONE"):
                done = True

    problems = []
    flops = 0
    for index in range(CHAINS):
        chain = facts["chains"][index]
        compared, mismatches, first = simulated.get(index, (0, -1, -1))
        if chain["error"] != "-":
            state = "FAIL %s" % chain["error"]
            problems.append("chain %d not traced" % index)
        elif not done:
            state = "FAIL no simulation result"
        elif compared == 0 or mismatches != 0:
            state = "FAIL first mismatch at shift %d" % first if mismatches else "FAIL nothing compared"
            problems.append("chain %d %d mismatches" % (index, mismatches))
        else:
            state = "PASS"
        flops += chain["length"] if chain["error"] == "-" else 0
        print("chain %d  %-7s  length %5d  parity %d  gated flops %5d  compared %5d  mismatches %5s  %s" % (
            index, chain["clock"], chain["length"], chain["parity"], chain["gated"], compared,
            mismatches if index in simulated and chain["error"] == "-" else "-", state))
    count, examples = facts["off_chain"]
    print("scan flops %d, on chains %d, off chains %d%s, other flops %d" % (
        facts["scan_flops"], flops, count, (" (%s ...)" % " ".join(examples)) if count else "", facts["other_flops"]))
    print("shift cycles: " + ", ".join("%s %d" % item for item in facts["shifts"].items()))
    if count:
        problems.append("%d scan flops on no chain" % count)
    if not done:
        problems.append("simulation did not finish")
    if problems:
        print("RESULT scan_shift FAIL %s" % ", ".join(problems[:4] + (["..."] if len(problems) > 4 else [])))
        return 1
    print("RESULT scan_shift PASS %d chains, %d flops" % (CHAINS, flops))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("netlist")
    prepare_parser.add_argument("--work", required=True)
    prepare_parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    prepare_parser.add_argument("--extra", type=int, default=256)
    prepare_parser.add_argument("--seed", type=lambda text: int(text, 0), default=0x2545F491)
    verdict_parser = commands.add_parser("verdict")
    verdict_parser.add_argument("--work", required=True)
    verdict_parser.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        try:
            prepare(arguments)
        except (NetlistError, OSError, ValueError, KeyError) as error:
            print("RESULT scan_shift FAIL %s" % error)
            return 1
        return 0
    return verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
