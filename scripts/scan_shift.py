#!/usr/bin/env python3
"""Scan shift simulation of thurso_rbu through every chain, on a gate-level netlist."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TOP = "thurso_rbu"
CHAINS = 16
HCLK_CHAIN = 15

STDCELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = {
    "fakeram_256x128": os.path.join(FLOW_HOME, "platforms/asap7/verilog/fakeram_256x128.v"),
    "fakeram7_64x256": os.path.join(ROOT, "tb/models/fakeram7_64x256.sv"),
}

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


class CheckError(Exception):
    pass


def cell_type(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", master)


def model_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL|SRAM)$", "_ASAP7_75t_R", master)


# Netlist reader
# Only the flat structural Verilog that OpenROAD writes is accepted. Anything
# else stops the check with the line it could not read.

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=])
  | (?P<other>.)
""", re.S | re.X)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.buses = {}
        self.ranges = {}
        self.nets = set()
        self.escaped = set()
        self.instances = []
        self.assigns = []


class Reader:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            self.tokens.append((kind, match.group(), match.start()))
        self.index = 0

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        source = self.text.splitlines()[line - 1].strip() if self.text else ""
        raise CheckError(f"netlist {self.path} line {line}: {message}: {source[:120]}")

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.index]

    def take(self, text=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            self.fail(len(self.text) - 1, "netlist ends early")
        if (text is not None and token[1] != text) or (kind is not None and token[0] not in kind):
            wanted = text if text is not None else " or ".join(kind)
            self.fail(token[2], f"expected {wanted}, found {token[1]!r}")
        self.index += 1
        return token

    def name(self):
        kind, text, _ = self.take(kind=("ident", "escaped"))
        return text[1:] if kind == "escaped" else text

    def integer(self):
        return int(self.take(kind=("number",))[1])

    def read(self):
        netlist = Netlist()
        self.take("module")
        netlist.module = self.name()
        self.take("(")
        while self.peek()[1] != ")":
            netlist.ports.append(self.name())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, text, position = self.peek()
            if text == "endmodule":
                self.take()
                break
            if text in ("input", "output", "inout", "wire"):
                self.declaration(netlist)
            elif text == "assign":
                self.assign(netlist)
            elif kind in ("ident", "escaped"):
                self.instance(netlist)
            else:
                self.fail(position, "unknown statement")
        if self.peek()[0] != "end":
            self.fail(self.peek()[2], "only one flat module is read")
        for port in netlist.ports:
            if port not in netlist.directions:
                raise CheckError(f"netlist {self.path}: port {port} has no direction")
        return netlist

    def declaration(self, netlist):
        keyword = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            bits = (msb, lsb)
        while True:
            token = self.peek()
            name = self.name()
            if token[0] == "escaped":
                netlist.escaped.add(name)
            if bits is None:
                members = [name]
            else:
                step = -1 if bits[0] >= bits[1] else 1
                members = [f"{name}[{i}]" for i in range(bits[0], bits[1] + step, step)]
                netlist.buses[name] = members
                netlist.ranges[name] = bits
            if keyword != "wire":
                netlist.directions[name] = keyword
                netlist.widths[name] = len(members)
            for member in members:
                if keyword == "wire" and member in netlist.nets and member not in netlist.directions:
                    self.fail(token[2], f"net {member} is declared twice")
                netlist.nets.add(member)
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, netlist):
        kind, text, position = self.peek()
        if text == "{":
            self.take("{")
            bits = self.expression(netlist)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(netlist)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            match = re.fullmatch(r"(\d+)'[sS]?([bB])([01xXzZ_]+)", text)
            if not match:
                self.fail(position, f"constant {text} is not a binary constant")
            digits = match.group(3).replace("_", "").lower()
            width = int(match.group(1))
            digits = digits.rjust(width, "0")[-width:]
            return [f"'{digit}" for digit in digits]
        name = self.name()
        if kind == "ident" and self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.integer()
            else:
                lsb = msb
            self.take("]")
            step = -1 if msb >= lsb else 1
            members = [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        elif name in netlist.buses and kind == "ident":
            members = list(netlist.buses[name])
        else:
            members = [name]
        for member in members:
            if member not in netlist.nets:
                self.fail(position, f"net {member} is not declared")
        return members

    def assign(self, netlist):
        self.take("assign")
        target = self.expression(netlist)
        self.take("=")
        source = self.expression(netlist)
        self.take(";")
        if len(target) != len(source):
            self.fail(self.tokens[self.index - 1][2], "assignment widths differ")
        netlist.assigns.extend(zip(target, source))

    def instance(self, netlist):
        master = self.take(kind=("ident",))[1]
        if self.peek()[0] == "escaped":
            netlist.escaped.add(self.peek()[1][1:])
        name = self.name()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind=("ident",))[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(netlist)
            self.take(")")
            if pin in connections:
                self.fail(self.tokens[self.index - 1][2], f"pin {pin} of {name} is connected twice")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.instances.append((master, name, connections))


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    return Reader(text, path).read()


# Cell models: port names and directions of every module in a model file

def read_models(paths):
    models = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"cell model {path} is missing")
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            ports = {}
            direction = None
            words = re.findall(r"\w+|\[[^\]]*\]|\S", match.group(2))
            for word in words:
                if word in ("input", "output", "inout"):
                    direction = word
                elif direction is None or word in ("wire", "reg", "logic", "signed", ",") or word.startswith("["):
                    continue
                elif word in (";", ")"):
                    direction = None
                elif re.fullmatch(r"[A-Za-z_]\w*", word):
                    ports[word] = direction
            models[match.group(1)] = (path, ports)
    return models


