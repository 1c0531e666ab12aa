#!/usr/bin/env python3
"""Scan chains of a level's netlist, for the scan shift testbench"""

import argparse
import re
import sys

CHAINS = 16

# Inputs of the level during shift. pclk runs with clk, because the last
# chain of the top passes the APB flops between lockup latches. The resets are
# held inactive and every other input is tied to zero.
HELD_INPUTS = {
    "clk": "clk",
    "pclk": "clk",
    "scan_en": "scan_en",
    "scan_in": "scan_in",
    "rst_n": "1'b1",
    "presetn": "1'b1",
}

FLOP = re.compile(r"^SDFH")
OTHER_FLOP = re.compile(r"^(DFF|SDFL|DHL)")
LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SRAM = "fakeregfile_64x64"


class NetlistError(Exception):
    pass


# Cell models: pin directions and widths

def model_ports(paths):
    """Ports of every module in the model files, {module: {pin: (dir, msb, lsb)}}."""
    ports = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            body = match.group(2)
            # Ports are declared ahead of the first specify block or process.
            body = re.split(r"\b(specify|always|always_ff|always_latch|assign)\b", body)[0]
            tokens = re.findall(r"\[\s*\d+\s*:\s*\d+\s*\]|\w+|[;,()]", body)
            pins = {}
            direction = None
            width = (0, 0)
            for token in tokens:
                if token in ("input", "output", "inout"):
                    direction = token
                    width = (0, 0)
                elif token in (";", ")", "("):
                    direction = None
                elif token.startswith("["):
                    msb, lsb = re.findall(r"\d+", token)
                    width = (int(msb), int(lsb))
                elif token in ("logic", "wire", "reg", "signed"):
                    continue
                elif token == ",":
                    continue
                elif direction:
                    pins[token] = (direction, *width)
            ports[match.group(1)] = pins
    return ports


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


# Structural netlist

