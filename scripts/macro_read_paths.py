#!/usr/bin/env python3
# SRAM read paths and capture registers

import argparse
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACROS = ["u_sweep0", "u_sweep1", "u_fringe0", "u_fringe1", "u_map_lo", "u_map_hi", "u_result_ram"]

TCL = r"""
foreach lib $::env(READ_PATHS_LIBS) { read_liberty $lib }
read_db $::env(READ_PATHS_ODB)
read_sdc $::env(READ_PATHS_SDC)

# Parasitics
if {$::env(READ_PATHS_SPEF) ne ""} {
  read_spef $::env(READ_PATHS_SPEF)
  puts "read_paths: parasitics from $::env(READ_PATHS_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "read_paths: parasitics estimated from placement"
}

# Clocks are propagated once the tree is built
if {[llength [get_cells -quiet -hierarchical clkbuf_*]]} {
  set_propagated_clock [all_clocks]
  puts "read_paths: clocks propagated"
} else {
  puts "read_paths: clocks ideal, no clock tree in the database"
}

foreach pin [all_registers -edge_triggered -data_pins] {
  set register_data([get_full_name $pin]) 1
}

foreach name $::env(READ_PATHS_MACROS) {
  set insts [get_cells -quiet -hierarchical *${name}*u_macro]
  puts "read_paths: macro $name [llength $insts] [lmap inst $insts { get_full_name $inst }]"
  if {[llength $insts] != 1} continue
  set inst [get_full_name [lindex $insts 0]]
  set pins [get_pins -quiet $inst/A_DOUT*]
  puts "read_paths: cell $name [get_property [lindex $insts 0] ref_name] [llength $pins]"

  # Loads of every read-data bit
  set direct {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      puts "read_paths: bit $name [get_full_name $pin] - unloaded"
      continue
    }
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction != output"] {
      set cell [get_cells -of_objects $load]
      set kind other
      if {[string match sg13g2_antenna* [get_property $cell ref_name]]} {
        set kind diode
      } elseif {[info exists register_data([get_full_name $load])] && [get_property $load lib_pin_name] eq "D"} {
        set kind flop
        lappend direct [get_full_name $load]
      }
      lappend loads "$kind:[get_property $cell ref_name]:[get_full_name $load]"
    }
    foreach port [get_ports -quiet -of_objects $net] {
      lappend loads "port:port:[get_full_name $port]"
    }
    if {$loads eq ""} {
      puts "read_paths: bit $name [get_full_name $pin] [get_full_name $net] unloaded"
    } else {
      puts "read_paths: bit $name [get_full_name $pin] [get_full_name $net] [join $loads { }]"
    }
  }

  # Read paths at this corner
  set paths [find_timing_paths -through $pins -path_delay max -group_path_count [expr {4 * [llength $pins] + 4}] \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set clock [get_full_name [get_property $path endpoint_clock]]
    set kind [expr {[lsearch -exact $direct $end] >= 0 ? "direct" : "other"}]
    puts "read_paths: path $name [format %.3f [get_property $path slack]] $clock $kind $start $end"
  }
  puts "read_paths: report $name begin"
  report_checks -through $pins -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
  puts "read_paths: report $name end"
}
puts "read_paths: done"
"""

failures = []


def log(message):
    print(f"macro_read_paths: {message}", flush=True)


def report(item, passed, detail):
    print(f"macro_read_paths: {'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


def finish():
    log(f"{len(failures)} failed: {', '.join(failures)}" if failures else "all items passed")
    sys.exit(1 if failures else 0)


def slow_libraries(config):
    """SLOW_LIB_FILES as make expands it from the flow settings."""
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as printer:
        printer.write("print-slow-libs:\n\t@echo $(SLOW_LIB_FILES)\n")
    try:
        done = subprocess.run(["make", "-s", "-f", str(config), "-f", printer.name, "print-slow-libs"],
                              capture_output=True, text=True, cwd=ROOT, timeout=60)
    finally:
        os.unlink(printer.name)
    return done.stdout.split() if done.returncode == 0 else []


# Options and inputs
parser = argparse.ArgumentParser(description="Timing and structure of the seven SRAM read paths at the slow corner")
parser.add_argument("--odb", required=True, help="a placed or routed database")
parser.add_argument("--spef", default="", help="parasitics of that database; estimated from placement without one")
parser.add_argument("--sdc", default=str(ROOT / "constraints" / "alcove_fpe_func.sdc"))
parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"))
parser.add_argument("--build", default="build/own/macro_read_paths")
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()
# tools run inside the build folder, so name it absolutely
args.build = os.path.abspath(args.build)

for tool in ("openroad", "make"):
    if shutil.which(tool) is None:
        report(f"tools/{tool}", False, "not found")
if not os.environ.get("FLOW_HOME") or not os.environ.get("PDK_ROOT"):
    report("environment", False, "FLOW_HOME and PDK_ROOT must be set")
for path in [args.odb, args.sdc, args.config] + ([args.spef] if args.spef else []):
    if not Path(path).is_file():
        report("inputs", False, f"{path} does not exist")
if failures:
    finish()

libraries = slow_libraries(args.config)
missing = [path for path in libraries if not Path(path).is_file()]
macro_views = [path for path in libraries if "RM_IHPSG13" in path]
pad_views = [path for path in libraries if "sg13g2_io" in path]
report("inputs/liberty", libraries and not missing and len(macro_views) == 4 and pad_views
       and all("slow" in Path(path).name for path in libraries),
       f"{len(libraries)} slow Liberty files ({len(macro_views)} macro, {len(pad_views)} pad)"
       + (f", missing {', '.join(missing)}" if missing else ""))
if failures:
    finish()

# Run the timer
build = Path(args.build)
build.mkdir(parents=True, exist_ok=True)
script = build / "macro_read_paths.tcl"
script.write_text(TCL)
environment = dict(os.environ, READ_PATHS_LIBS=" ".join(libraries), READ_PATHS_ODB=str(Path(args.odb).resolve()),
                   READ_PATHS_SDC=str(Path(args.sdc).resolve()), READ_PATHS_SPEF=str(Path(args.spef).resolve()) if args.spef else "",
                   READ_PATHS_MACROS=" ".join(MACROS))
log(f"timing {args.odb} at the slow corner with {args.sdc}")
try:
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                          capture_output=True, text=True, timeout=args.timeout, env=environment, cwd=build)
except subprocess.TimeoutExpired:
    report("timer", False, f"openroad timed out after {args.timeout} s")
    finish()
