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

The final layout is run clean-3, the layout of release 1.0: `make signoff` of commit 0240621
in a fresh clone with an empty build folder, run once from end to end with nothing stopped,
resumed or changed (3 hours 27 minutes, exit 0). It rebuilt the flow of this repository through
synthesis, placement with the spare cells, the clock tree, routing, the scripted ECO on the
routed database, the seal ring and fill, one whole `signoff run` with every check, decks
included, and the own checks. Its design and scripts are those of run clean-2 (commit b4c6866),
and every figure that it recorded equals clean-2's (runs/clean-3.rst). Every row names the run
or check that made the figure; runs/runs.rst lists the runs, and runs/signoff.csv holds the
figures that this run recorded.

| Target | Required | Measured | Run |
|---|---|---|---|
| Result latency, worst sweep | at most 8,000 cycles | 6,847 cycles | signoff bench, clean-3 |
| Results per sweep | at least 72 | 72 | signoff bench, clean-3 |
| BIST cycles, all seven macros | at most 24,000 | 20,496 | signoff bench, clean-3 |
| Bench runs | all pass | 12 of 12 on the RTL; 24 of 24 gate-level runs on the synthesized and final netlists. In clean-3 the 8 runs of the two extra benches (BIST faults, far-off ADC clock, double trigger) counted in coverage and mutants; the third extra bench, `bist_rerun_tb` (one run), came after release 1.0 and counts in CI's coverage and mutant checks. `trig_double` and `ppm_overrun_sustained` also pass in CI | signoff bench and gatesim, clean-3; CI |
| BIST fault detection | the faulted macro's fail bit alone | 3 faults in each of the 7 macros caught on the RTL, the synthesized and the final netlist | signoff bench (extra bench), clean-3; `scripts/bist_fault_gls.sh` on both netlists |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (default draw, 27 and 18 from the main bench alone); 24 of 30 on the draw of `--seed 3` | signoff mutants, clean-3; seed 3 in a separate run of the mutant check on the same RTL |
| Coverage, lines and branches | 90% each | 98.7% lines, 97.1% branches with the extra benches (98.6% and 97.0% from the main bench alone) | signoff coverage, clean-3 (in CI) |
| Setup slack, every mode and corner | not negative | +0.153 ns (func and bist, slow corner, `res_valid` against `res_clk`) | signoff slack, clean-3 |
| Hold slack, every mode and corner | not negative | +0.023 ns (every mode, fast corner, `u_result_ram` read data into the result FIFO) | signoff slack, clean-3 |
| Setup and hold with the metal fill | not negative | all met; setup +0.088 ns (func and bist, slow), hold +0.042 ns (every mode, fast), the fill extracted as grounded metal | own check, clean-3 |
| Result window (res_data, res_valid against res_clk) | met | +0.153 ns setup, +0.216 ns hold, both at the slow corner | signoff slack, clean-3 |
| Slew, capacitance, fanout | Liberty's limits | met, 28 of 28 items; the output pads' 8 pF board load stands above their own Liberty limit, inside their delay tables, as the sign-off configuration records | signoff electrical, clean-3 |
| Static IR drop | at most 3% | 0.76% (9.1 mV) at 86.3 mW | signoff ir and power, clean-3 |
| Current density | technology LEF limits | worst 36.4% of the Metal1 limit (VSS) | own check on clean-3's IR run |
| DRC | kit deck clean | clean: every part of the kit's deck, extra rules and density included, with no counted marker; the back-end part's 898 Pad.fR markers at the platform's bond pads are noted and not counted | signoff drc, clean-3 |
| LVS | clean | clean, 27 of 27 items | signoff lvs, clean-3 |
| Equivalence and RTL match | proved | proved, functional mode | signoff equiv and rtl, clean-3 |
| Clock crossings | every crossing listed and structured | 658 crossings, 12 of 12 items | signoff crossings, clean-3 |
| Routing and antennas | clean | 0 router violations, no antenna violation | signoff routing and antenna, clean-3 |
| Core utilization | 52% on the placed design | 52.5% on the placed database (55.3% after routing) | own floorplan check, clean-3 |
| Die area | at most 7,751,000 um2 | 7,751,000 um2 (3,370 by 2,300 um) | signoff goals, clean-3 |
| Scan chains | 8, balanced within one flop | 8 chains of 991 to 992 | own checks, clean-3 |
| Bare capture register behind each macro | all seven | 7 of 7, worst read slack +1.972 ns (`u_sweep1`) | own checks, clean-3 |
| Spare cells | about 1% | 504 cells in 84 groups (inverter, buffer, NAND, NOR, mux, flop), inputs tied, fixed | flow, clean-3 |
| Standard cells | about 31,000 | 38,413 (flat synthesis), 46,802 logic cells in the flow's synthesis, 59,094 placed after routing | unit counts below, signoff size and placement |

