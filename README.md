# alcove-fpe

alcove-fpe is the peak engine of a six-fiber swept-laser FBG interrogator, built as a
standalone IHP SG13G2 chip at 100 MHz. It takes the board's time-multiplexed ADC stream
(six fibers, an etalon and a gas cell), finds every grating peak of each laser sweep, converts
its position to a wavelength with a map anchored on the etalon's fringes and the gas cell's
lines, and streams one result per grating to the host over an 8-bit source-synchronous bus.
The host configures it over SPI. The chip has 47,449 logic cells in synthesis (run clean-12),
seven SRAM macros with memory BIST, eight scan chains and a 64-pad ring.

Main holds revision 1.3, a low-power respin from RTL: revision 1.2's function with 85 clock
gates written in the RTL (6 unit gates and 79 bank gates, beside the SRAM wrappers' 14), a clock
tree built from a buffer list designed for it, and five repairs, laid out anew on release 1.2's
floorplan, pads, macros, power grid and die. The repairs make a Gaussian fit whose `delta` is
limited take the centroid, end a sweep at a trigger inside frames that the input FIFO's drop
rule removes, set flag bit 2 after an overrun of a sweep that lost FIFO words, ignore an SPI
frame that overlaps a chip reset, and time `spi_mosi` from the falling SCLK edge. The interface
document, section Revisions, lists the four cases in which the chip now answers otherwise than
revision 1.2.

Run clean-12 signed revision 1.3 off at commit 4e359f8: `make signoff` in a fresh clone gave SIGNOFF
PASS with 29 checks in the `func`, `shift`, `bist` and `capture` modes, and the 12 own checks and
the current density check passed in the same make. Power on the sustained workload is 35.836 mW
against the goal of 50 mW (87.3 mW in release 1.2). The run took three attempts on one build folder,
and its flow stage (synthesis to the routed database) is the first attempt's, at commit ade784d; the
later commits changed only the timing ECO's clock slew repair and its make rule, the sign-off
script's list of own checks and documents, none of them an input of that stage. Release 1.3 is
commit 856b93f, which adds the run's recorded figures: `make release` on clean-12's build gave
SIGNOFF PASS with 30 checks and nothing open in 37 minutes, its 19 recorded figures equal to
runs/signoff.csv. Run clean-13 then repeated `make signoff` in one make from an empty build
folder at commit 0559bd5: SIGNOFF PASS with the same figures, and the same layout byte for byte.

Main after release 1.3 changes the floorplan for the clock pads' core nets and no longer waives
them (run clean-15, commit 8242b23): `u_map_lo` and `u_map_hi` stand 40 um below the core's
north edge, so that rows run above them, and each clock pad's core net ends on an
`sg13g2_buf_2` in those rows, 120 um from the `clk` and `spi_sclk` pads' core pins and 142 um
from the `adc_dco` pad's. The own clock slew check judges these nets against 150 ps like every
other clock tree pin. They meet it at the typical and fast corners in every mode and at the
first buffers' inputs at the slow corner (0.141 to 0.144 ns); no layout meets it at the slow
corner at the pads' own core pins (0.188 to 0.192 ns), where the pad cell's fall is 0.208 ns at
24 fF, its Liberty's smallest load, and 0.168 ns at none by the table's slope. `make signoff`
therefore fails on the own clock slew check, and these misses stand as known issues below.
On that layout the sign-off command failed its electrical check on one SRAM address input at the
slow corner (`u_fringe0` `A_ADDR[1]`, 0.6031 ns against 0.5952 ns), which the timing ECO's
route lengthened (known issues below). Its other checks passed but DRC, which had not finished
when this was written (lock to LVS and mutants: 26 checks passed, 2 not applicable).
The layout of release 1.3 (run clean-12) had passed all of them.

![Revision 1.3 layout](runs/img/alcove_fpe_13.png)

The picture is run clean-15's final layout of revision 1.3 on main (TopMetal1, TopMetal2, Metal4
and Metal3), with the pad ring, the macro rows on the north and south core edges (the two map
SRAMs at the north-west 40 um below the edge), the 6 unit clock gates as red squares and the 79
bank gates as amber squares. The bank gates gather west of centre, beside the register file,
the input FIFO and the front end.
runs/img/alcove_fpe_eco1.png is release 1.2's layout (run eco1-1, rebuilt by clean-10).

