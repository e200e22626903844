# alcove-fpe

alcove-fpe is the peak engine of a six-fiber swept-laser FBG interrogator, built as a
standalone IHP SG13G2 chip at 100 MHz. It takes the board's time-multiplexed ADC stream
(six fibers, an etalon and a gas cell), finds every grating peak of each laser sweep, converts
its position to a wavelength with a map anchored on the etalon's fringes and the gas cell's
lines, and streams one result per grating to the host over an 8-bit source-synchronous bus.
The host configures it over SPI. The chip has about 38,000 standard cells, seven SRAM macros
with memory BIST, eight scan chains and a 64-pad ring.

Release 1.2 (commit b691795) is the signed-off release: revision 1.2, which changed two registers
of release 1.1 as a metal-only ECO with spare cells. Main holds the sources of revision 1.3, a
low-power respin from RTL: revision 1.2's change merged into one source tree, with `ID`
0xA1C00F03, and the testbench that will hold the clock gating to revision 1.2's function cycle
for cycle. No clock gate has been added yet, and revision 1.3 has no layout of its own: run
flow-13-1 laid out the ungated merged sources once, with no sign-off.

![Revision 1.2 layout](runs/img/alcove_fpe_eco1.png)

The picture is run eco1-1's layout of revision 1.2, whose DEF run clean-10 rebuilt byte for byte
(TopMetal1, TopMetal2 and the cell outlines in grey), with the pad ring, the macro rows on the
north and south core edges and the logic between them, and the 97 nets that the ECO routed in
red. runs/img/alcove_fpe_final.png is release 1.1's layout from run clean-8.

## Targets and results

The table's figures are release 1.2's, from run clean-10: `make signoff` of commit b691795 in a
fresh clone with an empty build folder, which rebuilt release 1.1's stages as well. Revision 1.3
on main has no layout yet, so none of them is a figure of main's sources. Make targets named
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

Revision 1.3 on main (not a release):
- The sources are one tree: revision 1.2's patch is merged into `rtl/`, `model/`, `tb/` and
  the test cases, and `ID` reads 0xA1C00F03. No clock gate is in the RTL. The specification,
  section Revision 1.3, describes every planned gate, and the design review table gives rows L1
  to L5 with what covers each now and what comes with the gating.
- The testbench to be frozen passes on the RTL (run bench-1): the sign-off command's lock,
  design, bench, coverage (98.7% and 96.8%) and mutant checks (27 of 30, 19 of 20, default
  draw), with the `workload` run checking every result byte and `res_valid` fall against the
  cycle at which the ungated RTL sent it, the counts read after it against the model, two BIST
  runs in a row with no third, a `CTRL.dp_reset` write in traffic and an SPI read of every
  register right after a write to another. `make bench-trace-bad` and `make bench-mutants`
  saw each new check fail, 10 of 10 hand-written mutants caught.
- The drop counter and ID runs with the counters preloaded run on the RTL and on the flow's
  synthesis netlist (`make drop-bench`, `make drop-gates`), fail on release 1.1's register
  file and its netlist, and catch 14 of 14 own mutants; the full count from 0 passes 0xFFFF
  (run drop-1), and pass 6 of 6 on the final netlist of run flow-13-1 as well.
- Run power-1 gives release 1.2's power by class, by unit and by the gating plan's groups, with
  each group's activity in the RTL workload run, and estimates revision 1.3 at 53.2 to 60.7 mW.
  The map builder is busy in 63.5% of the cycles, not the 14% that the plan assumed for the
  processing side, and 1,961 X16 clock buffers take 37.5 mW, which no gate reduces.
