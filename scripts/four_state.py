#!/usr/bin/env python3
# ============================================================================
# four_state.py
# Four-state reset simulation of rmc_top in Icarus
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "four_state_tb.sv"
BUILD_DIR = ROOT / "build" / "four_state"

RESET_CYCLES      = 32
IDLE_CYCLES       = 1200
COMPILE_TIMEOUT_S = 900
RUN_TIMEOUT_S     = 3600

PASSED, UNKNOWN_FOUND, NOT_RUN = 0, 1, 2


class NotRun(Exception):
    pass


# ============================================================================
# Settling window
# ============================================================================

def settling_window():
    """clk_core edges until both domain resets are asserted, from the RTL."""
    sync_text = (ROOT / "rtl" / "reset_sync.sv").read_text()
    match = re.search(r"logic\s*\[\s*(\d+)\s*:\s*0\s*\]\s*stage\s*;", sync_text)
    if not match:
        raise NotRun("rtl/reset_sync.sv: no stage register found")
    stages = int(match.group(1)) + 1

    design = json.loads((ROOT / "design.json").read_text())
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    core_period = periods["clk_core"]

    top_text = (ROOT / "rtl" / "rmc_top.sv").read_text()
    synchronizers = {}
    for match in re.finditer(r"\breset_sync\s+(\w+)\s*\((.*?)\);", top_text, re.S):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", match.group(2)))
        synchronizers[match.group(1)] = pins
    if not synchronizers:
        raise NotRun("rtl/rmc_top.sv: no reset_sync instances found")

    outputs = {pins["rst_n"]: name for name, pins in synchronizers.items()}

    def depth(name, seen=()):
        pins = synchronizers[name]
        if name in seen or pins["clk"] not in periods:
            raise NotRun(f"rtl/rmc_top.sv: cannot follow reset synchronizer {name}")
        edges = stages * round(periods[pins["clk"]] / core_period)
        source = outputs.get(pins["rst_pin_n"])
        return edges + (depth(source, seen + (name,)) if source else 0)

    chains = {name: depth(name) for name in synchronizers}

    # one edge more for a pin that changes between two edges
    return max(chains.values()) + 1, stages, chains


# ============================================================================
# Cell models
# ============================================================================

def model_paths():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise NotRun("PDK_ROOT is not set")
    library = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    paths = {
        "cells": library / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        "primitives": library / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        "sram": library / "sg13g2_sram" / "verilog",
    }
    for path in paths.values():
        if not path.exists():
            raise NotRun(f"cell model missing: {path}")
    return paths


def read_models(path):
    """Port directions and kind of every module in a model file."""
    models = {}
    text = path.read_text()
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
        name, port_list, body = match.groups()
        ports = [port.strip() for port in port_list.split(",") if port.strip()]
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\b(?:\s*wire)?\s*(\[[^\]]*\])?\s*([\w\s,]+);", body, re.M):
            for port in declaration.group(3).split(","):
                directions[port.strip()] = declaration.group(1)
        sequential = bool(re.search(r"\bihp_(dff|latch)", body))
        models[name] = {
            "ports": ports,
            "directions": directions,
            "sequential": sequential and "GCLK" not in ports,
        }
    return models


def sram_files(paths, macros):
    """Model files of the macros used, with the behavioural cores they call."""
    files = []
    cores = set()
    for macro in sorted(macros):
        path = paths["sram"] / f"{macro}.v"
        if not path.exists():
            raise NotRun(f"no model for macro {macro}")
        files.append(path)
        cores.update(re.findall(r"^\s*(SRAM_\w+)\s*#", path.read_text(), re.M))
    for core in sorted(cores):
        found = [path for path in sorted(paths["sram"].glob("*.v"))
                 if re.search(rf"^\s*module\s+{core}\b", path.read_text(), re.M)]
        if not found:
            raise NotRun(f"no model for SRAM core {core}")
        files.append(found[0])
    return list(dict.fromkeys(files))


