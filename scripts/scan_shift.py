#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

PERIOD_NS = 40
CLOCK_PORTS = ("clk", "ctrl_clk")
RESET_PORTS = ("rst_n", "ctrl_rst_n")
SCAN_CONTROL_PORTS = ("scan_en", "scan_mode")
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "KAPWR"}

BUFFER_CELLS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd[123]|dlymetal6s[246]s|clkdlybuf4s(15|18|25|50))_\d+$")
INVERTER_CELLS = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")

CONSTANT_NETS = {"1'b0": 0, "1'b1": 1, "1'bx": 2}
CONSTANT_NAMES = {0: "constant 0", 1: "constant 1", 2: "an unknown constant"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class ScanError(Exception):
    pass


def tokenize(path):
    text = path.read_text()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ScanError(f"{path}:{line}: cannot read '{text[position:position + 20].split()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            body = value[1:]
            kind = "name"
            value = body if SIMPLE_NAME.match(body) else "\\" + body
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


def constant_bits(text):
    width, _, rest = text.replace(" ", "").partition("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == "d":
        if not digits.isdigit():
            raise ScanError(f"unknown digits in constant {text}")
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += "x" * size
            else:
                bits += format(int(digit, 16), f"0{size}b")
    fill = "x" if bits[:1] == "x" else "0"
    bits = bits.rjust(width, fill)[-width:]
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.ports = {}
        self.nets = {}
        self.instances = []
        self.assigns = []


class NetlistParser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise ScanError(f"{self.path}: unexpected end of file")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            self.fail(f"'{expected}' expected, found '{token[1]}'")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token[0] != "name":
            self.fail(f"name expected, found '{token[1]}'", token)
        return token[1]

    def number(self):
        token = self.take()
        if token[0] != "number":
            self.fail(f"number expected, found '{token[1]}'", token)
        return int(token[1])

    def fail(self, message, token=None):
        token = token or self.peek()
        raise ScanError(f"{self.path}:{token[2]}: {message}")

    def modules(self):
        modules = []
        while self.index < len(self.tokens):
            if self.peek()[1] != "module":
                self.fail(f"'module' expected, found '{self.peek()[1]}'")
            modules.append(self.module())
        return modules

    def module(self):
        self.take("module")
        module = Module(self.name(), self.path)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.peek()
                if token[1] in ("input", "output", "inout"):
                    self.fail("port declarations in the module header are not read")
                module.port_order.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            keyword = token[1]
            if keyword == "endmodule":
                self.take()
                break
            if keyword in ("input", "output", "inout"):
                self.declaration(module, keyword)
            elif keyword == "wire":
                self.declaration(module, None)
            elif keyword == "assign":
                self.assign(module)
            elif token[0] == "name" and keyword not in ("module", "reg", "always", "initial", "parameter",
                                                        "localparam", "generate", "function", "task", "supply0",
                                                        "supply1", "tri", "integer", "specify"):
                self.instance(module)
            else:
                self.fail(f"'{keyword}' is not read in a gate netlist")

        for port in module.port_order:
            if port not in module.ports:
                raise ScanError(f"{self.path}: module {module.name} has no declaration of port {port}")
        return module

    def bit_range(self):
        self.take("[")
        first = self.number()
        self.take(":")
        last = self.number()
        self.take("]")
        step = -1 if first >= last else 1
        return list(range(first, last + step, step))

    def declaration(self, module, direction):
        self.take()
        if self.peek()[1] == "wire":
            self.take()
        indices = self.bit_range() if self.peek()[1] == "[" else None
        while True:
            token = self.peek()
            name = self.name()
            bits = [f"{name}[{index}]" for index in indices] if indices is not None else [name]
            if name in module.nets and module.nets[name] != bits:
                self.fail(f"{name} is declared twice with different widths", token)
            module.nets[name] = bits
            if direction is not None:
                if name not in module.port_order:
                    self.fail(f"{name} is declared {direction} but is not in the port list", token)
                module.ports[name] = (direction, bits)
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = self.number()
                self.take("{")
                bits = self.expression(module)
                self.take("}")
                self.take("}")
                return bits * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "constant":
            self.take()
            return constant_bits(token[1])
        name = self.name()
        if self.peek()[1] != "[":
            if name not in module.nets:
                module.nets[name] = [name]
            return list(module.nets[name])
        if name not in module.nets or module.nets[name] == [name]:
            self.fail(f"{name} is indexed but is not a declared bus", token)
        self.take("[")
        first = self.number()
        last = first
        if self.peek()[1] == ":":
            self.take(":")
            last = self.number()
        self.take("]")
        step = -1 if first >= last else 1
        bits = [f"{name}[{index}]" for index in range(first, last + step, step)]
        for bit in bits:
            if bit not in module.nets[name]:
                self.fail(f"{bit} is outside the declared bus", token)
        return bits

    def assign(self, module):
        token = self.take("assign")
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            self.fail(f"assign of {len(source)} bits to {len(target)} bits", token)
        module.assigns.append((target, source, token[2]))

    def instance(self, module):
        cell = self.name()
        token = self.peek()
        name = self.name()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"instance {name} has positional connections, which are not read")
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if pin in connections:
                self.fail(f"pin {pin} of {name} is connected twice")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections, token[2]))