The kit's DRC deck ran on the sealed and filled GDS of run clean-3 in its ten parts and finished
in every one with no counted marker. The back-end part finds only the recommended rule Pad.fR,
a 7 um metal exit from the pad opening, 898 times at the platform's `bondpad_70x70` on all 64
pads, which sign-off's help says it notes and does not count. The longest parts were extra0
(82 minutes) and extra4 (31 minutes), on a machine shared with a CI run for half an hour. Run
drc-1 found why they had not ended in run fill-2: every filler carries Activ ties, and the rows
were filled with 440,000 one- and two-site fillers, which the latch-up rules grow into one at a
time. The flow fills with the kit's four- and eight-site fillers first (141,102 fillers in
clean-3).

## What is closed and what is open

Closed: the specification, interface and review table; the reference model; the full RTL of
every unit at full size; the self-checking bench with its BIST fault runs, far-off ADC clock
runs and double-trigger run; the constraints for the `func`, `shift` and `bist` modes; the
whole flow from synthesis through scan, the read-data capture registers placed beside their
SRAM pins, the spare cells, the clock trees with the `res_clk` branch, routing with the SRAM
input slews repaired at the slow corner's capacitance, antenna repair, the wide fillers, the
scripted ECO, the GDS, the seal ring, the metal fill and the hand-off views with the pad list
and the scan chain description; the integration guide (doc/integration.rst).

