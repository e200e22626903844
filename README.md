# alcove-fpe

alcove-fpe is the peak engine of a six-fiber swept-laser FBG interrogator, built as a
standalone IHP SG13G2 chip at 100 MHz. It takes the board's time-multiplexed ADC stream
(six fibers, an etalon and a gas cell), finds every grating peak of each laser sweep, converts
its position to a wavelength with a map anchored on the etalon's fringes and the gas cell's
lines, and streams one result per grating to the host over an 8-bit source-synchronous bus.
The host configures it over SPI. The chip has about 38,000 standard cells, seven SRAM macros
with memory BIST, eight scan chains and a 64-pad ring.

![Final layout](runs/img/alcove_fpe_final.png)

The picture is the routed design (Metal3, Metal4 and the top metals): the pad ring, the macro
rows on the north and south core edges with their pins facing the channel, the power grid and
the logic in the channel.

## Targets and results

The final layout is run fill-2: the flow of this commit's scripts through global placement,
clock tree, routing and GDS, rebuilt from an empty build folder (run route-3, the scripts of run
route-2), the scripted ECO on the routed database (run eco-4), and the seal ring and fill of the
hand-off. Sign-off ran on it once in whole, decks included, on the files of commit 21b8dfd,
whose RTL, bench, constraints, flow and sign-off configuration are those of this commit. Every
row names the run or check that made the figure; runs/runs.rst lists the runs. runs/signoff.csv holds the figures that `signoff run
--record` wrote for fill-2's database in a second run of every check but the decks, since the
whole run had not ended.

| Target | Required | Measured | Run |
|---|---|---|---|
| Result latency, worst sweep | at most 8,000 cycles | 6,847 cycles | signoff bench, fill-2 |
| Results per sweep | at least 72 | 72 | signoff bench, fill-2 |
| BIST cycles, all seven macros | at most 24,000 | 20,496 | signoff bench, fill-2 |
| Bench runs | all pass | 12 of 12 on the RTL; 24 of 24 gate-level runs on the synthesized and final netlists | signoff bench and gatesim, fill-2 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (default draw); 23 of 30 on the draw of `--seed 3` | signoff mutants, fill-2; seed 3 in a separate run on eco-3 |
| Coverage, lines and branches | 90% each | 98.6% lines, 97.0% branches | signoff coverage, fill-2 (in CI) |
| Setup slack, every mode and corner | not negative | +0.151 ns (func and bist, slow corner) | signoff slack, fill-2 |
| Hold slack, every mode and corner | not negative | +0.008 ns (fast corner) | signoff slack, fill-2 |
| Result window (res_data, res_valid against res_clk) | met | met at every corner, inside the two figures above | signoff slack, fill-2 |
| Slew, capacitance, fanout | Liberty's limits | met, 28 of 28 items; the output pads' 8 pF board load stands above their own Liberty limit, inside their delay tables, as the sign-off configuration records | signoff electrical, fill-2 |
| Static IR drop | at most 3% | 0.76% (9.1 mV) at 85.6 mW | signoff ir and power, fill-2 |
| Current density | technology LEF limits | worst 36.4% of the Metal1 limit | own check on fill-2's IR run |
| DRC | kit deck clean | not completed: every part that finished is clean of counted markers; extra0 and extra4 still running after 80 minutes | signoff drc, fill-2 (open) |
| LVS | clean | clean, 27 of 27 items | signoff lvs, fill-2 |
| Equivalence and RTL match | proved | proved, functional mode | signoff equiv and rtl, fill-2 |
| Clock crossings | every crossing listed and structured | 658 crossings, 12 of 12 items | signoff crossings, fill-2 |
| Routing and antennas | clean | 0 router violations, no antenna violation | signoff routing and antenna, fill-2 |
| Core utilization | 52% on the placed design | 52.2% (55.1% after routing) | place-2, own floorplan check |
| Scan chains | 8, balanced within one flop | 8 chains of 991 to 992 flops, shifted through on the final netlist | own checks, fill-2 |
| Bare capture register behind each macro | all seven | 7 of 7, worst read slack +1.974 ns | own checks, fill-2 |
| Standard cells | about 31,000 | 38,413 (flat synthesis), 46,655 logic cells in the flow's synthesis, 58,312 placed after routing | unit counts below, signoff size and placement |

The kit's DRC deck ran in parts on the sealed and filled GDS of run fill-2, inside the whole
sign-off run. The front-end, back-end, well and density parts and four of the six extra-rule
parts (extra1, extra2, extra3, extra5) found nothing that sign-off counts: the back-end part
finds only the recommended rule Pad.fR, a 7 um metal exit from the pad opening, 898 times at
the platform's `bondpad_70x70` on all 64 pads, which sign-off's help says it notes and does not count, and the
density part finds no 800 um window under 25% on any layer (28 windows on Metal2 to Metal5 at
run eco-3), with the global densities inside their limits. Two extra-rule parts, extra0 (181
rules) and extra4 (the latch-up rules LU.c and LU.c1), were still running after 80 minutes
when this commit was made, so the DRC check has not completed on the final layout and the run
has no verdict. In run eco-3 the same two parts had not finished after 70 minutes either. LVS is
clean.

