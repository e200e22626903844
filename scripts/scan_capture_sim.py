#!/usr/bin/env python3
# Scan capture simulation

import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from scan_shift_sim import (ScanError, cell_library, check_chains, check_netlist, escaped,  # noqa: E402
                            plain, port_bit, read_chains, read_netlist, run)
from model import regs  # noqa: E402

# Tester timing in ps, from the rising edge that starts each cycle
PERIOD = 40000
INPUT_DELAY = 5000
FALL = 20000
SCAN_EN_DELAY = 5000
PEEK = 30000
STROBE = 35000

# Operation after test mode
CLK_PERIOD = 10000
DCO_PERIOD = 10002
SCLK_PERIOD = 100000
FRAME_GAP = 200000

MACRO_PINS = ("A_ADDR", "A_DIN", "A_MEN", "A_WEN", "A_REN")
TEST_POINT = re.compile(r"^(?P<wrapper>.+)\.tp_q\[\d+\]")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|dlygate|inv)\w*$")
TIE_CELL = re.compile(r"^sg13g2_tie\w*$")
CONTROL_INPUTS = {"clk", "rst_n", "test_mode", "scan_en", "spi_cs_n", "adc_dco", "spi_sclk"}

# Half-framed write left by scan: bit 39 commits, and 0x0A is NU_START
SPI_FRAME = "u_core.u_spi_slave"
HALF_FRAMED_COUNT = 38
HALF_FRAMED_COMMAND = 0x0A
HALF_FRAMED_SHIFT = 0x2AAAAAAA

# One stuck-at per macro, every pin kind, both values
DEFAULT_FAULTS = (
    "u_core.u_sweep0.u_macro/A_ADDR[3]=1",
    "u_core.u_sweep1.u_macro/A_DIN[50]=0",
    "u_core.u_fringe0.u_macro/A_MEN=1",
    "u_core.u_fringe1.u_macro/A_WEN=0",
    "u_core.u_map_lo.u_macro/A_REN=1",
    "u_core.u_map_hi.u_macro/A_DIN[17]=1",
    "u_core.u_result_ram.u_macro/A_ADDR[6]=0",
)

failures = []


def log(message):
    print(f"scan_capture_sim: {message}", flush=True)


def report(item, passed, detail):
    print(f"scan_capture_sim: {'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


# Netlist connections, bit by bit

NET_TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?")


def bit_nets(expression):
    """Nets of a pin expression, most significant bit first"""
    nets = []
    for token in NET_TOKEN.findall(expression):
        if token.startswith("\\"):
            nets.append(plain(token))
        elif "'" in token:
            width, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            nets.extend(f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width))))
        else:
            nets.append(re.sub(r"\s+", "", token))
    return nets


def read_connections(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise ScanError(f"{path}: module {top} not found")
    body = text[text.find(";", start.end()) + 1:text.find("endmodule", start.end())]
    instance_pattern = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)")
    cells = {}
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.extend(zip(bit_nets(left), bit_nets(right)))
            continue
        match = instance_pattern.match(statement)
        if match and keyword not in ("input", "output", "inout", "wire", "supply0", "supply1", "tri", "reg"):
            pins = {pin: bit_nets(expression) for pin, expression in pin_pattern.findall(match.group(3))}
            cells[plain(match.group(2))] = (plain(match.group(1)), pins)
    return cells, aliases


def model_modules(models):
    for path in models:
        yield from re.findall(r"^module\s+(\S+?)\s*\((.*?)^endmodule", Path(path).read_text(), flags=re.M | re.S)


def read_directions(models):
    directions = {}
    for module, body in model_modules(models):
        pins = directions.setdefault(module, {})
        for direction, name in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*[;,)]", body):
            pins[name] = direction
    return directions