TOKEN = re.compile(
    r"\\\S+"                          # escaped identifier
    r"|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+"  # sized constant
    r"|[A-Za-z_][\w$]*"               # identifier
    r"|\d+"
    r"|[()\[\]{},;:.=#]"
)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (dir, msb, lsb)
        self.wires = {}       # vector name -> (msb, lsb)
        self.instances = []   # (master, name, {pin: [bit nets, msb first]})
        self.assigns = []     # (lhs bits, rhs bits)


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token!r} "
                               f"at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = []
        while self.peek() is not None:
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token in ("input", "output", "inout"):
                raise NetlistError(f"{self.path}: ANSI port list in {module.name} is not expected")
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                if len(lhs) != len(rhs):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns.append((lhs, rhs))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if kind == "wire":
                if width:
                    module.wires[name] = width
            else:
                module.ports[name] = (kind, *(width or (0, 0)))
                if width:
                    module.wires[name] = width
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on {master} are not expected")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        """Bit nets of an expression, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base != "b" or len(digits) != int(size):
                raise NetlistError(f"{self.path}: constant {token} is not expected")
            return [f"1'b{digit}" for digit in digits]
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                raise NetlistError(f"{self.path}: part-select {token}[{index}:...] is not expected")
            self.take("]")
            return [f"{token}[{index}]"]
        if token in module.wires:
            msb, lsb = module.wires[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [token]


def bit_names(name, msb, lsb):
    if msb == 0 and lsb == 0:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# Tracing

class Design:
    def __init__(self, modules, cells):
        self.modules = {module.name: module for module in modules}
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for module in modules:
            self.index(module)

    def pins_of(self, master):
        if master in self.modules:
            return self.modules[master].ports
        if master in self.cells:
            return self.cells[master]
        raise NetlistError(f"no model of cell {master}")

    def index(self, module):
        drivers = {}
        loads = {}

        def drive(net, driver):
            if net.startswith("1'b"):
                return
            if net in drivers:
                raise NetlistError(f"{module.name}: net {net} has two drivers, "
                                   f"{drivers[net]} and {driver}")
            drivers[net] = driver

        for port, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for bit in bit_names(port, msb, lsb):
                    drive(bit, ("port", bit, None))
        for master, name, pins in module.instances:
            if PHYSICAL.match(master):
                continue
            declared = self.pins_of(master)
            for pin, nets in pins.items():
                if pin not in declared:
                    raise NetlistError(f"{module.name}: {master} {name} has no pin {pin}")
                direction, msb, lsb = declared[pin]
                names = bit_names(pin, msb, lsb)
                if nets and len(nets) != len(names):
                    raise NetlistError(f"{module.name}: pin {name}.{pin} takes {len(names)} bits, "
                                       f"given {len(nets)}")
                for bit, net in zip(names, nets):
                    if direction == "output":
                        drive(net, (master, name, bit))
                    else:
                        loads.setdefault((name, bit), net)
        for lhs, rhs in module.assigns:
            for target, source in zip(lhs, rhs):
                drive(target, ("assign", source, None))
        self.drivers[module.name] = drivers
        self.loads[module.name] = loads

    def input_net(self, module, instance, pin):
        net = self.loads[module].get((instance, pin))
        if net is None:
            raise NetlistError(f"{module}: pin {instance}.{pin} is not connected")
        return net

    # A chain is followed from its end, because every net has one driver:
    # QN leads to SI, a buffer or inverter to its input, a lockup latch to D
    # and a partition's scan output into the partition.
    def trace(self, module, net, prefix, seen):
        """Stages from the input port that feeds net, in shift order."""
        stages = []
        inversions = 0
        while True:
            if net.startswith("1'b"):
                raise NetlistError(f"{module}: the scan path is tied to {net}")
            driver = self.drivers[module].get(net)
            if driver is None:
                raise NetlistError(f"{module}: net {net} has no driver")
            master, name, pin = driver
            if master == "port":
                stages.reverse()
                return stages, inversions, name
            if master == "assign":
                net = name
                continue
            path = prefix + name
            if master not in self.modules:
                if path in seen:
                    raise NetlistError(f"{module}: {path} is reached twice, the chain loops")
                seen.add(path)
            if FLOP.match(master) and pin == "QN":
                stages.append(("flop", path))
                inversions += 1
                net = self.input_net(module, name, "SI")
            elif LATCH.match(master) and pin == "Q":
                stages.append(("latch", path))
                net = self.input_net(module, name, "D")
            elif BUFFER.match(master) and pin == "Y":
                net = self.input_net(module, name, "A")
            elif INVERTER.match(master) and pin == "Y":
                inversions += 1
                net = self.input_net(module, name, "A")
            elif master in self.modules and pin.startswith("scan_out"):
                inner, inner_inversions, port = self.trace(
                    master, pin, path + "/", seen)
                stages += reversed(inner)
                inversions += inner_inversions
                if not port.startswith("scan_in"):
                    raise NetlistError(f"{path}: {pin} leads back to {port}, not to a scan input")
                net = self.input_net(module, name, port)
            else:
                raise NetlistError(f"{module}: net {net} on the scan path is driven by "
                                   f"{master} {name} pin {pin}")

    def flops(self, module, prefix=""):
        """Every flop of the level with its hierarchical name."""
        found = []
        for master, name, _ in self.modules[module].instances:
            if master in self.modules:
                found += self.flops(master, prefix + name + "/")
            elif FLOP.match(master) or OTHER_FLOP.match(master):
                found.append((master, prefix + name))
        return found

    def srams(self, module, prefix=""):
        found = []
        for master, name, _ in self.modules[module].instances:
            if master in self.modules:
                found += self.srams(master, prefix + name + "/")
            elif master == SRAM:
                found.append(prefix + name)
        return found


def trace_level(design, top):
    chains = []
    seen = set()
    for chain in range(CHAINS):
        try:
            stages, inversions, port = design.trace(top, f"scan_out[{chain}]", "", seen)
        except NetlistError as error:
            raise NetlistError(f"chain {chain}: {error}")
        if port != f"scan_in[{chain}]":
            raise NetlistError(f"chain {chain}: scan_out[{chain}] leads back to {port}")
        chains.append((stages, inversions))

    errors = []
    on_chains = {path for stages, _ in chains for kind, path in stages if kind == "flop"}
    for master, path in design.flops(top):
        if path not in on_chains:
            errors.append(f"flop {path} ({master}) is on no chain")
    return chains, errors


# Testbench include

def verilog_path(path):
    """A hierarchical reference below dut, escaping names that need it."""
    parts = []
    for part in path.split("/"):
        if part.startswith("\\"):
            parts.append(part + " ")
        elif re.fullmatch(r"[A-Za-z_]\w*", part):
            parts.append(part)
        else:
            parts.append("\\" + part + " ")
    return ".".join(parts)


def write_include(path, design, top, chains, srams):
    lines = []
    lengths = [sum(1 for kind, _ in stages if kind == "flop") for stages, _ in chains]
    lines.append(f"localparam int SCAN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};")
    parities = ", ".join(f"1'b{inversions % 2}" for _, inversions in chains)
    lines.append(f"localparam bit SCAN_INVERTS [{CHAINS}] = '{{{parities}}};")
    lines.append(f"localparam int SRAMS = {len(srams)};")
    lines.append("")

    connections = []
    for port, (direction, _, _) in design.modules[top].ports.items():
        if direction == "output":
            connections.append(f".{port}({port})" if port == "scan_out" else f".{port}()")
        elif port in HELD_INPUTS:
            connections.append(f".{port}({HELD_INPUTS[port]})")
        else:
            connections.append(f".{port}('0)")
    lines.append(f"{top} dut (")
    lines.append(",\n".join("  " + connection for connection in connections))
    lines.append(");")
    lines.append("")

    lines.append(f"wire sram_write [{max(len(srams), 1)}];")
    for index, sram in enumerate(srams):
        lines.append(f"assign sram_write[{index}] = dut.{verilog_path(sram)}.wen_in;")
    if not srams:
        lines.append("assign sram_write[0] = 1'b0;")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return lengths


def segments(stages, top):
    """Flops of a chain by partition instance, in shift order."""
    counts = []
    for kind, path in stages:
        if kind != "flop":
            continue
        owner = path.split("/")[0] if "/" in path else top
        if counts and counts[-1][0] == owner:
            counts[-1][1] += 1
        else:
            counts.append([owner, 1])
    return " ".join(f"{owner}:{count}" for owner, count in counts)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="the level's netlist first, then those of its partitions")
    parser.add_argument("--models", action="append", default=[],
                        help="Verilog models of the cells and macros")
    parser.add_argument("--include", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = open(arguments.report, "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    try:
        cells = model_ports(arguments.models)
        modules = []
        for path in arguments.netlist:
            modules += Parser(open(path).read(), path).modules()
        design = Design(modules, cells)
        if arguments.top not in design.modules:
            raise NetlistError(f"no module {arguments.top} in the netlists")
        chains, errors = trace_level(design, arguments.top)
    except (NetlistError, OSError) as error:
        say(f"TRACE FAIL {error}")
        return 1

    srams = design.srams(arguments.top)
    lengths = write_include(arguments.include, design, arguments.top, chains, srams)
    say(f"{'chain':>5}  {'length':>6}  {'inversions':>10}  latches  segments")
    for chain, (stages, inversions) in enumerate(chains):
        latches = sum(1 for kind, _ in stages if kind == "latch")
        say(f"{chain:>5}  {lengths[chain]:>6}  {inversions:>10}  {latches:>7}  {segments(stages, arguments.top)}")
    flops = len(design.flops(arguments.top))
    say(f"flops {flops}, on chains {sum(lengths)}, SRAMs {len(srams)}")
    for error in errors[:20]:
        say(f"TRACE FAIL {error}")
    if errors:
        say(f"TRACE FAIL {len(errors)} flops are on no chain")
        return 1
    say("TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