## Targets and results

### Revision 1.3 (release 1.3, run clean-12; clock-pin slew from run clean-15 on main)

Run clean-15 is `make signoff` of main at commit 8242b23, from an empty build folder in one
make: the own checks passed but for the clock slew check, which failed on the three clock pads'
own core pins at the slow corner alone (known issues below), and every other clock tree pin was
within 150 ps, worst 0.141 ns. The own fill timing check read setup +0.151 ns and hold
+0.029 ns without the fill (+0.113 and +0.037 ns with it). The sign-off command failed on the
electrical check (33 of 37 items, one SRAM address input), and its DRC check had not finished
when this was written. The run record
clean-15 gives the details.

The figures are run clean-12's third attempt, but for the clock-pin slew row (run clean-15): `make signoff` in a fresh clone, at commit
4e359f8 for the timing ECO, the hand-off set, the own checks and the sign-off command, on the
flow stage that its first attempt built from an empty build folder at ade784d. The run record
clean-12 gives all three attempts, and repair-1 the tests of the five repairs.

| Target | Required | Revision 1.3 | Run, commit | Release 1.2 (clean-10) |
|---|---|---|---|---|
| Result latency, worst sweep | at most 8,000 cycles | 6,847 cycles | signoff bench, clean-12 at 4e359f8 | 6,847 |
| Results per sweep | at least 72 | 72 | signoff bench, clean-12 at 4e359f8 | 72 |
| BIST cycles | at most 24,000 | 20,496 | signoff bench, clean-12 at 4e359f8 | 20,496 |
| Bench runs | all pass | 17 of 17 on the RTL, 24 of 24 on the netlists; drop counter runs 6 of 6 on each netlist | signoff bench and gatesim, own checks, clean-12 at 4e359f8 | same |
| Repairs | each test fails before and passes after | extra benches `repair_fit_tb`, `repair_sweep_tb` and `repair_spi_tb`, unit benches, model and own SPI edge check (repair-1); the extra benches pass in the coverage and mutant checks | repair-1; signoff coverage and mutants, clean-12 at 4e359f8 | not in release 1.2 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff mutants, clean-12 at 4e359f8 | 27 of 30, 19 of 20 |
| Coverage | 90% each | 98.7% lines, 95.1% branches by the main bench | signoff coverage, clean-12 at 4e359f8 | 98.7%, 96.8% |
| Power, sustained workload | at most 50 mW | 35.836 mW (clock 8.572, sequential 14.588, pads 10.485) | signoff power, clean-12 at 4e359f8 | 87.305 mW |
| Setup slack | not negative | +0.137 ns (`res_valid` against `res_clk`, slow); +1.563 ns register to register | signoff slack, clean-12 at 4e359f8 | +0.150 ns |
| Hold slack | not negative | +0.034 ns (shift, fast, a map builder scan input) | signoff slack, clean-12 at 4e359f8 | +0.004 ns |
| Slack with the fill as grounded metal | not negative | setup +0.093 ns, hold +0.038 ns | own fill timing, clean-12 at 4e359f8 | setup +0.110 ns, hold +0.005 ns |
| SPI input delays | 40% of SCLK, from the host's launching edge | `spi_mosi` from the falling edge, `spi_cs_n` from the rising edge, 40 ns each | own SPI input edges, clean-12 at 4e359f8 | `spi_mosi` from the rising edge |
| Clock-pin slew | 150 ps | unmet at the three clock pads' own core pins at the slow corner, 0.188 to 0.192 ns (known issues); at most 0.144 ns at the buffer inputs on the pad nets and 0.141 ns at every other clock tree pin; the pad nets at most 0.120 ns at the typical corner | own clock slew, clean-15 at 8242b23 | not limited |
| Electrical, clocks, crossings | pass | 37 of 37, 32 of 32, 16 of 16; on main (clean-15 at 8242b23) electrical 33 of 37, `u_fringe0` `A_ADDR[1]` 0.6031 ns against 0.5952 at the slow corner (known issues) | signoff, clean-12 at 4e359f8 | pass |
| Static IR drop | at most 3% | 0.287% (3.4 mV) | signoff ir, clean-12 at 4e359f8 | 0.77% |
| Current density | technology LEF limits | every layer within its limit | own check, clean-12 at 4e359f8 | same |
| DRC, LVS | clean | 3 of 3 with the extra rules and density, 27 of 27 | signoff drc and lvs, clean-12 at 4e359f8 | clean |
| Routing, antennas | clean | 6 of 6, 1 of 1 | signoff, clean-12 at 4e359f8 | clean |
| Equivalence, RTL match | proved | 6 of 6, 6 of 6 | signoff equiv and rtl, clean-12 at 4e359f8 | proved |
| Die area | at most 7,751,000 um2 | 7,751,000 um2 | signoff goals, clean-12 at 4e359f8 | same |
| Utilization | 52% placed | 53.0% placed | own floorplan check, clean-12 at 4e359f8 | 52.7% |
| Scan chains | 8, within one flop | 8 chains of 1,001 to 1,002 flops, 8,010 in all | own checks, clean-12 at 4e359f8 | 999 to 1,000 |
| Bare capture register per macro | all seven | 7 of 7, worst read slack +2.118 ns | own checks, clean-12 at 4e359f8 | 7 of 7 |
| Standard cells | about 31,000 | 47,449 logic cells in synthesis | signoff size, clean-12 at 4e359f8 | 47,216 |

