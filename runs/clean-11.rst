Revision 1.3 sign-off from a clean checkout
=============================================

Run clean-11 is ``make signoff`` of revision 1.3 in a fresh clone with an empty build folder, on
the 15-core, 47 GB machine, at 8 flow threads, 6 ECO threads and 12 sign-off jobs. It ran in
three attempts on the same build folder. Each later attempt fast-forwarded the clone to a commit
that changed only the files of the stages it reran (the timing ECO's scripts, the own checks and
documents), so make kept the stages before them; a single make from an empty build folder at
the last commit was not run.

Attempt 1 (commit f40e034, fast-forwarded to 9019c04 during its flow stage)
-----------------------------------------------------------------------------

Started at 14:59 UTC. The clone moved from f40e034 to 237a8bc and then 9019c04 while the flow
stage ran; the commits between change the timing ECO's clock slew repair, the own clock slew
check, random reset runs and documents, none of which the flow stage reads.

.. code-block:: none

   flow                 2945 s  exit 0
   eco                  (about 25 min, 6 threads)
   handoff               531 s  exit 0
   own_checks           1714 s  exit 1

- The ECO's clock slew repair resized 14 clock buffers and added 9 repeaters, as in run gated-2.
- Own checks: 9 of 11 passed. ``fill_timing`` failed on hold (-0.050 ns at the fast corner before
  the fill), and ``clock_slew`` failed.
- The sign-off command was stopped after 2,038 s. It had failed ``routing`` (4 of 59,799 signal
  nets open: ``eco_clock_repeater_0_net``, ``_3_net``, ``_6_net``, ``_8_net``), ``parasitics``
  (the same 4 nets without parasitics), ``lvs`` (the same 4 opens) and ``slack`` (hold, 12 of 78
  items). The 4 repeater nets had no route guide: the repair had run before the ECO's
  incremental global route started, so the router did not take the nets that it created. It
  passed lock, design, size, structure, equiv, antenna, placement, bench (17 of 17), grid,
  crossings, electrical, corners, coverage, clocks, constrained, sdc, exceptions, power, macros,
  ir, rtl, mutants (27 of 30, 19 of 20) and gatesim (24 of 24).
- The power check passed; its instance table sums to 35.85 mW.

Commit cae31f7 moves the repair after the start of the incremental route.

Attempt 2 (commit cae31f7, fast-forwarded to 5728c5f)
------------------------------------------------------

Started at 17:48 UTC on the same build: the flow stage was up to date (15 s), and make reran the
timing ECO, the hand-off set and the sign-off.

.. code-block:: none

   flow                   15 s  exit 0
   eco                 (about 31 min)
   handoff               798 s  exit 0

- The ECO resized 14 clock buffers and added 14 repeaters. All 14 repeater nets were routed, and
  detailed routing ended with 0 violations.
- Own checks: floorplan, scan shift, scan capture, scan chains (8 chains of 1,001, 1,001, 1,001
  and 1,000 x 5 flops, 8,003 in all, 32 falling-edge flops at the head of chain 3), reset
  X-check, TopMetal2 spacing and the macro read paths passed.
- The sign-off command failed ``slack`` on hold at 4 endpoints, 12 of 78 items, the same paths as
  in attempt 1: ``u_reg_file.sweep_drop_count_q[12]`` to ``u_anchor.x_q[96]`` at its scan input
  (-0.050 ns, fast corner), ``nu_start[6]`` to ``u_anchor.acc_q[90]`` (-0.016 ns),
  ``u_collar_sweep0.bist_addr[8]`` to a BIST address pin of ``u_sweep0`` (-0.004 ns) and
  ``adc_data[7]`` to the scan input of chain 7's head flop ``g_divider[5].u_divider.quotient[5]``
  (-0.119 ns, slow corner). The launch flops hang below the register file's bank gates on a
  macro tree leaf, and the map builder's tree reaches ``x_q[96]`` 0.26 ns later. The ECO had
  repaired these paths to +0.1 ns against placement estimates of the wires, which misjudge the
  macro tree's long clock wires.

Commit 20c0879 adds ``flow/eco_hold.tcl``, a hold repair on the ECO's result with its extracted
parasitics, and attempt 2's sign-off command ran on to its end, 6,192 s with DRC the last check:

.. code-block:: none

   figures: bench_result_latency_cycles=6847 bench_results_per_sweep=72 bench_bist_cycles=20496 synth_cells=98651 die_area_um2=7.751e+06 core_area_um2=3.8266e+06 cell_area_um2=1.031e+06 wire_length_um=3.5465e+06 power_mw=35.916 period_ns=10 setup_slack_ns=0.16841 hold_slack_ns=-0.11876
   SIGNOFF FAIL alcove_fpe (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Own checks: 10 of 11 passed, clock slew among them (every tree pin at most 0.137 ns, slow
corner; the clock pads' core nets waived, 0.436 ns at ``u_pad_spi_sclk/p2c``); ``fill_timing``
failed on the same hold misses. ``make clock-slew-bad`` on this layout failed as it must, on the
downsized leaf ``clkbuf_leaf_2_core_clk_regs`` (0.182 ns at its sinks).

Attempt 3
---------

Attempt 3 is partial. ``flow/eco_hold.tcl`` of commit 20c0879 ran once by hand, through the
flow's ``run`` target in a variant of its own (``holdtest``), on attempt 2's ECO result with its
final extraction; the flow's ``do-6_report`` then wrote its database and parasitics. It found 18
endpoints under 30 ps of hold in the four modes, all with over 4.9 ns of setup: 17 scan inputs
in the map builder and ``u_sweep0``'s ``A_BIST_ADDR[8]``. It placed one
``sg13g2_dlygate4sd1_1`` in front of each, and rerouted 36 nets to 0 violations in 11 min 30 s
at 6 threads. The printed hold slacks read 0.0000, since that build printed the path's slack in
seconds; commit 105450c prints it in ns.

``signoff run signoff/alcove_fpe.toml -j 4 -D odb=.../holdtest/6_final.odb --only
slack,routing,parasitics,electrical``, 6 min 53 s:

.. code-block:: none

   PASS  parasitics   3 of 3 items passed, 309 s
   PASS  electrical   37 of 37 items passed, 310 s
   PASS  slack        78 of 78 items passed, 310 s
   PASS  routing      6 of 6 items passed, 411 s
   figures: wire_length_um=3.5466e+06 period_ns=10 setup_slack_ns=0.16841 hold_slack_ns=0.029306

The other checks, the own checks, the hand-off set and ``make release`` did not run on this
layout, and the stage has not run inside ``make signoff``.