def read_models(paths):
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);")
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.DOTALL):
            pins = models.setdefault(match.group(1), {})
            for direction, first, last, names in declaration.findall(match.group(2)):
                for pin in (name.strip() for name in names.split(",")):
                    if not SIMPLE_NAME.match(pin):
                        raise ScanError(f"{path}: cannot read the ports of {match.group(1)}")
                    if first:
                        first_index, last_index = int(first), int(last)
                        step = -1 if first_index >= last_index else 1
                        bits = [f"{pin}[{index}]" for index in range(first_index, last_index + step, step)]
                    else:
                        bits = [pin]
                    pins[pin] = (direction, bits)
    return models


class Design:
    def __init__(self, modules, models, top):
        self.modules = modules
        self.models = models
        self.parent = [0, 1, 2]
        self.pins = []
        self.blocks = {}
        self.top_name = top
        self.index(self.elaborate(modules[top], "", [top]))

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        parent = self.parent
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            low, high = sorted((first, second))
            self.parent[high] = low

    def elaborate(self, module, prefix, stack):
        local = {}

        def net(key):
            if key in CONSTANT_NETS:
                return CONSTANT_NETS[key]
            if key not in local:
                local[key] = self.new_net()
            return local[key]

        for _, (_, bits) in module.ports.items():
            for bit in bits:
                net(bit)
        for target, source, _ in module.assigns:
            for target_bit, source_bit in zip(target, source):
                self.union(net(target_bit), net(source_bit))

        for cell, name, connections, line in module.instances:
            path = prefix + name.lstrip("\\")
            where = f"{module.path}:{line}"
            if cell in self.modules:
                if cell in stack:
                    raise ScanError(f"{where}: module {cell} instantiates itself")
                child = self.modules[cell]
                child_nets = self.elaborate(child, path + "/", stack + [cell])
                for pin, bits in connections.items():
                    if pin not in child.ports:
                        raise ScanError(f"{where}: module {cell} has no port {pin}")
                    port_bits = child.ports[pin][1]
                    if bits and len(bits) != len(port_bits):
                        raise ScanError(f"{where}: {len(bits)} bits on the {len(port_bits)}-bit port {pin} of {name}")
                    for bit, port_bit in zip(bits, port_bits):
                        self.union(net(bit), child_nets[port_bit])
            elif cell in self.models:
                pins = self.models[cell]
                self.blocks[path] = prefix.rstrip("/")
                for pin, bits in connections.items():
                    if pin not in pins:
                        raise ScanError(f"{where}: cell {cell} has no pin {pin}")
                    direction, pin_bits = pins[pin]
                    if bits and len(bits) != len(pin_bits):
                        raise ScanError(f"{where}: {len(bits)} bits on the {len(pin_bits)}-bit pin {pin} of {name}")
                    for bit, pin_bit in zip(bits, pin_bits):
                        self.pins.append((net(bit), path, cell, pin_bit, direction))
            else:
                raise ScanError(f"{where}: no netlist or model for {cell} ({name})")
        return local

    def index(self, top_nets):
        self.cells = {}
        self.instance_pins = {}
        self.drivers = {}
        for net, path, cell, pin, direction in self.pins:
            root = self.find(net)
            self.cells[path] = cell
            self.instance_pins.setdefault(path, {})[pin] = root
            if direction != "input":
                self.drivers.setdefault(root, []).append((path, pin))
        self.pins = None

        self.port_nets = {}
        for bit, net in top_nets.items():
            self.port_nets[bit] = self.find(net)
        self.input_ports = {}
        top = self.modules[self.top_name]
        for name, (direction, bits) in top.ports.items():
            if direction != "output":
                for bit in bits:
                    self.input_ports.setdefault(self.port_nets[bit], []).append(bit)

    def is_scan_flop(self, cell):
        pins = self.models.get(cell, {})
        return "SCD" in pins and "SCE" in pins and ("Q" in pins or "Q_N" in pins)

    def single_input(self, cell):
        inputs = [pin for pin, (direction, _) in self.models[cell].items()
                  if direction == "input" and pin not in SUPPLY_PINS]
        return inputs[0] if len(inputs) == 1 else None

    def trace(self, chain, chains):
        """Flip-flops from scan_in to scan_out of one chain, the inverters on its links and any fault."""
        net = self.port_nets[chains[1][chain]]
        members = []
        seen = set()
        inversions = 0
        problem = None
        while problem is None:
            if net in CONSTANT_NAMES:
                problem = f"the chain is tied to {CONSTANT_NAMES[net]}"
                break
            drivers = self.drivers.get(net, [])
            ports = self.input_ports.get(net, [])
            if len(drivers) + len(ports) == 0:
                problem = f"undriven net after {len(members)} flip-flops from scan_out"
                break
            if len(drivers) + len(ports) > 1:
                names = ports + [f"{path}/{pin}" for path, pin in drivers]
                problem = f"net with {len(names)} drivers ({', '.join(names[:3])})"
                break
            if ports:
                if ports[0] != chains[0][chain]:
                    problem = f"the chain starts at port {ports[0]}, not {chains[0][chain]}"
                break

            path, pin = drivers[0]
            cell = self.cells[path]
            pins = self.instance_pins[path]
            if self.is_scan_flop(cell) and pin in ("Q", "Q_N"):
                if path in seen:
                    problem = f"the chain loops at {path}"
                    break
                seen.add(path)
                members.append(path)
                inversions += pin == "Q_N"
                net = pins.get("SCD")
                if net is None:
                    problem = f"SCD of {path} is open"
            elif BUFFER_CELLS.match(cell) or INVERTER_CELLS.match(cell):
                source = self.single_input(cell)
                net = pins.get(source)
                if net is None:
                    problem = f"input of {path} ({cell}) is open"
                inversions += bool(INVERTER_CELLS.match(cell))
            else:
                problem = f"the chain passes through {path}/{pin} ({cell})"
        members.reverse()
        return members, inversions, problem