### Release 1.2

The table's figures are release 1.2's, from run clean-10: `make signoff` of commit b691795 in a
fresh clone with an empty build folder, which rebuilt release 1.1's stages as well. None of them
is a figure of main's sources. Make targets named
below with `eco` are those of commit b691795. Runs eco1-1
(commit dff159f on run clean-8's release 1.1 stages) and clean-9 gave the same figures. Rows
naming eco1-1 for `make eco-gates`, clean-8 (release 1.1, commit e7f247c) or clean-3 (release
1.0, commit 0240621) were not repeated in clean-10. runs/runs.rst lists every run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Result latency, worst sweep | at most 8,000 cycles | 6,847 cycles | signoff bench, clean-10 |
| Results per sweep | at least 72 | 72 | signoff bench, clean-10 |
| BIST cycles, seven macros | at most 24,000 | 20,496 | signoff bench, clean-10 |
| Bench runs | all pass | 17 of 17 on the RTL, 24 of 24 on the two netlists; drop counter runs 6 of 6 preloaded on each netlist | signoff bench and gatesim, clean-10; `make eco-gates`, eco1-1 |
| BIST fault detection | faulted macro's fail bit alone | 3 faults in each of 7 macros caught on the RTL and both netlists | signoff bench and `scripts/bist_fault_gls.sh`, clean-3 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (default draw); 24 of 30 on the `--seed 3` draw of release 1.1; 14 of 14 own mutants of the saturation and ID | signoff mutants, clean-10, mutants-1, own `make eco-mutants`, eco-mutants-1 |
| Power, sustained workload | none yet; revision 1.3 adds a goal | 87.3 mW, of which 38.2 mW clock tree, 35.8 mW flops, 10.5 mW pads; revision 1.3 estimated at 53.2 to 60.7 mW | signoff power, clean-10; own `make power-record`, power-1 |
| Coverage, lines and branches | 90% each | 98.7% and 96.8% | signoff coverage, clean-10 |
| Setup slack, every mode and corner | not negative | +0.150 ns (`res_valid` against `res_clk`, func and bist, slow); capture +3.678 ns | signoff slack, clean-10 |
| Hold slack, every mode and corner | not negative | +0.004 ns (every mode, fast, `u_result_ram` read data into the result FIFO) | signoff slack, clean-10 |
| Slack with the fill as grounded metal | not negative | setup +0.110 ns, hold +0.005 ns | own check, clean-10 |
| Result window against `res_clk` | met | setup +0.150 ns, hold +0.220 ns, slow corner | signoff slack, clean-10 |
| Slew, capacitance, fanout | Liberty's limits | 37 of 37 items, outputs timed into 8 pF | signoff electrical, clean-10 |
| Static IR drop | at most 3% | 0.77% (9.3 mV) at 87.3 mW | signoff ir and power, clean-10 |
| Current density | technology LEF limits | every layer within its limit | own check, clean-10 |
| DRC | kit deck clean | no counted marker in any part, extra rules and density included | signoff drc, clean-10 |
| LVS | clean | 27 of 27 items | signoff lvs, clean-10 |
| Equivalence and RTL match | proved | proved in func mode | signoff equiv and rtl, clean-10 |
| Clock crossings | listed and structured | 15 of 15 items in func, bist and capture | signoff crossings, clean-10 |
| Routing and antennas | clean | 0 router violations, no antenna violation | signoff routing and antenna, clean-10 |
| Core utilization | 52% placed | 52.7% placed, 55.7% routed, core 2,650.08 by 1,443.96 um (3,826,610 um2) | own floorplan check and signoff, clean-8 |
| Die area | at most 7,751,000 um2 | 7,751,000 um2 (3,370 by 2,300 um) | signoff goals, clean-10 |
| Macro functional inputs seen by scan | all 469 | 451 on their own net, 18 tied low; 7 of 7 stuck-ats seen at scan-out | own capture simulation, clean-10 |
| Scan chains | 8, balanced within one flop | 8 chains of 999 to 1,000 flops, 32 falling-edge flops at the heads of chains 2 and 3 | own checks, clean-10 |
| Bare capture register behind each macro | all seven | 7 of 7, worst read slack +2.086 ns (`u_sweep1`) | own checks, clean-10 |
| Spare cells | about 1% | 504 cells in 84 groups; revision 1.2 uses 33 NAND2, NOR2 and MUX2 of 16 groups | flow, clean-10 |
| Standard cells | about 31,000 | 38,413 in flat synthesis (release 1.0), 47,216 logic cells in revision 1.2's synthesis (46,785 in release 1.1's), 59,733 placed after routing | synthesis, signoff size, clean-10 |
| Metal-only change | no cell added, removed, moved or resized; rerouted nets at most the changed nets | 0, 0, 0 and 0; 97 rerouted of 97 changed; TopMetal2, TopVia2, placement, base layers and clock tree unchanged | signoff frozen and goals, clean-10 |
| Masks below Metal1, TopVia2 and TopMetal2 | as release 1.1, fill included | 26 of 26 held layers equal to the manifest and to release 1.1's hand-off GDS | own GDS comparison, clean-10 |
| Start of the ECO | release 1.1's database | rebuilt start equal to the manifest; a rebuild of 05f229f equal byte for byte | own start check, clean-10, manifest-1 |