Run clean-3 gave SIGNOFF PASS with every check passed, decks included, and the eight own
checks that `make signoff` runs after it passed on the same layout in the same make. The
release run, `make release` (sign-off's release bars, with nothing allowed open), gave SIGNOFF
PASS with 30 checks passed, the lock and the record among them, on run clean-4's build of
commit 0240621 in a checkout with the locked limits beside it, every recorded figure equal to
clean-3's (runs/clean-4.rst). The release run on clean-3's own build was cut off when the
machine was shut down, and clean-4's own sign-off run was stopped after 58 minutes, with 25
checks passed, to leave memory to the release run. Run clean-2 had built the
same layout before in two parts: its first sign-off run failed 11 hold paths of the SPI crossing
in shift mode at the fast corner, commit 1ab0afa changed the ECO, and make went on from the
routed database of the same checkout (runs/clean-2.rst).

The misses and open items that remain have no failing sign-off check:
- The design is 38,413 cells against the estimate of 31,000. The map builder is 13,200 cells
  against 5,300, mostly its seven lambda dividers and the wide anchor arithmetic. The locked
  ceiling is 62,000 cells, twice the estimate.
- On this RTL the mutant check passes on the default draw, which CI and sign-off run, with 27
  of 30 caught and 19 of 20 in control. On the draw of `--seed 3` it fails with 24 of 30 and
  18 of 20, where the bar is 26 of 30. Both counts come from runs of the mutant check alone,
  which left the same survivors with and without `trig_double` added to the extra bench. The
  draws of `--seed 1` and `--seed 2` pass on this RTL. In runs of the mutant check alone
  (`signoff run signoff/alcove_fpe.toml -j 4 --only mutants --seed 1`, then `--seed 2`) with
  `trig_double` and the extra bench `bist_rerun_tb` in the configuration, `--seed 1` catches
  28 of 30 and 18 of 20, one more in control than without `bist_rerun_tb`, and `--seed 2`
  catches 26 of 30 and 19 of 20, as before. Each of their ten survivors was examined. The new
  bench catches the one that the ports show, and the other nine are in the list below. No run
  at the ports that checks what the documents ask can catch any of the 21 survivors below. The
  seven marked as simulated were also applied by hand to a scratch copy of the RTL, and all 17
  bench runs then sent the same result bus, byte for byte and cycle for cycle. The nine of
  seeds 1 and 2 were run instead in the mutant check's own mutated model of the RTL, chosen by
  mutant number, through all 21 runs of the four benches. At every change of `res_data`,
  `res_valid`, `spi_miso` and `irq` they matched the unmutated model in time and value, except
  where their entry says otherwise.
  - `last_q` of the result merge stuck at 0 (default draw, simulated) gives lane 1 the first
    turn when both lanes offer a result in the same cycle. That changes only the order of the
    results within a frame, which the interface document's section on the result frame leaves
    free.
  - `done_pending_q` of the fringe timestamper held at 1 (default draw in control, simulated)
    pulses `ts_done` whenever the divider is idle. Sweep control also waits for the front end's
    done pulse, 15 cycles after the hand-off, and the divider is idle at least once in every 8
    cycles, so processing starts in the same cycle with the same crossing count.
  - The test pin of the capture clock gate of `u_map_lo` inverted (default draw, simulated)
    loads the capture register in every cycle. The kit's SRAM model changes its output only on
    a read, so only the register's content before the first read after a reset differs, and no
    logic uses it.
  - `A_BIST_MEN` held high through BIST on `u_fringe1` (default draw, simulated) and on
    `u_result_ram` (seed 3), and `clock_open_q` of the `u_map_lo` collar without its middle
    cycle (seed 3 in control, simulated), change only macro pins and clock edges while the
    macro neither reads nor writes. The wrapper's assertion on idle edges fails on the two
    simulated ones in the `bist` run, but mutants run without assertions, so the assertion was
    taken out of the scratch copy for the comparison.
  - `A_BIST_REN` of `u_map_lo` stuck at 1 (seed 3) matters only on a BIST write, whose word the
    capture register never loads, since every read reloads the output first.
  - `fringe_fill_q` in sweep control toggling in every cycle but the hand-offs (seed 3,
    simulated) still holds the right bank at each hand-off. The front end's slot ring turns in
    every cycle from the datapath reset, so hand-offs always come at one parity.
  - `first_q` of the fit divider held at 1 (seed 3) is equivalent, because restoring division
    keeps the partial remainder below the divisor after the first step.
  - Entry 12 of the input FIFO written whenever the write pointer stands on it (seed 3) matters
    only with 32 words truly held. That needs `adc_dco` at about three times `clk`, and the
    sweep is then dropped before the changed word reaches a frame.
  - `read_busy` of the sweep buffer stuck at 0 (seed 3) is unreachable. The front end writes the
    bank being read only within 16 cycles of a marker, and the reader starts after them, also
    when the next marker comes one frame after the hand-off as in `trig_double`.
  - The window of lane 0 ending without waiting for its last level (seed 3 in control,
    simulated) differs only when the last sample comes five cycles or more after the one
    before. The window takes a sample every other cycle, and the sweep buffer's round robin
    delays its word by two cycles at most.
  - `expect_odd_q` of the `u_map_lo` collar without its reset (seed 1) and `pre_rec`, the last
    stage of the front end's slot ring, without its reset (seed 2) take the reset value of the
    stage before them at the first `clk` edge of a reset. Every reset holds for two edges at
    least, since `clk` runs and a two-flop synchronizer releases it.
  - `A_BIST_REN` of `u_sweep1` raised on BIST writes as well (seed 1) makes the macro write
    through, and the capture register loads each written word. The collar compares the register
    only after a read, and the run ends with a read of every address.
  - `enable_settle_q` of the `u_sweep1` collar stuck at 1 (seed 1 in control) and
    `A_BIST_MEN` of `u_fringe0` held high in the clock gate's enable (seed 2 in control) add
    macro clock edges while the macro is idle, and the first also drops the idle edge that
    follows the rise of `A_BIST_EN`. The kit's model does nothing on an edge while `A_MEN` and
    `A_BIST_MEN` are low. The wrapper's assertion on idle edges checks that edge, but it was not
    run on these mutants.
  - `found_q` of lane 0 never set by a probe (seed 1 in control) is redundant. When a probe
    passes, the final read is of an interval whose crossing lies at or before the position, so
    the final compare alone tells a position before the first crossing.
  - Bit 16 of the timestamper's `diff_q` inverted at the register's output (seed 2) flips the
    stored bit in every cycle without an etalon sample, because the register holds by loading
    its own output. The EMA step reads it two cycles after the sample, after exactly one flip,
    and the slot ring brings an etalon sample at most once in eight cycles.
  - `wait_q` of the BIST controller counting down while idle and missing the start's load
    (seed 2) makes the wait before the first operation last 1 to 8 cycles instead of 2,
    depending on the cycle of the start. A run then ends one cycle earlier or up to six later,
    inside the bound of 24,000 that the specification's section on modes, BIST and scan sets.
    Only the `bist` run showed it, with `irq` one cycle later (20,497 cycles). A wait of one
    cycle also drops the idle edge after the rise of `A_BIST_EN`, which the kit's model does not
    need.
  - `A_REN` of `u_fringe0` held high outside BIST (seed 2) loads the capture register in every
    cycle, and the timestamper's writes then write through. The map builder takes fringe data
    only in the cycle of its `rvalid`, two cycles after its own read. A write into the bank
    being read comes one cycle after a read at the earliest, so its word reaches the capture
    register after the read's word has been taken.
  - `fail_q` of the BIST controller kept over a start (seed 1 in control) is caught by the
    extra bench `bist_rerun_tb`. It moves a stuck cell from one macro to another between two
    BIST runs and reads `BIST_RESULT` while each run is going, where the integration guide's
    section on memory BIST has pass and fail read 0.
  - `wen_q` of the result RAM's BIST collar stuck at 1 (default draw in control) is caught only
    by the BIST fault bench, so it survives at a release, where the main bench alone counts
    (18 of 20 there). Read from the collar's RTL, not simulated: with `wen_q` at 1 every
    BIST read of that macro becomes a write of the word that the read expects, and the collar
    never compares, since it compares only reads. A fault-free macro then ends with the same
    contents and the same pass bit, so only a run with a faulted macro model, which the main
    bench has not, can show it.
  - `cmd_valid_q` of the BIST controller stuck at 0, a survivor of this draw on an earlier RTL,
    is now caught by the BIST fault bench, since extra benches count in the mutant check.
- Lane evaluation takes 61 cycles against the planned 45; the worst latency still has about
  1,150 cycles of margin.

Weaknesses found along the way:
- The ECO still buffered 11 SRAM inputs whose slew reached 0.55 ns on the routed wires at the
  slow corner's capacitance, against the 0.595 ns limit, in runs clean-2 and clean-3 (15 in clean-1), after
  the flow's own repair had left one over the limit on the global routes (run grt-3). They sit on nets whose driver has no larger
  size or that detailed routing lengthened.
- The metal fill is floating metal in the GDS alone, and sign-off extracts the wires from the
  database. The own fill timing check bounds its effect by extracting the fill as grounded
  metal: the worst setup path lost 65 ps in runs clean-2 and clean-3 (44 ps in run clean-1).
- The metal fill raises global density near the kit's maximum of 60%: Metal4 55.09% and Metal5
  54.07% on run clean-4's hand-off GDS (`make handoff-density`, the kit's density rules, no
  marker), as in run clean-1 (55.0% and 54.0%). Activ stands at 41.86% against its 55%.
