#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain tracing and shift simulation of rmc_top
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
TESTBENCH = REPO / "tb" / "scan_shift_tb.sv"
OWN_MODELS = REPO / "tb" / "scan_cells.v"
BUILD_DIR = REPO / "build" / "scan_shift"

CHAINS = 16
REG_CHAIN = 15
SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
CLOCK_GATE = "sg13g2_slgcp_1"
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
FLOP_OUTPUTS = {"Q": 0, "Q_N": 1}

# bits compared behind the longest chain, beyond its own length
EXTRA_CYCLES = 64
COMPILE_TIMEOUT_S = 900
RUN_TIMEOUT_S = 3600

PASS, FAIL, BROKEN = 0, 1, 2


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"]+')
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.sequential = False

    def pins(self, direction):
        return [pin for pin, value in self.direction.items() if value == direction]


def read_liberty(path, cells):
    if not path.is_file():
        raise CheckError(f"liberty {path} is missing")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    tokens = LIBERTY_TOKEN.findall(text.replace("\\\n", " "))
    stack = []
    cell = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "\n":
            index += 1
            continue
        if token == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            if stack.pop()[0] == "cell":
                cell = None
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        # a simple attribute ends at its semicolon or, where that is left
        # out, at the end of its line
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "\n", "}"):
                end += 1
            value = " ".join(tokens[index + 2:end]).strip('"').strip()
            if end < len(tokens) and tokens[end] == "}":
                end -= 1
            if cell and len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                if token == "direction":
                    cell.direction[stack[2][1]] = value
                elif token == "function":
                    cell.function[stack[2][1]] = value
            index = end + 1
        elif following == "(":
            end = tokens.index(")", index + 2)
            arguments = [item.strip('"') for item in tokens[index + 2:end] if item not in (",", "\n")]
            index = end + 1
            while index < len(tokens) and tokens[index] == "\n":
                index += 1
            if index < len(tokens) and tokens[index] == "{":
                stack.append((token, arguments[0] if arguments else ""))
                index += 1
                if token == "cell" and len(stack) == 2:
                    cell = cells[stack[1][1]] = LibraryCell(stack[1][1])
                elif cell and len(stack) == 3 and token in SEQUENTIAL_GROUPS:
                    cell.sequential = True
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
        else:
            raise CheckError(f"{path}: cannot read the liberty at '{token} {following}'")
    if stack:
        raise CheckError(f"{path}: unbalanced braces")


def classify(cell):
    """buffer, inverter, tie0, tie1 or None"""
    inputs = cell.pins("input")
    outputs = cell.pins("output")
    if len(outputs) != 1:
        return None
    function = re.sub(r"[\s()]", "", cell.function.get(outputs[0], ""))
    if not inputs and function in ("0", "1"):
        return "tie" + function
    if len(inputs) == 1:
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
    return None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<based>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=])
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
CONSTANT = ""


def bit_name(key):
    name, index = key
    if name == CONSTANT:
        return f"1'b{index}"
    return name if index is None else f"{name}[{index}]"