## What is closed and what is open

Release 1.1 is closed. Run clean-8, `make signoff` of commit e7f247c from a fresh clone, gave
SIGNOFF PASS with 29 checks in the `func`, `shift`, `bist` and `capture` modes, decks with the
extra rules included, and the nine own checks passed in the same make. `make release` on its
build gave SIGNOFF PASS with 30 checks and nothing open in 42 minutes, its 19 recorded figures
equal to runs/signoff.csv. Release 1.0 (commit 0240621, runs clean-3 and clean-4) is closed as
well.

Release 1.2, revision 1.2 at commit b691795, is closed. Run clean-10, `make signoff` of that
commit in a fresh clone with an empty build folder, rebuilt release 1.1's database, found it
equal to the manifest, made the ECO and gave SIGNOFF PASS for `alcove_fpe_eco1` with 30 checks
in all four modes, the frozen check and its no-change goals among them; the nine own checks and
the current density check passed in the same make, which took 3 hours 44 minutes. `make release`
on its build gave SIGNOFF PASS with 31 checks and nothing open in 52 minutes, its 19 recorded
figures equal to runs/signoff.csv.
The first clean-checkout run, clean-9 of commit 6e2a7b0, stopped at the start check, because
the sign-off script named the check's stamp by a path that no make rule matched (a build that
already held the stamp hid it); commit b691795 mends it. Earlier, in run eco1-1, the capture
simulation and the fill timing check had failed on faults of their own scripts under revision
1.2 (the ID at reset and a relative path), which commits c0c73ac and 8ec6c0e mend.

