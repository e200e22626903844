# alcove-fpe

alcove-fpe is the peak engine of a six-fiber swept-laser FBG interrogator, built as a
standalone IHP SG13G2 chip at 100 MHz. It takes the board's time-multiplexed ADC stream
(six fibers, an etalon and a gas cell), finds every grating peak of each laser sweep, converts
its position to a wavelength with a map anchored on the etalon's fringes and the gas cell's
lines, and streams one result per grating to the host over an 8-bit source-synchronous bus.
The host configures it over SPI. The chip has about 38,000 standard cells, seven SRAM macros
with memory BIST, eight scan chains and a 64-pad ring.

![Placed design](runs/img/alcove_fpe_place.png)

The picture is the placed design of run place-2: the pad ring, the macro rows on the north and
south core edges with their pins facing the channel, and the logic in the channel.

## Targets and results

Function figures come from commit 61bf097. Layout figures come from the run named in the row
(place-2 and grt-1 ran on commit 5b90b7a, with the same RTL). "Estimate" marks a figure from
placement parasitics and ideal clocks.

| Target | Required | Measured | Run |
|---|---|---|---|
| Result latency, worst sweep | at most 8,000 cycles | 6,847 cycles | bench `workload` (signoff bench check) |
| Results per sweep | at least 72 | 72 | bench `workload` |
| BIST cycles, all seven macros | at most 24,000 | 20,496 | bench `bist` |
| Bench runs | all pass | 12 of 12 | `signoff run --only design,bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 in control (default draw); 21 of 30 on the draw of `--seed 3` | `signoff run --only mutants` |
| Coverage, lines and branches | 90% each | 98.6% lines, 97.0% branches | `signoff run --only coverage` (not in CI until RTL freeze) |
| Wavelength error of the model | (model check) | 0.14 pm worst on the workload | `python3 model/test_model.py` |
| Setup WNS at placement, slow corner, func | no worse than -0.5 ns | +0.42 ns (estimate) | place-2 |
| Core utilization | 52% | 52.2% | place-2, `make check-floorplan` |
| Scan chains | 8, balanced within one flop | 8 chains of 991 to 992 flops | place-2 |
| Bare capture register behind each macro | all seven | 7 of 7, worst read slack +1.8 ns (estimate) | place-2, `make check-floorplan` |
| Standard cells | about 31,000 | 38,413 (flat synthesis), 2 fit lanes | unit counts below |
| Routing congestion | no overflow | 0 overflow, 12% usage at global route | grt-1 |
| Setup WNS after the clock tree, slow corner, func | met | -0.12 ns (two result outputs), +0.40 ns at the fast corner, hold +0.05 ns (estimate) | cts-1 |
| Timing at every corner and mode, detailed routing, DRC, LVS, IR, GDS | sign-off | not run yet | open |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model; the full RTL of
every unit at full size; the self-checking bench with all twelve runs passing on the RTL; the
constraints for the `func`, `shift` and `bist` modes; the flow through placement on the
designed floorplan (pad ring, macro rows, power grid, scan replacement and placement-based chain
stitching); the floorplan, scan and own-check scripts, each seen to fail on a bad input.

Open:
- Detailed routing, the GDS and the full sign-off run have not been done. With the planned
  `res_clk` branch (flow/res_clk_branch.tcl) the clock tree leaves -0.12 ns of setup on two
  result outputs at the slow corner (runs/cts-1.rst); the stock branch missed by 1.83 ns
  (runs/cts-trial.rst). The nine output registers still sit on five clock leaves.
- The design is 38,413 cells against the estimate of 31,000. The map builder is 13,200 cells
  against 5,300, mostly its seven lambda dividers and the wide anchor arithmetic.
- The mutant check passes on the default draw, which CI runs, and on the draws of `--seed 1`
  and `--seed 2`, but fails on the draw of `--seed 3` (21 of 30). Most of its survivors change
  only idle RAM pins, BIST behaviour against a fault-free RAM, or the free order of results.
- Global routing (run grt-1, before the branch fix) has no overflow, but the pad-driven
  `test_mode`, `rst_n` and `scan_en` nets and the `spi_sclk` tree exceed the fanout limit of 8.
- The design is not signed off: only SIGNOFF PASS counts, and no whole `signoff` run has been made.

## Own checks

The `signoff` command judges most of the design. These scripts cover what it does not measure,
and each is run on a bad input in CI to show that it fails there.

| Script | Checks |
|---|---|
| `scripts/check_floorplan.py` | utilization, macro keep-outs, orientation and pin edges, pad order and supply pairs, capture registers, scan chains, routing layers |
| `scripts/scan_shift_sim.py` | a shift through every chain on the netlist |
| `scripts/reset_xcheck.py` | a four-state Icarus simulation: no control output is unknown after reset |
| `scripts/tm2_spacing.py` | TopMetal2 spacing of wide lines (the kit's TM2.bR) in the ring and straps |
| `scripts/macro_read_paths.py` | each macro's read path into its bare capture register |
| `scripts/current_density.py` | DC current density against the technology LEF, from the IR run's current files (no IR run yet) |

The design is flat, one level, so flat timing across a hierarchy has nothing to cover. The
review finding R4 is checked by an assertion in every SRAM wrapper, which the `bist` run
exercises, because the bench may not look inside the design.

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
command's lock, design, bench and mutant checks, the project's own checks and their bad inputs,
the flow through global placement with its checks, the early sign-off run on the placed
database and the floorplan check. It ends with a line that counts passed and failed steps.

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make synth`, `make floorplan`, `make place` | flow stages, each from the database that the stage before saved under `build/flow` |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make layout-image` | the small picture of the placed design |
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
| `flow/` | ORFS configuration and the hooks for pads, macros, grid, scan and clock tree |
| `scripts/` | own checks, CI steps |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
