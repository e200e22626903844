# alcove-fpe

alcove-fpe is the peak engine of a six-fiber swept-laser FBG interrogator, built as a
standalone IHP SG13G2 chip at 100 MHz. It takes the board's time-multiplexed ADC stream
(six fibers, an etalon and a gas cell), finds every grating peak of each laser sweep, converts
its position to a wavelength with a map anchored on the etalon's fringes and the gas cell's
lines, and streams one result per grating to the host over an 8-bit source-synchronous bus.
The host configures it over SPI. The chip has about 38,000 standard cells, seven SRAM macros
with memory BIST, eight scan chains and a 64-pad ring.

![Final layout](runs/img/alcove_fpe_final.png)

The picture is run clean-3's routed design (Metal3, Metal4 and the top metals), with the pad
ring, the macro rows on the north and south core edges and the logic between them.

## Targets and results

The figures in this file come from release commit 0240621 and its layout runs clean-3 and
clean-4. Run clean-3 is `make signoff` of that commit in a fresh clone with an empty build
folder, from synthesis to the last own check without a stop. Run clean-4 is a second fresh
build of the same commit, on which `make release` passed. The run table under runs/ lists every run, and
runs/signoff.csv holds the figures that sign-off recorded.

| Target | Required | Measured | Run |
|---|---|---|---|
| Result latency, worst sweep | at most 8,000 cycles | 6,847 cycles | signoff bench, clean-3 |
| Results per sweep | at least 72 | 72 | signoff bench, clean-3 |
| BIST cycles, seven macros | at most 24,000 | 20,496 | signoff bench, clean-3 |
| Bench runs | all pass | 12 of 12 on the RTL, 24 of 24 gate-level runs on the synthesized and final netlist | signoff bench and gatesim, clean-3 |
| BIST fault detection | faulted macro's fail bit alone | 3 faults in each of 7 macros caught on the RTL and both netlists | signoff bench and `scripts/bist_fault_gls.sh`, clean-3 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (main bench alone 27 and 18), and 24 of 30 on the `--seed 3` draw | signoff mutants, clean-3, and mutants-1 |
| Coverage, lines and branches | 90% each | 98.7% and 97.1% with the 8 runs of the two extra benches (main bench alone 98.6% and 97.0%) | signoff coverage, clean-3 |
| Setup slack, every mode and corner | not negative | +0.153 ns (`res_valid` against `res_clk`, func and bist, slow) | signoff slack, clean-3 |
| Hold slack, every mode and corner | not negative | +0.023 ns (every mode, fast, `u_result_ram` read data into the result FIFO) | signoff slack, clean-3 |
| Slack with the fill as grounded metal | not negative | setup +0.088 ns, hold +0.042 ns | own check, clean-3 |
| Result window against `res_clk` | met | setup +0.153 ns, hold +0.216 ns, slow corner | signoff slack, clean-3 |
| Slew, capacitance, fanout | Liberty's limits | 28 of 28 items, outputs timed into 8 pF | signoff electrical, clean-3 |
| Static IR drop | at most 3% | 0.76% (9.1 mV) at 86.3 mW | signoff ir and power, clean-3 |
| Current density | technology LEF limits | worst 36.4% of the Metal1 limit (VSS) | own check, clean-3 |
| DRC | kit deck clean | no counted marker in any part, extra rules and density included (898 Pad.fR notes at the bond pads) | signoff drc, clean-3 |
| LVS | clean | 27 of 27 items | signoff lvs, clean-3 |
| Equivalence and RTL match | proved | proved in func mode | signoff equiv and rtl, clean-3 |
| Clock crossings | listed and structured | 658 crossings, 12 of 12 items | signoff crossings, clean-3 |
| Routing and antennas | clean | 0 router violations, no antenna violation | signoff routing and antenna, clean-3 |
| Core utilization | 52% placed | 52.5% placed, 55.3% routed, core 2,650.08 by 1,443.96 um (3,826,610 um2) | own floorplan check, clean-3 |
| Die area | at most 7,751,000 um2 | 7,751,000 um2 (3,370 by 2,300 um) | signoff goals, clean-3 |
| Scan chains | 8, balanced within one flop | 8 chains of 991 to 992 flops, 32 falling-edge flops at the head of chain 3 | own checks, clean-3 |
| Bare capture register behind each macro | all seven | 7 of 7, worst read slack +1.972 ns (`u_sweep1`) | own checks, clean-3 |
| Spare cells | about 1% | 504 cells in 84 groups, inputs tied, fixed | flow, clean-3 |
| Standard cells | about 31,000 | 38,413 in flat synthesis, 46,802 in the flow's synthesis, 59,094 placed after routing | synthesis and placement, clean-3 |

## What is closed and what is open

Closed for release 1.0 are the specification and interface, the reference model, the RTL, the
self-checking testbench, the constraints of the `func`, `shift` and `bist` modes, the flow to
a sealed and filled GDS with the scripted ECO, the hand-off views and the integration guide. Run clean-3 gave SIGNOFF PASS with 28 checks, decks included, and the
eight own checks passed in the same make. `make release` gave SIGNOFF PASS with 30 checks and
nothing open on clean-4's build. Run clean-2 built the same layout before in two parts, after
commit 1ab0afa fixed 11 hold misses of the SPI crossing in shift mode.