class Design:
    def __init__(self, chains, netlist, top):
        self.top = top
        log(f"reading {chains}")
        self.chains = read_chains(chains)
        lengths = [len(chain["flops"]) for chain in self.chains]
        falls = [sum(edge == "fall" for edge, _, _ in chain["flops"]) for chain in self.chains]
        log(f"{len(self.chains)} chains, lengths {lengths}, falling-edge flops at the heads {falls}")
        problems = check_chains(self.chains)

        log(f"reading {netlist}")
        self.ports, self.instances = read_netlist(netlist, top)
        self.scan_flops, netlist_problems = check_netlist(self.chains, self.instances)
        problems += netlist_problems
        if problems:
            raise ScanError("chain list does not fit the netlist:\n  " + "\n  ".join(problems[:20]))
        self.cells, self.aliases = read_connections(netlist, top)
        log(f"{len(self.cells)} instances, {len(self.scan_flops)} scan flops")

        self.flops = [name for chain in self.chains for _, name, _ in chain["flops"]]
        self.position = {}
        for chain in self.chains:
            for position, (_, name, _) in enumerate(chain["flops"]):
                self.position[name] = (chain["index"], position)
        self.inputs = []
        self.outputs = []
        for name, (direction, bounds) in sorted(self.ports.items()):
            bits = [name] if bounds is None else [f"{name}[{bit}]" for bit in range(min(bounds), max(bounds) + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.input_index = {name: index for index, name in enumerate(self.inputs)}
        self.output_index = {name: index for index, name in enumerate(self.outputs)}
        for chain in self.chains:
            if chain["scan_in"] not in self.input_index or chain["scan_out"] not in self.output_index:
                raise ScanError(f"chain {chain['index']}: port {chain['scan_in']} or {chain['scan_out']} not in the netlist")
        for name in ("clk", "rst_n", "test_mode", "scan_en", "spi_cs_n"):
            if name not in self.input_index:
                raise ScanError(f"input {name} not found in the netlist")
        self.scan_ins = [self.input_index[chain["scan_in"]] for chain in self.chains]
        self.scan_outs = [self.output_index[chain["scan_out"]] for chain in self.chains]

    def expression(self, name):
        """Bench expression of a port bit or of a net inside the netlist"""
        if name in self.input_index or name in self.output_index:
            return port_bit(self.ports, name)[0]
        return f"dut.{escaped(name)}"

    def connect(self, directions):
        self.driver = {}
        for name, (cell, pins) in self.cells.items():
            for pin, nets in pins.items():
                if directions.get(cell, {}).get(pin) == "output":
                    for net in nets:
                        self.driver[net] = (name, pin)
        for left, right in self.aliases:
            self.driver[left] = ("assign", right)

    def split(self, bits):
        result = []
        offset = 0
        for chain in self.chains:
            result.append(bits[offset:offset + len(chain["flops"])])
            offset += len(chain["flops"])
        return result


def flat(state):
    return [bit for chain in state for bit in chain]


def register_flops(design, register):
    """Chain flops of a register by bit, each holding the bit itself on its output"""
    flops = {}
    pattern = re.compile(re.escape(register) + r"\[(\d+)\]\$_\w+$")
    for chain in design.chains:
        for _, name, output in chain["flops"]:
            match = pattern.match(name)
            if match:
                bit = int(match.group(1))
                if output != f"{register}[{bit}]":
                    raise ScanError(f"{name} drives {output}, not {register}[{bit}], so its polarity is not known")
                flops[bit] = name
    return flops


# Four-state cell models for the reference

FLOP_CELLS = {
    "sg13g2_dfrbp": ("D", "~RESET_B", "1'b0", ("Q", "Q_N")),
    "sg13g2_dfrbpq": ("D", "~RESET_B", "1'b0", ("Q",)),
    "sg13g2_sdfrbp": ("SCE ? SCD : D", "~RESET_B", "1'b0", ("Q", "Q_N")),
    "sg13g2_sdfrbpq": ("SCE ? SCD : D", "~RESET_B", "1'b0", ("Q",)),
    "sg13g2_sdfbbp": ("SCE ? SCD : D", "~RESET_B", "~SET_B", ("Q", "Q_N")),
}
LATCH_CELLS = {
    "sg13g2_dlhq": ("GATE", "D", "1'b0", ("Q",)),
    "sg13g2_dlhr": ("GATE", "D", "~RESET_B", ("Q", "Q_N")),
    "sg13g2_dlhrq": ("GATE", "D", "~RESET_B", ("Q",)),
    "sg13g2_dllr": ("~GATE_N", "D", "~RESET_B", ("Q", "Q_N")),
    "sg13g2_dllrq": ("~GATE_N", "D", "~RESET_B", ("Q",)),
    "sg13g2_lgcp": ("~CLK", "GATE", "1'b0", ("GCLK",)),
    "sg13g2_slgcp": ("~CLK", "GATE | SCE", "1'b0", ("GCLK",)),
}


def four_state_model(cell, pins):
    family = re.sub(r"_\d+$", "", cell)
    lines = [f"module {cell} ({', '.join(sorted(pins))});"]
    lines += [f"  {direction} {pin};" for pin, direction in sorted(pins.items())]
    if family in FLOP_CELLS:
        data, reset, set_, outputs = FLOP_CELLS[family]
        # A clock edge to or from an unknown level keeps the state only where data and state agree
        lines += [
            "  reg state;",
            "  reg clock_last;",
            "  reg rising;",
            "  reg maybe;",
            f"  wire data = {data};",
            f"  wire reset = {reset};",
            f"  wire set = {set_};",
            "  initial begin state = 1'bx; clock_last = 1'bx; end",
            "  always @(CLK or reset or set) begin",
            "    rising = clock_last === 1'b0 && CLK === 1'b1;",
            "    maybe = !rising && CLK !== clock_last && clock_last !== 1'b1 && CLK !== 1'b0;",
            "    clock_last = CLK;",
            "    if (reset === 1'b1 && set === 1'b0) state <= 1'b0;",
            "    else if (set === 1'b1 && reset === 1'b0) state <= 1'b1;",
            "    else if (reset !== 1'b0 || set !== 1'b0) state <= 1'bx;",
            "    else if (rising) state <= data;",
            "    else if (maybe) state <= (state === data) ? state : 1'bx;",
            "  end",
        ]
    elif family in LATCH_CELLS:
        enable, data, reset, outputs = LATCH_CELLS[family]
        lines += [
            "  reg state;",
            f"  wire enable = {enable};",
            f"  wire data = {data};",
            f"  wire reset = {reset};",
            "  initial state = 1'bx;",
            "  always @(enable or data or reset) begin",
            "    if (reset === 1'b1) state = 1'b0;",
            "    else if (reset !== 1'b0) state = 1'bx;",
            "    else if (enable === 1'b1) state = data;",
            "    else if (enable !== 1'b0) state = (state === data) ? state : 1'bx;",
            "  end",
        ]
    else:
        return None
    assignments = {"Q": "state", "Q_N": "~state", "GCLK": "CLK & state"}
    lines += [f"  assign {output} = {assignments[output]};" for output in outputs]
    return "\n".join(lines + ["endmodule", ""])


def reference_library(build, models, used):
    """Cell models with four-state flops, latches and multiplexers, and macros driving unknowns"""
    directions = read_directions(models)
    text = Path(models[0]).read_text()
    replaced = []
    for cell in sorted(used):
        module = re.search(r"^module\s+" + re.escape(cell) + r"\b.*?^endmodule\n", text, flags=re.M | re.S)
        if not module:
            continue
        model = None
        if "always" in module.group(0):
            model = four_state_model(cell, directions[cell])
            if model is None:
                raise ScanError(f"no four-state model for the sequential cell {cell}")
        elif re.fullmatch(r"sg13g2_mux2_\d+", cell):
            # The Liberty function gives an unknown for an unknown select with equal data inputs
            model = f"module {cell} (A0, A1, S, X);\n  input A0;\n  input A1;\n  input S;\n  output X;\n" \
                    "  assign X = S ? A1 : A0;\nendmodule\n"
        if model:
            text = text.replace(module.group(0), model)
            replaced.append(cell)
    library = [build / "reference_cells.v"]
    library[0].write_text(text)
    for stub in models[1:]:
        library.append(build / f"reference_{Path(stub).name}")
        library[-1].write_text(Path(stub).read_text().replace("= '0;", "= 'x;"))
    return library, replaced


# Tester program: clock cycles for the chains, timed actions before and after them

class Program:
    def __init__(self, design):
        self.design = design
        # reset, then test mode entry with the clocks stopped low
        self.before = [(0, name, 0) for name in design.inputs]
        self.before += [(0, "rst_n", 0), (0, "spi_cs_n", 1), (100000, "rst_n", 1), (200000, "test_mode", 1),
                        (300000, "spi_cs_n", 0), (400000, "scan_en", 1)]
        self.start = 1000000
        self.cycles = []
        self.after = []

    def cycle(self, inputs=None, scan_en=None, peek=None):
        self.cycles.append({"scan_in": None, "inputs": inputs or {}, "scan_en": scan_en, "peek": peek})

    def end(self):
        return self.start + PERIOD * len(self.cycles)


def chain_model(design, program):
    """Follow every chain through the program with symbolic bits.

    Returns the chain states before each capture pulse with its cycle, the scan-out of every
    strobe and the state after the last cycle. A bit is ('in', chain, cycle) for a scan-in bit,
    ('cap', capture, chain, position) for a captured one and None where unknown."""
    states = [[None] * len(chain["flops"]) for chain in design.chains]
    falls = [sum(edge == "fall" for edge, _, _ in chain["flops"]) for chain in design.chains]
    scan_en = 1
    capture = None
    snapshots = []
    strobes = []
    for number, cycle in enumerate(program.cycles):
        # rising edge
        if scan_en:
            capture = None
            for index, state in enumerate(states):
                count = falls[index]
                source = state[count - 1] if count else (("in", index, number - 1) if number else None)
                states[index] = state[:count] + [source] + state[count:-1]
        else:
            if capture is not None:
                raise ScanError(f"cycle {number}: scan_en low for more than one capture pulse")
            capture = len(snapshots)
            snapshots.append(([list(state) for state in states], number))
            for index, state in enumerate(states):
                for position in range(falls[index], len(state)):
                    state[position] = ("cap", capture, index, position)

        # falling edge
        if scan_en:
            for index, state in enumerate(states):
                count = falls[index]
                if count:
                    states[index] = [("in", index, number)] + state[:count - 1] + state[count:]
        elif capture is not None:
            for index, state in enumerate(states):
                for position in range(falls[index]):
                    state[position] = ("cap", capture, index, position)
        else:
            raise ScanError(f"cycle {number}: scan_en low at a falling edge before the capture pulse")

        if cycle["scan_en"] is not None:
            scan_en = cycle["scan_en"]
        strobes.append([state[-1] for state in states])
    return snapshots, strobes, [list(state) for state in states]


def load_scan_in(program, targets, generator):
    """Scan-in bits that put each wanted state where the model placed its tokens, random elsewhere"""
    chains = len(program.design.chains)
    values = {(chain, number): generator.randint(0, 1) for number in range(len(program.cycles)) for chain in range(chains)}
    for tokens, wanted, label in targets:
        for chain, bits in enumerate(tokens):
            for position, token in enumerate(bits):
                if token is None or token[0] != "in":
                    raise ScanError(f"{label}: chain {chain} position {position} is not loaded")
                values[(token[1], token[2])] = wanted[chain][position]
    for number, cycle in enumerate(program.cycles):
        cycle["scan_in"] = [values[(chain, number)] for chain in range(chains)]
    return values


def render(program, window, extra=()):
    """Timed events of a program, with scan_en moved to the rising-edge window if asked"""
    design = program.design
    events = []

    def add(time_ps, kind, index, value):
        events.append((time_ps, len(events), kind, index, value))

    for time_ps, name, value in program.before:
        add(time_ps, 0, design.input_index[name], value)
    clock = design.input_index["clk"]
    scan_en = design.input_index["scan_en"]
    for number, cycle in enumerate(program.cycles):
        start = program.start + PERIOD * number
        add(start, 0, clock, 1)
        for index, value in zip(design.scan_ins, cycle["scan_in"]):
            add(start + INPUT_DELAY, 0, index, value)
        for name, value in cycle["inputs"].items():
            add(start + INPUT_DELAY, 0, design.input_index[name], value)
        add(start + FALL, 0, clock, 0)
        if cycle["scan_en"] is not None:
            moment = start + FALL + SCAN_EN_DELAY if window == "fall" else start + INPUT_DELAY
            add(moment, 0, scan_en, cycle["scan_en"])
        if cycle["peek"] is not None:
            add(start + PEEK, 3, cycle["peek"], 0)
        add(start + STROBE, 2, number, 0)
    for time_ps, kind, index, value in list(program.after) + list(extra):
        if kind == "set":
            add(time_ps, 0, design.input_index[index], value)
        else:
            add(time_ps, kind, index, value)
    events.sort()
    lines = []
    now = 0
    for time_ps, _, kind, index, value in events:
        lines.append(f"{time_ps - now} {kind} {index} {value}\n")
        now = time_ps
    return "".join(lines)


def inputs_at(program, number):
    """Input values at the rising edge of a cycle"""
    design = program.design
    values = {}
    for _, name, value in sorted(program.before, key=lambda item: item[0]):
        values[name] = value
    for cycle in program.cycles[:number]:
        for chain, value in zip(design.chains, cycle["scan_in"]):
            values[chain["scan_in"]] = value
        values.update(cycle["inputs"])
        if cycle["scan_en"] is not None:
            values["scan_en"] = cycle["scan_en"]
    values["clk"] = 0
    return values


# Benches

def port_declarations(design, initial):
    lines = []
    connections = []
    for name, (direction, bounds) in sorted(design.ports.items()):
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if direction == "input":
            lines.append(f"  reg {width}{escaped(name)}{initial};")
        else:
            lines.append(f"  wire {width}{escaped(name)};")
        connections.append(f"    .{escaped(name)}({escaped(name)})")
    return lines + ["", f"  {design.top} dut (", ",\n".join(connections), "  );", ""]


def tester_bench(design, force_nets, watch_nets):
    """Event-driven bench: each line of events.txt is a delay in ps, a kind, an index and a value"""
    lines = ["module scan_capture_tb;"] + port_declarations(design, " = 0")
    lines += ["  integer events, strobes, peeks, delay, kind, index, value;", ""]

    lines += ["  task automatic set_input(input integer index, input integer value);", "    case (index)"]
    lines += [f"      {index}: {design.expression(name)} = value[0];" for index, name in enumerate(design.inputs)]
    lines += ["    endcase", "  endtask", ""]

    # Each forced net takes its value from its own bit. Verilator 5.046 gave every net forced
    # to a constant in this task the value of the last such force.
    lines += [f"  reg [{max(len(force_nets), 1) - 1}:0] forced = 0;", "",
              "  task automatic force_net(input integer index, input integer value);",
              "    forced[index] = value[0];", "    case (index)"]
    for index, net in enumerate(force_nets):
        lines.append(f"      {index}: force {design.expression(net)} = forced[{index}];")
    lines += ["      default: ;", "    endcase", "  endtask", ""]

    lines += ["  task automatic peek(input integer tag);", "    $fwrite(peeks, \"%0d \", tag);"]
    lines += [f"    $fwrite(peeks, \"%b\", dut.{escaped(name)}.Q);" for name in design.flops]
    lines.append("    $fwrite(peeks, \" \");")
    lines += [f"    $fwrite(peeks, \"%b\", {design.expression(net)});" for net in watch_nets]
    lines += ["    $fwrite(peeks, \"\\n\");", "  endtask", ""]

    outputs = ", ".join(design.expression(name) for name in reversed(design.outputs))
    lines += [
        "  initial begin",
        "    events = $fopen(\"events.txt\", \"r\");",
        "    strobes = $fopen(\"strobes.txt\", \"w\");",
        "    peeks = $fopen(\"peeks.txt\", \"w\");",
        "    if (events == 0) $fatal(1, \"no events.txt\");",
        "    while ($fscanf(events, \"%d %d %d %d\\n\", delay, kind, index, value) == 4) begin",
        "      if (delay > 0) #(delay);",
        "      case (kind)",
        "        0: set_input(index, value);",
        f"        2: $fwrite(strobes, \"%0d %b\\n\", index, {{{outputs}}});",
        "        3: peek(index);",
        "        4: force_net(index, value);",
        "        default: $fatal(1, \"unknown event kind %0d\", kind);",
        "      endcase",
        "    end",
        "    $fclose(strobes);",
        "    $fclose(peeks);",
        "    $display(\"events done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def reference_bench(design, patterns):
    """Deposit each loaded state, apply the capture inputs and give one clk pulse with scan_en low"""
    lines = ["`timescale 1ps/1ps", "", "module scan_reference_tb;"] + port_declarations(design, "")
    lines += [
        f"  reg [{len(design.flops) - 1}:0] states [0:{patterns - 1}];",
        f"  reg [{len(design.inputs) - 1}:0] stimulus [0:{patterns - 1}];",
        "  integer pattern;",
        "  integer captured;",
        "",
        "  initial begin",
        "    $readmemb(\"states.mem\", states);",
        "    $readmemb(\"stimulus.mem\", stimulus);",
        "    captured = $fopen(\"captured.txt\", \"w\");",
        f"    for (pattern = 0; pattern < {patterns}; pattern = pattern + 1) begin",
    ]
    lines += [f"      {design.expression(name)} = stimulus[pattern][{index}];" for index, name in enumerate(design.inputs)]
    lines.append("      #20000;")
    lines += [f"      dut.{escaped(name)}.state = states[pattern][{index}];" for index, name in enumerate(design.flops)]
    clock = design.expression("clk")
    lines += [f"      #20000 {clock} = 1'b1;", f"      #20000 {clock} = 1'b0;", "      #20000;"]
    lines += [f"      $fwrite(captured, \"%b\", dut.{escaped(name)}.Q);" for name in design.flops]
    lines += ["      $fwrite(captured, \"\\n\");", "    end", "    $fclose(captured);", "    $finish;", "  end", "",
              "endmodule"]
    return "\n".join(lines) + "\n"


def memory_line(bits):
    """$readmemb line whose bit i is bits[i]"""
    return "".join(str(bit) for bit in reversed(bits)) + "\n"


def run_bench(binary, work, events, timeout):
    work.mkdir(parents=True, exist_ok=True)
    (work / "events.txt").write_text(events)
    for name in ("strobes.txt", "peeks.txt"):
        (work / name).unlink(missing_ok=True)
    started = time.time()
    with open(work / "simulation.log", "w") as output:
        try:
            result = subprocess.run([str(binary)], stdout=output, stderr=subprocess.STDOUT, cwd=work, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScanError(f"simulation in {work} timed out after {timeout} s")
    if result.returncode != 0 or "events done" not in (work / "simulation.log").read_text():
        raise ScanError(f"simulation in {work} failed, see {work / 'simulation.log'}")
    strobes = {}
    for line in (work / "strobes.txt").read_text().splitlines():
        tag, bits = line.split()
        strobes[int(tag)] = [int(bit) for bit in reversed(bits)]
    peeks = {}
    for line in (work / "peeks.txt").read_text().splitlines():
        tag, flops, watched = (line.split(" ") + [""])[:3]
        peeks[int(tag)] = ([int(bit) for bit in flops], [int(bit) for bit in watched])
    return strobes, peeks, time.time() - started


# Test points on the functional macro inputs

def macro_pins(design):
    pins = {}
    for name, (cell, connections) in sorted(design.cells.items()):
        if not cell.startswith("RM_IHPSG13"):
            continue
        for pin in MACRO_PINS:
            nets = connections.get(pin)
            if nets is None:
                raise ScanError(f"{name} has no {pin} connection")
            if len(nets) == 1:
                pins[(name, pin)] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[(name, f"{pin}[{bit}]")] = net
    return pins


def buffer_root(design, net):
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None:
            return net
        if driver[0] == "assign":
            net = driver[1]
            continue
        cell, pins = design.cells[driver[0]]
        if not BUFFER_CELL.match(cell):
            return net
        net = pins["A"][0]
    return net


def test_point_cones(design, pins, sequential):
    """Test-point flops of each macro's wrapper, the pin nets their parity logic reads and every net it visits"""
    pin_nets = {}
    for (macro, _), net in pins.items():
        pin_nets.setdefault(macro, set()).add(net)
    cones = {}
    for macro in sorted(pin_nets):
        wrapper = macro.rsplit(".", 1)[0]
        flops = sorted(name for name in design.cells
                       if TEST_POINT.match(name) and TEST_POINT.match(name).group("wrapper") == wrapper)
        read = set()
        visited = set()
        work = [design.cells[name][1]["D"][0] for name in flops]
        while work:
            net = work.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in pin_nets[macro]:
                read.add(net)
                continue
            driver = design.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "assign":
                work.append(driver[1])
                continue
            cell, connections = design.cells[driver[0]]
            if cell in sequential or cell.startswith("RM_IHPSG13"):
                continue
            for pin, nets in connections.items():
                if pin != driver[1]:
                    work.extend(nets)
        cones[macro] = (flops, read, visited)
    return cones


def pin_report(design, pins, cones):
    """Whether each pin's net is read by a parity input, reaches one only before a buffer or
    inverter, is tied to a constant or is not read"""
    rows = {}
    status = {}
    roots = {macro: {buffer_root(design, name) for name in visited} for macro, (_, _, visited) in cones.items()}
    for (macro, pin), net in pins.items():
        flops, read, _ = cones[macro]
        driver = design.driver.get(net)
        if net in read:
            kind = "same"
        elif buffer_root(design, net) in roots[macro]:
            kind = "split"
        elif net.startswith("1'b") or (driver and driver[0] != "assign" and TIE_CELL.match(design.cells[driver[0]][0])):
            kind = "tied"
        else:
            kind = "unread"
        status[(macro, pin)] = kind
        row = rows.setdefault(macro, {"pins": 0, "flops": len(flops), "same": 0, "split": 0, "tied": 0, "unread": 0})
        row["pins"] += 1
        row[kind] += 1
    return rows, status


def check_pins(rows, status):
    log("functional macro input pins against the test-point parity inputs:")
    columns = ("pins", "flops", "same", "split", "tied", "unread")
    log(f"  {'macro':30} {'pins':>5} {'flops':>6} {'same net':>9} {'split':>6} {'tied':>5} {'unread':>7}")
    total = {key: sum(row[key] for row in rows.values()) for key in columns}
    for macro, row in sorted(rows.items()) + [("all", total)]:
        log(f"  {macro:30} {row['pins']:5} {row['flops']:6} {row['same']:9} {row['split']:6} {row['tied']:5} "
            f"{row['unread']:7}")
    unread = [f"{macro}/{pin}" for (macro, pin), kind in sorted(status.items()) if kind == "unread"]
    missing = [macro for macro, row in sorted(rows.items()) if row["flops"] == 0]
    report("c2/pins", not unread and not missing,
           f"{total['pins']} pins on {len(rows)} macros, {total['same']} read by a parity input on the pin's own net, "
           f"{total['split']} only before a buffer or inverter, {total['tied']} tied to a constant, "
           f"{total['unread']} not read"
           + (f" ({', '.join(unread[:4])}{' and more' if len(unread) > 4 else ''})" if unread else "")
           + (f"; no test-point flop in {', '.join(missing)}" if missing else ""))


def read_faults(texts, pins, required):
    faults = []
    for text in texts:
        match = re.fullmatch(r"(.+)/(\w+(?:\[\d+\])?)=([01])", text)
        if not match or (match.group(1), match.group(2)) not in pins:
            if not required:
                continue
            raise ScanError(f"fault {text} does not name a functional macro input pin of the netlist")
        macro, pin = match.group(1), match.group(2)
        faults.append((macro, pin, int(match.group(3)), pins[(macro, pin)]))
    return faults


# Capture: load, capture and unload random patterns

def capture_program(design, generator, patterns):
    program = Program(design)
    longest = max(len(chain["flops"]) for chain in design.chains)
    functional = [name for name in design.inputs
                  if name not in CONTROL_INPUTS and name not in {chain["scan_in"] for chain in design.chains}]
    for pattern in range(patterns):
        # the first rising edge shifts before any scan-in bit is applied
        load = longest + 1 if pattern == 0 else longest
        for number in range(load - 1):
            program.cycle()
        # capture inputs after the last shift's rising edge, scan_en low after its falling edge
        program.cycle({name: generator.randint(0, 1) for name in functional}, scan_en=0, peek=2 * pattern)
        program.cycle(scan_en=1, peek=2 * pattern + 1)
    for number in range(longest):
        program.cycle()
    return program


def resolve(token, values, captured):
    if token is None:
        return None
    if token[0] == "in":
        return values[(token[1], token[2])]
    return captured[token[1]][token[2]][token[3]]


def where(design, places, limit=3):
    names = [f"chain {chain} position {position} {design.chains[chain]['flops'][position][1]}"
             for chain, position in places[:limit]]
    return ", ".join(names) + (f" and {len(places) - limit} more" if len(places) > limit else "")


def masked_summary(design, state):
    registers = {}
    for name, bit in zip(design.flops, flat(state)):
        if bit is None:
            register = re.sub(r"(\[\d+\])?\$_\w+$", "", name)
            registers[register] = registers.get(register, 0) + 1
    largest = sorted(registers.items(), key=lambda item: -item[1])[:3]
    text = ", ".join(f"{count} of {name}" for name, count in largest) + (" and more" if len(registers) > 3 else "")
    return sum(registers.values()), text


def compare_capture(design, run_result, wanted, captured, expected, values, patterns):
    """Scan-out against the expected bits, and the chain states before and after each capture pulse"""
    strobes, peeks, _ = run_result
    mismatches = []
    compared = 0
    for number, tokens in enumerate(expected):
        if number not in strobes:
            raise ScanError(f"no strobe in cycle {number}")
        for chain, token in enumerate(tokens):
            want = resolve(token, values, captured)
            if want is None:
                continue
            compared += 1
            if strobes[number][design.scan_outs[chain]] != want:
                mismatches.append((number, chain, token))
    states = []
    for pattern in range(patterns):
        loaded = design.split(peeks[2 * pattern][0])
        after = design.split(peeks[2 * pattern + 1][0])
        wrong = [(chain, position) for chain, bits in enumerate(wanted[pattern])
                 for position, bit in enumerate(bits) if loaded[chain][position] != bit]
        differ = [(chain, position) for chain, bits in enumerate(captured[pattern])
                  for position, bit in enumerate(bits) if bit is not None and after[chain][position] != bit]
        unloaded = [item for item in mismatches if item[2] and item[2][0] == "cap" and item[2][1] == pattern]
        states.append((wrong, differ, unloaded))
    return compared, mismatches, states


def check_capture(design, comparison, captured, cycles):
    compared, mismatches, states = comparison
    for pattern, (wrong, differ, unloaded) in enumerate(states):
        masked, _ = masked_summary(design, captured[pattern])
        report(f"c1/pattern{pattern}", not wrong and not differ and not unloaded,
               f"{len(design.flops) - masked} chain flops compared, {masked} masked; loaded state "
               + ("as shifted in" if not wrong else f"wrong in {len(wrong)} flops ({where(design, wrong)})")
               + "; captured state "
               + ("equals the reference" if not differ else f"differs in {len(differ)} flops ({where(design, differ)})")
               + "; scan-out " + ("equals the reference" if not unloaded else f"differs in {len(unloaded)} bits"))

    if mismatches:
        chains = {}
        for _, chain, token in mismatches:
            chains.setdefault(chain, []).append(token)
        for chain, tokens in sorted(chains.items()):
            positions = sorted({token[3] for token in tokens if token and token[0] == "cap"})
            log(f"scan-out of chain {chain} differs in {len(tokens)} bits"
                + (f", captured at positions {positions[0]} to {positions[-1]}" if positions else ""))
        for _, chain, token in mismatches[:6]:
            if token[0] == "cap":
                log(f"  pattern {token[1]} chain {chain} position {token[3]} {design.chains[chain]['flops'][token[3]][1]}")
            else:
                log(f"  chain {chain} scan-in bit of cycle {token[2]}")
    report("c1/unload", not mismatches, f"{compared} scan-out bits compared in {cycles} cycles, {len(mismatches)} differ")


def check_faults(design, faults, status, results, expected, values, captured, patterns, clean):
    report("c2/fault-free", clean, "the fault-free run equals the reference" if clean
           else "the fault-free run differs from the reference")
    strobes, peeks, _ = results["capture"]
    for number, (macro, pin, value, net) in enumerate(faults):
        faulty = results[f"fault{number}"][0]
        excited = sum(peeks[2 * pattern][1][number] != value for pattern in range(patterns))
        changed = []
        for cycle, tokens in enumerate(expected):
            for chain, token in enumerate(tokens):
                if resolve(token, values, captured) is None:
                    continue
                if faulty[cycle][design.scan_outs[chain]] != strobes[cycle][design.scan_outs[chain]]:
                    changed.append(token)
        flops = sorted({design.chains[token[2]]["flops"][token[3]][1] for token in changed if token and token[0] == "cap"})
        seen = ", ".join(flops[:3]) + (f" and {len(flops) - 3} more" if len(flops) > 3 else "")
        report(f"c2/{macro}/{pin}", bool(changed),
               f"stuck-at-{value} on net {net} ({status[(macro, pin)]} net at the parity input), "
               f"excited in {excited} of {patterns} patterns, {len(changed)} scan-out bits changed"
               + (f" in {seen}" if changed else ""))


# Test-mode exit with a half-framed SPI write in the chains

def spi_frame(start, bits, select=True):
    """Host actions of one mode 0 frame and the times that it samples spi_miso before each rising edge"""
    actions = [(start, "spi_cs_n", 0)] if select else []
    samples = []
    for index, bit in enumerate(bits):
        edge = start + index * SCLK_PERIOD
        actions.append((edge + 5000, "spi_mosi", bit))
        actions.append((edge + SCLK_PERIOD // 2, "spi_sclk", 1))
        actions.append((edge + SCLK_PERIOD, "spi_sclk", 0))
        samples.append(edge + SCLK_PERIOD // 2 - 5000)
    end = start + len(bits) * SCLK_PERIOD + SCLK_PERIOD // 2
    actions += [(end, "spi_cs_n", 1), (end, "spi_mosi", 0)]
    return actions, samples


def word_bits(value, width):
    return [(value >> bit) & 1 for bit in reversed(range(width))]


def register_plan(chip_id):
    """Address, name, reset value and the bits written of every listed register"""
    defaults = regs.defaults()
    # CTRL is written with adc_reset alone, so that neither the datapath nor BIST starts
    registers = [(0x00, "ID", chip_id, None), (0x01, "CTRL", 0, 0x4), (0x02, "STATUS", 0, None),
                 (0x03, "IRQ_MASK", 0, 0x1FC), (0x04, "BIST_RESULT", 0, None), (0x05, "SWEEP_COUNT", 0, None),
                 (0x06, "DROP_COUNT", 0, None)]
    for name in ("fit_mode", "base_shift", "expect", "nu_start", "nu_step", "match_window", "etalon_hyst"):
        registers.append((regs.ADDRESS[name], name.upper(), defaults[name], regs.MASK[name]))
    for slot, reset in enumerate(defaults["thresh"]):
        registers.append((regs.ADDRESS["thresh"] + slot, f"THRESH{slot}", reset, regs.MASK["thresh"]))
    for line, reset in enumerate(defaults["gas_line"]):
        registers.append((regs.ADDRESS["gas_line"] + line, f"GAS_LINE{line}", reset, regs.MASK["gas_line"]))
    return registers


def exit_program(design, generator, sequence, chip_id):
    for name in ("spi_sclk", "spi_mosi", "adc_dco"):
        if name not in design.input_index:
            raise ScanError(f"item c4: input {name} not found")
    if "spi_miso" not in design.output_index:
        raise ScanError("item c4: output spi_miso not found")
    frame_registers = {}
    for register, width, value in (("bit_count_q", 6, HALF_FRAMED_COUNT), ("command_q", 8, HALF_FRAMED_COMMAND),
                                   ("shift_q", 31, HALF_FRAMED_SHIFT)):
        flops = register_flops(design, f"{SPI_FRAME}.{register}")
        if sorted(flops) != list(range(width)):
            raise ScanError(f"item c4: {len(flops)} of the {width} flops of {SPI_FRAME}.{register} found in the chains")
        frame_registers[register] = (flops, value)

    # Load a random pattern with the frame flops half through a write to NU_START
    wanted = [[generator.randint(0, 1) for _ in chain["flops"]] for chain in design.chains]
    for flops, value in frame_registers.values():
        for bit, name in flops.items():
            chain, position = design.position[name]
            wanted[chain][position] = (value >> bit) & 1
    program = Program(design)
    longest = max(len(chain["flops"]) for chain in design.chains)
    for number in range(longest):
        program.cycle()
    program.cycle(scan_en=0, peek=0)
    load_scan_in(program, [(chain_model(design, program)[2], wanted, "item c4")], generator)

    # Leave test mode with the clocks stopped low after the last shift, then hold the chip reset
    # for 20 cycles of the restarted clocks, above the specification's 16
    stop = program.end()
    restart = stop + 400000
    release = restart + 20 * max(CLK_PERIOD, DCO_PERIOD) + 5000
    if sequence == "new":
        actions = [(stop + 100000, "spi_cs_n", 1), (stop + 200000, "test_mode", 0),
                   (stop + 300000, "rst_n", 0), (release, "rst_n", 1)]
    else:
        actions = [(stop + 200000, "test_mode", 0), (stop + 300000, "rst_n", 0), (release, "rst_n", 1)]

    # Read every register, then write and read back each writable one. With the old sequence the
    # first frame starts with spi_cs_n still low from test mode.
    frames = []
    moment = restart + 2000000
    for address, name, reset, _ in register_plan(chip_id):
        frames.append(("read", address, name, reset, moment))
        moment += 49 * SCLK_PERIOD + FRAME_GAP
    for address, name, reset, mask in register_plan(chip_id):
        if mask is None:
            continue
        value = generator.getrandbits(32) & mask
        if value == reset:
            value ^= mask
        frames.append(("write", address, name, value, moment))
        moment += 41 * SCLK_PERIOD + FRAME_GAP
        frames.append(("read", address, name, value, moment))
        moment += 49 * SCLK_PERIOD + FRAME_GAP
    finish = moment + 1000000

    timed = [(time_ps, "set", name, value) for time_ps, name, value in actions]
    for name, period, offset in (("clk", CLK_PERIOD, 0), ("adc_dco", DCO_PERIOD, 3700)):
        for edge in range(restart + offset, finish, period):
            timed += [(edge, "set", name, 1), (edge + period // 2, "set", name, 0)]
    reads = []
    tag = len(program.cycles)
    for number, (kind, address, name, value, start) in enumerate(frames):
        if kind == "read":
            bits = [1] + word_bits(address, 7) + [0] * 40
        else:
            bits = [0] + word_bits(address, 7) + word_bits(value, 32)
        frame_actions, samples = spi_frame(start, bits, select=number > 0 or sequence == "new")
        timed += [(time_ps, "set", port, level) for time_ps, port, level in frame_actions]
        if kind == "read":
            tags = list(range(tag, tag + 32))
            timed += [(sample, 2, sample_tag, 0) for sample, sample_tag in zip(samples[16:], tags)]
            tag += 32
            after_write = number > 0 and frames[number - 1][0] == "write" and frames[number - 1][1] == address
            reads.append((name, value, tags, after_write))
    program.after = timed
    log(f"item c4: half-framed write loaded (bit_count_q {HALF_FRAMED_COUNT}, command 0x{HALF_FRAMED_COMMAND:02x}), "
        f"{sequence} exit sequence, {len(frames)} SPI frames in {finish / 1e6:.0f} us")
    return render(program, "fall"), (wanted, frame_registers, reads)


def check_exit(design, run_result, plan):
    wanted, frame_registers, reads = plan
    strobes, peeks, _ = run_result
    loaded = design.split(peeks[0][0])
    wrong = [(chain, position) for chain, bits in enumerate(wanted) for position, bit in enumerate(bits)
             if loaded[chain][position] != bit]
    held = {}
    for register, (flops, _) in frame_registers.items():
        held[register] = sum(loaded[design.position[name][0]][design.position[name][1]] << bit for bit, name in flops.items())
    report("c4/load", not wrong and held["bit_count_q"] == HALF_FRAMED_COUNT and held["command_q"] == HALF_FRAMED_COMMAND,
           f"after the shift bit_count_q is {held['bit_count_q']} and command_q 0x{held['command_q']:02x}, "
           + ("every chain flop as loaded" if not wrong else f"{len(wrong)} flops differ ({where(design, wrong)})"))

    miso = design.output_index["spi_miso"]
    bad_reset = []
    bad_write = []
    for name, expected, tags, after_write in reads:
        value = 0
        for tag in tags:
            value = (value << 1) | strobes[tag][miso]
        if value != expected:
            if after_write:
                bad_write.append(f"{name} 0x{value:08x} after writing 0x{expected:08x}")
            else:
                bad_reset.append(f"{name} 0x{value:08x}, reset 0x{expected:08x}")
    first_reads = sum(not after_write for _, _, _, after_write in reads)
    report("c4/reset-values", not bad_reset,
           f"{first_reads} registers read before any host write, "
           + ("each at its reset value" if not bad_reset else f"{len(bad_reset)} differ: {'; '.join(bad_reset[:4])}"))
    report("c4/write-read", not bad_write,
           f"{len(reads) - first_reads} writable registers written and read back, "
           + ("every value as written" if not bad_write else f"{len(bad_write)} differ: {'; '.join(bad_write[:4])}"))


# Builds

def build_tester(design, models, netlist, bench, root, jobs):
    key = hashlib.sha256()
    for path in [netlist, *models]:
        key.update(Path(path).read_bytes())
    key.update(bench.encode())
    work = root / f"bench_{key.hexdigest()[:16]}"
    binary = work / "obj" / "Vscan_capture_tb"
    if binary.exists():
        log(f"reusing the tester bench in {work}")
        return binary, work
    work.mkdir(parents=True, exist_ok=True)
    (work / "scan_capture_tb.sv").write_text(bench)
    log(f"compiling the tester bench with Verilator in {work}")
    begin = time.time()
    run(["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-j", str(jobs), "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--top-module", "scan_capture_tb", "-Mdir", str(work / "obj"),
         *map(str, models), str(Path(netlist).resolve()), str(work / "scan_capture_tb.sv")], work / "verilator.log")
    log(f"tester bench compiled in {time.time() - begin:.0f} s")
    return binary, work


def run_reference(design, models, netlist, root, wanted, stimulus):
    library_dir = root / "reference_cells"
    library_dir.mkdir(parents=True, exist_ok=True)
    library, replaced = reference_library(library_dir, models, {cell for cell, _ in design.cells.values()})
    bench = reference_bench(design, len(wanted))
    key = hashlib.sha256()
    for path in [netlist, *library]:
        key.update(Path(path).read_bytes())
    key.update(bench.encode())
    work = root / f"reference_{key.hexdigest()[:16]}"
    work.mkdir(exist_ok=True)
    image = work / "reference.vvp"
    begin = time.time()
    if image.exists():
        log(f"reusing the four-state reference in {work}")
    else:
        (work / "scan_reference_tb.v").write_text(bench)
        log(f"compiling the four-state reference with Icarus Verilog in {work}, "
            f"{len(replaced)} cell models made four-state")
        run(["iverilog", "-g2012", "-s", "scan_reference_tb", "-o", f"{image}.tmp", *map(str, library),
             str(Path(netlist).resolve()), str(work / "scan_reference_tb.v")], work / "iverilog.log")
        os.replace(f"{image}.tmp", image)
    (work / "states.mem").write_text("".join(memory_line(flat(state)) for state in wanted))
    (work / "stimulus.mem").write_text("".join(memory_line([values[name] for name in design.inputs]) for values in stimulus))
    (work / "captured.txt").unlink(missing_ok=True)
    run(["vvp", "-n", str(image)], work / "vvp.log", cwd=work)
    rows = (work / "captured.txt").read_text().split() if (work / "captured.txt").exists() else []
    if len(rows) != len(wanted) or any(len(row) != len(design.flops) for row in rows):
        raise ScanError(f"the reference stopped early, see {work / 'vvp.log'}")
    log(f"reference done in {time.time() - begin:.0f} s")
    return [design.split([int(bit) if bit in "01" else None for bit in row]) for row in rows]


def main():
    parser = argparse.ArgumentParser(description="Shift, capture and shift through every scan chain of a netlist, "
                                                 "with stuck-ats on the macro inputs and a test-mode exit")
    parser.add_argument("--chains", required=True, help="chain list written by the stitching step")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the stitched design")
    parser.add_argument("--top", default="alcove_fpe")
    parser.add_argument("--chip-id", type=lambda text: int(text, 0), default=0xA1C00F03,
                        help="ID at reset: 0xA1C00F01 in release 1.1, 0xA1C00F02 in revision 1.2, 0xA1C00F03 in revision 1.3")
    parser.add_argument("--build", default="build/dft/capture")
    parser.add_argument("--tests", default="c1,c2,c4", help="items to run, from c1, c2 and c4")
    parser.add_argument("--patterns", type=int, default=16, help="random capture patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scan-en-window", choices=("fall", "rise"), default="fall",
                        help="change scan_en after a falling edge, or after a rising edge like the other inputs")
    parser.add_argument("--exit-sequence", choices=("new", "old"), default="new",
                        help="raise spi_cs_n before test_mode falls, or leave it low into the first frame")
    parser.add_argument("--fault", action="append", help="MACRO/PIN=VALUE stuck-at for item c2, repeatable")
    parser.add_argument("--cut-test-points", action="store_true",
                        help="hold the data input of every test-point flop at 0, as if the test points were missing")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once and Verilator build jobs, at most 4")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each simulation")
    args = parser.parse_args()
    root = Path(os.path.abspath(args.build))
    tests = [item.strip().lower() for item in args.tests.split(",") if item.strip()]
    jobs = max(1, min(args.jobs, 4))
    started = time.time()

    try:
        if not tests or set(tests) - {"c1", "c2", "c4"}:
            raise ScanError(f"--tests {args.tests}: give items from c1, c2 and c4")
        kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2"
        if not kit.exists():
            raise ScanError("PDK_ROOT does not hold ihp-sg13g2")
        for tool in ("yosys", "verilator", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise ScanError(f"{tool} not found")
        design = Design(args.chains, args.netlist, args.top)
        root.mkdir(parents=True, exist_ok=True)
        (root / "cells").mkdir(exist_ok=True)
        models = cell_library(root / "cells", design.instances, design.ports, kit)
        design.connect(read_directions(models))
        sequential = {module for module, body in model_modules(models) if "always" in body}
        generator = random.Random(args.seed)

        # Macro pins and the test points that read them
        pins = macro_pins(design)
        cones = test_point_cones(design, pins, sequential)
        status = {}
        if "c2" in tests:
            if not pins:
                raise ScanError("item c2: the netlist has no macro")
            rows, status = pin_report(design, pins, cones)
            check_pins(rows, status)

        # The bench holds the force sites of every fault and test point, so that all items share one build
        faults = read_faults(args.fault or DEFAULT_FAULTS, pins, "c2" in tests or bool(args.fault))
        test_point_data = sorted({design.cells[name][1]["D"][0] for flops, _, _ in cones.values() for name in flops})
        if args.cut_test_points and not test_point_data:
            raise ScanError("--cut-test-points: the netlist has no test-point flop")
        cut = [(0, 4, len(faults) + index, 0) for index in range(len(test_point_data))] if args.cut_test_points else []
        bench = tester_bench(design, [net for _, _, _, net in faults] + test_point_data, [net for _, _, _, net in faults])

        # Program for items c1 and c2, and its expected scan-out
        runs = {}
        capture = "c1" in tests or "c2" in tests
        if capture:
            program = capture_program(design, generator, args.patterns)
            snapshots, expected, _ = chain_model(design, program)
            wanted = [[[generator.randint(0, 1) for _ in chain["flops"]] for chain in design.chains]
                      for _ in range(args.patterns)]
            values = load_scan_in(program, [(tokens, state, f"capture in cycle {number}")
                                            for (tokens, number), state in zip(snapshots, wanted)], generator)
            stimulus = [inputs_at(program, number) for _, number in snapshots]
            log(f"program: {args.patterns} patterns in {len(program.cycles)} cycles of {PERIOD // 1000} ns, scan_en "
                f"changed {SCAN_EN_DELAY // 1000} ns after the {'falling' if args.scan_en_window == 'fall' else 'rising'} edge")
            runs["capture"] = render(program, args.scan_en_window, cut)
            if "c2" in tests:
                for number, (_, _, value, _) in enumerate(faults):
                    runs[f"fault{number}"] = render(program, args.scan_en_window, [(0, 4, number, value)] + cut)
        if "c4" in tests:
            runs["exit"], exit_plan = exit_program(design, generator, args.exit_sequence, args.chip_id)

        # Build the tester bench beside the reference
        with ThreadPoolExecutor(max_workers=2) as pool:
            tester = pool.submit(build_tester, design, models, args.netlist, bench, root, jobs)
            if capture:
                reference = pool.submit(run_reference, design, models, args.netlist, root, wanted, stimulus)
                captured = reference.result()
            binary, work = tester.result()
        if capture:
            for pattern, state in enumerate(captured):
                masked, registers = masked_summary(design, state)
                log(f"reference pattern {pattern}: {len(design.flops) - masked} chain flops compared, {masked} masked "
                    "as unknown" + (f" ({registers})" if masked else ""))

        # Simulate, at most jobs at once
        results = {}
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            for name, result in zip(sorted(runs), pool.map(lambda name: run_bench(binary, work / f"run_{name}", runs[name],
                                                                                   args.timeout), sorted(runs))):
                results[name] = result
                log(f"run {name} took {result[2]:.0f} s")

        if capture:
            comparison = compare_capture(design, results["capture"], wanted, captured, expected, values, args.patterns)
            if "c1" in tests:
                check_capture(design, comparison, captured, len(expected))
            if "c2" in tests:
                clean = not comparison[1] and not any(wrong or differ for wrong, differ, _ in comparison[2])
                check_faults(design, faults, status, results, expected, values, captured, args.patterns, clean)
        if "c4" in tests:
            check_exit(design, results["exit"], exit_plan)
    except ScanError as error:
        log(f"FAIL {error}")
        return 1
    log(f"run time {time.time() - started:.0f} s")
    if failures:
        log(f"FAIL {len(failures)} items failed: {', '.join(failures)}")
        return 1
    log("PASS all items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