def constant_bits(text):
    width, _, digits = text.partition("'")
    base = digits.lstrip("sS")[0].lower()
    digits = digits.lstrip("sS")[1:].replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:] if digits.isdigit() else "x"
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(
            digit * size if digit in "xz?" else format(int(digit, 16), f"0{size}b") for digit in digits)
    bits = bits.replace("?", "z")
    width = int(width) if width else max(32, len(bits))
    fill = bits[0] if bits[0] in "xz" else "0"
    return (fill * width + bits)[-width:]


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parse(path.read_text())
        self.connect()

    # tokens and grammar of a flat structural module
    def parse(self, text):
        kinds = []
        values = []
        position = 0
        for match in VERILOG_TOKEN.finditer(text):
            if match.start() != position:
                self.fail_at(text, position, "unreadable text")
            position = match.end()
            kind = match.lastgroup
            if kind == "skip":
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:] if SIMPLE_NAME.fullmatch(value[1:]) else value
                kind = "name"
            kinds.append(kind)
            values.append(value)
        if position != len(text):
            self.fail_at(text, position, "unreadable text")
        self.kinds = kinds
        self.values = values
        self.index = 0

        self.expect("module")
        self.module = self.take_name()
        self.expect("(")
        while self.peek() != ")":
            self.take_name()
            if self.peek() == ",":
                self.index += 1
        self.expect(")")
        self.expect(";")

        while True:
            word = self.take_name()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                self.assigns.append((left, self.expression()))
                self.expect(";")
            else:
                self.instance(word)
        if self.index != len(values):
            self.fail(f"only one flat module is read, found more after endmodule")
        del self.kinds, self.values

    def fail(self, message):
        near = " ".join(self.values[max(0, self.index - 3):self.index + 3])
        raise CheckError(f"{self.path}: {message} near '{near}'")

    def fail_at(self, text, position, message):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.values[self.index] if self.index < len(self.values) else ""

    def expect(self, value):
        if self.peek() != value:
            self.fail(f"expected '{value}'")
        self.index += 1

    def take_name(self):
        if self.index >= len(self.values) or self.kinds[self.index] != "name":
            self.fail("expected a name")
        self.index += 1
        return self.values[self.index - 1]

    def take_number(self):
        if self.index >= len(self.values) or self.kinds[self.index] != "number":
            self.fail("expected a number")
        self.index += 1
        return int(self.values[self.index - 1])

    def select(self):
        """[msb:lsb] or [bit] after a name, else (None, None)"""
        if self.peek() != "[":
            return None, None
        self.index += 1
        msb = lsb = self.take_number()
        if self.peek() == ":":
            self.index += 1
            lsb = self.take_number()
        self.expect("]")
        return msb, lsb

    def declaration(self, word):
        msb, lsb = self.select()
        while True:
            name = self.take_name()
            if msb is not None:
                self.ranges[name] = (msb, lsb)
            if word != "wire":
                self.ports[name] = word
            if self.peek() != ",":
                break
            self.index += 1
        self.expect(";")

    def expression(self):
        """a list of references, most significant first"""
        if self.peek() == "{":
            self.index += 1
            parts = self.expression()
            while self.peek() == ",":
                self.index += 1
                parts += self.expression()
            self.expect("}")
            return parts
        if self.index < len(self.values) and self.kinds[self.index] == "based":
            self.index += 1
            return [(CONSTANT, self.values[self.index - 1])]
        name = self.take_name()
        return [(name, self.select())]

    def instance(self, cell):
        if self.peek() == "#":
            self.fail("instance parameters are not read")
        instance = Instance(cell, self.take_name())
        self.expect("(")
        while self.peek() == ".":
            self.index += 1
            pin = self.take_name()
            self.expect("(")
            if self.peek() != ")":
                instance.pins[pin] = self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.index += 1
        self.expect(")")
        self.expect(";")
        self.instances.append(instance)

    def bits(self, references):
        keys = []
        for name, select in references:
            if name == CONSTANT:
                keys += [(CONSTANT, bit) for bit in constant_bits(select)]
                continue
            msb, lsb = select
            if msb is None:
                if name not in self.ranges:
                    keys.append((name, None))
                    continue
                msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            keys += [(name, index) for index in range(msb, lsb + step, step)]
        return keys

    # union of assigned nets, then every pin and port on its net
    def connect(self):
        parent = {}

        def root(key):
            while parent.get(key, key) != key:
                parent[key] = parent.get(parent[key], parent[key])
                key = parent[key]
            return key

        for left, right in self.assigns:
            left, right = self.bits(left), self.bits(right)
            if len(left) != len(right):
                raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                a, b = root(a), root(b)
                if a != b:
                    # a constant stays the root, so that it is seen as the driver
                    if a[0] == CONSTANT:
                        a, b = b, a
                    parent[a] = b
        for instance in self.instances:
            for pin, references in instance.pins.items():
                instance.pins[pin] = [root(key) for key in self.bits(references)]
        self.port_bits = {}
        for name, direction in self.ports.items():
            for key in self.bits([(name, (None, None))]):
                self.port_bits[key] = (root(key), direction)


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.kind = {name: classify(cell) for name, cell in cells.items()}
        self.faults = []
        self.loads = {}
        self.drivers = {}
        self.input_port = {}
        self.output_ports = {}

        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                if instance.pins:
                    raise CheckError(f"no library cell {instance.cell} for {instance.name}")
                continue
            for pin, nets in instance.pins.items():
                direction = cell.direction.get(pin)
                if direction is None:
                    raise CheckError(f"{instance.name}: {instance.cell} has no pin {pin}")
                table = self.drivers if direction == "output" else self.loads
                for net in nets:
                    table.setdefault(net, []).append((instance, pin))
        for key, (net, direction) in netlist.port_bits.items():
            if direction == "input":
                self.input_port[net] = bit_name(key)
            elif direction == "output":
                self.output_ports.setdefault(net, []).append(bit_name(key))

        self.flops = [item for item in netlist.instances if item.cell in SCAN_FLOPS]
        self.spares = [item for item in self.flops if self.is_spare(item)]
        unscanned = [instance for instance in netlist.instances
                     if instance.cell in cells and cells[instance.cell].sequential
                     and instance.cell not in SCAN_FLOPS | {CLOCK_GATE}]
        if unscanned:
            names = ", ".join(f"{item.name} ({item.cell})" for item in unscanned[:3])
            self.faults.append(f"{len(unscanned)} sequential cells are not scan flops (first {names})")

    def net(self, instance, pin):
        nets = instance.pins.get(pin)
        return nets[0] if nets else None

    def is_tied(self, net):
        if net is None:
            return False
        if net[0] == CONSTANT:
            return True
        drivers = self.drivers.get(net, [])
        return len(drivers) == 1 and (self.kind.get(drivers[0][0].cell) or "").startswith("tie")

    def is_spare(self, flop):
        """every input tied off, as the flow leaves its spare flops"""
        inputs = self.cells[flop.cell].pins("input")
        return all(self.is_tied(self.net(flop, pin)) for pin in inputs)

    def successors(self, starts):
        """scan inputs and scan_out ports reached through buffers and inverters"""
        found = []
        seen = set()
        stack = [start for start in starts if start[0] is not None]
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append((port, inverted))
            for instance, pin in self.loads.get(net, []):
                kind = self.kind.get(instance.cell)
                if kind in ("buffer", "inverter"):
                    output = self.cells[instance.cell].pins("output")[0]
                    stack.append((self.net(instance, output), inverted ^ (kind == "inverter")))
                elif instance.cell in SCAN_FLOPS and pin == "SCD":
                    found.append((instance, inverted))
        return found

    def trace(self, chain, owner):
        """members, inversion and fault of one chain, from scan_in to scan_out"""
        members = []
        start = f"scan_in[{chain}]"
        net = next((net for net, port in self.input_port.items() if port == start), None)
        if net is None:
            return members, 0, f"{start} is not a port"
        starts = [(net, 0)]
        last = start
        while True:
            found = self.successors(starts)
            if not found:
                return members, 0, f"breaks after {last}"
            if len(found) > 1:
                names = ", ".join(item if isinstance(item, str) else item.name for item, _ in found[:3])
                return members, 0, f"forks after {last} into {names}"
            target, inverted = found[0]
            if isinstance(target, str):
                if target != f"scan_out[{chain}]":
                    return members, inverted, f"ends at {target}"
                return members, inverted, None
            if target in owner:
                return members, 0, f"reaches {target.name} again, already on chain {owner[target]}"
            owner[target] = chain
            members.append(target)
            last = target.name
            starts = [(self.net(target, pin), inverted ^ flip)
                      for pin, flip in FLOP_OUTPUTS.items() if pin in target.pins]

    def clock_of(self, flop, memo):
        """clock port behind CLK through buffers, inverters and clock gates"""
        net = self.net(flop, "CLK")
        path = []
        inverted = 0
        while True:
            if net in memo:
                source, flip = memo[net]
                break
            if any(net == step for step, _ in path):
                source, flip = f"a loop through {bit_name(net)}", 0
                break
            path.append((net, inverted))
            if net is None:
                source, flip = "unconnected", 0
                break
            if net in self.input_port:
                source, flip = self.input_port[net], 0
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                source, flip = f"{len(drivers)} drivers on {bit_name(net)}", 0
                break
            instance, pin = drivers[0]
            kind = self.kind.get(instance.cell)
            if kind in ("buffer", "inverter"):
                net = self.net(instance, self.cells[instance.cell].pins("input")[0])
                inverted ^= kind == "inverter"
            elif instance.cell == CLOCK_GATE and pin == "GCLK":
                net = self.net(instance, "CLK")
            else:
                source, flip = f"{instance.name} ({instance.cell})", 0
                break
        for step, before in path:
            memo[step] = (source, flip ^ inverted ^ before)
        source, flip = memo[path[0][0]] if path else (source, flip)
        return source + (" inverted" if flip else "")

    def check(self):
        owner = {}
        memo = {}
        chains = []
        for chain in range(CHAINS):
            members, inverted, fault = self.trace(chain, owner)
            clocks = sorted({self.clock_of(flop, memo) for flop in members})
            expected = "clk_reg" if chain == REG_CHAIN else "clk_core"
            if not fault and not members:
                fault = "holds no flops"
            if not fault and len(clocks) > 1:
                fault = "mixes " + " and ".join(clocks)
            if not fault and clocks != [expected]:
                fault = f"is clocked by {clocks[0]}, not {expected}"
            chains.append({"chain": chain, "members": members, "inverted": inverted,
                           "clock": "/".join(clocks) or "-", "fault": fault})

        spares = set(self.spares)
        stray = [flop for flop in self.flops if flop not in owner and flop not in spares]
        if stray:
            names = ", ".join(flop.name for flop in stray[:3])
            self.faults.append(f"{len(stray)} scan flops on no chain (first {names})")
        return chains


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def run_tool(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=log.parent)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, log in {log}")
    if result.returncode != 0:
        tail = log.read_text().strip().splitlines()[-5:]
        raise CheckError(f"{command[0]} failed ({result.returncode}), log in {log}:\n  " + "\n  ".join(tail))