- The flow's own final report shows the pad-driven nets and one register's net over the fanout
  limit, because antenna repair hangs diodes on them. Sign-off counts diodes as capacitance and
  not as fanout.
- The flow times the result window with both corners loaded and gets about -4 ns, so the
  window is left out of the flow's repair after the tree and judged one corner at a time. The
  ECO repairs hold with both corners loaded too, which hides misses on clocks that pass the
  SCLK mux. It delays every synchronizer first stage instead, and since run clean-2 every
  register file input from the SPI hold flops (43 pins), after that run's first attempt missed
  hold there by 0.020 ns in shift mode at the fast corner.
- The structure check finds nothing to list for the spare cells, and an `[[allow]]` entry for
  them fails as matching no finding, so they stand in the specification's floorplan section and
  not in the sign-off configuration.
- The BIST algorithm misses a short between bits two apart in a word: neither data background
  sets them to opposite values.
- No mode times the capture cycle of scan (`test_mode` at 1, `scan_en` at 0), and no test
  patterns come with the hand-off.
- The kit's TM2.bR deck did not flag two wide TopMetal2 lines 3 um apart over 100 um, which the
  own check does; the ring's TopMetal2 lines stand exactly 5.00 um apart on two sides.
- The main bench was not written for a random start of the RTL, and sign-off runs it on the RTL
  from zeros. Built as `tests/bench/run.sh` builds it and run with Verilator's
  `+verilator+rand+reset+2` on seeds 1 to 5, all 12 runs passed on seeds 3 and 4. On seeds 1
  and 2 every run stopped at 5 ns on the idle-edge assertion of an SRAM wrapper (`u_sweep0`,
  `u_fringe0`), which compares its histories before any reset has acted. On seed 5 the `spi` and `bist` runs failed
  on their first SPI frame, because the SCLK-domain flops kept their random start: their resets
  (`spi_cs_n` high and the synchronized chip reset) are held from time zero, and the RTL's
  edge-triggered reset sees no edge until one of them falls. In the chip both reset as levels.
  Sign-off's gate-level runs from all ones and from three random starts (seeds 1 to 3) passed
  on both netlists; seed 5 was not run on a netlist.
