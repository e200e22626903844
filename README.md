# alcove-fpe

alcove-fpe is the peak engine of a six-fiber swept-laser FBG interrogator, built as a
standalone IHP SG13G2 chip at 100 MHz. It takes the board's time-multiplexed ADC stream
(six fibers, an etalon and a gas cell), finds every grating peak of each laser sweep, converts
its position to a wavelength with a map anchored on the etalon's fringes and the gas cell's
lines, and streams one result per grating to the host over an 8-bit source-synchronous bus.
The host configures it over SPI. The chip has about 38,000 standard cells, seven SRAM macros
with memory BIST, eight scan chains and a 64-pad ring. Revision 1.2 changes two registers of
release 1.1 as a metal-only ECO with spare cells.

![Revision 1.2 layout](runs/img/alcove_fpe_eco1.png)

The picture is run eco1-1's layout of revision 1.2, whose DEF run clean-10 rebuilt byte for byte
(TopMetal1, TopMetal2 and the cell outlines in grey), with the pad ring, the macro rows on the
north and south core edges and the logic between them, and the 97 nets that the ECO routed in
red. runs/img/alcove_fpe_final.png is release 1.1's layout from run clean-8.

## Targets and results

The table's figures are release 1.2's, from run clean-10: `make signoff` of commit b691795 in a
fresh clone with an empty build folder, which rebuilt release 1.1's stages as well. Runs eco1-1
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

Open, with no failing sign-off check:
- The design is 38,413 cells against the estimate of 31,000.
- The mutant draw of `--seed 3` misses its bar. The record of run mutants-1 examines every
  survivor. The default draw on revision 1.2 put no mutant into the new saturation logic; the
  own `make eco-mutants` puts 14 there and into the ID, and the preloaded runs caught 14 of 14
  on the RTL (run eco-mutants-1), not on the netlists.
- No test patterns come with the hand-off.
- Hold at the fast corner keeps 3.7 ps on one result-RAM read word.
- The sign-off command's bench and gatesim checks hold twelve main runs, so revision 1.2's drop
  counter runs are an extra bench there, counting from 0 with real events on the RTL, and their
  preloaded form runs on the netlists only in the own `make eco-gates`.
- The frozen check is the sign-off command's own and was not tried on a changed TopMetal2
  shape. The own GDS comparison was, and failed as it must.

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

At b691795 and on main, `make signoff` and `make release` sign off revision 1.2
(`signoff/alcove_fpe_eco1.toml`), and `make signoff-base` and `make release-base` release 1.1's
own layout. At e7f247c and 0240621 `make release` runs `signoff run signoff/alcove_fpe.toml
--release`. Each writes to `build/signoff-release`. Over 10,000 cells the release run leaves
out the kit's extra DRC rules, which `make signoff` runs. Run one sign-off command at a time on
a 47 GB machine: each holds about 15 GB, and with two side by side the out-of-memory killer
stopped one (run clean-9). runs/signoff.csv holds the figures that clean-8 recorded for
`alcove_fpe` and eco1-1 for `alcove_fpe_eco1`, which clean-9 and clean-10 measured again;
release 1.0's are in its commit.

### Revision 1.2

A sweep with many short segments can drop thousands of them, so a wrapping `DROP_COUNT` field
could read low a few sweeps after an overload and hide it from a host that polls slowly.
Revision 1.2 therefore makes both fields stop at 0xFFFF until `rst_n`, and `ID` reads 0xA1C00F02
so that the host can tell the revisions apart. Nothing else changes. The interface document,
section Revisions, is the host's view, and the guide's section Revision 1.2 lists the masks that
change (Metal1 to TopMetal1 and Via1 to TopVia1).

The change is a metal-only ECO on release 1.1's database, made so:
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
bench, coverage and mutant checks, the bench from random starts, the extra bench runs, the own
checks and scan tests on their bad inputs, the flow through placement with its checks, the early
sign-off run, the gate-level capture simulation of the placed netlist, and revision 1.2's step
(the patched copy, the lock, design and bench checks of `alcove_fpe_eco1`, and the preloaded
drop counter runs on the patched RTL). It prints each step's times and ends with a count of
passed and failed steps. On a fresh clone of commit ede1011 with an empty HOME it passed 19 of 19
steps in 39 minutes 33 seconds at 8 threads, beside the sign-off runs clean-9 and clean-10; on
cd9ad3b, at 12 threads beside one sign-off command, it took 23 minutes 46 seconds, and the
revision 1.2 step 9 minutes 10 seconds at two threads beside the flow. At 15 threads on
9867f13, before that step, CI took 18 minutes 20 seconds.

`make signoff` rebuilds release 1.1's layout from a clean checkout, checks it against the
manifest, builds the ECO and runs `signoff run signoff/alcove_fpe_eco1.toml` with every check
beside the own checks (`scripts/final_checks.sh`, with the GDS comparison), and writes each
stage's time to `build/signoff/alcove_fpe_eco1.times`. `make release` then checks that layout
against the release bars.

| Command | What it does |
|---|---|
| `make synth` to `make finish`, `make eco` | flow stages under `build/flow`, each from the stage before |
| `make handoff` | GDS with seal ring and fill, LEF, Liberty, netlist, SPEF, SDC per mode, pad list and scan chain description in `build/flow/handoff` |
| `make final-checks` | the own checks on revision 1.2's final layout alone |
| `make eco-sources`, `make eco-synth` | revision 1.2's patched copy in `build/eco1` and its synthesis, the equivalence reference |
| `make eco1` | the ECO on the start (`build/flow/eco1`, results in the flow variant `eco1`) and revision 1.2's hand-off set in `build/flow/handoff-1.2` |
| `make eco1-verify-bad` | the ECO's simulation on a patched database with one bit left out of an all-ones term, passing only when it fails |
| `make eco-bench`, `make eco-gates`, `make eco-full-count` | the drop counter and ID runs on the patched RTL, on a netlist (`ECO1_NETLIST`), and one full count of both fields past 0xFFFF |
| `make eco-mutants`, `make eco-mutants-bad` | 14 hand-written mutants of the saturation guards and the ID against the preloaded runs, each of which must fail a run; and the check on a rewrite that changes nothing, passing only when the check fails on it |
| `make eco1-image` | the layout picture with the changed nets |
| `make eco-start-check` | the revision 1.2 start (`eco/6_final.odb` and the hand-off GDS) against release 1.1's manifest `eco/release-1.1.manifest`, by instance and by held GDS layer; `START_ODB` and `START_GDS` point it at another build |
| `make eco-gds-compare` | revision 1.2's hand-off GDS (`ECO_GDS`, by default in `build/flow/handoff-1.2`) against the manifest on every layer but Metal1 to TopMetal1 and Via1 to TopVia1, and against `REFERENCE_GDS` when given |
| `make eco-start-check-bad`, `make eco-gds-compare-bad` | the two checks on a start with one cell moved and on a GDS with held shapes moved, each passing only when the check names them |
| `make eco-manifest RELEASE_SOURCE=...` | a new manifest from the build that `RELEASE_ODB` and `RELEASE_GDS` name, in `build/eco_start` |
| `signoff run signoff/alcove_fpe.toml --only design,bench` | the testbench on the RTL |

## Tools

You need these tools to build and sign off the chip:
- the installed `signoff` command, version 1.6d, which is the project's sign-off
- OpenROAD-flow-scripts with the ihp-sg13g2 platform, and the IHP SG13G2 PDK in `$PDK_ROOT`
- Yosys with read_slang, Verilator 5, Icarus Verilog 13 and KLayout
- Python 3 with NumPy
