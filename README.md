# alcove-fpe

alcove-fpe is the peak engine of a six-fiber swept-laser FBG interrogator, built as a
standalone IHP SG13G2 chip at 100 MHz. It takes the board's time-multiplexed ADC stream
(six fibers, an etalon and a gas cell), finds every grating peak of each laser sweep, converts
its position to a wavelength with a map anchored on the etalon's fringes and the gas cell's
lines, and streams one result per grating to the host over an 8-bit source-synchronous bus.
The host configures it over SPI. The chip has about 38,000 standard cells, seven SRAM macros
with memory BIST, eight scan chains and a 64-pad ring.

![Final layout](runs/img/alcove_fpe_final.png)

The picture is run clean-7's routed design (Metal3, Metal4 and the top metals), with the pad
ring, the macro rows on the north and south core edges and the logic between them.

## Targets and results

The table's figures come from release 1.0, commit 0240621, and its runs clean-3 and clean-4.
Run clean-3 is `make signoff` of that commit in a fresh clone, without a stop. Release 1.1's
figures follow in its own section. The run table under runs/ lists every run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Result latency, worst sweep | at most 8,000 cycles | 6,847 cycles | signoff bench, clean-3 |
| Results per sweep | at least 72 | 72 | signoff bench, clean-3 |
| BIST cycles, seven macros | at most 24,000 | 20,496 | signoff bench, clean-3 |
| Bench runs | all pass | 12 of 12 on the RTL, 24 of 24 on the two netlists | signoff bench and gatesim, clean-3 |
| BIST fault detection | faulted macro's fail bit alone | 3 faults in each of 7 macros caught on the RTL and both netlists | signoff bench and `scripts/bist_fault_gls.sh`, clean-3 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20, and 24 of 30 on the `--seed 3` draw | signoff mutants, clean-3, mutants-1 |
| Coverage, lines and branches | 90% each | 98.7% and 97.1% (main bench alone 98.6% and 97.0%) | signoff coverage, clean-3 |
| Setup slack, every mode and corner | not negative | +0.153 ns (`res_valid` against `res_clk`, func and bist, slow) | signoff slack, clean-3 |
| Hold slack, every mode and corner | not negative | +0.023 ns (every mode, fast, `u_result_ram` read data into the result FIFO) | signoff slack, clean-3 |
| Slack with the fill as grounded metal | not negative | setup +0.088 ns, hold +0.042 ns | own check, clean-3 |
| Result window against `res_clk` | met | setup +0.153 ns, hold +0.216 ns, slow corner | signoff slack, clean-3 |
| Slew, capacitance, fanout | Liberty's limits | 28 of 28 items, outputs timed into 8 pF | signoff electrical, clean-3 |
| Static IR drop | at most 3% | 0.76% (9.1 mV) at 86.3 mW | signoff ir and power, clean-3 |
| Current density | technology LEF limits | worst 36.4% of the Metal1 limit (VSS) | own check, clean-3 |
| DRC | kit deck clean | no counted marker in any part, extra rules and density included | signoff drc, clean-3 |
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

Release 1.0 is closed. Run clean-3 gave SIGNOFF PASS with 28 checks, decks included, and the
eight own checks passed in the same make. `make release` gave SIGNOFF PASS with 30 checks and
nothing open on clean-4's build. The RTL froze at commit 61bf097, and two later fixes (commits
73f80ee and 2ab6844) each came with a failing bench run as their reason, as the run records
clean-1 and clean-2 tell.

Release 1.1 is open: its first clean build, run clean-7, failed one sign-off check, and the
fixes after it have been checked on its routed database only (section Release 1.1).

Open, with no failing sign-off check of release 1.0:
- The design is 38,413 cells against the estimate of 31,000.
- The mutant draw of `--seed 3` misses its bar. The record of run mutants-1 examines every
  survivor.
- No test patterns come with the hand-off.

Every weakness with its figure and run is listed in the guide alcove-fpe integration and test,
section Limitations and open items.

## Release 1.0

Release 1.0 is commit 0240621, and run clean-3 is its layout. It stays buildable from its
commit: check it out in a fresh clone with an empty build folder and run the sign-off, then
the release bars in a checkout that has the locked limits beside it:

```
git checkout 0240621
make signoff
make release
```

`make release` runs `signoff run signoff/alcove_fpe.toml --release` in
`build/signoff-release`. Over 10,000 cells it leaves out the kit's extra DRC rules, which
`make signoff` runs. On clean-4's build it passed in 86 minutes with 30 checks, and its 19
recorded figures equal runs/signoff.csv, which holds release 1.0's figures.

## Release 1.1 (in progress)

Release 1.1 changes these from release 1.0, each for a finding of the capture-mode review in
the design review table:
- A fourth timing mode, `capture`, times the scan capture cycle, with `scan_en` changing only
  while `clk` is low, because with the old tester window the falling-edge SPI flops captured a
  pulse early.
- Observe-only test points on the 469 functional macro input pins, 62 parity flops in the
  chains, because neither scan nor BIST reached these pins. The flow keeps each parity input
  on its pin's net through every repair.
- The exit from test mode raises `spi_cs_n` before `test_mode` falls, because scan residue in
  the SPI frame flops could commit a write.
- The main testbench passes its twelve runs from random starts on seeds 1 to 5, in CI.
- CI runs its steps side by side, and `make signoff` runs the own checks beside the sign-off
  command and records each stage's time.

Run clean-7 is `make signoff` of commit ab2d98b in a fresh clone with an empty build folder.
Its stages took 45 minutes of flow, 18 of ECO, 8 of hand-off and 78 of the sign-off command
with the own checks beside it. Every sign-off check but one passed, DRC with the extra rules,
LVS and the four modes' timing at every corner among them (capture: setup +2.935 ns, hold
+0.007 ns at the fast corner), and so did the own checks (the capture simulation, left out of
the make's list, afterwards on the same netlist). The electrical check failed. Test-point
inputs moved after the ECO's last repair gave three `u_sweep0` `A_DIN` pins up to 1.299 ns of
slew (limit 0.595 ns), and a buffer of the `scan_en` tree, which only the capture mode checks,
drove 337 fF (limit 300). Commits 6b52ead and 111c69a mend both. Rerun from the ECO on
clean-7's routed database, the first fix cleared the slew misses and the second the load, and
the timing group then passed all eight checks (electrical 37 of 37, capture setup +3.659 ns).
The run records clean-5 to clean-7 and capture-1 give the details.

Still to do for release 1.1: one uninterrupted `make signoff` of the release commit from a
clean checkout with every check passing, then `make release`, `runs/signoff.csv` recorded from
that run and this file's targets taken from it.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs its steps side by side within 15
threads, each with a pinned thread count: the model check, the sign-off command's lock,
design, bench, coverage and mutant checks, the bench from random starts, the extra bench runs,
the own checks and scan tests on their bad inputs, the flow through placement with its checks,
the early sign-off run and the gate-level capture simulation of the placed netlist. It prints
each step's times and ends with a count of passed and failed steps. On a fresh clone of commit
2c05ae0 (later commits change documents only) it passed 18 of 18 steps in 12 minutes 56
seconds at 15 threads, beside one DRC thread of another run. The longest chain is the flow, placement and the checks on the placed
design, and the function step (10 minutes) runs beside it.

`make signoff` rebuilds the layout from a clean checkout, then runs `signoff run
signoff/alcove_fpe.toml` with every check beside the own checks (`scripts/final_checks.sh`)
and writes each stage's time to `build/signoff/alcove_fpe.times`. `make release` then checks
that layout against the release bars.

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