- Two sign-off runs of this design do not fit side by side in the machine's 47 GB: in run
  clean-4 a whole sign-off run and a release run held 43 GB once both decks ran, each sign-off
  process 13 to 14 GB of it, and the whole run was stopped.
- The four SRAM wrappers repeat about 85 lines each. The main bench's runs took 44.5 s in run
  clean-3 (53 s in clean-2 on a loaded machine), over the 40 s bar that sign-off notes because
  it slows gatesim and mutants.

## RTL freeze

RTL freeze is declared. The frozen RTL is that of commit 61bf097, and run clean-1 was built
from it. Two changes have come after freeze, each with a failing bench run as its reason, and
runs clean-2 and clean-3 hold both:
- Commit 73f80ee clears the input FIFO's overflow flag at each sweep's first word, so that
  every overflow beyond the operating range drops its sweep. Before it, only the first overflow
  after a reset dropped its sweep (bench run `ppm_overrun_sustained`, +2,000 ppm: 1 of 3 due
  sweeps dropped and 2 damaged frames sent).
- Commit 2ab6844 writes a cut segment's tail word on the next visit of its slot that has no
  header to write. A second `sweep_trig` rise one frame after a hand-off is dropped, as the
  specification says, but it made that visit look like the first of a new sweep, so the word
  was never written and the lanes fitted four of the five cut segments of each such sweep with
  a stale word (bench run `trig_double`: 8 wrong results, each equal to the reference model's
  with the tail word read as 0). The run passes now, 20 of 20 tail results exact, and CI runs it.