# Connectivity

class Design:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.driver = {}
        self.problems = []
        self.cells = []
        for index, (master, name, connections) in enumerate(netlist.instances):
            model = model_name(master)
            if model not in models:
                raise CheckError(f"no simulation model for cell {master} ({name})")
            ports = models[model][1]
            for pin, bits in connections.items():
                if pin not in ports:
                    raise CheckError(f"cell {master} has no pin {pin} ({name})")
                if ports[pin] == "output":
                    for bit in bits:
                        self.drive(bit, ("pin", index, pin))
            self.cells.append((master, name, connections, cell_type(master)))
        for port, direction in netlist.directions.items():
            if direction == "input":
                for bit in netlist.buses.get(port, [port]):
                    self.drive(bit, ("port", bit))
        for target, source in netlist.assigns:
            self.drive(target, ("assign", source))

    def drive(self, net, source):
        if net.startswith("'"):
            return
        if net in self.driver:
            self.problems.append(f"net {net} has two drivers")
        self.driver[net] = source

    def trace(self, net, through_gates=False):
        """Follow a net back through buffers and inverters to its source."""
        inversions = 0
        steps = 0
        while True:
            steps += 1
            if steps > 10000:
                return ("loop", net, inversions)
            if net.startswith("'"):
                return ("constant", net[1:], inversions)
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net, inversions)
            if source[0] == "port":
                return ("port", source[1], inversions)
            if source[0] == "assign":
                net = source[1]
                continue
            index, pin = source[1], source[2]
            master, name, connections, kind = self.cells[index]
            if BUFFER.match(kind) and pin == "Y":
                net = connections["A"][0] if connections.get("A") else "'z"
            elif INVERTER.match(kind) and pin == "Y":
                inversions += 1
                net = connections["A"][0] if connections.get("A") else "'z"
            elif through_gates and CLOCK_GATE.match(kind) and pin == "GCLK":
                net = connections["CLK"][0] if connections.get("CLK") else "'z"
            else:
                return ("cell", index, inversions, pin)


def describe(design, source):
    if source[0] == "cell":
        master, name, _, _ = design.cells[source[1]]
        return f"pin {source[3]} of {name} ({master})"
    if source[0] == "port":
        return f"port {source[1]}"
    if source[0] == "constant":
        return f"constant {source[1]}"
    if source[0] == "undriven":
        return f"undriven net {source[1]}"
    return f"a loop at net {source[1]}"


