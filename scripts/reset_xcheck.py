#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONTROL_OUTPUTS = ["res_valid", "res_clk", "irq", "spi_miso", "res_data"]
TOGGLING = {"res_clk"}
# Pins held at their idle level from reset on. Data pins (adc_data, spi_mosi) stay unknown
# for the whole run, so that no output may depend on them.
IDLE_LEVELS = {"test_mode": 0, "scan_en": 0, "spi_cs_n": 1, "spi_sclk": 0, "sweep_trig": 0}
FRAME_SLOTS = 8
DCO_OFFSET_PPM = 200

failures = []


def log(message):
    print(f"reset_xcheck: {message}", flush=True)


def report(item, passed, detail):
    print(f"reset_xcheck: {'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


def finish():
    log(f"{len(failures)} failed: {', '.join(failures)}" if failures else "all items passed")
    sys.exit(1 if failures else 0)


def reset_minimum(spec, clocks):
    """Cycles of the chip reset's minimum length, from the Resets table of the specification."""
    text = spec.read_text()
    section = re.search(r"^Resets\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n|\Z)", text, re.S | re.M)
    if not section:
        return None, "no Resets section"
    row = re.search(r"\* - Chip reset\n(.*?)(?=\n\s*\* -|\n\S|\Z)", section.group(1), re.S)
    if not row:
        return None, "no Chip reset row in the Resets table"
    cells = [cell.strip() for cell in re.split(r"\n\s+- ", "\n" + row.group(1)) if cell.strip()]
    if len(cells) < 3:
        return None, "the Chip reset row has no minimum length"
    minimum = " ".join(cells[-1].split())
    found = re.match(r"(\d+) cycles of (.*)", minimum)
    named = re.findall(r"``(\w+)``", minimum)
    if not found or sorted(named) != sorted(clocks):
        return None, f"cannot read '{minimum}' as cycles of {' and '.join(clocks)}"
    return int(found.group(1)), minimum


def top_ports(files, top):
    """(direction, width, name) of the top's ANSI port list."""
    for path in files:
        text = re.sub(r"//[^\n]*", "", path.read_text())
        header = re.search(rf"\bmodule\s+{top}\b.*?\)\s*;", text, re.S)
        if not header:
            continue
        ports = []
        for direction, msb, lsb, name in re.findall(
                r"\b(input|output|inout)\s+(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)", header.group(0)):
            ports.append((direction, abs(int(msb) - int(lsb)) + 1 if msb else 1, name))
        return ports
    return []


def testbench(ports, top, reset_port, clocks, cycles, settle, window):
    clock, other = clocks
    period = clocks[clock]
    other_period = clocks[other] * (1 + DCO_OFFSET_PPM * 1e-6)
    half_held = max(1, cycles // 2)
    lines = ["`timescale 1ns/1ps", "", "module reset_xcheck_tb;", ""]
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines += ["  );", ""]
    lines += [
        "  reg running = 1'b0;",
        "  integer clock_edges = 0;",
        "  integer other_edges = 0;",
        "  integer slot = 0;",
        "",
        "  // clocks",
        f"  always @(posedge running) forever #{period / 2:.4f} {clock} = ~{clock};",
        f"  always @(posedge running) begin #{other_period * 0.37:.4f}; forever #{other_period / 2:.4f} {other} = ~{other}; end",
        f"  always @(posedge {clock}) clock_edges = clock_edges + 1;",
        f"  always @(posedge {other}) other_edges = other_edges + 1;",
        "",
        "  // ADC frame marks slot 0",
        f"  always @(negedge {other}) if (running) begin",
        f"    adc_frame = (slot == 0);",
        f"    slot = (slot + 1) % {FRAME_SLOTS};",
        "  end",
        "",
        "  task sample(input [8*8-1:0] phase);",
        "    $display(\"sample %0s %0.3f " + " ".join(f"{name}=%b" for name in CONTROL_OUTPUTS) + "\", phase, $realtime, "
        + ", ".join(CONTROL_OUTPUTS) + ");",
        "  endtask",
        "",
        "  initial begin",
        f"    #{4 * period};",
        "    sample(\"before\");",
        "    $display(\"step inputs unknown until %0.1f ns\", $realtime);",
    ]
    for name, level in IDLE_LEVELS.items():
        lines.append(f"    {name} = {level};")
    lines += [
        f"    {reset_port} = 0;",
        f"    {clock} = 0;",
        f"    {other} = 0;",
        "    running = 1'b1;",
        f"    $display(\"step {reset_port} low at %0.1f ns\", $realtime);",
        "",
        "    // sample while the reset is held",
        f"    wait (clock_edges >= {half_held});",
        f"    while (clock_edges < {cycles} || other_edges < {cycles}) begin",
        f"      @(negedge {clock});",
        "      sample(\"held\");",
        f"      #{period / 4:.4f};",
        "      sample(\"held\");",
        "    end",
        f"    @(posedge {clock});",
        f"    #{period / 4:.4f};",
        f"    {reset_port} = 1;",
        f"    $display(\"step {reset_port} high at %0.1f ns after %0d {clock} and %0d {other} edges\", $realtime, clock_edges, other_edges);",
        "",
        "    // let the synchronizers release, then sample",
        f"    repeat ({settle}) @(posedge {clock});",
        f"    repeat ({window}) begin",
        f"      @(negedge {clock});",
        "      #0.5 sample(\"released\");",
        f"      @(posedge {clock});",
        "      #0.5 sample(\"released\");",
        "    end",
        "    $display(\"step done at %0.1f ns\", $realtime);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def judge(samples, phase, expected_count):
    rows = [values for name, values in samples if name == phase]
    if not rows:
        report(f"{phase}/samples", False, "the simulation gave no samples")
        return
    report(f"{phase}/samples", len(rows) >= expected_count, f"{len(rows)} samples (at least {expected_count})")
    for output in CONTROL_OUTPUTS:
        values = [(time, row[output]) for time, row in rows if output in row]
        if len(values) != len(rows):
            report(f"{phase}/{output}", False, "not in the samples")
            continue
        unknown = [(time, value) for time, value in values if re.search(r"[xXzZ]", value)]
        detail = f"{len(values) - len(unknown)} of {len(values)} samples 0/1"
        passed = not unknown
        if unknown:
            detail += f", first {unknown[0][1]} at {unknown[0][0]:g} ns"
        if output in TOGGLING and phase == "released":
            seen = {value for _, value in values}
            toggles = {"0", "1"} <= seen
            passed = passed and toggles
            detail += ", toggling" if toggles else f", not toggling (values {sorted(seen)})"
        report(f"{phase}/{output}", passed, detail)


# Options and inputs
parser = argparse.ArgumentParser(description="Four-state simulation of the chip reset: no control output stays unknown")
parser.add_argument("--design", default=str(ROOT / "design.json"), help="design.json; its files are relative to its folder")
parser.add_argument("--spec", default=str(ROOT / "doc" / "specification.rst"))
parser.add_argument("--build", default="build/own/reset_xcheck")
parser.add_argument("--settle", type=int, default=8, help="clk cycles after the release before sampling")
parser.add_argument("--window", type=int, default=32, help="clk cycles sampled after the release")
parser.add_argument("--timeout", type=int, default=600, help="seconds for compilation and for simulation")
args = parser.parse_args()
# tools run inside the build folder, so name it absolutely
args.build = os.path.abspath(args.build)

design_path, spec_path, build = Path(args.design), Path(args.spec), Path(args.build)
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        report(f"tools/{tool}", False, "not found")
for variable in ("PDK_ROOT", "FLOW_HOME"):
    if not os.environ.get(variable):
        report(f"environment/{variable}", False, "not set")
for path in (design_path, spec_path):
    if not path.is_file():
        report("inputs", False, f"{path} does not exist")
if failures:
    finish()

log(f"reading {design_path}")
design = json.loads(design_path.read_text())
top = design.get("top")
reset = design.get("reset", {})
clocks = {entry["port"]: float(entry["period_ns"]) for entry in design.get("clocks", [])}
# A patched copy's description names its files from the project's root
files = [design_path.parent / name if (design_path.parent / name).exists() else ROOT / name
         for name in design.get("files", [])]
sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/verilog"
kit = [sram / f"{macro}.v" for macro in design.get("macros", [])]
kit += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", platform / "sg13g2_io.v", platform / "sg13g2_stdcell.v"]
missing = [str(path) for path in files + kit if not path.is_file()]
report("inputs/files", bool(top and files) and not missing,
       f"{len(files)} RTL files and {len(kit)} kit models" + (f", missing {', '.join(missing[:3])}" if missing else ""))
reset_port = reset.get("port")
report("inputs/reset", reset_port is not None and reset.get("active") == "low",
       f"reset port {reset_port}, active {reset.get('active')}")
chip_clocks = [name for name in ("clk", "adc_dco") if name in clocks]
report("inputs/clocks", len(chip_clocks) == 2, f"periods {', '.join(f'{name} {clocks[name]:g} ns' for name in chip_clocks)}")
if failures:
    finish()

cycles, wording = reset_minimum(spec_path, chip_clocks)
report("inputs/minimum_length", cycles is not None, f"chip reset minimum '{wording}'")
ports = top_ports(files, top)
names = {name for _, _, name in ports}
wanted = set(CONTROL_OUTPUTS) | set(IDLE_LEVELS) | set(chip_clocks) | {reset_port, "adc_frame"}
report("inputs/ports", ports and wanted <= names,
       f"{len(ports)} ports of {top}" + (f", missing {sorted(wanted - names)}" if wanted - names else ""))
if failures:
    finish()

# Write the testbench
build.mkdir(parents=True, exist_ok=True)
bench = build / "reset_xcheck_tb.sv"
bench.write_text(testbench(ports, top, reset_port, {name: clocks[name] for name in chip_clocks},
                           cycles, args.settle, args.window))
log(f"testbench {bench}: {reset_port} low for {cycles} cycles of {' and '.join(chip_clocks)}, "
    f"{args.settle} settling cycles, {args.window} sampled cycles")
log("idle inputs: " + ", ".join(f"{name}={level}" for name, level in IDLE_LEVELS.items())
    + "; adc_frame every 8th adc_dco cycle; other inputs unknown throughout")

# Compile
image = build / "reset_xcheck.vvp"
image.unlink(missing_ok=True)
command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", str(image), str(bench)]
command += [str(path) for path in files + kit]
log("compiling with " + " ".join(command[:4]))
try:
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    report("compile", False, f"timed out after {args.timeout} s")
    finish()
(build / "compile.log").write_text(compiled.stdout + compiled.stderr)
errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()
          and "cannot be synthesized" not in line]
report("compile", compiled.returncode == 0 and image.is_file(),
       f"exit {compiled.returncode}, {len(errors)} error lines" + (f", first: {errors[0]}" if errors else ""))
if failures:
    finish()

# Simulate
log(f"simulating {image}")
try:
    simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout,
                               cwd=build)
except subprocess.TimeoutExpired:
    report("simulate", False, f"timed out after {args.timeout} s")
    finish()
(build / "simulate.log").write_text(simulated.stdout + simulated.stderr)
for line in simulated.stdout.splitlines():
    if line.startswith("step "):
        log(line)
finished = "step done" in simulated.stdout
report("simulate", simulated.returncode == 0 and finished,
       f"exit {simulated.returncode}, {'ran to the end' if finished else 'stopped early'}; log {build / 'simulate.log'}")

# Judge the samples
samples = []
for line in simulated.stdout.splitlines():
    fields = line.split()
    if len(fields) > 3 and fields[0] == "sample":
        samples.append((fields[1], (float(fields[2]), dict(field.split("=", 1) for field in fields[3:]))))
before = [values for name, values in samples if name == "before"]
if before:
    log("outputs before the reset: " + " ".join(f"{name}={value}" for name, value in before[0][1].items()))
judge(samples, "held", 2 * (cycles - max(1, cycles // 2)))
judge(samples, "released", 2 * args.window)
finish()