# ============================================================================
# Netlist
# ============================================================================

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def read_netlist(path, module="rmc_top"):
    """Instances and continuous assignments of a flat gate netlist."""
    text = path.read_text()
    match = re.search(rf"^\s*module\s+{module}\b.*?\)\s*;(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise NotRun(f"{path}: module {module} not found")
    instances = []
    aliases = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in DECLARATIONS:
            continue
        if keyword == "assign":
            assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not assignment:
                raise NotRun(f"{path}: cannot read '{statement[:80]}'")
            aliases[assignment.group(1).strip()] = assignment.group(2).strip()
            continue
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise NotRun(f"{path}: cannot read '{statement[:80]}'")
        cell, name, connections = instance.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
        instances.append({"cell": cell, "name": name, "pins": pins})
    return text, instances, aliases


def driver_map(instances, models):
    drivers = {}
    for instance in instances:
        directions = models[instance["cell"]]["directions"]
        for pin, net in instance["pins"].items():
            if net and directions.get(pin) == "output":
                drivers[net] = (instance, pin)
    return drivers


def trace(net, drivers, aliases, models):
    """Source of a net through buffers: ('tie', value), ('flop', instance),
    ('logic', instance) or ('open', net)."""
    for _ in range(64):
        if net in ("1'b0", "1'b1"):
            return "tie", net[-1]
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return "open", net
        instance, pin = drivers[net]
        cell = instance["cell"]
        if cell.startswith("sg13g2_tiehi"):
            return "tie", "1"
        if cell.startswith("sg13g2_tielo"):
            return "tie", "0"
        if models[cell]["sequential"]:
            return "flop", instance
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            net = instance["pins"]["A"]
            continue
        return "logic", instance
    return "open", net


def has_reset(instance, drivers, aliases, models):
    reset = instance["pins"].get("RESET_B")
    if not reset:
        return False
    kind, value = trace(reset, drivers, aliases, models)
    return not (kind == "tie" and value == "1")


def scan_decisions(instances, aliases, models):
    """scan_out bits to check: tied, or the last flop of a chain with reset."""
    drivers = driver_map(instances, models)
    checked = 0
    sources = []
    for bit in range(16):
        kind, source = trace(f"scan_out[{bit}]", drivers, aliases, models)
        if kind == "tie":
            checked |= 1 << bit
            sources.append(f"tied to {source}, checked")
        elif kind == "flop" and has_reset(source, drivers, aliases, models):
            checked |= 1 << bit
            sources.append(f"Q of {source['name']} (reset), checked")
        elif kind == "flop":
            sources.append(f"Q of {source['name']} (no reset pin), reported only")
        elif kind == "logic":
            sources.append(f"output of {source['cell']} {source['name']}, reported only")
        else:
            raise NotRun(f"scan_out[{bit}] has no driver in the netlist")

    if len(set(sources)) == 1:
        return checked, [f"{'scan_out[15:0]':<17}{sources[0]}"]
    return checked, [f"{f'scan_out[{bit}]':<17}{text}" for bit, text in enumerate(sources)]


# Flop outputs are delayed by this much in the netlist runs. Any delay above
# zero will do, since no gate or clock buffer has one in the models.
Q_DELAY_NS     = 0.1
WRAPPER_PREFIX = "delayed_"


def delay_wrappers(cells, models):
    """One module a flop type: the kit's cell, then a delay on every output."""
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(cells):
        model = models[cell]
        outputs = [port for port in model["ports"] if model["directions"].get(port) == "output"]
        inputs = [port for port in model["ports"] if port not in outputs]
        connections = ", ".join(f".{port}(undelayed_{port})" if port in outputs else f".{port}({port})"
                                for port in model["ports"])
        lines.append(f"module {WRAPPER_PREFIX}{cell} ({', '.join(model['ports'])});")
        lines.append(f"  output {', '.join(outputs)};")
        lines.append(f"  input  {', '.join(inputs)};")
        lines.append(f"  wire   {', '.join('undelayed_' + port for port in outputs)};")
        lines.append(f"  {cell} u_cell ({connections});")
        for port in outputs:
            lines.append(f"  buf #({Q_DELAY_NS}) ({port}, undelayed_{port});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


def prepare_netlist(netlist, run_dir, paths):
    cells = read_models(paths["cells"])
    text, instances, aliases = read_netlist(netlist)

    used = {instance["cell"] for instance in instances}
    macros = {cell for cell in used if cell.startswith("RM_IHPSG13_")}
    models = dict(cells)
    macro_files = sram_files(paths, macros)
    for path in macro_files:
        models.update(read_models(path))
    unknown = sorted(used - set(models))
    if unknown:
        raise NotRun(f"{netlist}: no model for {', '.join(unknown)}")

    flops = {cell for cell in used if models[cell]["sequential"]}
    if not flops:
        raise NotRun(f"{netlist}: no flops found")
    checked, notes = scan_decisions(instances, aliases, models)

    # The clock tree and clock gates add delta cycles but no time, so a flop
    # late on the tree would take the value that an early flop launches in
    # the same step. Every flop type is swapped for a wrapper with a delayed
    # Q, in a copy of the netlist in the run folder.
    pattern = re.compile(rf"^(\s*)({'|'.join(map(re.escape, sorted(flops)))})(\s)", re.M)
    copy, swapped = pattern.subn(rf"\1{WRAPPER_PREFIX}\2\3", text)
    flop_count = sum(1 for instance in instances if instance["cell"] in flops)
    if swapped != flop_count:
        raise NotRun(f"{netlist}: swapped {swapped} flops of {flop_count}")

    netlist_copy = run_dir / "rmc_top_delayed.v"
    wrappers = run_dir / "delayed_flops.v"
    netlist_copy.write_text(copy)
    wrappers.write_text(delay_wrappers(flops, models))

    sources = [wrappers, netlist_copy, paths["cells"], paths["primitives"], *macro_files]
    facts = [
        f"netlist          {netlist}",
        f"instances        {len(instances)}",
        f"flops delayed    {flop_count} ({', '.join(sorted(flops))}), Q +{Q_DELAY_NS} ns",
        f"macros           {sum(1 for instance in instances if instance['cell'] in macros)}",
    ]
    return sources, checked, facts + notes


def prepare_rtl(paths):
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    for path in files:
        if not path.exists():
            raise NotRun(f"RTL file missing: {path}")
    top = (ROOT / "rtl" / "rmc_top.sv").read_text()
    if not re.search(r"assign\s+scan_out\s*=\s*'0\s*;", top):
        raise NotRun("rtl/rmc_top.sv: scan_out is not tied to 0")
    macros = set(design.get("macros", []))
    sources = files + [paths["cells"], paths["primitives"], *sram_files(paths, macros)]
    facts = ["netlist          RTL of design.json", "scan_out         tied to 0 in the RTL, checked"]
    return sources, 0xFFFF, facts


# ============================================================================
# Simulation
# ============================================================================

def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise NotRun(f"{command[0]} timed out after {timeout} s, log in {log}")
    return result.returncode


CONTROL_PORTS = 17
DATA_PORTS    = 9


def read_results(log, settle):
    """Lines of the testbench; anything else but kit and RTL messages fails."""
    lines = log.read_text().splitlines()
    header = None
    controls = {}
    data = {}
    unknown = []
    commands = None
    result = None
    assertions = []
    finished = False
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        fields = line.split()
        if line.startswith("four_state: "):
            kind = fields[1]
            if kind == "settle" and len(fields) == 11:
                header = dict(zip(fields[1::2], fields[2::2]))
            elif kind == "control" and len(fields) == 11:
                controls[fields[2]] = dict(zip(fields[3::2], fields[4::2]))
            elif kind == "data" and len(fields) == 9:
                data[fields[2]] = dict(zip(fields[3::2], fields[4::2]))
            elif kind == "unknown" and len(fields) == 6:
                unknown.append(line[len("four_state: "):])
            elif kind == "commands" and len(fields) == 3:
                commands = int(fields[2])
            elif kind == "result" and len(fields) == 5:
                result = (fields[2], int(fields[4]))
            else:
                raise NotRun(f"{log}: unparsed line '{line}'")
        elif re.match(r"(ERROR|WARNING): \S+:\d+:", line):
            detail = lines[index] if index < len(lines) else ""
            stamp = re.match(r"\s+Time:\s+(\d+)\s+Scope:\s+(\S+)", detail)
            if not stamp:
                raise NotRun(f"{log}: unparsed line '{line}'")
            index += 1
            assertions.append((int(stamp.group(1)), line.strip(), stamp.group(2)))
        elif re.match(r"\S+:\d+: \$finish called at \d+", line):
            finished = True
        else:
            raise NotRun(f"{log}: unparsed line '{line}'")

    if not finished or header is None or result is None or commands is None:
        raise NotRun(f"{log}: the testbench did not finish its report")
    if int(header["settle"]) != settle:
        raise NotRun(f"{log}: testbench used settle {header['settle']}, expected {settle}")
    if len(controls) != CONTROL_PORTS or len(data) != DATA_PORTS:
        raise NotRun(f"{log}: {len(controls)} control and {len(data)} data lines, "
                     f"expected {CONTROL_PORTS} and {DATA_PORTS}")
    return header, controls, data, unknown, commands, result, assertions


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Four-state reset simulation of rmc_top",
        epilog="exit status: 0 pass, 1 unknown control output, 2 not run")
    parser.add_argument("netlist", nargs="?", help="gate netlist of rmc_top (omit with --rtl)")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json")
    parser.add_argument("--name", help="run folder under the build folder")
    parser.add_argument("--build", default=str(BUILD_DIR))
    parser.add_argument("--reset-cycles", type=int, default=RESET_CYCLES)
    parser.add_argument("--idle-cycles", type=int, default=IDLE_CYCLES)
    arguments = parser.parse_args()
    if arguments.rtl == bool(arguments.netlist):
        parser.error("give a netlist or --rtl")
    if arguments.reset_cycles < 16:
        parser.error("rst_core_n must stay low for at least 16 clk_core cycles")

    started = time.monotonic()
    name = arguments.name or ("rtl" if arguments.rtl else Path(arguments.netlist).stem)
    run_dir = Path(arguments.build) / name
    run_dir.mkdir(parents=True, exist_ok=True)

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise NotRun(f"{tool} not found")
    paths = model_paths()

    settle, stages, chains = settling_window()
    if arguments.rtl:
        sources, scan_checked, facts = prepare_rtl(paths)
    else:
        netlist = Path(arguments.netlist).resolve()
        if not netlist.exists():
            raise NotRun(f"netlist missing: {netlist}")
        sources, scan_checked, facts = prepare_netlist(netlist, run_dir, paths)

    print(f"four_state: run folder {run_dir}")
    for fact in facts:
        print(f"  {fact}")
    chain_text = ", ".join(f"{chain} {edges}" for chain, edges in sorted(chains.items()))
    print(f"  settling window  {settle} clk_core edges ({stages} stages a synchronizer; "
          f"edges to assertion: {chain_text}; one more for the pin)")

    image = run_dir / "four_state.vvp"
    compile_log = run_dir / "compile.log"
    command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image),
               str(TESTBENCH), *map(str, sources)]
    if run(command, compile_log, COMPILE_TIMEOUT_S) != 0 or not image.exists():
        errors = [line for line in compile_log.read_text().splitlines()
                  if "error" in line.lower() or "syntax" in line.lower()]
        raise NotRun("iverilog failed, log in " + str(compile_log) + "\n  " + "\n  ".join(errors[:10]))

    sim_log = run_dir / "simulation.log"
    command = ["vvp", "-n", str(image),
               f"+settle_edges={settle}", f"+scan_checked={scan_checked:04x}",
               f"+reset_cycles={arguments.reset_cycles}", f"+idle_cycles={arguments.idle_cycles}"]
    if run(command, sim_log, RUN_TIMEOUT_S) != 0:
        raise NotRun(f"vvp failed, log in {sim_log}")

    header, controls, data, unknown, commands, result, assertions = read_results(sim_log, settle)
    settle_ps = int(header["settle_ps"])
    late = [entry for entry in assertions if entry[0] > settle_ps]

    print(f"  reset            pins low to edge {header['release']}, "
          f"{int(header['edges']) - int(header['release'])} idle cycles after release")
    print(f"  DFI commands     {commands} cycles with a command after release")
    print(f"  assertions       {len(assertions) - len(late)} in the settling window, {len(late)} after it")
    print()
    print(f"  {'control output':<18} {'width':>5} {'known from edge':>15} {'unknown samples':>15}  final")
    for port, fields in controls.items():
        known = int(fields["last_unknown"]) + 1 if fields["last_unknown"] != header["edges"] else "never"
        print(f"  {port:<18} {fields['width']:>5} {known:>15} {fields['unknown']:>15}  {fields['final']}")
    print()
    print(f"  {'data output':<18} {'width':>5} {'known from edge':>15} {'unknown bits at end':>19}")
    for port, fields in data.items():
        known = int(fields["last_unknown"]) + 1 if fields["unknown_bits"] == "0" else "never"
        print(f"  {port:<18} {fields['width']:>5} {known:>15} {fields['unknown_bits']:>19}")
    print()
    if unknown:
        print(f"  first {len(unknown)} unknown samples:")
    for line in unknown:
        print(f"    {line}")
    for stamp, message, scope in late:
        print(f"  assertion at {stamp} ps: {message} in {scope}")

    seconds = time.monotonic() - started
    verdict, count = result
    if verdict == "pass" and count == 0 and not late:
        print(f"four_state: PASS, no unknown control output after edge {settle} ({seconds:.0f} s)")
        return PASSED
    print(f"four_state: FAIL, {count} unknown control samples after edge {settle}, "
          f"{len(late)} assertions after it ({seconds:.0f} s)")
    return UNKNOWN_FOUND


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NotRun as problem:
        print(f"four_state: NOT RUN, {problem}")
        sys.exit(NOT_RUN)