Release 1.3, revision 1.3 at commit 856b93f (the sources of 4e359f8 and the run's recorded
figures), is closed: run clean-12 signed it off, and `make release` on its build gave SIGNOFF
PASS with 30 checks and nothing open, the record check among them. The items below stay open
beside the release bars, none of them a failing check of the sign-off command; on main the known
issues of the clock pads' core nets fail the own clock slew check of `make signoff`.
- Closed on revision 1.3's RTL (runs bench-2 and repair-1): the frozen testbench's twelve runs
  with every result byte and `res_valid` edge in the cycle of the ungated RTL's trace; every
  gate assertion seen failing on a mutant of its enable; the five repairs, each with a test that
  fails before and passes after (extra benches `repair_fit_tb`, `repair_sweep_tb` and
  `repair_spi_tb` with their cases in tests/cases/, unit benches, the model and the own SPI
  input edge check), and the locked `edges` and `limits` cases, which now hold the centroid.
- Closed on revision 1.3's layout (run clean-12, commit 4e359f8): `make signoff` gave SIGNOFF
  PASS with 29 checks, among them equivalence, gate-level bench (24 of 24), crossings (16 of
  16), electrical, clocks, slack (78 of 78), routing, DRC with the extra rules, LVS, IR drop and
  power 35.836 mW against the goal of 50 mW; the 12 own checks and the current density check
  passed. The run's second attempt had failed the own clock slew check at five leaf inputs (0.155
  to 0.192 ns) whose trunk net the ECO had rerouted longer; commit 4e359f8 holds the pins of
  rerouted nets to 0.105 ns, and the third attempt met 0.150 ns at every tree pin.
- Closed from an empty build folder (run clean-13): one `make signoff` of commit 0559bd5 in a
  fresh clone gave SIGNOFF PASS with 29 checks and the same figures in 3 hours 17 minutes, the
  12 own checks and the current density check passing; its databases, final DEF and netlist
  equal clean-12's byte for byte.
- Open, known issues (run clean-15, commit 8242b23, `make clock-slew` on the final layout): the
  clock-pin slew limit of 150 ps is not met at the three clock pads' own core pins at the slow
  corner. Each item below is a miss, with its figure; no limit is eased and no check removed.
  - `alcove_fpe:electrical:slew/func/slow_1p08V_125C`: 3 pins over, at most 0.15 ns:
    `u_pad_adc_dco/p2c` 0.1915 ns, `u_pad_clk/p2c` 0.1879, `u_pad_spi_sclk/p2c` 0.1878; all 3
    on clock paths.
  - `alcove_fpe:electrical:slew/bist/slow_1p08V_125C`: the same 3 pins and figures.
  - `alcove_fpe:electrical:slew/shift/slow_1p08V_125C`: 1 pin over, `u_pad_clk/p2c` 0.1879 ns.
  - `alcove_fpe:electrical:slew/capture/slow_1p08V_125C`: the same pin, 0.1879 ns.
  - Met in clean-15: `alcove_fpe:electrical:slew/func/typ_1p20V_25C` and
    `alcove_fpe:electrical:slew/bist/typ_1p20V_25C`, at most 0.1204 ns on the pad nets
    (`u_pad_adc_dco/p2c`); the first buffers' inputs at the slow corner, 0.1408 to 0.1436 ns;
    the fast corner in every mode, at most 0.076 ns on the pad nets. Every other clock tree
    pin is at most 0.141 ns in every mode and at every corner.
  - Why the slow corner cannot be met at the pads' core pins: the pad cell's core-side output
    `p2c` falls in 0.2078 ns at 24 fF, the smallest load in its slow Liberty, and in 0.168 ns at
    no load by the table's slope; the kit's three bidirectional pads (`sg13g2_IOPadInOut4mA`,
    `16mA`, `30mA`) have the same table, so no layout and no other pad cell of the kit meets
    150 ps there. The pad's Liberty measures slew from 10% to 90% of the swing and the standard
    cells' from 20% to 80%, and the same edge reads 0.141 ns at the `sg13g2_buf_2` input beside
    the `clk` pad.
  - What the layout does: the map SRAMs stand 40 um below the core's north edge, so the pad
    nets reach their first buffer in 120 um (`clk`, `spi_sclk`, 9.2 fF of wire) and 142 um
    (`adc_dco`, 11.6 fF), each to an `sg13g2_buf_2` that drives the tree's first
    `sg13g2_buf_16`.