def module_blocks(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\w+).*?^endmodule\b", text, re.S | re.M)}


def write_models(netlist, cells, library, work):
    """library models of the cells in use, and stubs of the macros"""
    used = {}
    for instance in netlist.instances:
        used.setdefault(instance.cell, []).append(instance)
    own = set(module_blocks(OWN_MODELS.read_text()))

    raw = work / "liberty_cells.v"
    run_tool(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {library}; write_verilog -noattr {raw}"],
             work / "yosys.log", COMPILE_TIMEOUT_S)
    generated = module_blocks(raw.read_text())

    models = ["`timescale 1ns/1ps\n"]
    for name in sorted(used):
        if name in own:
            continue
        if name in generated:
            models.append(generated[name])
        elif name in MACROS:
            models.append(macro_stub(name, used[name], cells[name]))
        elif not any(instance.pins for instance in used[name]):
            models.append(f"module {name};\nendmodule")
        else:
            raise CheckError(f"no simulation model for {name}")
    path = work / "models.v"
    path.write_text("\n\n".join(models) + "\n")
    return path


def macro_stub(name, instances, cell):
    """ports as wide as connected, outputs undefined"""
    widths = {}
    for instance in instances:
        for pin, nets in instance.pins.items():
            widths[pin] = max(widths.get(pin, 0), len(nets))
    lines = [f"module {name} ({', '.join(sorted(widths))});"]
    for pin in sorted(widths):
        direction = cell.direction[pin]
        width = f"[{widths[pin] - 1}:0] " if widths[pin] > 1 else ""
        lines.append(f"  {direction} {width}{pin};")
        if direction == "output":
            lines.append(f"  assign {pin} = {{{widths[pin]}{{1'bx}}}};")
    lines.append("endmodule")
    return "\n".join(lines)