def scan_ports(module):
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise ScanError(f"module {module.name} has no scan_in or scan_out port")
    scan_in = module.ports["scan_in"][1]
    scan_out = module.ports["scan_out"][1]
    if len(scan_in) != len(scan_out):
        raise ScanError(f"module {module.name} has {len(scan_in)} scan inputs and {len(scan_out)} scan outputs")
    return sorted(scan_in, key=bit_index), sorted(scan_out, key=bit_index)


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def testbench(module, chains, cycles):
    ports = module.ports
    for required in ("clk", "rst_n", "scan_en"):
        if required not in ports or ports[required][0] != "input" or len(ports[required][1]) != 1:
            raise ScanError(f"module {module.name} has no one-bit input {required}")
    width = len(chains[0])
    half = PERIOD_NS // 2

    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for name in module.port_order:
        direction, bits = ports[name]
        if name in CLOCK_PORTS + RESET_PORTS and direction == "input":
            lines.append(f"  reg {name} = 1'b0;")
            connections.append((name, name))
        elif name in SCAN_CONTROL_PORTS and direction == "input":
            connections.append((name, "1'b1"))
        elif name == "scan_in":
            connections.append((name, "scan_in"))
        elif name == "scan_out":
            connections.append((name, "scan_out"))
        elif direction == "input":
            connections.append((name, f"{{{len(bits)}{{1'b0}}}}"))
    lines += [
        f"  reg [{width - 1}:0] scan_in = {width}'b0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer samples;",
        "",
        f"  {module.name} dut (",
    ]
    lines += [f"    .{name} ({value})," for name, value in connections[:-1]]
    lines += [f"    .{connections[-1][0]} ({connections[-1][1]})", "  );", ""]
    for name in CLOCK_PORTS:
        if name in ports:
            lines.append(f"  always #{half} {name} = ~{name};")
    lines += [
        "",
        "  initial begin",
        "    $readmemb(\"pattern.mem\", pattern);",
        "    samples = $fopen(\"scan_out.txt\", \"w\");",
        "",
        "    // resets are released on a falling edge, two cycles in",
        f"    #{2 * PERIOD_NS};",
    ]
    lines += [f"    {name} = 1'b1;" for name in RESET_PORTS if name in ports]
    lines += [
        "",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      $fdisplay(samples, \"%b\", scan_out);",
        "      scan_in = pattern[cycle];",
        f"      #{PERIOD_NS};",
        "    end",
        "    $fdisplay(samples, \"%b\", scan_out);",
        "    $fclose(samples);",
        f"    $display(\"scan_shift_tb: {cycles} cycles done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def run(command, work, timeout, deadline):
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        raise ScanError(f"time-out of {timeout:g} s reached before {Path(command[0]).name}")
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=remaining)
    except subprocess.TimeoutExpired:
        raise ScanError(f"{Path(command[0]).name} timed out after {timeout:g} s")
    except OSError as error:
        raise ScanError(f"cannot run {command[0]}: {error}")
    output = result.stdout + result.stderr
    (work / f"{Path(command[0]).name}.log").write_text(output)
    problems = [line for line in output.splitlines() if re.search(r"error|warning|unknown module|not found", line, re.I)]
    if result.returncode != 0 or problems:
        lines = problems or output.strip().splitlines() or [f"exit status {result.returncode}"]
        raise ScanError(f"{Path(command[0]).name} failed: " + "; ".join(lines[:5]))
    return result.stdout


def find_delay(samples, patterns, overlap):
    flipped = {"0": "1", "1": "0"}
    for delay in range(len(samples) - overlap + 1):
        shown = samples[delay:]
        for source, pattern in patterns:
            sent = pattern[:len(shown)]
            if shown == sent:
                return source, delay, False
            if shown == [flipped[bit] for bit in sent]:
                return source, delay, True
    return None, None, False


def check_chain(samples, chain, patterns, length, overlap):
    if length is not None:
        shown = samples[length:]
        if shown == patterns[chain][:len(shown)]:
            return None
        if any(bit not in "01" for bit in shown):
            unknown = next(index for index, bit in enumerate(shown) if bit not in "01")
            return f"scan_out is unknown {length + unknown} cycles in"
    if any(bit not in "01" for bit in samples[-overlap:]):
        return "scan_out stays unknown"
    order = [chain] + [other for other in range(len(patterns)) if other != chain]
    source, delay, inverted = find_delay(samples, [(other, patterns[other]) for other in order], overlap)
    if source is None:
        return "scan_out shows no delayed copy of any scan_in pattern"
    return (f"scan_out is the pattern of scan_in[{source}]{' inverted' if inverted else ''}, "
            f"delayed by {delay} cycles")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a gate netlist")
    parser.add_argument("netlists", nargs="+", type=Path, help="gate netlists, the top first")
    parser.add_argument("--top", help="top module, by default the one no other netlist module instantiates")
    parser.add_argument("--model", action="append", type=Path, default=[], help="behavioural model of a macro")
    parser.add_argument("--cells", type=Path, help="sky130_fd_sc_hd Verilog models, by default from PDK_ROOT")
    parser.add_argument("--work", type=Path, help="folder for the testbench and the simulation files")
    parser.add_argument("--extra", type=int, default=64, help="bits shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=3600, help="seconds for compile and simulation")
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    arguments = parser.parse_args()

    work = None
    try:
        started = time.monotonic()
        deadline = started + arguments.timeout
        if arguments.extra < 16:
            raise ScanError("--extra must be at least 16")

        # inputs
        cells = arguments.cells
        if cells is None:
            if not os.environ.get("PDK_ROOT"):
                raise ScanError("PDK_ROOT is not set and --cells is not given")
            cells = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
        cell_files = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
        for path in cell_files + arguments.model + arguments.netlists:
            if not path.is_file():
                raise ScanError(f"{path} not found")
        for tool in (arguments.iverilog, arguments.vvp):
            if shutil.which(tool) is None:
                raise ScanError(f"{tool} not found")

        # netlists and models
        modules = {}
        for path in arguments.netlists:
            for module in NetlistParser(path).modules():
                if module.name in modules:
                    raise ScanError(f"module {module.name} is defined in {modules[module.name].path} and {path}")
                modules[module.name] = module
        if not modules:
            raise ScanError("the netlists hold no module")
        models = read_models(cell_files + arguments.model)
        for name in modules:
            models.pop(name, None)

        if arguments.top:
            top = arguments.top
            if top not in modules:
                raise ScanError(f"no module {top} in the netlists")
        else:
            used = {cell for module in modules.values() for cell, *_ in module.instances}
            roots = [name for name in modules if name not in used]
            if len(roots) != 1:
                raise ScanError(f"top module is ambiguous ({', '.join(roots) or 'none'}), give --top")
            top = roots[0]

        # chains in the netlist
        design = Design(modules, models, top)
        chains = scan_ports(modules[top])
        width = len(chains[0])
        traces = [design.trace(chain, chains) for chain in range(width)]
        lengths = [len(members) if problem is None else None for members, _, problem in traces]

        flops = [path for path, cell in design.cells.items() if design.is_scan_flop(cell)]
        chained = {path for members, _, _ in traces for path in members}
        unchained = sorted(set(flops) - chained)

        # simulation
        if arguments.work:
            work = arguments.work.resolve()
            work.mkdir(parents=True, exist_ok=True)
        else:
            work = Path(tempfile.mkdtemp(prefix="scan_shift_"))
        # a broken chain is shifted for as many cycles as its trace reached, for the diagnosis
        cycles = max(len(members) for members, _, _ in traces) + arguments.extra
        generator = random.Random(arguments.seed)
        pattern = [[str(generator.randrange(2)) for _ in range(cycles)] for _ in range(width)]
        with open(work / "pattern.mem", "w") as memory:
            for cycle in range(cycles):
                memory.write("".join(pattern[chain][cycle] for chain in reversed(range(width))) + "\n")
        (work / "scan_shift_tb.v").write_text(testbench(modules[top], chains, cycles))

        # Cell outputs get the models' unit delay, so a flip-flop never sees its neighbour's
        # new value through a clock tree that has no delay of its own.
        sources = [work / "scan_shift_tb.v"] + cell_files + arguments.model + arguments.netlists
        run([arguments.iverilog, "-g2005", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
             "-o", str(work / "scan_shift.vvp")] + [str(path.resolve()) for path in sources],
            work, arguments.timeout, deadline)
        output = run([arguments.vvp, "-n", str(work / "scan_shift.vvp")], work, arguments.timeout, deadline)
        if f"scan_shift_tb: {cycles} cycles done" not in output:
            raise ScanError("the simulation did not finish")
        rows = (work / "scan_out.txt").read_text().split()
        if len(rows) != cycles + 1 or any(len(row) != width for row in rows):
            raise ScanError(f"scan_out.txt holds {len(rows)} samples, {cycles + 1} expected")
        elapsed = time.monotonic() - started

        # results by chain
        failures = 0
        for chain in range(width):
            members, inversions, problem = traces[chain]
            samples = [row[width - 1 - chain] for row in rows]
            mismatch = check_chain(samples, chain, pattern, lengths[chain], arguments.extra // 2)
            if problem is None:
                label = f"{lengths[chain]} flip-flops"
                blocks = {design.blocks[member] for member in members}
                if len(blocks) == 1 and "" not in blocks:
                    label += f" in {blocks.pop()}"
                if inversions % 2:
                    problem = f"{inversions} inversion{'s' if inversions > 1 else ''} on the links"
            else:
                label = "length unknown"
            problems = [text for text in (problem, mismatch) if text]
            if problems:
                failures += 1
                print(f"scan_shift: chain {chain}, {label}, FAIL, {', '.join(problems)}")
            else:
                print(f"scan_shift: chain {chain}, {label}, pass")
        if unchained:
            failures += 1
            print(f"scan_shift: {len(unchained)} scan flip-flop{'s' if len(unchained) > 1 else ''} on no chain, "
                  f"FAIL, first {unchained[0]}")

        verdict = "FAIL" if failures else "PASS"
        print(f"scan_shift: {verdict}, {top}, {width} chains, {len(chained)} of {len(flops)} scan flip-flops, "
              f"{cycles} cycles at {PERIOD_NS} ns, {elapsed:.0f} s")
        if not arguments.work:
            shutil.rmtree(work, ignore_errors=True)
        return 1 if failures else 0

    except ScanError as error:
        print(f"scan_shift: FAIL, {error}")
        if work is not None and not arguments.work:
            shutil.rmtree(work, ignore_errors=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