## What is closed and what is open

Closed: the specification, interface and review table; the reference model; the full RTL of
every unit at full size, now frozen; the self-checking bench; the constraints for the `func`,
`shift` and `bist` modes; the whole flow from synthesis through scan, the clock trees with the
`res_clk` branch, routing, antenna repair, fill cells, a scripted ECO, the GDS, the seal ring,
the metal fill and the hand-off views; setup and hold in every mode at every corner; slew and
capacitance at every SRAM pin; sign-off's function, logic, placement, grid, macros, routing,
antenna, power, IR, parasitics, corners, clocks, electrical, constraints, exceptions and goals
checks; LVS on the sealed and filled GDS; the own checks on the final layout.

The design is not signed off. Only SIGNOFF PASS counts, and run fill-2 reached no verdict:
every check that had ended passed, but drc had not, since its extra-rule parts extra0 and
extra4 were still running after 80 minutes when this commit was made, and the goals check,
judged last, had not been reached (it passed in the second run without the decks). Every other
part of the deck is clean of counted markers. `signoff/pending` is gone, since nothing failed
under its rows.

Also open, without a failing check:
- The design is 38,413 cells against the estimate of 31,000. The map builder is 13,200 cells
  against 5,300, mostly its seven lambda dividers and the wide anchor arithmetic. The locked
  planned size is 62,000 cells, twice the requirements' estimate.
- The mutant check passes on the default draw, which CI and sign-off run, and on the draws of
  `--seed 1` and `--seed 2`, but fails on the draw of `--seed 3` (23 of 30). Of its seven survivors, one
  (BIST never touching the macros) needs a RAM fault that the bench cannot inject through the
  ports, and six change nothing that the ports show inside the interface's operating range:
  idle RAM pins, a read that nothing uses, a bank choice that every hand-off makes the same way,
  a divider's overflow test, a FIFO entry that never holds an unread word at the levels reached,
  and a read guard that no reader meets within 200 ppm.
- Lane evaluation takes 61 cycles against the planned 45; the worst latency still has about
  1,150 cycles of margin.

Weaknesses found along the way:
- The ECO finds the SRAM pins to mend on the flow's nominal extraction, with thresholds of
  0.45 ns and 48 fF against limits of 0.595 ns and 64 fF, since sign-off reads maximum RC about
  11% higher. It buffered 54 input pins and moved 4 capture registers of `u_result_ram` on run
  route-3; a placement that keeps those registers beside the macro from the start would not
  need the move.
- The metal fill is floating metal in the GDS alone. Sign-off extracts the wires from the
  database, so the fill's coupling to the routes is in no timing figure.
- The metal fill raises global density near the kit's maximum of 60%: Metal4 read 55.2% and
  Metal5 54.2% in run fill-2, and 59.7% and 58.7% in run eco-4, whose first fill reached from
  the core to the seal ring.
- The flow's own final report shows the pad-driven nets and one register's net over the fanout
  limit, because antenna repair hangs diodes on them. Sign-off counts diodes as capacitance and
  not as fanout.
- The flow times the result window with both corners loaded and gets about -4 ns, so the
  window is left out of the flow's repair after the tree and judged one corner at a time. The
  ECO repairs hold with both corners loaded too, which hides misses on clocks that pass the
  SCLK mux; it delays every synchronizer first stage instead.
- The ECO's antenna loop reroutes twice more after a clean antenna check (runs eco-3 and
  eco-4).
- The kit's TM2.bR deck did not flag two wide TopMetal2 lines 3 um apart over 100 um, which the
  own check does; the ring's TopMetal2 lines stand exactly 5.00 um apart on two sides.
- The four SRAM wrappers repeat about 85 lines each. The bench's run time is 34 to 39 s, close
  to the 40 s bar on a loaded machine.

## RTL freeze

RTL freeze is declared. The frozen RTL is that of commit 61bf097, and run clean-1 was built
from it. One change has come after freeze, with a failing test as its reason: commit 73f80ee
clears the input FIFO's overflow flag at each sweep's first word, so that every overflow drops
its sweep (see the open items). Every other fix went into the flow, the ECO or the bench. A
later RTL change needs a reason from a report, a review or a failing test. Coverage is part of
CI. The outline follows from 52% core utilization on the placed design and the pad ring, as the
specification's floorplan section derives it, and the locked limits now hold the die area:

