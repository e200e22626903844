Runs
====

Each row is a run that decided something; its record has the details. Timing is at the slow
corner in the ``func`` mode unless stated. Figures before the clock tree use ideal clocks and
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - place-1
     - detailed placement
     - +0.44 ns
     - 0
     - -2.31 ns (result outputs, no tree)
     - not routed
     - not run
     - 55.5% of a 2,650 x 1,349.5 um core
     - place-1.rst
   * - cts-trial
     - clock tree
     - -1.83 ns (result window)
     - not recorded
     - not recorded
     - not routed
     - not run
     - as place-1
     - cts-trial.rst
   * - place-2
     - detailed placement
     - +0.42 ns
     - 0
     - -2.30 ns (result outputs, no tree)
     - not routed
     - not run
     - 52.2% of a 2,650 x 1,444 um core
     - place-2.rst
   * - grt-1
     - global route
     - -4.86 ns (result window, both corners loaded)
     - -41.68 ns
     - not judged
     - 0 (12.05% usage)
     - not run
     - as place-2
     - grt-1.rst
   * - r6-trial
     - clock tree, edited in a scratch session
     - -0.12 ns (result window, slow corner alone)
     - not recorded
     - +0.06 ns (result outputs)
     - not routed
     - not run
     - as place-2
     - r6-trial.rst
   * - cts-1
     - clock tree
     - -0.12 ns slow, +0.40 ns fast (one corner at a time)
     - -0.17 ns
     - +0.05 ns
     - not routed
     - not run
     - as place-2
     - cts-1.rst
   * - cts-2
     - clock tree
     - +0.22 ns slow, +0.48 ns fast (one corner at a time)
     - 0
     - +0.11 ns slow, -0.01 ns fast
     - not routed
     - not run
     - as place-2
     - cts-2.rst
   * - route-1
     - GDS, sign-off by groups
     - +0.12 ns (all modes and corners, extracted)
     - 0
     - -0.055 ns (shift, fast corner, scan inputs)
     - 0 (12.12% usage)
     - router 0; kit decks see route-2
     - 55.1% after routing (52.2% placed)
     - route-1.rst
   * - grt-2
     - global route, stopped in detailed routing
     - not judged
     - not judged
     - not judged
     - 0
     - not run
     - 5,005 more buffers than route-1
     - grt-2.rst
   * - eco-1
     - route-2 and one ECO round, GDS, whole sign-off run (stopped by memory in DRC)
     - +0.12 ns (extracted, every mode and corner)
     - 0
     - -0.028 ns (shift, fast corner, 6 endpoints)
     - 0
     - router 0, LVS clean; DRC density below minimum in core windows
     - 55.1% after routing
     - eco-1.rst
   * - eco-2
     - second ECO round, sign-off without the decks
     - +0.151 ns
     - 0
     - -0.028 ns (shift, fast corner, 2 endpoints)
     - 0
     - router 0; decks not run
     - 55.1%
     - eco-2.rst
   * - eco-3
     - third ECO round, GDS with seal ring and fill, sign-off by groups
     - +0.151 ns (extracted, every mode and corner)
     - 0
     - +0.008 ns (every mode and corner)
     - 0
     - router 0; decks in the record
     - 55.1% after routing (52.2% placed)
     - eco-3.rst
   * - route-3
     - the committed flow rebuilt from an empty build folder, to GDS
     - as route-2 (judged after eco-4)
     - 0
     - not judged
     - 0
     - router 0 after two antenna rounds
     - 55.1% after routing (52.2% placed)
     - eco-4.rst
   * - eco-4
     - ECO on route-3 with SRAM pin buffers and capture-register moves, first core metal fill, whole sign-off run (stopped in DRC)
     - +0.151 ns (extracted, every mode and corner)
     - 0
     - +0.008 ns (every mode and corner)
     - 0
     - router 0, LVS clean; DRC: density clean, fill spacing errors (MFil.c 21,058, M*Fil.b 254)
     - 55.1% after routing (52.2% placed)
     - eco-4.rst
   * - fill-2
     - eco-4's database with the second core metal fill, whole sign-off run
     - +0.151 ns (extracted, every mode and corner)
     - 0
     - +0.008 ns (every mode and corner)
     - 0
     - router 0, LVS clean; DRC clean in every finished part, extra0 and extra4 unfinished after 80 minutes
     - 55.1% after routing (52.2% placed)
     - fill-2.rst
   * - grt-3
     - global route, scratch copy of the new flow
     - +0.057 ns (global routes, slow corner alone)
     - 0
     - not judged
     - 0 (12.19% usage)
     - not run
     - 52.5% placed, 504 spare cells
     - grt-3.rst
   * - drc-1
     - DRC diagnosis on fill-2's GDS and on a 500 um square of it
     - as fill-2
     - 0
     - as fill-2
     - as fill-2
     - extra4 of the square 142 s with the old fillers, 57 s with wide fillers, same markers
     - as fill-2
     - drc-1.rst
   * - clean-1
     - ``make signoff`` from a clean checkout, resumed once after an ECO fault; whole sign-off run
     - +0.113 ns (extracted, every mode and corner)
     - 0
     - +0.032 ns (every mode and corner)
     - 0
     - router 0, LVS clean, DRC clean in every part (extra0 73 min, extra4 26 min); SIGNOFF PASS
     - 55.5% after routing (52.5% placed)
     - clean-1.rst
   * - clean-2
     - ``make signoff`` from a clean checkout, resumed once after an ECO change; whole sign-off run and own checks; ``make release``
     - +0.153 ns (extracted, every mode and corner)
     - 0
     - +0.023 ns (every mode and corner); -0.020 ns in shift before the ECO change
     - 0
     - router 0, LVS clean, DRC clean in every part (extra0 78 min, extra4 32 min); SIGNOFF PASS
     - 55.3% after routing (52.5% placed)
     - clean-2.rst
   * - clean-3
     - ``make signoff`` of commit 0240621 from a fresh clone, from end to end without a stop; whole sign-off run and own checks; ``make release`` cut off by a machine shutdown
     - +0.153 ns (extracted, every mode and corner)
     - 0
     - +0.023 ns (every mode and corner)
     - 0
     - router 0, LVS clean, DRC clean in every part (extra0 82 min, extra4 31 min); SIGNOFF PASS
     - 55.3% after routing (52.5% placed)
     - clean-3.rst
   * - clean-4
     - ``make signoff`` of commit 0240621 from a fresh clone on a slower machine; sign-off run stopped after 58 minutes with 25 checks passed, to leave memory to ``make release`` on the same build, which passed (30 checks, lock and record included)
     - +0.153 ns (extracted, every mode and corner)
     - 0
     - +0.023 ns (every mode and corner)
     - 0
     - router 0; LVS clean and DRC clean without the extra rules in the release run
     - 55.3% after routing (52.5% placed)
     - clean-4.rst
   * - mutants-1
     - mutant check alone on the RTL of commit 0240621, the default draw and those of ``--seed 1`` to ``--seed 3``, every survivor examined
     - not judged
     - not judged
     - not judged
     - not routed
     - not run
     - RTL only
     - mutants-1.rst
   * - capture-1
     - flow of commit 87d9000 to the routed GDS, ``make eco``, the sign-off command's timing group with the ``capture`` mode, hand-off and fill timing; no test points, which the floorplan had removed
     - +0.152 ns (extracted; ``capture`` +3.437 ns)
     - 0
     - +0.008 ns (``shift`` and ``capture``, fast, SPI hold flops into the register file)
     - 0
     - router 0; decks not run
     - not measured
     - capture-1.rst
   * - clean-5
     - ``make signoff`` of commit 1cca7e6 from a fresh clone, stopped in detailed routing after the capture simulation on the placed netlist missed 3 of 7 stuck-ats behind repair buffers
     - not judged
     - not judged
     - not judged
     - 0
     - not run
     - not measured
     - clean-5.rst
   * - clean-6
     - ``make signoff`` of commit 4c407b0 from a fresh clone, stopped in detailed routing once CI had failed the coverage check; its global-route database passed the structure, equiv, rtl and crossings checks
     - not judged
     - not judged
     - not judged
     - 0
     - not run
     - not measured
     - clean-5.rst
   * - clean-7
     - ``make signoff`` of commit ab2d98b from a fresh clone, end to end; every sign-off check but electrical passed, own checks passed; ECO rerun on its routed database with the two fixes
     - +0.150 ns (extracted; ``capture`` +2.935 ns)
     - 0
     - +0.007 ns (every mode, fast)
     - 0
     - router 0, LVS clean, DRC clean in every part (extra rules included); SIGNOFF FAIL on electrical only
     - 52.7% placed
     - clean-7.rst
   * - clean-8
     - ``make signoff`` of commit e7f247c from a fresh clone, end to end, then ``make release`` on its build; release 1.1
     - +0.150 ns (extracted; ``capture`` +3.682 ns)
     - 0
     - +0.004 ns (every mode, fast)
     - 0
     - router 0, LVS clean, DRC clean in every part (extra rules included); SIGNOFF PASS with 29 checks
     - 52.7% placed, 55.7% routed
     - clean-8.rst
   * - fill-3
     - hand-off GDS of clean-7 rebuilt with the fill kept back from long routes in five settings; fill timing and the density deck on each, the fill rules on one
     - +0.111 ns with the fill (best setting; +0.086 ns committed)
     - 0
     - +0.008 ns with the fill (fast)
     - 0
     - density deck passed on two settings and failed on three; whole deck and LVS passed on the chosen one
     - as clean-7
     - fill-3.rst
   * - manifest-1
     - release 1.1 manifest from clean-8's build; start check and GDS comparison on that build, on their bad inputs and on a rebuild of commit 05f229f, which matched
     - not judged
     - not judged
     - not judged
     - as clean-8
     - not run
     - as clean-8
     - manifest-1.rst
   * - full-count-1
     - ``make eco-full-count`` of commit ce235b3 on revision 1.2's patched RTL, both ``DROP_COUNT`` fields from 0 past 0xFFFF with real events; passed in 801,177 cycles
     - not judged
     - not judged
     - not judged
     - not routed
     - not run
     - RTL only
     - full-count-1.rst
   * - eco1-1
     - revision 1.2: ``make signoff`` of commit dff159f on run clean-8's release 1.1 stages; start check, ECO of 33 spares and 97 nets, sign-off of ``alcove_fpe_eco1``
     - +0.150 ns (``res_valid``); counter paths +3.105 ns
     - 0
     - +0.004 ns (fast)
     - not judged (scratch router: 1 marker, sign-off routing 0 violations)
     - clean: 863 rules and density, no counted marker; LVS 27 of 27
     - as clean-8 (no cell added, removed, moved or resized)
     - eco1-1.rst
   * - eco-mutants-1
     - ``make eco-mutants`` and ``make eco-mutants-bad`` of commit 9c29434 on revision 1.2's patched RTL: 14 hand-written mutants of the saturation guards and the ID against the six preloaded runs; 14 of 14 caught, and the rewrite that changes nothing survived as it must
     - not judged
     - not judged
     - not judged
     - not routed
     - not run
     - RTL only
     - eco-mutants-1.rst
   * - clean-9
     - ``make signoff`` of commit 6e2a7b0 from a fresh clone: release 1.1's stages rebuilt, then stopped at the start check on a make rule; resumed at b691795 on the same build, SIGNOFF PASS for ``alcove_fpe_eco1`` with 30 checks and 9 of 9 own checks; its release run was stopped by the out-of-memory killer
     - +0.150 ns
     - 0
     - +0.004 ns (fast)
     - 0 router violations
     - clean: extra rules and density, no counted marker; LVS 27 of 27
     - as eco1-1 (DEF and netlists equal byte for byte)
     - clean-9.rst
   * - clean-10
     - release 1.2: ``make signoff`` of commit b691795 from a fresh clone with an empty build folder, 3 h 44 min; SIGNOFF PASS for ``alcove_fpe_eco1`` with 30 checks and the own checks; ``make release`` SIGNOFF PASS with 31 checks, nothing open, in 52 min
     - +0.150 ns
     - 0
     - +0.004 ns (fast)
     - 0 router violations
     - clean: extra rules and density, no counted marker; LVS 27 of 27
     - as eco1-1 (DEF and netlists equal byte for byte)
     - clean-10.rst
   * - drop-1
     - revision 1.3: the drop counter and ID targets of commit b4b8a20 on the source tree; 6 of 6 preloaded runs on the RTL and on the synthesis netlist, each run failed on the bad register file and its netlist, 14 of 14 mutants caught, the full count passed in 801,177 cycles
     - not judged
     - not judged
     - not judged
     - not routed
     - not run
     - RTL and synthesis only
     - drop-1.rst
   * - bench-1
     - revision 1.3's frozen testbench on the ungated RTL: the sign-off command's lock, design, bench, coverage and mutant checks pass, the workload matches its result trace cycle for cycle, and 10 of 10 hand-written mutants of the gating faults are caught
     - not judged
     - not judged
     - not judged
     - not routed
     - not run
     - RTL only
     - bench-1.rst
   * - power-1
     - release 1.2's sign-off power figure from run clean-10 summed by unit and by the clock gating plan's groups, with the RTL workload run's register activity; revision 1.3 estimated at 53.2 to 60.7 mW against 87.3 mW
     - not judged
     - not judged
     - not judged
     - not routed
     - not run
     - as clean-10
     - power-1.rst
   * - flow-13-1
     - main at ff9631c (revision 1.2's function, ``ID`` 0xA1C00F03, no clock gate): ``make finish``, ``make eco`` and ``make handoff`` from an empty build folder; no sign-off command
     - +0.52 ns (flow's report)
     - 0
     - not judged
     - routed
     - not run
     - 56% utilization
     - flow-13-1.rst
   * - bench-2
     - revision 1.3's gated RTL: the sign-off command's lock, design, bench, coverage and mutant checks pass (27 of 30, 19 of 20, default draw, no enable survivor); 27 of 37 hand-written mutants caught, every gate assertion seen failing, 10 enable mutants survive; the BIST fault runs on the gated synthesis pass 8 of 8 with ``--x-initial-edge`` after one hung without it
     - not judged
     - not judged
     - not judged
     - not routed
     - not run
     - RTL and synthesis only
     - bench-2.rst
   * - gated-1
     - the first gated synthesis (99 clock gates), placement and clock tree with the buffer list alone: unit gates' registers 1.084 ns after the ungated ones, 165 clock pins over 150 ps on placement parasitics; routed once to read the tree
     - +0.033 ns (after CTS repair)
     - not judged
     - not judged
     - 0 router violations
     - not run
     - 53% placed
     - gated-1.rst
   * - gated-2
     - trial of the balanced clock tree on gated-1's placement, routed and finished, with the timing ECO without and with its clock slew repair: unit gates' registers -0.043 ns against the ungated ones, 35.681 mW on the trial layout, 77 clock pins over 150 ps before the slew repair and 1 after it; not signed off
     - +0.004 ns (after CTS repair)
     - not judged
     - not judged
     - 0 router violations
     - not run
     - as gated-1
     - gated-2.rst
   * - clean-11
     - revision 1.3: ``make signoff`` from a fresh clone, three attempts on one build folder; at 5728c5f every sign-off check but ``slack`` passed (hold missed at 4 endpoints, worst -0.119 ns), power 35.916 mW against the goal of 50 mW, 10 of 11 own checks; the hold repair of 20c0879 on that layout passed the slack, routing, parasitics and electrical checks (hold +0.029 ns), no whole sign-off
     - +0.168 ns
     - 0
     - -0.119 ns (slow, ``func``)
     - 0 router violations
     - clean (3 of 3), LVS 27 of 27
     - 52.9% placed
     - clean-11.rst
   * - power-2
     - revision 1.3's power from run clean-11 by class, by unit and plan group with the clock tree, and each gate's open fraction from the gate-level workload activity, against power-1
     - not judged
     - not judged
     - not judged
     - as clean-11
     - not run
     - as clean-11
     - power-2.rst
   * - repair-1
     - revision 1.3's repairs on the RTL: a limited Gaussian ``delta`` takes the centroid, a trigger inside frames that the drop rule removes ends a sweep, flag bit 2 after an overrun of a sweep that lost FIFO words, an SPI frame across a chip reset is ignored, ``spi_mosi`` timed from the falling edge; each extra bench and unit bench fails before and passes after, the own SPI edge check fails on the old constraint
     - not judged
     - not judged
     - not judged
     - not routed
     - not run
     - RTL only
     - repair-1.rst
   * - clean-12
     - revision 1.3 with the repairs: ``make signoff`` from a fresh clone, three attempts on one build folder (flow stage at ade784d, ECO and sign-off at 4e359f8); SIGNOFF PASS for ``alcove_fpe`` with 29 checks, 12 own checks and the current density check, power 35.836 mW; attempt 2 failed the own clock slew check at five leaves on a rerouted trunk net, which 4e359f8 mends; release 1.3: ``make release`` of 856b93f on its build, SIGNOFF PASS with 30 checks, nothing open, in 37 min
     - +0.137 ns
     - 0
     - +0.034 ns (fast, ``shift``)
     - 0 router violations
     - clean (3 of 3, extra rules and density), LVS 27 of 27
     - 53.0% placed
     - clean-12.rst
   * - clean-13
     - ``make signoff`` of commit 0559bd5 (release 1.3) from a fresh clone with an empty build folder, in one make of 3 h 17 min: SIGNOFF PASS with 29 checks, 12 own checks and the current density check; databases, final DEF and netlist equal to clean-12's byte for byte
     - +0.137 ns
     - 0
     - +0.034 ns (fast, ``shift``)
     - 0 router violations
     - clean (3 of 3, extra rules and density), LVS 27 of 27
     - 53.0% placed
     - clean-13.rst
   * - clean-14
     - ``make signoff`` of commit 05afc4e, with the clock pads' core nets judged at 150 ps: SIGNOFF PASS with 29 checks; the own clock slew check failed on the pad nets (0.163 to 0.246 ns at the slow corner, 0.1555 ns at ``u_pad_spi_sclk/p2c`` at the typical corner)
     - +0.136 ns
     - 0
     - +0.032 ns (fast)
     - 0 router violations
     - clean (3 of 3, extra rules and density), LVS 27 of 27
     - 53.0% placed
     - clean-14.rst
   * - padnet-1
     - two layout trials for the clock pads' core nets to the flow's final database, own clock slew check before any ECO: TopMetal1 from the pad's core pin (commit 4ccd777, 45.7 fF on the ``spi_sclk`` pad net against 40.6, taken back) and the map SRAMs 40 um lower with rows above them (9.2 fF, 0.1183 ns at the typical corner, 0.141 ns at the first buffers' inputs at the slow corner; on main since run clean-15)
     - 0.00 ns at global route (trial B)
     - not judged
     - not judged
     - 0 (both trials), 0 router violations
     - not run
     - not judged
     - padnet-1.rst
   * - clean-15
     - ``make signoff`` of commit 8242b23 from an empty build folder, with the map SRAMs 40 um below the core's north edge and an ``sg13g2_buf_2`` first on each clock pad net: the own clock slew check failed on the three pads' own core pins at the slow corner alone (0.188 to 0.192 ns); the sign-off command failed its electrical check on ``u_fringe0`` ``A_ADDR[1]`` (0.6031 ns against 0.5952) and passed the rest
     - +0.151 ns (own fill timing check, without the fill)
     - 0
     - +0.029 ns (fast, own fill timing check)
     - 0 overflow, 0 router violations
     - not finished when recorded, LVS 27 of 27
     - 52.9% placed
     - clean-15.rst