- `make signoff` and `make release` on main build and sign off revision 1.3 from `rtl/` with
  the release flow. The flow, its timing ECO and the hand-off set were built once on commit
  ff9631c (same RTL, run flow-13-1, worst setup slack +0.52 ns in the flow's own report), but
  the sign-off command has not run on them, so no figure of main is signed off.

Open, with no failing sign-off check:
- The design is 38,413 cells against the estimate of 31,000.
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
- The power estimate of revision 1.3 rests on the RTL's activity and release 1.2's clock tree,
  not on a gated layout, and the frozen bench's `workload` run is longer than clean-10's by its
  register reads after the last frame.

Every weakness with its figure and run is listed in the guide alcove-fpe integration and test,
section Limitations and open items.

## Releases

Each release stays buildable from its commit: check it out in a fresh clone with an empty build
folder and run the sign-off, then the release bars in a checkout that has the locked limits
beside it:

```
git checkout b691795     # release 1.2; release 1.1 is e7f247c, release 1.0 is 0240621
make signoff
make release
```

At b691795 `make signoff` and `make release` sign off revision 1.2
(`signoff/alcove_fpe_eco1.toml`), and `make signoff-base` and `make release-base` release 1.1's
own layout. At e7f247c and 0240621 `make release` runs `signoff run signoff/alcove_fpe.toml
--release`. On main both build revision 1.3 from `rtl/` and sign off `alcove_fpe`. Each writes
to `build/signoff-release`. Over 10,000 cells the release run leaves out the kit's extra DRC
rules, which `make signoff` runs. Run one sign-off command at a time on a 47 GB machine: each
holds about 15 GB, and with two side by side the out-of-memory killer stopped one (run clean-9).
runs/signoff.csv holds the figures that clean-8 recorded for `alcove_fpe` and eco1-1 for
`alcove_fpe_eco1`, which clean-9 and clean-10 measured again; release 1.0's are in its commit.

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
threads, each with a pinned thread count: the model check, the sign-off command's lock, design,
bench, coverage and mutant checks, the bench from random starts, the extra bench runs, the
preloaded drop counter runs on the RTL, the workload run on a trace with one byte moved (which
must fail), the own checks and scan tests on their bad inputs, the flow through placement with
its checks, the early sign-off run and the gate-level capture simulation of the placed netlist.
It prints each step's times and ends with a count of passed and failed steps. On a fresh clone
of commit d18fc5d with an empty HOME and an empty build folder it passed 20 of 20 steps in 22
minutes 5 seconds at 15 threads, the sign-off command's function checks taking 12 minutes 54
seconds and the bench from random starts 7 minutes 51 seconds after them. The commits after
d18fc5d change the own checks of `make signoff`, the unit benches and documents, none of which
CI runs.

`make signoff` builds the layout from `rtl/` (the flow, the timing ECO on the routed database and
the hand-off set), runs `signoff run signoff/alcove_fpe.toml` with every check beside the own
checks (`scripts/final_checks.sh`), and writes each stage's time to
`build/signoff/alcove_fpe.times`. `make release` then checks that layout against the release
bars.

| Command | What it does |
|---|---|
| `make synth` to `make finish`, `make eco` | flow stages under `build/flow`, each from the stage before, and the timing ECO on the routed design |
| `make handoff` | GDS with seal ring and fill, LEF, Liberty, netlist, SPEF, SDC per mode, pad list and scan chain description in `build/flow/handoff` |
| `make final-checks` | the own checks on the final layout alone |
| `make bench-trace`, `make bench-trace-bad` | the workload run against its result trace, and against a trace with one byte a cycle late, which must fail |
| `make bench-mutants`, `make bench-mutants-bad` | ten hand-written mutants of clock gating faults, each of which must fail its run; and the check on a mutant that changes nothing, which must survive |
| `make drop-bench`, `make drop-bench-bad` | the drop counter and ID runs preloaded on the RTL, and on release 1.1's register file, where each must fail |
| `make drop-gates`, `make drop-gates-final`, `make drop-gates-bad` | the same runs on the flow's synthesis and final netlists, and on the bad register file's netlist |
| `make drop-mutants`, `make drop-mutants-bad`, `make drop-full-count` | 14 mutants of the saturation and the ID against the preloaded runs, the check on a rewrite that changes nothing, and one full count of both fields past 0xFFFF |
| `make power-record` | power by unit and clock gating group on a sign-off output (`POWER_SIGNOFF`, `POWER_NETLIST`), with the RTL workload's activity and the estimate for the planned gates |
| `signoff run signoff/alcove_fpe.toml --only design,bench` | the testbench on the RTL |

## Tools

You need these tools to build and sign off the chip:
- the installed `signoff` command, version 1.6d, which is the project's sign-off
- OpenROAD-flow-scripts with the ihp-sg13g2 platform, and the IHP SG13G2 PDK in `$PDK_ROOT`
- Yosys with read_slang, Verilator 5, Icarus Verilog 13 and KLayout
- Python 3 with NumPy