| Outline | Size | Area |
|---|---|---|
| Core | 2,650.08 by 1,443.96 um | 3,826,610 um2 |
| Die | 3,370 by 2,300 um | 7,751,000 um2 |

## Own checks

The `signoff` command judges most of the design. These scripts cover what it does not measure.
Each is run on a bad input in CI to show that it fails there, and `make signoff` runs them on
the final layout (`scripts/final_checks.sh`). The results below are those of run fill-2 (the
database of run eco-4, the hand-off GDS and the IR run of fill-2's sign-off), where all six
passed.

| Script | Checks | Run fill-2 |
|---|---|---|
| `scripts/check_floorplan.py` | utilization (on the placed database), macro keep-outs, orientation and pin edges, pad order and supply pairs, capture registers, the `res_clk` driver, TopMetal2 spacing, scan chains, routing layers | all items pass; 52.2% placed, 55.1% routed; 7 of 7 macros with bare capture registers |
| `scripts/scan_shift_sim.py` | a shift through every chain of the final netlist | 8 chains of 991 to 992 flops shift their content and length |
| `scripts/reset_xcheck.py` | a four-state Icarus simulation: no control output is unknown after reset | all items pass |
| `scripts/tm2_spacing.py` | TopMetal2 spacing of wide lines (the kit's TM2.bR) in the streamed layout | no pair under 5 um; the nearest is 5.00 um |
| `scripts/macro_read_paths.py` | each macro's read path into its bare capture register, with extracted parasitics | 7 of 7 bare; worst read slack +1.974 ns (`u_sweep1`) |
| `scripts/current_density.py` | DC current density against the technology LEF, from the sign-off IR run's current files | worst 36.4% of the Metal1 limit (VSS) |

Antenna diodes beside a capture register count as no load in the capture-register items, since
they are no logic. The SDC sets no clock-pin slew limit, so no own clock-slew check is run;
sign-off judges clock slew against Liberty. The design is flat, one level, so flat timing across
a hierarchy has nothing to cover. The review finding R4 is checked by an assertion in every SRAM
wrapper, which the `bist` run exercises, because the bench may not look inside the design.

## Cell count per unit

Flat synthesis with the slow Liberty, macros and pads as black boxes, two fit lanes. The flow's
own synthesis maps for area with ABC and gives 46,586 logic cells before its buffers are removed.

| Unit | Plan | Synthesized |
|---|---|---|
| ADC capture and input FIFO (32 words) | 800 | 1,923 |
| Front end | 4,800 | 3,641 |
| Fringe timestamper | 1,700 | 2,015 |
| Map builder | 5,300 | 13,248 |
| Fit dispatcher | 800 | 520 |
| Fit lanes, 2 copies | 11,000 | 11,230 |
| Result FIFO and framer | 1,200 | 987 |
| SPI and register file | 2,800 | 3,102 |
| BIST controller and seven collars | 2,600 | 846 |
| Clock and reset control | 300 | 19 |
| SRAM wrappers | 400 | 489 |
| Sweep control, arbiters, merges | none | 2,144 |
| Total | 31,700 | 38,413 |

With three lanes the total is 43,971 and with four 50,024, so `FIT_LANES` stays at 2, the
value nearest 31,000.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model check, the sign-off
command's lock, design, bench, coverage and mutant checks, the scan and own-check tests with
their bad inputs, the flow through placement with its checks, the early sign-off run and the
crossings check on the placed database, and the floorplan checks. It ends with a line that
counts passed and failed steps. `make signoff` rebuilds everything from a clean checkout, runs
`signoff run signoff/alcove_fpe.toml` with every check and then the own checks on the final
layout. It takes over four hours on this machine (runs route-3, eco-4 and fill-2), half of it in
the kit's DRC deck.

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages, each from the database that the stage before saved under `build/flow` |
| `make eco` | the timing ECO on the routed design, with its final report and GDS (`build/flow/results/ihp-sg13g2/alcove_fpe/eco`) |
| `make handoff` | seal ring and fill on the GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode in `build/flow/handoff` |
| `make signoff` | all of the above, the whole sign-off run and the own checks on the final layout |
| `make final-checks` | the own checks on the final layout alone |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make layout-image`, `make layout-image-final` | the small pictures of the placed and the final design |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |
| `signoff run signoff/alcove_fpe.toml --only design,bench` | the bench on the RTL |

The project needs these tools, all present on the `chip` machine: the `signoff` command (the
project's sign-off, version 1.6d), OpenROAD-flow-scripts with the ihp-sg13g2 platform and the
IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout
and Python 3 with NumPy.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/` | cases, unit benches, own-check and scan tests |
| `constraints/` | SDC for the `func`, `shift` and `bist` modes and for the flow |
| `flow/` | ORFS configuration, the hooks for pads, macros, grid, scan, clock tree and antennas, the ECO and the hand-off scripts |
| `scripts/` | own checks, CI steps |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