def simulate(netlist_path, models, work, cycles, seed):
    binary = work / "scan_shift.vvp"
    trace = work / "scan_shift.trace"
    trace.unlink(missing_ok=True)
    run_tool(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
              str(OWN_MODELS), str(models), str(netlist_path), str(TESTBENCH)],
             work / "iverilog.log", COMPILE_TIMEOUT_S)
    run_tool(["vvp", "-n", str(binary), f"+cycles={cycles}", f"+seed={seed}", f"+trace={trace}"],
             work / "vvp.log", RUN_TIMEOUT_S)

    applied = []
    observed = []
    for number, line in enumerate(trace.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or any(len(field) != CHAINS for field in fields):
            raise CheckError(f"{trace}:{number}: unreadable line '{line}'")
        applied.append(fields[0][::-1])
        observed.append(fields[1][::-1])
    if len(applied) != cycles:
        raise CheckError(f"{trace}: {len(applied)} cycles recorded of {cycles}")
    if any(set(bits) - {"0", "1"} for bits in applied):
        raise CheckError(f"{trace}: scan_in itself is undefined")
    return applied, observed


def compare(applied, observed, chain, delay, inverted):
    """mismatches and undefined bits at scan_out behind the given delay"""
    wrong = undefined = 0
    first = None
    for cycle in range(delay, len(observed)):
        bit = observed[cycle][chain]
        if bit not in "01":
            undefined += 1
        elif int(bit) == int(applied[cycle - delay][chain]) ^ inverted:
            continue
        else:
            wrong += 1
        if first is None:
            first = cycle
    return wrong, undefined, first


def measured_delay(applied, observed, chain):
    """the shortest delay and inversion at which scan_out repeats scan_in"""
    outputs = "".join(bits[chain] for bits in observed)
    inputs = "".join(bits[chain] for bits in applied)
    flipped = inputs.translate(str.maketrans("01", "10"))
    for delay in range(len(observed) - EXTRA_CYCLES + 1):
        for inverted, source in enumerate((inputs, flipped)):
            if outputs[delay:] == source[:len(observed) - delay]:
                return delay, inverted
    return None, None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of an rmc_top netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, help="run folder (build/scan_shift/NAME)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, help="shift cycles, at least twice the longest chain and 64")
    arguments = parser.parse_args()

    started = time.monotonic()
    netlist_path = arguments.netlist.resolve()
    work = (arguments.work or BUILD_DIR / netlist_path.stem).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = []

    def say(line=""):
        print(line, flush=True)
        report.append(line)

    try:
        if "PDK_ROOT" not in os.environ:
            raise CheckError("PDK_ROOT is not set")
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
        library = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
        cells = {}
        read_liberty(library, cells)
        for macro in MACROS:
            read_liberty(kit / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib", cells)
        if not netlist_path.is_file():
            raise CheckError(f"netlist {netlist_path} is missing")

        # structure
        netlist = Netlist(netlist_path)
        design = Design(netlist, cells)
        chains = design.check()
        on_chains = sum(len(entry["members"]) for entry in chains)
        say(f"netlist        {netlist_path}")
        say(f"instances      {len(netlist.instances)}")
        say(f"scan flops     {len(design.flops)}, {on_chains} on chains, "
            f"{len(design.spares)} spares with every input tied")

        # simulation
        longest = max(len(entry["members"]) for entry in chains)
        cycles = arguments.cycles or 2 * longest + EXTRA_CYCLES
        if cycles < 2 * longest + EXTRA_CYCLES:
            raise CheckError(f"{cycles} cycles leave too few bits behind the {longest}-flop chain")
        models = write_models(netlist, cells, library, work)
        applied, observed = simulate(netlist_path, models, work, cycles, arguments.seed)
        say(f"shift cycles   {cycles} at 40 ns, seed {arguments.seed}")
        say()

        # A chain passes when its traced length and inversion reproduce
        # scan_in at scan_out in every cycle after the chain is full.
        failed = bool(design.faults)
        say(f"{'chain':>5}  {'clock':<10} {'length':>6}  {'inverted':<8} {'measured':>8}  result")
        for entry in chains:
            chain = entry["chain"]
            length = len(entry["members"])
            delay, inverted = measured_delay(applied, observed, chain)
            measured = "-" if delay is None else str(delay) + (" inv" if inverted else "")
            notes = []
            if entry["fault"]:
                notes.append(f"chain {entry['fault']}")
                undefined = sum(bits[chain] not in "01" for bits in observed[longest:])
                if undefined:
                    notes.append(f"scan_out[{chain}] undefined in {undefined} cycles")
            else:
                wrong, undefined, first = compare(applied, observed, chain, length, entry["inverted"])
                if wrong or undefined:
                    notes.append(f"{wrong} wrong and {undefined} undefined bits at scan_out[{chain}], "
                                 f"first in cycle {first}")
            failed |= bool(notes)
            say(f"{chain:>5}  {entry['clock']:<10} {length:>6}  {'yes' if entry['inverted'] else 'no':<8} "
                f"{measured:>8}  {'FAIL ' + '; '.join(notes) if notes else 'pass'}")
        for fault in design.faults:
            say(f"FAIL {fault}")
        say()
        say(f"scan shift {'FAILED' if failed else 'passed'} in {time.monotonic() - started:.0f} s")
        status = FAIL if failed else PASS
    except CheckError as error:
        say(f"scan shift could not run: {error}")
        status = BROKEN
    except Exception:
        traceback.print_exc()
        say("scan shift could not run: internal error")
        status = BROKEN

    (work / "scan_shift.rpt").write_text("\n".join(report) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
