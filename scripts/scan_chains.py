#!/usr/bin/env python3
# Scan chain description

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import ScanError, read_chains, read_netlist  # noqa: E402

CLOCK_PADS = {"u_pad_clk": "clk", "u_pad_adc_dco": "adc_dco", "u_pad_spi_sclk": "spi_sclk"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")
SHIFT_MHZ = 25

HEADER = """\
# alcove_fpe scan chains, written by scripts/scan_chains.py from {netlist}
#
# Shift with test_mode = 1 and scan_en = 1, spi_cs_n = 0, clk at up to {mhz} MHz.
# Change scan-in 2 to 10 ns after a rising clk edge and strobe scan-out in the last 10 ns before
# a rising edge, as the shift mode's constraints assume.
#
# chain <chain> <scan-in pad> <scan-out pad> <length> <falling-edge flops>
#   starts a chain. Its flops follow, one a line, from the scan-in end:
# <chain> <position> <edge> <shift clock> <functional clock> <instance>
#   position 0 takes scan-in, the last position drives scan-out.
#   edge is the clock edge on which the flop takes its scan input in shift, rise or fall.
#   shift clock is the clock at its clock pin in test mode, functional clock the one in operation.
#
# A bit applied at scan-in reaches scan-out after <length> rising clk edges, or <length> - 1
# on a chain that begins with falling-edge flops, since its head takes the bit on the falling
# edge of the same cycle.
"""

failures = []


def log(message):
    print(f"scan_chains: {message}", flush=True)


def report(item, passed, detail):
    print(f"scan_chains: {'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


def finish():
    log(f"{len(failures)} failed: {', '.join(failures)}" if failures else "all items passed")
    sys.exit(1 if failures else 0)


def read_directions(paths):
    """Output pins of every Liberty cell."""
    outputs = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell, pin = found[1], None
                outputs.setdefault(cell, set())
                continue
            found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if found:
                pin = found[1]
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pin and found[1] in ("output", "inout"):
                outputs[cell].add(pin)
    return outputs


class Netlist:
    def __init__(self, path, top, outputs):
        self.ports, self.instances = read_netlist(path, top)
        self.drivers = {}
        self.loads = {}
        unknown = set()
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                unknown.add(cell)
                continue
            for pin, net in pins.items():
                if pin in outputs[cell]:
                    if net in self.drivers:
                        raise ScanError(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        # Bond pads and pad fillers have no Liberty and no logic
        loose = sorted(cell for cell in unknown if not re.match(r"bondpad_|sg13g2_(Filler|Corner)", cell))
        if loose:
            raise ScanError(f"cells without Liberty: {', '.join(loose[:5])}")

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def source(self, net):
        """The driver of a net behind buffers and delay cells, with the cells passed."""
        passed = []
        while net in self.drivers:
            name, pin = self.drivers[net]
            if not PASS_THROUGH.match(self.cell(name)):
                return name, pin, passed
            passed.append(name)
            net = self.net(name, "A")
        return None, None, passed


def clock_root(netlist, net, test_mode_net, select):
    """Clock pad behind a clock pin and the number of inversions, with the test-mode muxes set."""
    inversions = 0
    for _ in range(256):
        name, pin, _ = netlist.source(net)
        if name is None:
            raise ScanError(f"clock net {net} has no driver")
        cell = netlist.cell(name)
        if name in CLOCK_PADS and pin == "p2c":
            return CLOCK_PADS[name], inversions
        if re.match(r"sg13g2_inv_", cell):
            inversions += 1
            net = netlist.net(name, "A")
        elif re.match(r"sg13g2_s?lgcp_", cell):
            net = netlist.net(name, "CLK")
        elif re.match(r"sg13g2_mux2_", cell):
            if netlist.source(netlist.net(name, "S"))[:2] != test_mode_net:
                raise ScanError(f"clock mux {name} is not selected by test_mode")
            net = netlist.net(name, "A1" if select else "A0")
        else:
            raise ScanError(f"clock net {net} is driven by {name} ({cell}), which is no clock cell")
    raise ScanError(f"clock net {net} has no root within 256 cells")


def trace_chains(netlist, count):
    """Follow every chain from its scan-in pad to its scan-out pad through the SCD pins."""
    scan_flops = sorted(name for name, (_, pins) in netlist.instances.items() if "SCD" in pins and "SCE" in pins)
    test_mode = ("u_pad_test_mode", "p2c")
    scan_enable = ("u_pad_scan_en", "p2c")
    problems = []
    follower = {}
    heads = {}
    for name in scan_flops:
        enable = netlist.source(netlist.net(name, "SCE"))[:2]
        if enable != scan_enable:
            problems.append(f"{name}: SCE comes from {enable[0] or 'nothing'}, not from the scan_en pad")
        source, pin, _ = netlist.source(netlist.net(name, "SCD"))
        if source in scan_flops and pin == "Q":
            if source in follower:
                problems.append(f"{source}: Q feeds the SCD of both {follower[source]} and {name}")
            follower[source] = name
        elif source and source.startswith("u_pad_adc_data_") and pin == "p2c":
            heads[int(source[len("u_pad_adc_data_"):])] = name
        else:
            problems.append(f"{name}: SCD comes from {source or 'nothing'} {pin or ''}, "
                            "not from a scan flop's Q or a scan-in pad")
    chains = []
    for index in range(count):
        if index not in heads:
            problems.append(f"chain {index}: no flop takes its SCD from adc_data[{index}]")
            continue
        flops = [heads[index]]
        while flops[-1] in follower and len(flops) <= len(scan_flops):
            flops.append(follower[flops[-1]])

        # The last flop reaches the scan-out pad through the test-mode mux
        mux, pin, _ = netlist.source(netlist.net(f"u_pad_res_data_{index}", "c2p"))
        last = None
        if mux and re.match(r"sg13g2_mux2_", netlist.cell(mux)) and pin == "X" \
                and netlist.source(netlist.net(mux, "S"))[:2] == test_mode:
            last, last_pin, _ = netlist.source(netlist.net(mux, "A1"))
            if last_pin != "Q":
                last = None
        if last != flops[-1]:
            problems.append(f"chain {index}: ends on {flops[-1]}, but res_data[{index}] is fed by "
                            f"{last or 'no flop through a test-mode mux'}")
        chains.append({"index": index, "scan_in": f"adc_data[{index}]", "scan_out": f"res_data[{index}]",
                       "flops": flops})
    listed = {name for chain in chains for name in chain["flops"]}
    spare = [name for name in scan_flops if name not in listed]
    if spare:
        problems.append(f"{len(spare)} scan flops are on no chain from a scan-in pad, such as {spare[0]}")
    return chains, problems


def read_shift_log(path):
    """Per-chain lengths and falling-edge counts from a passing scan_shift_sim run."""
    lengths = {}
    passed = False
    for line in open(path):
        found = re.match(r"scan_shift_sim: chain (\d+): (\d+) flops, (\S+) to (\S+), (\d+) falling-edge, "
                         r"content and length match", line)
        if found:
            lengths[int(found[1])] = (int(found[2]), found[3], found[4], int(found[5]))
        if line.startswith("scan_shift_sim: PASS "):
            passed = True
    return lengths, passed


# Inputs
parser = argparse.ArgumentParser(description="Describe the scan chains of the final netlist for the tester")
parser.add_argument("--netlist", required=True, help="final Verilog netlist")
parser.add_argument("--chains", required=True, help="chain list written by the stitching step")
parser.add_argument("--shift-log", default="", help="log of a scan_shift_sim run on the same netlist")
parser.add_argument("--top", default="alcove_fpe")
parser.add_argument("--count", type=int, default=8)
parser.add_argument("--out", default="")
args = parser.parse_args()

platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms/ihp-sg13g2/lib"
libraries = [platform / "sg13g2_stdcell_typ_1p20V_25C.lib", platform / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
for path in [Path(args.netlist), Path(args.chains)] + libraries + ([Path(args.shift_log)] if args.shift_log else []):
    if not path.is_file():
        report("inputs", False, f"{path} does not exist")
if failures:
    finish()

try:
    # Macro views for the macros that the netlist names
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(args.netlist).read_text(), flags=re.M)))
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    views = [next((folder / f"{macro}_typ_1p20V_25C.lib" for folder in (kit, platform)
                   if (folder / f"{macro}_typ_1p20V_25C.lib").is_file()), None) for macro in macros]
    missing = [macro for macro, view in zip(macros, views) if view is None]
    if missing:
        raise ScanError(f"no typical Liberty in {kit} or {platform} for {', '.join(missing)}")
    log(f"reading {args.netlist}")
    netlist = Netlist(args.netlist, args.top, read_directions(libraries + views))
    log(f"{len(netlist.instances)} instances")

    # Chains in the netlist
    chains, problems = trace_chains(netlist, args.count)
    report("netlist/links", not problems, f"{len(chains)} chains from adc_data to res_data, every SCD from the "
           "previous flop's Q, every SCE from scan_en" if not problems else "; ".join(problems[:6]))

    # Clock edge and domain of every flop
    edges = {}
    roots = {}
    test_mode = ("u_pad_test_mode", "p2c")
    for chain in chains:
        for name in chain["flops"]:
            net = netlist.net(name, "CLK")
            if net not in roots:
                shift_root, shift_inversions = clock_root(netlist, net, test_mode, True)
                function_root, function_inversions = clock_root(netlist, net, test_mode, False)
                roots[net] = (shift_root, "fall" if shift_inversions % 2 else "rise", function_root,
                              "fall" if function_inversions % 2 else "rise")
            edges[name] = roots[net]
    shift_clocks = sorted({edges[name][0] for name in edges})
    report("netlist/clocks", shift_clocks == ["clk"],
           f"{len(edges)} flops on {len(roots)} clock nets, shift clock {', '.join(shift_clocks)}")
    turned = [name for name, (_, shift_edge, _, function_edge) in edges.items() if shift_edge != function_edge]
    report("netlist/edges", not turned, "every flop takes the same edge in shift and in operation" if not turned
           else f"{len(turned)} flops change edge between modes, such as {turned[0]}")

    # Chain list of the stitching step
    log(f"reading {args.chains}")
    listed = read_chains(args.chains)
    differences = []
    for chain, expected in zip(chains, listed):
        names = [name for _, name, _ in expected["flops"]]
        if (expected["scan_in"], expected["scan_out"]) != (chain["scan_in"], chain["scan_out"]):
            differences.append(f"chain {chain['index']} runs {chain['scan_in']} to {chain['scan_out']}, "
                               f"the list says {expected['scan_in']} to {expected['scan_out']}")
        if names != chain["flops"]:
            first = next((position for position, (got, want) in enumerate(zip(chain["flops"], names)) if got != want),
                         min(len(names), len(chain["flops"])))
            differences.append(f"chain {chain['index']}: {len(chain['flops'])} flops in the netlist, {len(names)} "
                               f"listed, first difference at position {first}")
        previous = ("u_pad_" + expected["scan_in"].replace("[", "_").rstrip("]"), "p2c")
        for _, name, _ in expected["flops"]:
            source = netlist.source(netlist.net(name, "SCD"))[:2] if name in netlist.instances else (None, None)
            if source != previous:
                differences.append(f"{name}: SCD comes from {source[0] or 'nothing'}, not from {previous[0]} "
                                   "before it in the list")
            previous = (name, "Q")
        wrong = [name for edge, name, _ in expected["flops"] if name in edges and edges[name][1] != edge]
        if wrong:
            differences.append(f"chain {chain['index']}: {len(wrong)} flops on another edge than listed, such as {wrong[0]}")
    if len(listed) != len(chains):
        differences.append(f"{len(listed)} chains listed, {len(chains)} in the netlist")
    report("list/order", not differences, f"{len(listed)} chains match {args.chains} flop by flop, edges included"
           if not differences else "; ".join(differences[:6]))

    # Lengths against the shift simulation
    lengths = [len(chain["flops"]) for chain in chains]
    falling = [sum(edges[name][1] == "fall" for name in chain["flops"]) for chain in chains]
    if args.shift_log:
        shifted, passed = read_shift_log(args.shift_log)
        expected = {chain["index"]: (len(chain["flops"]), chain["scan_in"], chain["scan_out"],
                                     falling[number]) for number, chain in enumerate(chains)}
        differing = [f"chain {index}: {shifted[index][0] if index in shifted else 'no'} flops and "
                     f"{shifted[index][3] if index in shifted else 'no'} falling-edge simulated, "
                     f"{traced[0]} and {traced[3]} traced"
                     for index, traced in expected.items() if shifted.get(index) != traced]
        differing += [f"chain {index} simulated, not traced" for index in shifted if index not in expected]
        report("shift/lengths", passed and not differing,
               f"{len(shifted)} chains in {args.shift_log}" + ("" if passed else ", which has no PASS line")
               + ("" if differing else ", the same lengths, pads and falling-edge counts as traced")
               + "".join(f"; {text}" for text in differing[:4]))
    lengths_text = ", ".join(str(length) for length in lengths)
    report("chains/balance", len(chains) == args.count and max(lengths) - min(lengths) <= 1,
           f"{len(chains)} chains of {lengths_text} flops, {sum(lengths)} in all, {sum(falling)} on the falling edge")
    heads = [chain["index"] for number, chain in enumerate(chains)
             if "fall" in [edges[name][1] for name in chain["flops"]][falling[number]:]]
    report("chains/falling_heads", not heads, "every falling-edge flop stands at the head of its chain" if not heads
           else f"chains {heads} have a falling-edge flop after a rising one")
except ScanError as error:
    report("netlist", False, str(error))
    finish()

if args.out and not failures:
    text = HEADER.format(netlist=Path(args.netlist).name, mhz=SHIFT_MHZ)
    for number, chain in enumerate(chains):
        text += (f"\nchain {chain['index']} {chain['scan_in']} {chain['scan_out']} {len(chain['flops'])} "
                 f"{falling[number]}\n")
        for position, name in enumerate(chain["flops"]):
            shift_root, shift_edge, function_root, _ = edges[name]
            text += f"{chain['index']} {position} {shift_edge} {shift_root} {function_root} {name}\n"
    Path(args.out + ".part").write_text(text)
    os.replace(args.out + ".part", args.out)
    log(f"wrote {args.out}")
elif args.out:
    log(f"{args.out} not written")
finish()