def trace_chains(design):
    problems = list(design.problems)
    netlist = design.netlist
    for port in ("scan_in", "scan_out", "scan_en", "test_mode", "clk", "hclk", "rst_n", "hresetn"):
        if port not in netlist.directions:
            raise CheckError(f"the netlist has no port {port}")
    if netlist.widths["scan_in"] != CHAINS or netlist.widths["scan_out"] != CHAINS:
        raise CheckError(f"scan_in and scan_out must have {CHAINS} bits")

    # Registers and their clocks
    flops = []
    for index, (master, name, connections, kind) in enumerate(design.cells):
        if not REGISTER.match(kind):
            continue
        if "SI" not in connections or "SE" not in connections:
            problems.append(f"register {name} ({master}) is not a scan flop")
            continue
        flops.append(index)
    clock_of = {}
    for index in flops:
        master, name, connections, kind = design.cells[index]
        clock_pin = connections.get("CLK") or ["'z"]
        source = design.trace(clock_pin[0], through_gates=True)
        if source[0] != "port":
            clock_of[index] = f"no clock ({describe(design, source)})"
        else:
            falling = (source[2] % 2 == 1) != kind.startswith(("SDFL", "DFFL"))
            clock_of[index] = source[1] + (" falling" if falling else "")

    # Where each scan input comes from
    previous = {}
    users = {}
    for index in flops:
        _, _, connections, _ = design.cells[index]
        si = connections.get("SI") or ["'z"]
        source = design.trace(si[0])
        previous[index] = source
        key = source[1] if source[0] in ("cell", "port") else None
        if key is not None:
            users.setdefault(key, []).append(design.cells[index][1])
    outputs = {}
    for chain in range(CHAINS):
        source = design.trace(f"scan_out[{chain}]")
        outputs[chain] = source
        key = source[1] if source[0] in ("cell", "port") else None
        if key is not None:
            users.setdefault(key, []).append(f"scan_out[{chain}]")
    for key, loads in users.items():
        if len(loads) > 1:
            label = key if isinstance(key, str) else design.cells[key][1]
            problems.append(f"{label} feeds {len(loads)} scan inputs: {', '.join(loads[:4])}")

    # Walk every chain back from its scan output
    flop_set = set(flops)
    chain_of = {}
    chains = []
    for chain in range(CHAINS):
        members = []
        inversions = 0
        source = outputs[chain]
        broken = None
        while True:
            inversions += source[2]
            if source[0] == "port":
                if source[1] != f"scan_in[{chain}]":
                    broken = f"starts at {source[1]}, not at scan_in[{chain}]"
                break
            if source[0] != "cell" or source[1] not in flop_set or source[3] not in ("QN", "Q"):
                where = f"the scan input of {design.cells[members[-1]][1]}" if members else f"scan_out[{chain}]"
                broken = f"is broken at {where}: it comes from {describe(design, source)}"
                break
            index = source[1]
            if index in chain_of:
                broken = f"runs into {design.cells[index][1]}, which is already on chain {chain_of[index]}"
                break
            chain_of[index] = chain
            members.append(index)
            if source[3] == "QN":
                inversions += 1
            source = previous[index]
        members.reverse()
        clocks = sorted({clock_of[index] for index in members})
        wanted = "hclk" if chain == HCLK_CHAIN else "clk"
        if broken:
            problems.append(f"chain {chain} {broken}")
        for index in members:
            if clock_of[index] != wanted:
                problems.append(f"chain {chain}: {design.cells[index][1]} is clocked by {clock_of[index]}, "
                                f"the chain must hold only {wanted} flops")
                break
        chains.append({"chain": chain, "flops": members, "length": len(members),
                       "inversions": inversions, "clocks": clocks, "broken": broken})
    orphans = [index for index in flops if index not in chain_of]
    if orphans:
        names = ", ".join(design.cells[index][1] for index in orphans[:5])
        problems.append(f"{len(orphans)} scan flops are on no chain, among them {names}")
    return flops, chains, problems


# Simulation

def verilog_name(net, escaped=()):
    if net.startswith("'"):
        return f"1'b{net[1:]}"
    if net not in escaped and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net):
        return net
    return f"\\{net} "


def bits_text(bits, escaped):
    if len(bits) == 1:
        return verilog_name(bits[0], escaped)
    return "{" + ", ".join(verilog_name(bit, escaped) for bit in bits) + "}"


