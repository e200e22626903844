#!/usr/bin/env python3
# Scan shift simulation

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PEEK_CYCLES = 16
PERIOD_NS = 40
PATTERN_DEPTH = 65536

SYNC_FIRST_STAGE = re.compile(r"(^|[. ])stage1_q(?![A-Za-z0-9_])")

CLOCK_GATE_MODELS = """
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable_latch;
  always @(CLK or GATE) if (!CLK) enable_latch = GATE;
  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latch;
  always @(CLK or GATE or SCE) if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


class ScanError(Exception):
    pass


def log(message):
    print(f"scan_shift_sim: {message}", flush=True)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_chains(path):
    chains = {}
    declared = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] in ("scan_enable", "test_mode"):
            continue
        if fields[0] == "chain" and len(fields) == 5:
            index = int(fields[1])
            if index in declared:
                raise ScanError(f"{path}:{number}: chain {index} declared twice")
            declared[index] = {"scan_in": fields[2], "scan_out": fields[3], "length": int(fields[4])}
            chains[index] = []
        elif len(fields) in (4, 5) and fields[0].isdigit():
            index, position, edge, name = int(fields[0]), int(fields[1]), fields[2], fields[3]
            output = fields[4] if len(fields) == 5 else ""
            if index not in chains:
                raise ScanError(f"{path}:{number}: flop before its chain header")
            if position != len(chains[index]):
                raise ScanError(f"{path}:{number}: chain {index} position {position}, expected {len(chains[index])}")
            if edge not in ("rise", "fall"):
                raise ScanError(f"{path}:{number}: edge must be rise or fall")
            chains[index].append((edge, name, output))
        else:
            raise ScanError(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        raise ScanError(f"{path}: no chain")
    result = []
    for index in sorted(chains):
        result.append(dict(declared[index], index=index, flops=chains[index]))
    return result


def check_chains(chains):
    problems = []
    seen = {}
    for chain in chains:
        index = chain["index"]
        flops = chain["flops"]
        if len(flops) != chain["length"]:
            problems.append(f"chain {index} lists {len(flops)} flops but declares {chain['length']}")
        if not flops:
            problems.append(f"chain {index} is empty")
            continue
        edges = [edge for edge, _, _ in flops]
        if "rise" in edges and "fall" in edges[edges.index("rise"):]:
            problems.append(f"chain {index} has a falling-edge flop after a rising-edge one")
        if SYNC_FIRST_STAGE.search(f"{flops[-1][1]} {flops[-1][2]}"):
            problems.append(f"chain {index} ends on the synchronizer first stage {flops[-1][1]}")
        for position, (_, name, _) in enumerate(flops):
            if name in seen:
                problems.append(f"{name} is in chain {seen[name][0]} and chain {index}")
            seen[name] = (index, position)
    lengths = [len(chain["flops"]) for chain in chains]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chains are not balanced: lengths {lengths}")
    ports = [chain["scan_in"] for chain in chains] + [chain["scan_out"] for chain in chains]
    if len(set(ports)) != len(ports):
        problems.append("a scan port is used twice")
    return problems


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise ScanError(f"{path}: module {top} not found")
    end = text.find("endmodule", start.end())
    body = text[text.find(";", start.end()) + 1:end]
    ports = {}
    instances = {}
    instance_pattern = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", declaration.group(4)):
                bounds = None
                if declaration.group(2) is not None:
                    bounds = (int(declaration.group(2)), int(declaration.group(3)))
                ports[plain(name)] = (declaration.group(1), bounds)
            continue
        if keyword in ("wire", "assign", "supply0", "supply1", "tri", "reg"):
            continue
        match = instance_pattern.match(statement)
        if not match:
            continue
        pins = {pin: plain(net) for pin, net in pin_pattern.findall(match.group(3))}
        instances[plain(match.group(2))] = (plain(match.group(1)), pins)
    return ports, instances


def port_bit(ports, name):
    """Bench expression for a port bit such as adc_data[3]"""
    if name in ports:
        direction, bounds = ports[name]
        if bounds is None:
            return escaped(name), direction
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match and match.group(1) in ports and ports[match.group(1)][1] is not None:
        return f"{escaped(match.group(1))}[{match.group(2)}]", ports[match.group(1)][0]
    raise ScanError(f"port {name} not found in the netlist")


def is_port(ports, name):
    try:
        port_bit(ports, name)
    except ScanError:
        return False
    return True


def check_netlist(chains, instances):
    problems = []
    scan_flops = sorted(name for name, (_, pins) in instances.items() if "SCD" in pins and "SCE" in pins)
    tied_low = {"1'b0", "1'h0", "0"}
    for name, (cell, pins) in instances.items():
        if cell.startswith("sg13g2_tielo") and pins.get("L_LO"):
            tied_low.add(pins["L_LO"])
    listed = {name for chain in chains for _, name, _ in chain["flops"]}
    for name in sorted(listed):
        if name not in instances:
            problems.append(f"{name} is not in the netlist")
        elif "SCD" not in instances[name][1]:
            problems.append(f"{name} is not a scan flop")
    for name in scan_flops:
        if name not in listed and instances[name][1].get("SCE") not in tied_low:
            problems.append(f"scan flop {name} is in no chain and its SCE is not tied low")
    return scan_flops, problems


def find_liberty(cell, directories):
    for directory in directories:
        candidate = Path(directory) / f"{cell}_typ_1p20V_25C.lib"
        if candidate.exists():
            return candidate
    return None


def cell_library(build, instances, ports, kit):
    stdcell = kit / "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    io = kit / "libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
    for liberty in (stdcell, io):
        if not liberty.exists():
            raise ScanError(f"{liberty} not found")
    cells = build / "cells.v"
    if not cells.exists():
        log("writing cell models from the kit's Liberty")
        script = f"read_liberty -ignore_miss_func -ignore_miss_dir {stdcell}\nread_liberty -ignore_miss_func -ignore_miss_dir {io}\nwrite_verilog -noattr {cells}.tmp\n"
        run(["yosys", "-q", "-p", script], build / "cells.log")
        models = Path(f"{cells}.tmp").read_text()
        for name in ("sg13g2_lgcp_1", "sg13g2_slgcp_1"):
            if re.search(r"\bmodule\s+" + name + r"\b", models):
                raise ScanError(f"{name} already has a model, remove the hand-written one")
        Path(f"{cells}.tmp").write_text(models + CLOCK_GATE_MODELS)
        os.replace(f"{cells}.tmp", cells)
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", cells.read_text(), flags=re.M))

    # Stub every macro with outputs held low. Cells without Liberty (pad fillers, bond pads)
    # become loads, which is safe only where no modelled cell shares their nets.
    macro_dirs = [kit / "libs.ref/sg13g2_sram/lib"]
    if os.environ.get("FLOW_HOME"):
        macro_dirs.append(Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib")
    unknown = {cell for cell, _ in instances.values()} - defined
    passive = {cell for cell in unknown if find_liberty(cell, macro_dirs) is None}
    shared = {net for cell, pins in instances.values() if cell in passive for net in pins.values() if not is_port(ports, net)}
    for name, (cell, pins) in instances.items():
        if cell not in passive and shared & set(pins.values()):
            raise ScanError(f"{name} shares a net with a cell that has no model or Liberty")
    stubs = []
    for cell in sorted(unknown):
        liberty = find_liberty(cell, macro_dirs)
        if liberty is None:
            pins = {pin for kind, connections in instances.values() if kind == cell for pin in connections}
            stub = build / f"{cell}.v"
            stub.write_text(f"module {cell} ({', '.join(sorted(pins))});\n"
                            + "".join(f"  input {pin};\n" for pin in sorted(pins)) + "endmodule\n")
            stubs.append(stub)
            continue
        stub = build / f"{cell}.v"
        if not stub.exists():
            run(["yosys", "-q", "-p", f"read_liberty -lib {liberty}\nwrite_verilog -noattr -blackboxes {stub}.tmp"], build / f"{cell}.log")
            text = Path(f"{stub}.tmp").read_text()
            outputs = re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+);", text, flags=re.M)
            text = text.replace("endmodule", "".join(f"  assign {name} = '0;\n" for name in outputs) + "endmodule")
            stub.write_text(text)
            os.remove(f"{stub}.tmp")
        stubs.append(stub)
    return [cells] + stubs


def run(command, log_file, cwd=None):
    with open(log_file, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log_file).read_text().splitlines()[-30:]
        raise ScanError(f"{command[0]} failed, see {log_file}:\n" + "\n".join(tail))


def write_bench(path, top, ports, scan_in, scan_out, scan_flops, clock, reset, hold):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    connections = []
    for name, (direction, bounds) in sorted(ports.items()):
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if direction == "input":
            lines.append(f"  reg {width}{escaped(name)} = '0;")
        else:
            lines.append(f"  wire {width}{escaped(name)};")
        connections.append(f"    .{escaped(name)}({escaped(name)})")
    lines += [
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  reg [{len(scan_in) - 1}:0] pattern [0:{PATTERN_DEPTH - 1}];",
        "  integer cycle;",
        "  integer cycles;",
        "  integer peek_start;",
        "  integer out_file;",
        "  integer peek_file;",
        "",
        "  task automatic peek;",
    ]
    for name in scan_flops:
        lines.append(f"    $fwrite(peek_file, \"%b\", dut.{escaped(name)}.Q);")
    lines += [
        "    $fwrite(peek_file, \"\\n\");",
        "  endtask",
        "",
        "  initial begin",
        "    if (!$value$plusargs(\"cycles=%d\", cycles)) $fatal(1, \"no +cycles\");",
        "    if (!$value$plusargs(\"peek=%d\", peek_start)) $fatal(1, \"no +peek\");",
        "    $readmemb(\"pattern.mem\", pattern);",
        "    out_file = $fopen(\"scan_out.txt\", \"w\");",
        "    peek_file = $fopen(\"peek.txt\", \"w\");",
    ]
    for expression, value in hold:
        lines.append(f"    {expression} = 1'b{value};")
    lines += [
        f"    {reset} = 1'b0;",
        f"    {clock} = 1'b0;",
        f"    #{PERIOD_NS // 2} {clock} = 1'b1;",
        f"    #{PERIOD_NS // 2} {reset} = 1'b1;",
        f"    #{PERIOD_NS // 2};",
        "    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin",
        f"      #{PERIOD_NS // 8} {{{', '.join(reversed(scan_in))}}} = pattern[cycle];",
        f"      #{PERIOD_NS // 2 - PERIOD_NS // 8} {clock} = 1'b0;",
        f"      #{PERIOD_NS // 2 - PERIOD_NS // 8} $fwrite(out_file, \"%b\\n\", {{{', '.join(reversed(scan_out))}}});",
        f"      if (cycle >= peek_start && cycle < peek_start + {PEEK_CYCLES}) peek();",
        f"      #{PERIOD_NS // 8} {clock} = 1'b1;",
        "    end",
        "    $fclose(out_file);",
        "    $fclose(peek_file);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def lfsr_bits(seed, count):
    """Maximal-length 16-bit sequence, so every 16-bit window is unique"""
    state = seed & 0xFFFF or 1
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
    return bits


def compare(chains, patterns, scan_out, peeks, peek_order, peek_start):
    problems = []
    column = {name: index for index, name in enumerate(peek_order)}
    for number, chain in enumerate(chains):
        flops = chain["flops"]
        length = len(flops)
        offset = 1 if flops[0][0] == "fall" else 0
        pattern = patterns[number]

        def value(cycle, position):
            source = cycle - 1 - position + offset
            return pattern[source] if source >= 0 else 0

        # Scan-out stream, end to end
        observed = [row[number] for row in scan_out]
        expected = [value(cycle, length - 1) for cycle in range(len(observed))]
        mismatches = [cycle for cycle in range(len(observed)) if observed[cycle] != expected[cycle]]
        if mismatches:
            measured = None
            for latency in range(1, len(observed) // 2):
                if all(observed[cycle] == pattern[cycle - latency] for cycle in range(latency, len(observed))):
                    measured = latency
                    break
            if measured:
                seen = f"it follows scan-in by {measured} cycles, {length - offset} expected"
            else:
                seen = "it follows scan-in by no fixed delay"
            problems.append(f"chain {number} ({chain['scan_in']} to {chain['scan_out']}, {length} flops): scan-out differs "
                            f"in {len(mismatches)} cycles from cycle {mismatches[0]} on, {seen}")

        # Contents of every flop in the shift window
        signatures = {}
        for position in range(length):
            signatures[tuple(value(peek_start + step, position) for step in range(PEEK_CYCLES))] = position
        wrong = 0
        for position, (_, name, _) in enumerate(flops):
            got = tuple(peeks[step][column[name]] for step in range(PEEK_CYCLES))
            want = tuple(value(peek_start + step, position) for step in range(PEEK_CYCLES))
            if got != want:
                wrong += 1
                if wrong <= 5:
                    where = signatures.get(got)
                    place = f"holds the data of position {where}" if where is not None else "holds no data of this chain"
                    problems.append(f"chain {number} position {position} {name} {place}")
        if wrong > 5:
            problems.append(f"chain {number}: {wrong} flops hold wrong data in all")
        if not mismatches and not wrong:
            log(f"chain {number}: {length} flops, {chain['scan_in']} to {chain['scan_out']}, "
                f"{sum(edge == 'fall' for edge, _, _ in flops)} falling-edge, content and length match")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--chains", required=True, help="chain list written by the stitching step")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the stitched design")
    parser.add_argument("--top", default="alcove_fpe")
    parser.add_argument("--build", default="build/dft/sim")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n", help="active-low reset port, pulsed before shifting")
    parser.add_argument("--hold", default="test_mode=1,scan_en=1,spi_cs_n=0", help="ports held during shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    # tools run inside the build folder, so name it absolutely
    args.build = os.path.abspath(args.build)

    try:
        kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2"
        if not kit.exists():
            raise ScanError("PDK_ROOT does not hold ihp-sg13g2")
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise ScanError(f"{tool} not found")

        log(f"reading {args.chains}")
        chains = read_chains(args.chains)
        lengths = [len(chain["flops"]) for chain in chains]
        log(f"{len(chains)} chains, lengths {lengths}")
        problems = check_chains(chains)

        log(f"reading {args.netlist}")
        ports, instances = read_netlist(args.netlist, args.top)
        scan_flops, netlist_problems = check_netlist(chains, instances)
        problems += netlist_problems
        log(f"{len(instances)} instances, {len(scan_flops)} scan flops")
        if problems:
            raise ScanError("chain list does not fit the netlist:\n  " + "\n  ".join(problems[:20]))

        scan_in = [port_bit(ports, chain["scan_in"])[0] for chain in chains]
        scan_out = [port_bit(ports, chain["scan_out"])[0] for chain in chains]
        hold = []
        for item in args.hold.split(","):
            port, value = item.split("=")
            hold.append((port_bit(ports, port)[0], int(value)))
        clock = port_bit(ports, args.clock)[0]
        reset = port_bit(ports, args.reset)[0]

        # Build once per netlist and port set
        build_root = Path(args.build)
        build_root.mkdir(parents=True, exist_ok=True)
        cell_dir = build_root / "cells"
        cell_dir.mkdir(exist_ok=True)
        models = cell_library(cell_dir, instances, ports, kit)
        bench_key = hashlib.sha256()
        bench_key.update(Path(args.netlist).read_bytes())
        bench_key.update(repr((args.top, scan_in, scan_out, hold, clock, reset)).encode())
        work = build_root / f"bench_{bench_key.hexdigest()[:16]}"
        work.mkdir(exist_ok=True)
        binary = work / "obj" / "Vscan_shift_tb"
        if not binary.exists():
            write_bench(work / "scan_shift_tb.sv", args.top, ports, scan_in, scan_out, scan_flops, clock, reset, hold)
            log(f"compiling the bench with Verilator in {work}")
            command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj"),
                       *map(str, models), str(Path(args.netlist).resolve()), str(work / "scan_shift_tb.sv")]
            run(command, work / "verilator.log")
        else:
            log(f"reusing the bench in {work}")

        # Shift a sequence twice the longest chain through all chains at once
        longest = max(lengths)
        cycles = 2 * longest + 2 * PEEK_CYCLES
        peek_start = longest + PEEK_CYCLES
        if cycles > PATTERN_DEPTH:
            raise ScanError(f"chains of {longest} flops exceed the bench depth")
        patterns = [lfsr_bits(args.seed * 7919 + 4099 * index + 1, cycles) for index in range(len(chains))]
        shift = work / f"run_{hashlib.sha256(Path(args.chains).read_bytes()).hexdigest()[:16]}_{args.seed}"
        shift.mkdir(exist_ok=True)
        (shift / "pattern.mem").write_text("".join(
            "".join(str(patterns[index][cycle]) for index in reversed(range(len(chains)))) + "\n" for cycle in range(cycles)))
        log(f"shifting {cycles} cycles at {PERIOD_NS} ns")
        run([str(binary), f"+cycles={cycles}", f"+peek={peek_start}"], shift / "simulation.log", cwd=shift)

        out_rows = [[int(bit) for bit in reversed(line.strip())] for line in (shift / "scan_out.txt").read_text().split()]
        peek_rows = [[int(bit) for bit in line.strip()] for line in (shift / "peek.txt").read_text().split()]
        if len(out_rows) != cycles or len(peek_rows) != PEEK_CYCLES:
            raise ScanError(f"the simulation stopped early, see {shift / 'simulation.log'}")
        problems = compare(chains, patterns, out_rows, peek_rows, scan_flops, peek_start)
        if problems:
            raise ScanError("shift mismatch:\n  " + "\n  ".join(problems))
    except ScanError as error:
        log(f"FAIL {error}")
        return 1
    log(f"PASS {len(chains)} chains, lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