Every other fix went into the flow, the ECO or the bench. A later RTL change needs a reason
from a report, a review or a failing test. Coverage is part of CI. The outline follows from
52% core utilization on the placed design and the pad ring, as the specification's floorplan
section derives it, and the locked limits now hold the die area:

| Outline | Size | Area |
|---|---|---|
| Core | 2,650.08 by 1,443.96 um | 3,826,610 um2 |
| Die | 3,370 by 2,300 um | 7,751,000 um2 |

## Own checks

The `signoff` command judges most of the design. These scripts cover what it does not measure.
Each is run on a bad input in CI to show that it fails there, and `make signoff` runs them on
the final layout (`scripts/final_checks.sh`). The results below are those of run clean-3, where
all eight passed in the make that built the layout.

| Script | Checks | Run clean-3 |
|---|---|---|
| `scripts/check_floorplan.py` | utilization (on the placed database), macro keep-outs, orientation and pin edges, pad order and supply pairs, capture registers, the `res_clk` driver, TopMetal2 spacing, scan chains, routing layers | all items pass; 52.5% placed, 55.3% routed; 7 of 7 macros with bare capture registers |
| `scripts/scan_shift_sim.py` | a shift through every chain of the final netlist | 8 chains of 991 to 992 flops shift their content and length |
| `scripts/scan_chains.py` | the chains traced in the final netlist against the stitching list and the shift simulation, written as the tester's chain description | 8 chains of 991 to 992 flops, 32 falling-edge flops at the head of chain 3 |
| `scripts/reset_xcheck.py` | a four-state Icarus simulation: no control output is unknown after reset | all items pass |
| `scripts/tm2_spacing.py` | TopMetal2 spacing of wide lines (the kit's TM2.bR) in the streamed layout | no pair under 5 um; the nearest is 5.00 um |
| `scripts/macro_read_paths.py` | each macro's read path into its bare capture register, with extracted parasitics | 7 of 7 bare; worst read slack +1.972 ns (`u_sweep1`) |
| `scripts/current_density.py` | DC current density against the technology LEF, from the sign-off IR run's current files | worst 36.4% of the Metal1 limit (VSS) |
| `scripts/fill_timing_check.py` | setup and hold of every mode with the hand-off fill extracted as grounded metal (`make fill-timing`) | all met; setup +0.088 ns, hold +0.042 ns |

Two more scripts run outside `final_checks.sh`. `scripts/pad_list.py` writes the pad list in
`make handoff` and stops on a pad order that differs from the interface document, and
`scripts/bist_fault_gls.sh` runs the BIST fault bench on a gate netlist (8 of 8 runs passed on
clean-3's final netlist).

Antenna diodes beside a capture register count as no load in the capture-register items, since
they are no logic. The SDC sets no clock-pin slew limit, so no own clock-slew check is run;
sign-off judges clock slew against Liberty. The design is flat, one level, so flat timing across
a hierarchy has nothing to cover. The review finding R4 is checked by an assertion in every SRAM
wrapper, which the `bist` run exercises, because the bench may not look inside the design.

## Release 1.0

Release 1.0 is commit 0240621, whose design, flow and sign-off configuration are those of
commit b4c6866, and run clean-3 is its layout. It contains the RTL with the two fixes after
freeze, the layout that `make signoff` builds from a clean checkout, the hand-off set of
`make handoff` (GDS with seal ring and fill, LEF, Liberty per corner, netlist, SPEF, SDC per
mode, pad list, scan chain description) and doc/integration.rst. None of the built views is
committed. `make` rebuilds them. The commits after it add records, documents and tests, and change no design, flow or constraint file. The one
change to the sign-off configuration adds the extra bench `bist_rerun_tb`.

What was run to sign it off:
- Run clean-3, `make signoff` of commit 0240621 in a fresh clone with an empty build folder,
  from synthesis to the last own check without a stop: SIGNOFF PASS with 28 checks passed,
  the kit's extra DRC rules included, and the own checks 8 of 8, exit 0 after 3 hours 27
  minutes.
- `make release`, which is `signoff run signoff/alcove_fpe.toml --release`, on the build of
  run clean-4, a second fresh clone of commit 0240621, in a checkout of that commit with the
  locked limits beside it: SIGNOFF PASS, 30 checks passed with the lock and the record among
  them, nothing open, in 86 minutes on a slower machine. Its 19 recorded figures equal those
  of `runs/signoff.csv` exactly. Over 10,000 cells the release run leaves the kit's extra DRC
  rules out, which run clean-3 ran in full on its build of that commit. The release run had
  passed on clean-2's build (commit d99ed5c) in 49 minutes. The one on clean-3's build was cut off by
  a machine shutdown, and clean-4's own sign-off run was stopped after 58 minutes (25 checks
  passed) to leave memory to the release run.
- The BIST fault bench on clean-3's final netlist with `scripts/bist_fault_gls.sh`: 8 of 8
  runs passed (no fault, stuck cell, aliased words and bridge, each from all ones and from a
  random start).
- CI on a fresh clone with an empty HOME (`.ci/run`): 14 of 14 steps passed in 39 minutes on
  commit 8ecbc0f, beside a density run at nice 5, and in 42 minutes on commit 1686109, at
  nice 10 beside a `make signoff` in another clone; coverage 98.7% of lines and 97.1% of
  branches, mutants 27 of 30 and 19 of 20, with `bist_rerun_tb` among the extra benches. The
  commits after 8ecbc0f change the README, the run records and the integration guide only.

What is left open or unchecked is in the lists above. The main points are that the design is
38,413 cells against the estimate of 31,000, that the mutant draw of `--seed 3` misses its bar,
and that the scan capture cycle is not timed and no test patterns come with the hand-off.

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
command's lock, design, bench, coverage and mutant checks, the sustained FIFO overflow run, the
scan, pad list, exception count and own-check tests with their bad inputs (the BIST fault bench
on the synthesized netlist among them), the flow through placement with its checks, the early sign-off run and the
crossings check on the placed database, and the floorplan checks. It ends with a line that
counts passed and failed steps. `make signoff` rebuilds everything from a clean checkout, runs
`signoff run signoff/alcove_fpe.toml` with every check and then the own checks on the final
layout. It took 3 hours 27 minutes in run clean-3: 58 minutes of flow to the routed
database, 19 of ECO, 10 of hand-off, 105 of sign-off, most of it the kit's DRC deck, and 15
of own checks. `make release` runs the sign-off command's release bars on the layout that
`make signoff` built, in `build/signoff-release`.

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages, each from the database that the stage before saved under `build/flow` |
| `make eco` | the timing ECO on the routed design, with its final report and GDS (`build/flow/results/ihp-sg13g2/alcove_fpe/eco`) |
| `make handoff` | seal ring and fill on the GDS (`alcove_fpe.gds`), LEF abstract, Liberty per corner (`alcove_fpe_slow.lib`, `_typ`, `_fast`), netlist, SPEF, SDC per mode (`alcove_fpe_func.sdc`, `_shift`, `_bist`), the pad list (`alcove_fpe_pads.csv`, checked against the interface document's pad order) and the scan chain description (`alcove_fpe_scan_chains.txt`, traced in the final netlist), all in `build/flow/handoff`; doc/integration.rst is the guide for the board and test teams |
| `make fill-timing` | setup and hold of every mode with the hand-off fill extracted as grounded metal |
| `make signoff` | all of the above, the whole sign-off run and the own checks on the final layout |
| `make final-checks` | the own checks on the final layout alone |
| `make release` | `signoff run --release` on the layout that `make signoff` built |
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
