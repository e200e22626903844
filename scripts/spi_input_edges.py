#!/usr/bin/env python3
# SPI input launch edges

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Mode 0: the host changes MOSI on the falling edge and spi_cs_n ahead of the first rising edge
EDGES = {"spi_mosi": "fall", "spi_cs_n": "rise"}
MODES = {"func": "alcove_fpe_func.sdc", "bist": "alcove_fpe_bist.sdc"}

TCL = r"""
foreach lib $::env(SPI_EDGES_LIBS) { read_liberty $lib }
read_db $::env(SPI_EDGES_ODB)
read_sdc $::env(SPI_EDGES_SDC)
foreach port $::env(SPI_EDGES_PORTS) {
  puts "spi_edges: report $port"
  report_checks -from [get_ports $port] -path_delay max -format full -digits 3
  puts "spi_edges: report $port end"
}
puts "spi_edges: done"
"""

failures = []


def report(item, passed, detail):
    print(f"spi_input_edges: {'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


def finish():
    print(f"spi_input_edges: {len(failures)} failed" if failures else "spi_input_edges: all items passed", flush=True)
    sys.exit(1 if failures else 0)


def slow_libraries(config):
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as printer:
        printer.write("print-slow-libs:\n\t@echo $(SLOW_LIB_FILES)\n")
    try:
        done = subprocess.run(["make", "-s", "-f", str(config), "-f", printer.name, "print-slow-libs"],
                              capture_output=True, text=True, cwd=ROOT, timeout=60)
    finally:
        os.unlink(printer.name)
    return done.stdout.split() if done.returncode == 0 else []


parser = argparse.ArgumentParser(description="Launch edge and budget of the SPI input delays in each functional mode")
parser.add_argument("--odb", required=True, help="a placed or routed database")
parser.add_argument("--constraints", default=str(ROOT / "constraints"), help="folder of the mode SDC files")
parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"))
parser.add_argument("--build", default="build/own/spi_input_edges")
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()
build = Path(os.path.abspath(args.build))

# Check the inputs
if shutil.which("openroad") is None:
    report("tools/openroad", False, "not found")
for path in [Path(args.odb), Path(args.config)] + [Path(args.constraints) / name for name in MODES.values()]:
    if not path.is_file():
        report("inputs", False, f"{path} does not exist")
libraries = [] if failures else slow_libraries(args.config)
if not failures and (not libraries or not all(Path(path).is_file() for path in libraries)):
    report("inputs/liberty", False, "SLOW_LIB_FILES could not be read from the flow settings")
if failures:
    finish()

build.mkdir(parents=True, exist_ok=True)
script = build / "spi_edges.tcl"
script.write_text(TCL)
for mode, sdc in MODES.items():
    print(f"spi_input_edges: timing the SPI inputs in mode {mode}", flush=True)
    environment = dict(os.environ, SPI_EDGES_LIBS=" ".join(libraries), SPI_EDGES_ODB=str(Path(args.odb).resolve()),
                       SPI_EDGES_SDC=str((Path(args.constraints) / sdc).resolve()), SPI_EDGES_PORTS=" ".join(EDGES))
    try:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                              capture_output=True, text=True, timeout=args.timeout, env=environment, cwd=build)
    except subprocess.TimeoutExpired:
        report(f"{mode}/timer", False, f"openroad timed out after {args.timeout} s")
        continue
    output = done.stdout + done.stderr
    (build / f"{mode}.log").write_text(output)
    lines = output.splitlines()
    if done.returncode != 0 or "spi_edges: done" not in lines:
        report(f"{mode}/timer", False, f"openroad exit {done.returncode}, see {build / f'{mode}.log'}")
        continue

    # Read the launch clock edge and the external delay of each port's worst path
    for port, edge in EDGES.items():
        try:
            body = lines[lines.index(f"spi_edges: report {port}") + 1:lines.index(f"spi_edges: report {port} end")]
        except ValueError:
            report(f"{mode}/{port}", False, "no report section")
            continue
        launch = next((match for match in (re.search(r"clock spi_sclk \((rise|fall) edge\)", line) for line in body)
                      if match), None)
        delay = next((float(line.split()[0]) for line in body if line.rstrip().endswith("input external delay")), None)
        if launch is None or delay is None:
            report(f"{mode}/{port}", False, "no path from the port launched by spi_sclk")
            continue
        budget = 0.4 * 100.0
        report(f"{mode}/{port}", launch.group(1) == edge and abs(delay - budget) < 0.001,
               f"launched on the {launch.group(1)} edge with {delay:.3f} ns, the mode-0 host's edge is {edge} "
               f"with {budget:.3f} ns")
finish()