output = done.stdout + done.stderr
(build / "openroad.log").write_text(output)
lines = output.splitlines()
finished = "read_paths: done" in lines
errors = [line for line in lines if line.startswith(("Error", "[ERROR"))]
report("timer", done.returncode == 0 and finished and not errors,
       f"openroad exit {done.returncode}" + (f", {errors[0]}" if errors else "")
       + ("" if finished else ", stopped early") + f"; log {build / 'openroad.log'}")
for line in lines:
    if line.startswith(("read_paths: parasitics", "read_paths: clocks")):
        log(line[len("read_paths: "):])

# Collect the timer's findings
found = {name: {"instances": None, "cell": "", "pins": 0, "bits": [], "paths": [], "report": []} for name in MACROS}
current = None
for line in lines:
    if current and line != f"read_paths: report {current} end":
        found[current]["report"].append(line)
    fields = line.split(" ")
    if len(fields) < 3 or fields[0] != "read_paths:" or fields[2] not in found:
        continue
    entry = found[fields[2]]
    if fields[1] == "macro":
        entry["instances"] = fields[4:] if int(fields[3]) else []
    elif fields[1] == "cell":
        entry["cell"], entry["pins"] = fields[3], int(fields[4])
    elif fields[1] == "bit":
        entry["bits"].append((fields[3], fields[4], fields[5:]))
    elif fields[1] == "path":
        entry["paths"].append((float(fields[3]), fields[4], fields[5], fields[6], fields[7]))
    elif fields[1] == "report":
        current = fields[2] if fields[3] == "begin" else None

# Judge each macro
slacks = []
for name in MACROS:
    entry = found[name]
    if entry["instances"] is None:
        report(f"{name}/instance", False, "the timer did not reach this macro")
        continue
    if len(entry["instances"]) != 1:
        report(f"{name}/instance", False, f"{len(entry['instances'])} instances match *{name}*u_macro")
        continue
    instance = entry["instances"][0]
    report(f"{name}/instance", entry["pins"] > 0, f"{instance} ({entry['cell']}), {entry['pins']} A_DOUT pins")

    # Bare capture registers
    loaded = [bit for bit in entry["bits"] if bit[2] != ["unloaded"]]
    # Antenna diodes beside the capture flops are no logic and are only counted
    extra = [(pin, load) for pin, _, loads in loaded for load in loads
             if not load.startswith(("flop:", "diode:"))]
    flops = [load for _, _, loads in loaded for load in loads if load.startswith("flop:")]
    diodes = [load for _, _, loads in loaded for load in loads if load.startswith("diode:")]
    detail = (f"{len(loaded)} of {len(entry['bits'])} bits loaded, {len(flops)} flip-flop D pins, "
              f"{len(diodes)} antenna diodes, {len(extra)} other loads")
    if extra:
        detail += ": " + "; ".join(f"{pin} drives {load.split(':', 2)[2]} ({load.split(':', 2)[1]})"
                                   for pin, load in extra[:3])
    report(f"{name}/capture", len(entry["bits"]) == entry["pins"] and loaded and not extra, detail)
    cells = sorted({load.split(":", 2)[1] for load in flops})
    scan_cells = [load for load in flops if load.split(":", 2)[1].startswith("sg13g2_sdf")]
    log(f"{name}: capture cells {', '.join(cells) or 'none'}"
        + (f"; {len(scan_cells)} of {len(flops)} are scan cells" if scan_cells else ""))

    # Read path timing
    paths = entry["paths"]
    if not paths:
        report(f"{name}/read_path", False, "no constrained path through A_DOUT")
        continue
    worst = min(paths)
    foreign = [path for path in paths if not path[3].startswith(instance + "/A_DOUT")]
    indirect = [path for path in paths if path[2] != "direct"]
    slacks.append((worst[0], name))
    detail = (f"worst slack {worst[0]:.3f} ns ({worst[3]} to {worst[4]}, clock {worst[1]}), "
              f"{len(paths)} endpoints, {sum(path[0] < 0 for path in paths)} below zero")
    if foreign or indirect:
        detail += f"; {len(foreign)} paths start elsewhere, {len(indirect)} end beyond the direct loads"
    report(f"{name}/read_path", not foreign and not indirect, detail)
    print("\n".join(entry["report"]), flush=True)

if slacks:
    log("worst read slack per macro at the slow corner (setup is judged by sign-off): "
        + ", ".join(f"{name} {slack:.3f} ns" for slack, name in sorted(slacks, key=lambda item: MACROS.index(item[1]))))
finish()
