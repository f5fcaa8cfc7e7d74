#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain tracing and testbench set-up
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
# Covers the structural Verilog that OpenROAD and Yosys write. Escaped names
# keep their backslash, so that "\a[0]" and bit 0 of vector "a" stay apart as
# they do in the simulator.
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.lsb = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group()


class Reader:
    def __init__(self, text, path, structural=True):
        self.stream = list(tokens(text))
        self.position = 0
        self.path = path
        self.structural = structural

    def peek(self):
        if self.position < len(self.stream):
            return self.stream[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.stream):
            raise ParseError(f"{self.path}: unexpected end of file")
        kind, value = self.stream[self.position]
        if expected is not None and value != expected:
            raise ParseError(f"{self.path}: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def skip_statement(self):
        depth = 0
        while True:
            value = self.take()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == ";" and depth <= 0:
                return

    def modules(self):
        found = {}
        while self.peek() is not None:
            value = self.take()
            if value in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            elif value == "primitive":
                while self.take() != "endprimitive":
                    pass
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_group()
        if self.peek() == "(":
            self.header(module)
        self.take(";")
        while True:
            value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS:
                self.declaration(module)
            elif not self.structural:
                self.skip_construct(value)
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            elif value in ("wire", "reg", "logic", "supply0", "supply1", "tri",
                           "parameter", "localparam", "specify", "initial",
                           "always", "always_ff", "always_comb", "always_latch",
                           "function", "task", "generate", "genvar", "integer"):
                self.skip_construct(value)
            else:
                self.instance(module)

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def skip_construct(self, keyword):
        ends = {"specify": "endspecify", "function": "endfunction", "task": "endtask",
                "generate": "endgenerate"}
        if keyword in ends:
            while self.take() != ends[keyword]:
                pass
        elif keyword in ("initial", "always", "always_ff", "always_comb", "always_latch"):
            self.take()
            self.skip_behaviour()
        else:
            self.skip_statement()

    def skip_behaviour(self):
        # Behavioural code only occurs in model files, whose ports are read
        # from the header. The body is passed over to its end.
        depth = 0
        while True:
            value = self.take()
            if value in ("begin", "case", "casez", "casex", "fork"):
                depth += 1
            elif value in ("end", "endcase", "join"):
                depth -= 1
                if depth <= 0:
                    return
            elif value == ";" and depth == 0:
                return

    def header(self, module):
        self.take("(")
        direction = None
        width, lsb = 1, 0
        while True:
            value = self.peek()
            if value == ")":
                self.take()
                return
            if value == ",":
                self.take()
                continue
            if value in DIRECTIONS:
                direction = self.take()
                width, lsb = 1, 0
                continue
            if value in ("wire", "logic", "reg", "var", "signed", "unsigned"):
                self.take()
                continue
            if value == "[":
                width, lsb = self.range()
                continue
            name = self.identifier()
            module.ports.append(name)
            if direction is not None:
                module.direction[name] = direction
                module.width[name] = width
                module.lsb[name] = lsb

    def declaration(self, module):
        direction = self.take()
        width, lsb = 1, 0
        while True:
            value = self.peek()
            if value == ";":
                self.take()
                return
            if value == ",":
                self.take()
            elif value in ("wire", "logic", "reg", "signed", "unsigned"):
                self.take()
            elif value == "[":
                width, lsb = self.range()
            else:
                name = self.identifier()
                module.direction[name] = direction
                module.width[name] = width
                module.lsb[name] = lsb

    def range(self):
        self.take("[")
        bounds = [[]]
        while (value := self.take()) != "]":
            if value == ":":
                bounds.append([])
            else:
                bounds[-1].append(value)
        try:
            msb, lsb = (int("".join(bound)) for bound in bounds)
        except ValueError:
            if self.structural:
                raise ParseError(f"{self.path}: range that is not a number")
            return None, 0
        return abs(msb - lsb) + 1, min(msb, lsb)

    def identifier(self):
        kind, value = self.stream[self.position]
        if kind not in ("name", "escaped"):
            raise ParseError(f"{self.path}: expected a name, found '{value}'")
        self.position += 1
        return value

    def instance(self, module):
        master = self.identifier()
        if self.peek() == "#":
            self.take()
            self.skip_group()
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    # Bits of an expression, least significant first; None stands for a
    # constant bit.
    def expression(self, module):
        if self.peek() == "{":
            self.take()
            parts = []
            while True:
                parts.append(self.expression(module))
                if self.take() == "}":
                    break
            bits = []
            for part in reversed(parts):
                bits.extend(part)
            return bits
        kind, value = self.stream[self.position]
        if kind == "number":
            self.position += 1
            if "'" in value:
                size = int(value.split("'")[0])
                return [None] * size
            return [None] * 32
        name = self.identifier()
        if kind == "escaped" and self.peek() != "[":
            return [name]
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            step = 1 if high >= low else -1
            return [f"{name}[{index}]" for index in range(low, high + step, step)]
        if name in module.width and module.width[name] > 1:
            lsb = module.lsb[name]
            return [f"{name}[{lsb + index}]" for index in range(module.width[name])]
        return [name]


def read_modules(paths, structural=True):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        modules.update(Reader(text, path, structural).modules())
    return modules


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")


class Design:
    def __init__(self, modules, models):
        self.modules = modules
        self.models = models
        self.drivers = {}
        self.traces = {}

    def direction(self, master, pin):
        for table in (self.modules, self.models):
            if master in table and pin in table[master].direction:
                return table[master].direction[pin]
        return None

    def driver_table(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        table = {}
        for master, instance, pins in module.instances:
            for pin, bits in pins.items():
                if self.direction(master, pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if bit is not None:
                        table.setdefault(bit, []).append((master, instance, pin, index, pins))
        for target, source in module.assigns:
            for index, bit in enumerate(target):
                if bit is not None and index < len(source):
                    table.setdefault(bit, []).append(("assign", None, None, 0, {"A": [source[index]]}))
        self.drivers[name] = table
        return table

    def scan_flops(self, name):
        count = 0
        for master, instance, pins in self.modules[name].instances:
            if SCAN_FLOP.match(master):
                count += 1
            elif master in self.modules:
                count += self.scan_flops(master)
        return count

    # Follows a chain back from scan_out[chain] to a scan_in port; returns
    # the input index, the scan flops in order from input to output, and the
    # inverters on the way.
    def trace(self, name, chain):
        key = (name, chain)
        if key in self.traces:
            return self.traces[key]
        table = self.driver_table(name)
        net = f"scan_out[{chain}]"
        flops = []
        inverters = 0
        limit = 4 * len(self.modules[name].instances) + 16
        while True:
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match:
                result = (int(match.group(1)), list(reversed(flops)), inverters)
                self.traces[key] = result
                return result
            drivers = table.get(net, [])
            if not drivers and self.modules[name].direction.get(net.split("[")[0]) == "input":
                raise ParseError(f"{name} chain {chain}: reaches input port {net}")
            if not drivers:
                raise ParseError(f"{name} chain {chain}: net {net} has no driver")
            if len(drivers) > 1:
                raise ParseError(f"{name} chain {chain}: net {net} has {len(drivers)} drivers")
            master, instance, pin, index, pins = drivers[0]
            if master == "assign":
                net = pins["A"][0]
            elif SCAN_FLOP.match(master) and pin == "QN":
                flops.append((name, instance))
                net = pins["SI"][0]
            elif BUFFER.match(master):
                net = pins["A"][0]
            elif INVERTER.match(master):
                inverters += 1
                net = pins["A"][0]
            elif master in self.modules and pin == "scan_out":
                inner, inner_flops, inner_inverters = self.trace(master, index)
                flops.extend((owner, f"{instance}/{flop}") for owner, flop in reversed(inner_flops))
                inverters += inner_inverters
                net = pins["scan_in"][inner]
            else:
                raise ParseError(f"{name} chain {chain}: net {net} is driven by {master} pin {pin}")
            if net is None:
                raise ParseError(f"{name} chain {chain}: a constant drives the chain")
            limit -= 1
            if limit < 0:
                raise ParseError(f"{name} chain {chain}: the chain closes on itself")


# ----------------------------------------------------------------------------
# Testbench set-up
# ----------------------------------------------------------------------------
CORE_CLOCKS = ("clk", "core_clk")
APB_CLOCKS = ("apb_pclk",)
RESETS = re.compile(r"(^|_)(rst_n|presetn|resetn)$")


def write_dut(module, path):
    lines = [
        "// " + "=" * 76,
        "// scan_shift_dut.sv",
        f"// {module.name} in shift mode, written by scan_shift.py",
        "// " + "=" * 76,
        "",
        "module scan_shift_dut #(parameter int CHAINS = 1) (",
        "  input  logic              core_clock,",
        "  input  logic              apb_clock,",
        "  input  logic              scan_enable,",
        "  input  logic [CHAINS-1:0] scan_data_in,",
        "  output wire  [CHAINS-1:0] scan_data_out",
        ");",
        "",
        f"  {module.name} design_under_test (",
    ]
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        width = module.width[port]
        plain = port.lstrip("\\")
        if plain == "scan_in":
            value = "scan_data_in"
        elif plain == "scan_out":
            value = "scan_data_out"
        elif plain == "scan_en":
            value = "scan_enable"
        elif plain in CORE_CLOCKS:
            value = "core_clock"
        elif plain in APB_CLOCKS:
            value = "apb_clock"
        elif direction != "input":
            value = ""
        elif RESETS.search(plain):
            value = f"{width}'b" + "1" * width
        else:
            value = f"{width}'b0"
        name = port if not port.startswith("\\") else port + " "
        connections.append(f"    .{name}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_config(path, chains, longest, pattern, traced, scan_flops, clocks):
    lead = 64
    cycles = longest + lead + pattern + 16
    lines = [
        "// " + "=" * 76,
        "// scan_shift_config.svh",
        "// Chain set-up, written by scan_shift.py",
        "// " + "=" * 76,
        "",
        f"localparam int CHAINS     = {chains};",
        f"localparam int LEAD       = {lead};",
        f"localparam int PATTERN    = {pattern};",
        f"localparam int CYCLES     = {cycles};",
        f"localparam int SCAN_FLOPS = {scan_flops};",
        "",
        "// Traced length and inverters per chain, -1 where the trace failed",
    ]
    for function, column in (("traced_length", 0), ("traced_inverters", 1)):
        lines += [f"function automatic int {function}(int chain);", "  case (chain)"]
        for chain in range(chains):
            value = traced[chain][column] if traced[chain] else -1
            lines.append(f"    {chain:<3}: return {value};")
        lines += ["    default: return -1;", "  endcase", "endfunction", ""]
    lines += ["function automatic string chain_clock(int chain);", "  case (chain)"]
    for chain in range(chains):
        lines.append(f'    {chain:<3}: return "{clocks[chain]}";')
    lines += ['    default: return "";', "  endcase", "endfunction", ""]
    Path(path).write_text("\n".join(lines))


# Masters without a model are either clock gates, which take the project's
# clock gate model under their own name, or physical cells with no pins.
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")


def write_stubs(modules, top_names, models, clock_gate, path):
    known = set(modules) | set(models)
    missing = {}
    for top in top_names:
        for master, instance, pins in modules[top].instances:
            if master not in known:
                missing.setdefault(master, []).append(pins)
    gate_text = Path(clock_gate).read_text() if clock_gate else ""
    gate_name = Path(clock_gate).stem if clock_gate else None
    lines = ["// Models of further cells, written by scan_shift.py", ""]
    for master, uses in sorted(missing.items()):
        if gate_name and CLOCK_GATE.match(master):
            lines.append(re.sub(rf"\b{gate_name}\b", master, gate_text))
        elif any(uses_pins for uses_pins in uses):
            raise ParseError(f"no simulation model for {master}")
        else:
            lines += [f"module {master};", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return sorted(missing)


def prepare(arguments):
    netlists = [arguments.netlist] + ([arguments.slice] if arguments.slice else [])
    modules = read_modules(netlists)
    models = read_modules(arguments.model, structural=False)
    if arguments.level not in modules:
        raise ParseError(f"module {arguments.level} is not in {arguments.netlist}")
    top = modules[arguments.level]
    design = Design(modules, models)
    out = Path(arguments.out)

    chains = top.width.get("scan_in", 0)
    if chains == 0 or top.width.get("scan_out") != chains or "scan_en" not in top.direction:
        raise ParseError(f"{arguments.level} has no matching scan_in, scan_out and scan_en ports")
    apb = any(port in top.direction for port in APB_CLOCKS)
    clocks = ["core_clk"] * chains
    if apb:
        clocks[-1] = "apb_pclk"

    # Trace every chain back from its output
    traced = []
    print(f"{'chain':>5}  {'input':>5}  {'traced':>7}  {'inverters':>9}")
    for chain in range(chains):
        try:
            source, flops, inverters = design.trace(arguments.level, chain)
            if source != chain:
                raise ParseError(f"{arguments.level} chain {chain}: scan_out[{chain}] comes from scan_in[{source}]")
            traced.append((len(flops), inverters))
            print(f"{chain:>5}  {source:>5}  {len(flops):>7}  {inverters:>9}")
            (out / f"chain_{chain}.txt").write_text(
                "".join(f"{flop}\n" for owner, flop in flops))
        except ParseError as error:
            traced.append(None)
            print(f"{chain:>5}  trace failed: {error}")

    scan_flops = design.scan_flops(arguments.level)
    print(f"scan flops in the netlist: {scan_flops}")

    # The run allows for the longest traced chain with margin. A longer chain
    # fails by its missing marker or by its trace.
    lengths = [entry[0] for entry in traced if entry]
    longest = max(lengths + [-(-scan_flops // chains)]) + 64
    write_dut(top, out / "scan_shift_dut.sv")
    write_config(out / "scan_shift_config.svh", chains, longest, arguments.pattern,
                 traced, scan_flops, clocks)
    tops = [arguments.level] + [name for name in modules if name != arguments.level]
    stubs = write_stubs(modules, tops, models, arguments.clock_gate, out / "scan_stubs.v")
    if stubs:
        print(f"models added for {', '.join(stubs)}")
    return 0


# ----------------------------------------------------------------------------
# Broken chain for the self-test
# ----------------------------------------------------------------------------
# The SI pin of the middle flop of a chain is moved to the flop's own scan
# enable net, which is constant in shift mode.
def break_chain(arguments):
    modules = read_modules([arguments.netlist])
    models = read_modules(arguments.model, structural=False)
    design = Design(modules, models)
    source, flops, inverters = design.trace(arguments.level, arguments.chain)
    local = [flop for owner, flop in flops if owner == arguments.level]
    if not local:
        raise ParseError(f"chain {arguments.chain} has no flop in {arguments.level}")
    victim = local[len(local) // 2]

    text = Path(arguments.netlist).read_text()
    escaped = re.escape(victim + (" " if victim.startswith("\\") else ""))
    header = re.search(r"\n\s*SDFH\w+\s+" + escaped + r"\s*\(", text)
    if not header:
        raise ParseError(f"instance {victim} not found in the netlist text")
    end = text.index(";", header.end())
    body = text[header.end():end]
    enable = re.search(r"\.SE\(\s*(\\\S+ |[^)\s]+)\s*\)", body)
    scan_in = re.search(r"\.SI\(\s*(\\\S+ |[^)\s]+)\s*\)", body)
    if not enable or not scan_in:
        raise ParseError(f"instance {victim} has no SE or SI connection")
    body = body[:scan_in.start()] + f".SI({enable.group(1)})" + body[scan_in.end():]
    Path(arguments.out).write_text(text[:header.end()] + body + text[end:])
    print(f"chain {arguments.chain}: SI of {victim} moved from {scan_in.group(1).strip()} "
          f"to {enable.group(1).strip()} (flop {len(local) // 2 + 1} of {len(local)})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare")
    setup.add_argument("--level", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--slice")
    setup.add_argument("--model", action="append", default=[])
    setup.add_argument("--clock-gate")
    setup.add_argument("--pattern", type=int, default=512)
    setup.add_argument("--out", required=True)

    mutate = commands.add_parser("break")
    mutate.add_argument("--level", required=True)
    mutate.add_argument("--netlist", required=True)
    mutate.add_argument("--model", action="append", default=[])
    mutate.add_argument("--chain", type=int, default=1)
    mutate.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else break_chain(arguments)
    except (ParseError, OSError, ValueError) as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