- Open, failing sign-off check (run clean-15, commit 8242b23): the sign-off command's electrical
  check fails on one SRAM input in every mode at the slow corner, 33 of 37 items:
  `alcove_fpe:electrical:slew/func/slow_1p08V_125C`, and the same in `shift`, `bist` and
  `capture`, 1 pin over, `u_core.u_fringe0.u_macro/A_ADDR[1]` 0.6031 ns against the SRAM's
  0.5952 ns. Its driver is an `sg13g2_buf_2` from the placement repair, 400 um east of the pin.
  On the flow's routed database, before the timing ECO, the pin read 0.447 ns (OpenSTA on the
  flow's extraction, slow corner), under the ECO's 0.55 ns bar for buffering a macro input; the
  ECO's detailed route then rerouted the net, whose capacitance went from 81.5 to 114.4 fF in
  the flow's extractions. The ECO judges macro inputs only on the wires from before
  its own route, so a net that its route lengthens is not judged again.
- Open: the macros' clocks come 0.04 to 0.20 ns before the ungated registers' mean at six of
  the seven SRAMs and 0.02 ns after it at `u_sweep1` (`make cts-report` on run clean-12's tree
  after CTS, placement parasitics, slow corner), not 0.3 ns before it as the plan asks; the own
  macro read path check passed on the final layout (worst +2.118 ns, run clean-12).
- Open: ten hand-written enable mutants survive (run bench-2), each with its reason, none with a
  proof of equivalence.
- Open: in the default draw on the repaired RTL one survivor (31) inverts the test enable of
  `u_map_lo`'s capture gate, which then stays open in function mode. The macro's output changes
  only at a read, so by reading the RTL no port changes; the sign-off command's proof did not
  finish and no bench test catches it (run clean-12).