def write_simulation_netlist(design, path):
    netlist = design.netlist
    escaped = netlist.escaped
    lines = [f"module {netlist.module} ("]
    lines.append(",\n".join(f"  {verilog_name(port, escaped)}" for port in netlist.ports) + ");")
    declared = set()
    for port in netlist.ports:
        bus = "[{}:{}] ".format(*netlist.ranges[port]) if port in netlist.ranges else ""
        lines.append(f"  {netlist.directions[port]} {bus}{verilog_name(port, escaped)};")
        declared.update(netlist.buses.get(port, [port]))
    for name, bits in netlist.ranges.items():
        if name not in netlist.directions:
            lines.append(f"  wire [{bits[0]}:{bits[1]}] {verilog_name(name, escaped)};")
            declared.update(netlist.buses[name])
    for net in sorted(netlist.nets - declared):
        lines.append(f"  wire {verilog_name(net, escaped)};")
    for target, source in netlist.assigns:
        lines.append(f"  assign {verilog_name(target, escaped)} = {verilog_name(source, escaped)};")

    # Every scan input sees its data 1 ns after the clock edge. Without this a
    # zero-delay clock tree can let a flop take its neighbour's new value.
    delayed = 0
    for master, name, connections, kind in design.cells:
        ports = design.models[model_name(master)][1]
        if not ports:
            continue
        pins = []
        for pin, bits in connections.items():
            if pin == "SI" and REGISTER.match(kind) and bits:
                wire = f"scan_si_delayed_{delayed}"
                delayed += 1
                lines.append(f"  wire {wire};")
                lines.append(f"  assign #1 {wire} = {bits_text(bits, escaped)};")
                pins.append(f".SI({wire})")
            else:
                pins.append(f".{pin}({bits_text(bits, escaped) if bits else ''})")
        lines.append(f"  {model_name(master)} {verilog_name(name, escaped)} ({', '.join(pins)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_macro_stubs(design, path):
    # The SRAM macros hold no scan flop, so they are left as empty boxes.
    widths = {}
    for master, name, connections, kind in design.cells:
        if master not in MACRO_MODELS:
            continue
        for pin, bits in connections.items():
            widths.setdefault(master, {})[pin] = max(len(bits), widths.get(master, {}).get(pin, 1))
    lines = []
    for master, pins in sorted(widths.items()):
        ports = design.models[master][1]
        lines.append(f"module {master} ({', '.join(sorted(pins))});")
        for pin, width in sorted(pins.items()):
            range_text = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"  {ports[pin]} {range_text}{pin};")
        lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_testbench(design, path, cycles):
    netlist = design.netlist
    held = {"rst_n": "resets[0]", "hresetn": "resets[1]", "test_mode": "1'b1", "scan_en": "1'b1",
            "clk": "clk", "hclk": "hclk", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for port in netlist.ports:
        if port in held:
            connections.append(f"    .{port}({held[port]})")
        elif netlist.directions[port] == "input":
            connections.append(f"    .{port}('0)")
    text = f"""`timescale 1ns/10ps
module scan_shift_tb;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [{CHAINS - 1}:0] scan_in;
  wire [{CHAINS - 1}:0] scan_out;
  logic [{CHAINS - 1}:0] stimulus [0:{cycles - 1}];
  logic [1:0] resets;
  logic [1:0] reset_stimulus [0:{cycles - 1}];
  integer response;
  integer cycle;

  {netlist.module} dut (
{(","+chr(10)).join(connections)}
  );

  // Each 10 ns cycle: scan_in changes, scan_out is read, clk rises at 4 ns
  // and hclk at 7 ns, so the two domains never share an edge. rst_n and
  // hresetn change at random with scan_in: in mode shift every register
  // loads its scan input, so the resets, which reach only the registers'
  // data inputs, must not change what the chains shift.
  initial begin
    $readmemh("stimulus.hex", stimulus);
    $readmemh("resets.hex", reset_stimulus);
    response = $fopen("response.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      resets = reset_stimulus[cycle];
      hclk = 1'b0;
      #3 $fdisplay(response, "%b", scan_out);
      #1 clk = 1'b1;
      #3 hclk = 1'b1;
      #2 clk = 1'b0;
      #1;
    end
    $fclose(response);
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def run_tool(command, log, timeout, folder):
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-5:]
        raise CheckError(f"{os.path.basename(command[0])} failed with code {result.returncode} "
                         f"(log {log}): {' | '.join(tail)}")
    return time.time() - started


def simulate(design, chains, folder, seed, timeout):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    cycles = max(chain["length"] for chain in chains) + 32

    # One pseudo-random stream per chain, so that crossed chains differ.
    generator = random.Random(seed)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(CHAINS))
            handle.write(f"{word:04x}\n")
    with open(os.path.join(folder, "resets.hex"), "w") as handle:
        for cycle in range(cycles):
            handle.write(f"{generator.getrandbits(2):01x}\n")

    write_simulation_netlist(design, os.path.join(folder, "netlist_sim.v"))
    write_macro_stubs(design, os.path.join(folder, "macros.v"))
    write_testbench(design, os.path.join(folder, "scan_shift_tb.sv"), cycles)
    models = [os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell", name) for name in STDCELL_MODELS]
    compile_time = run_tool(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb",
                             "scan_shift_tb.sv", "netlist_sim.v", "macros.v", *models],
                            os.path.join(folder, "compile.log"), timeout, folder)
    run_time = run_tool(["vvp", "-n", "scan_shift.vvp"], os.path.join(folder, "simulation.log"),
                        timeout, folder)

    try:
        with open(os.path.join(folder, "response.txt")) as handle:
            samples = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise CheckError(f"the simulation left no response: {error}")
    if len(samples) != cycles or any(not re.fullmatch(r"[01xz]{%d}" % CHAINS, sample) for sample in samples):
        raise CheckError(f"response.txt holds {len(samples)} readable samples, {cycles} were expected")

    results = []
    for chain in chains:
        number = chain["chain"]
        length = chain["length"]
        flip = chain["inversions"] % 2
        mismatches = []
        for cycle in range(length, cycles):
            seen = samples[cycle][CHAINS - 1 - number]
            expected = str(streams[number][cycle - length] ^ flip)
            if seen != expected:
                mismatches.append((cycle, seen, expected))
        results.append({"chain": number, "compared": cycles - length, "mismatches": mismatches})
    return {"cycles": cycles, "results": results,
            "compile_time": compile_time, "run_time": run_time}


def write_netlist_from_odb(odb, folder, timeout):
    if shutil.which("openroad") is None:
        raise CheckError("openroad is not installed")
    if not os.path.isfile(odb):
        raise CheckError(f"database {odb} is missing")
    netlist = os.path.join(folder, "netlist.v")
    script = os.path.join(folder, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(odb)}}}\nwrite_verilog {{{netlist}}}\n")
    run_tool(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
             os.path.join(folder, "write_netlist.log"), timeout, folder)
    if not os.path.isfile(netlist):
        raise CheckError("openroad wrote no netlist")
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database to write the netlist from")
    source.add_argument("--netlist", help="flat gate-level netlist")
    parser.add_argument("--work", help="output folder (default build/scan_sim/<input name>)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=900, help="seconds for each tool run")
    arguments = parser.parse_args()

    design_file = arguments.odb or arguments.netlist
    stem = os.path.splitext(os.path.basename(design_file))[0]
    folder = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "scan_sim", stem))
    os.makedirs(folder, exist_ok=True)
    print(f"scan shift: {os.path.abspath(design_file)}")
    print(f"output: {folder}")

    try:
        if arguments.odb:
            netlist_path = write_netlist_from_odb(arguments.odb, folder, arguments.timeout)
        else:
            netlist_path = os.path.abspath(arguments.netlist)
        netlist = read_netlist(netlist_path)
        if netlist.module != TOP:
            raise CheckError(f"the netlist's module is {netlist.module}, not {TOP}")
        model_files = [os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell", name) for name in STDCELL_MODELS]
        models = read_models(model_files + list(MACRO_MODELS.values()))
        design = Design(netlist, models)
        flops, chains, problems = trace_chains(design)
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    print(f"cells {len(netlist.instances)}, scan flops {len(flops)}")
    print("chain  clock  flops  inversions  output")
    for chain in chains:
        clocks = ",".join(chain["clocks"]) or "-"
        print(f"{chain['chain']:5d}  {clocks:5s}  {chain['length']:5d}  {chain['inversions']:10d}  "
              f"{'inverted' if chain['inversions'] % 2 else 'true'}")
    if problems:
        for problem in problems[:40]:
            print(f"error: {problem}")
        if len(problems) > 40:
            print(f"error: {len(problems) - 40} more")
        print(f"SCAN SHIFT FAIL: {len(problems)} structural errors")
        return 1

    try:
        outcome = simulate(design, chains, folder, arguments.seed, arguments.timeout)
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1
    print(f"shifted {outcome['cycles']} bits into every chain (seed {arguments.seed}), "
          f"compile {outcome['compile_time']:.0f} s, simulation {outcome['run_time']:.0f} s")
    failed = 0
    for result in outcome["results"]:
        mismatches = result["mismatches"]
        if mismatches:
            failed += 1
            cycle, seen, expected = mismatches[0]
            print(f"error: chain {result['chain']}: {len(mismatches)} of {result['compared']} bits differ, "
                  f"first at cycle {cycle} (read {seen}, expected {expected})")
        else:
            print(f"chain {result['chain']}: {result['compared']} bits match")
    if failed:
        print(f"SCAN SHIFT FAIL: {failed} chains shift wrongly")
        return 1
    print(f"SCAN SHIFT PASS: {CHAINS} chains, {len(flops)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