The RTL froze at commit 61bf097 (run clean-1). Two fixes came after freeze, each with a failing
bench run as its reason. Commit 73f80ee drops every sweep with an input FIFO overflow
(`ppm_overrun_sustained` at +2,000 ppm had dropped 1 of 3 due sweeps and sent 2 damaged
frames). Commit 2ab6844 writes the tail word of a segment cut by a second `sweep_trig`
(`trig_double` had sent 8 wrong results and now gives 20 of 20 tail results exact).

Open, with no failing sign-off check:
- The design is 38,413 cells against the estimate of 31,000.
- The mutant draw of `--seed 3` misses its bar. The record of run mutants-1 examines every
  survivor.
- Release 1.0 does not time the scan capture cycle, and no test patterns come with the
  hand-off.
- The main testbench does not pass from every random start of the RTL.

Every weakness with its figure and run (fill-2, drc-1 and grt-3 among them) is listed in the
guide alcove-fpe integration and test, section Limitations and open items.

## Release 1.0

Release 1.0 is commit 0240621, and run clean-3 is its layout. Its design, flow and sign-off
configuration are those of commit b4c6866, from which run clean-2 was built. No built view is
committed, and the release stays buildable from its commit. To rebuild it, check out the
commit in a fresh clone with an empty build folder and run the sign-off. Then run the release
bars on that build in a checkout that has the locked limits beside it:

```
git checkout 0240621
make signoff
make release
```

`make release` runs `signoff run signoff/alcove_fpe.toml --release` in
`build/signoff-release`. Over 10,000 cells it leaves out the kit's extra DRC rules, which
`make signoff` runs. On clean-4's build it passed in 86 minutes with 30 checks, the lock and
the record among them, and its 19 recorded figures equal runs/signoff.csv exactly. It had
passed on clean-2's build (commit d99ed5c) in 49 minutes. The release run on clean-3's build
was cut off by a machine shutdown. Clean-4's own sign-off run was stopped after 58 minutes with
25 checks passed, to leave memory to the release run. `scripts/bist_fault_gls.sh` passed
8 of 8 runs on clean-3's final netlist. CI on a fresh clone passed 14 of 14 steps in 39
minutes on commit 8ecbc0f and in 42 minutes on commit 1686109, with the extra bench
`bist_rerun_tb` (added after release 1.0) in its coverage and mutant checks.

## Release 1.1 (in progress)

Release 1.1 starts at commit 87d9000 and changes these from release 1.0:
- A fourth timing mode, `capture`, times the scan capture cycle, with `scan_en` timed while
  `clk` is low, because no mode of release 1.0 timed it.
- Observe-only test points on the 469 functional macro input pins (62 parity flops in the scan
  chains), because scan cannot observe a pin through a macro whose contents are unknown.
- The exit from test mode raises `spi_cs_n` before `test_mode` falls, so that the SPI shift
  register and bit counter, which only `spi_cs_n` resets, are cleared.
- The main testbench passes from random start states on five seeds, because a chip powers
  up in an unknown state and the release 1.0 testbench passed only from zeros.
- CI runs its steps side by side.

Release 1.1 is not yet built or signed off. Its layout run is still to come, and until then
every figure in this file belongs to release 1.0.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model check, the sign-off
command's lock, design, bench, coverage and mutant checks (`trig_double` in the extra bench),
the sustained FIFO overflow run, the own checks and scan tests on their bad inputs and the flow
through placement with its checks. It ends with a line that counts passed and failed steps.

`make signoff` rebuilds the layout from a clean checkout, runs `signoff run
signoff/alcove_fpe.toml` with every check and then the eight own checks
(`scripts/final_checks.sh`) on the final layout. Each own check is shown to fail on a bad
input in CI. In run clean-3 it took 3 hours 27 minutes: 58 minutes of flow, 19 of ECO, 10 of
hand-off, 105 of sign-off and 15 of own checks. `make release` then checks that layout
against the release bars.

| Command | What it does |
|---|---|
| `make synth` to `make finish`, `make eco` | flow stages under `build/flow`, each from the stage before |
| `make handoff` | GDS with seal ring and fill, LEF, Liberty, netlist, SPEF, SDC per mode, pad list and scan chain description in `build/flow/handoff` |
| `make final-checks` | the own checks on the final layout alone |
| `signoff run signoff/alcove_fpe.toml --only design,bench` | the testbench on the RTL |

## Tools

You need these tools to build and sign off the chip:
- the installed `signoff` command, version 1.6d, which is the project's sign-off
- OpenROAD-flow-scripts with the ihp-sg13g2 platform, and the IHP SG13G2 PDK in `$PDK_ROOT`
- Yosys with read_slang, Verilator 5, Icarus Verilog 13 and KLayout
- Python 3 with NumPy