Open, with no failing sign-off check:
- The design is 47,449 logic cells in revision 1.3's synthesis (run clean-12) against the
  estimate of 31,000 (38,413 in release 1.0's flat synthesis).
- The mutant draw of `--seed 3` misses its bar. The record of run mutants-1 examines every
  survivor.
- No test patterns come with the hand-off.
- Hold at the fast corner keeps 3.7 ps on one result-RAM read word (release 1.2).
- The main bench counts drops with real events only, well below 0xFFFF; the saturation runs
  preloaded in the own `make drop-*` targets, outside the sign-off command.
- After the `CTRL.dp_reset` write in traffic the next two sweeps match the model within
  tolerance (up to 100 fm), not exactly, because the model restarts the front end at a frame
  boundary (run bench-1).
- The frozen check of release 1.2 was not tried on a changed TopMetal2 shape; the own GDS
  comparison was, and failed as it must.

Every weakness with its figure and run is listed in the guide alcove-fpe integration and test,
section Limitations and open items.

## Releases

Each release stays buildable from its commit: check it out in a fresh clone with an empty build
folder and run the sign-off, then the release bars in a checkout that has the locked limits
beside it:

```
git checkout 856b93f     # release 1.3; 1.2 is b691795, 1.1 is e7f247c, 1.0 is 0240621
make signoff
make release
```

At b691795 `make signoff` and `make release` sign off revision 1.2
(`signoff/alcove_fpe_eco1.toml`), and `make signoff-base` and `make release-base` release 1.1's
own layout. At e7f247c and 0240621 `make release` runs `signoff run signoff/alcove_fpe.toml
--release`. At 856b93f and on main both build revision 1.3 from `rtl/` and sign off
`alcove_fpe`. Each writes
to `build/signoff-release`. Over 10,000 cells the release run leaves out the kit's extra DRC
rules, which `make signoff` runs. Run one sign-off command at a time on a 47 GB machine: each
holds about 15 GB, and with two side by side the out-of-memory killer stopped one (run clean-9).
runs/signoff.csv holds the figures that clean-14 recorded for `alcove_fpe` on main (release 1.3's
figures, of runs clean-12 and clean-13, are in its commit 856b93f) and eco1-1 for `alcove_fpe_eco1` (revision 1.2,
measured again by clean-9 and clean-10); release 1.1's and 1.0's are in their commits.

### Revision 1.2

A sweep with many short segments can drop thousands of them, so a wrapping `DROP_COUNT` field
could read low a few sweeps after an overload and hide it from a host that polls slowly.
Revision 1.2 therefore makes both fields stop at 0xFFFF until `rst_n`, and `ID` reads 0xA1C00F02
so that the host can tell the revisions apart. Nothing else changes. The interface document,
section Revisions, is the host's view, and the guide's section Revision 1.2 lists the masks that
change (Metal1 to TopMetal1 and Via1 to TopVia1).

The change is a metal-only ECO on release 1.1's database, made so at b691795 (main no longer
holds these scripts):
- The RTL, model and testbench change is the patch `eco/eco1.patch`, which `make eco-sources`
  applies to a copy under `build/eco1`. `make eco-synth` synthesises the copy with the flow's
  settings, and that netlist is the equivalence reference.
- make rebuilds release 1.1's routed database with its timing ECO and checks it against the
  committed manifest `eco/release-1.1.manifest` (instance list and every held GDS layer, from
  run clean-8's build) before the ECO. A rebuild of 05f229f matched it exactly (run manifest-1).
- `flow/eco1/patch.py` finds the counter cones, the ID decode and the spares by query, maps the
  two all-ones terms and the ID bit onto 33 spare NAND2, NOR2 and MUX2 cells next to the
  register file, and `flow/eco1/verify.py` simulates the result against the start. No cell is
  added, removed, moved or resized.
- Only the 97 changed nets are routed, in a scratch session from the DEF with every other net
  held as special wiring, and their wiring is spliced back, so every other wire stays as it
  was.
- The hand-off set goes to `build/flow/handoff-1.2`, and the own GDS comparison holds its 26
  layers outside Metal1 to TopMetal1 and Via1 to TopVia1 to release 1.1's.

Run eco1-1 signed it off first, as its run record describes: the sign-off command with the
frozen check and the no-change goals, the own checks, and the own gate-level drop counter runs
on both netlists. Run clean-10 signed it off from a clean checkout, as the run record
clean-10 describes, and `make eco-mutants` (run eco-mutants-1) tested the bench on 14 mutants
of the change. What they leave open is listed above.

### Release 1.1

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

To sign it off, run clean-8 took 44 minutes of flow, 19 of ECO, 9 of hand-off and 89 of the
sign-off command, with the own checks beside it; the kit's extra0 DRC part alone ran 68 minutes
on one thread. Its first clean build, run clean-7, had failed the electrical check on three
SRAM input slews and one `scan_en` buffer load, which commits 6b52ead and 111c69a mend. The run
records clean-5 to clean-8 and capture-1 give the details, and the section above what it leaves
open. The commits after e7f247c change documents and keep the fill back from long routes, as run
fill-3 chose.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs its steps side by side within 15
threads, each with a pinned thread count: the model check, the check that the repair cases equal
their generator's output, the sign-off command's lock, design, bench, coverage and mutant checks
(with the extra benches), the bench from random starts, the extra bench runs, the preloaded drop
counter runs on the RTL, the workload run on a trace with one byte moved (which must fail), the own
checks and scan tests on their bad inputs (the SPI input edge check among them), the flow through
placement with its checks, the early sign-off run and the gate-level capture simulation of the
placed netlist. It prints each step's times and ends with a count of passed and failed steps. On a
fresh clone of commit 8242b23 (the map SRAMs below the core's north edge) with an empty HOME and
an empty build folder it passed 21 of 21 steps in 38 minutes 59 seconds at 15 threads, with run
clean-15's timing ECO (6 threads) running beside it; the commit after 8242b23 changes documents
and run records only.

`make signoff` builds the layout from `rtl/` (the flow, the timing ECO on the routed database with
its clock slew repair and its hold repair on the extracted parasitics, and the hand-off set), runs
`signoff run signoff/alcove_fpe.toml` with every check beside the own checks
(`scripts/final_checks.sh`), and writes each stage's time to `build/signoff/alcove_fpe.times`.
`make release` then checks that layout against the release bars.

| Command | What it does |
|---|---|
| `make synth` to `make finish`, `make eco` | flow stages under `build/flow`, each from the stage before, and the timing ECO on the routed design |
| `make handoff` | GDS with seal ring and fill, LEF, Liberty, netlist, SPEF, SDC per mode, pad list and scan chain description in `build/flow/handoff` |
| `make final-checks` | the own checks on the final layout alone |
| `make bench-trace`, `make bench-trace-bad` | the workload run against its result trace, and against a trace with one byte a cycle late, which must fail |
| `make bench-mutants`, `make bench-mutants-bad` | 37 hand-written mutants of clock gating faults and gate enables, each of which must fail its run, and the check on a mutant that changes nothing, which must survive; 10 enable mutants survive (run bench-2), so `make bench-mutants` fails, as listed above |
| `make drop-bench`, `make drop-bench-bad` | the drop counter and ID runs preloaded on the RTL, and on release 1.1's register file, where each must fail |
| `make drop-gates`, `make drop-gates-final`, `make drop-gates-bad` | the same runs on the flow's synthesis and final netlists, and on the bad register file's netlist |
| `make drop-mutants`, `make drop-mutants-bad`, `make drop-full-count` | 14 mutants of the saturation and the ID against the preloaded runs, the check on a rewrite that changes nothing, and one full count of both fields past 0xFFFF |
| `make power-record` | power by unit and clock gating group on a sign-off output (`POWER_SIGNOFF`, `POWER_NETLIST`), with the RTL workload's activity, and each clock gate's open fraction from the sign-off power check's gate-level activity |
| `make cts-report` | the clock tree after CTS: levels, cells by size, insertion below each gate, gated against ungated arrival, macro clocks, the result window and the ADC capture hold |
| `make clock-slew`, `make clock-slew-bad` | the slew at every clock tree pin of the final layout in each mode and corner, failing over 150 ps, the clock pads' core nets included and listed apart; and the same on a copy with one leaf buffer downsized, which must fail |
| `make layout-image-final` | a small picture of the final layout with the unit and bank clock gates marked |
| `signoff run signoff/alcove_fpe.toml --only design,bench` | the testbench on the RTL |
| `signoff run signoff/alcove_fpe.toml --only design,coverage` | the testbench and the extra benches on the RTL, the repair benches `repair_fit_tb`, `repair_sweep_tb` and `repair_spi_tb` among them, with coverage |
| `python3 scripts/spi_input_edges.py --odb DATABASE` | the edge and delay from which every mode's constraints time `spi_mosi` and `spi_cs_n`, against a mode-0 host; in `make final-checks` and, on its bad input, in CI |

## Tools

You need these tools to build and sign off the chip:
- the installed `signoff` command, version 1.6d, which is the project's sign-off
- OpenROAD-flow-scripts with the ihp-sg13g2 platform, and the IHP SG13G2 PDK in `$PDK_ROOT`
- Yosys with read_slang, Verilator 5, Icarus Verilog 13 and KLayout
- Python 3 with NumPy
