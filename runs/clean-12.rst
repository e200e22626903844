Revision 1.3 sign-off after the repairs
=======================================

Run clean-12 is ``make signoff`` of revision 1.3 with the repairs of run repair-1, in a fresh
clone with an empty build folder, on the 15-core, 47 GB machine, at 8 flow threads, 6 ECO
threads and 12 sign-off jobs. It ran in three attempts on the same build folder. Each later
attempt fast-forwarded the clone to a commit that changed only the timing ECO's clock slew
repair, the sign-off script's list of own checks and documents, so make kept the flow stage
(synthesis to the routed, finished database) of the first attempt; a single make from an empty
build folder at the last commit was not run.

Attempt 1 (commit ade784d)
--------------------------

Started at 04:59 UTC. Synthesis to the finished database took 59 minutes. Global route ended
with no overflow and +0.01 ns of setup slack in the flow's report, and detailed routing with 0
violations. In the timing ECO the clock slew repair reported the ADC clock multiplexer, which
it cannot resize, with both loads at 0.167 ns on the routed wires:

.. code-block:: none

   eco clock slew: u_core.u_clock_reset.u_adc_clock_mux.u_mux (sg13g2_mux2_2) cannot be resized, worst load pin 0.167 ns

The mux drives two ``sg13g2_buf_8`` 66 to 140 um away, and its own output slew was 0.167 ns, so
``make clock-slew`` would fail on it. The run was stopped in the ECO's detailed route. Commit
3660426 gives a clock mux one ``sg13g2_buf_8`` beside it that takes over its loads (0.116 ns at
the mux output on the same wires) and adds the own SPI input edge check to ``make signoff``.

Attempt 2 (commit 3660426)
--------------------------

Started at 06:16 UTC; the flow stage was up to date (17 s), and make reran the ECO, the hold
repair, the hand-off set and the sign-off.

.. code-block:: none

   flow                   17 s  exit 0
   eco                  2713 s  exit 0
   handoff               675 s  exit 0

- The clock slew repair resized 17 buffers, isolated the ADC clock mux and added 10 repeaters.
  The hold repair on the ECO's extracted result put ``sg13g2_dlygate4sd1_1`` in front of 17 scan
  inputs in the map builder (worst -0.022 ns, every one with over 8.9 ns of setup) and rerouted
  34 nets.
- ``make clock-slew`` failed at five leaf inputs under one trunk buffer, every mode, slow corner:

  .. code-block:: none

     clock slew: FAIL func slow_1p08V_125C: 5 pins over 0.150 ns:
       clkbuf_leaf_17_core_clk/A 0.1916
       clkbuf_leaf_16_core_clk/A 0.1743
       clkbuf_leaf_5_core_clk/A 0.1671
       clkbuf_leaf_4_core_clk/A 0.1585
       clkbuf_leaf_3_core_clk/A 0.1550

  The repair had resized their driver ``clkbuf_2_0_1_core_clk`` to ``sg13g2_buf_16`` and judged
  the five leaves at 0.117 to 0.130 ns on the old wires. The ECO reroutes every net whose pins
  change, and the net's rerouted wires came out at 0.251 pF against 0.168 pF before, with about
  the same resistance (1,223 against 1,257 ohm summed). The ADC clock mux's pins were within the
  limit.
- The other own checks that finished passed: floorplan, scan shift (8 chains of 1,001 to 1,002
  flops, 8,010 in all), scan capture, scan chains, reset X-check, TopMetal2 spacing, macro read
  paths, SPI input edges, fill timing and the drop counter runs on the synthesis netlist. The
  drop counter runs on the final netlist were stopped with the run.
- The sign-off command had passed 25 checks when the run was stopped: lock, design, size,
  structure, equiv, crossings (16 of 16), placement, antenna, grid, bench (17 of 17),
  parasitics, electrical (37 of 37), corners, slack (78 of 78), coverage, exceptions, clocks,
  constrained, sdc, routing, macros, power, gatesim (24 of 24), rtl and ir. Mutants, DRC, LVS
  and the goals had not finished.

Commit 4e359f8 holds the pins of every net that the ECO will reroute to 0.105 ns, in place of
0.140 ns, and chooses a largest buffer's far loads against that target. On attempt 2's routed
database the repair then adds 18 repeaters where it added 10, among them one for each of the
five leaves.

Attempt 3 (commit 4e359f8)
--------------------------

Started at 07:43 UTC on the same build; make reran the ECO, the hold repair, the hand-off set,
the own checks and the sign-off command, and ended at 10:20 UTC.

.. code-block:: none

   flow                   15 s  exit 0
   eco                  2352 s  exit 0
   handoff               693 s  exit 0
   own_checks           1397 s  exit 0
   signoff_command      6255 s  exit 0
   own_current           115 s  exit 0

- The clock slew repair resized or added 36 buffers, 18 of them repeaters, among them one for
  each of attempt 2's five leaves (``eco clock slew: 36 buffers resized or added, 18 of them
  repeaters``). The hold repair put ``sg13g2_dlygate4sd1_1`` in front of 17 scan inputs in the
  map builder, each with over 8.9 ns of setup, rerouted 34 nets and left no endpoint under its
  0.03 ns margin; detailed routing ended with 0 violations and no antenna violation.
- The sign-off command gave SIGNOFF PASS with 29 checks:

  .. code-block:: none

     PASS  crossings    16 of 16 items passed, 157 s
     PASS  electrical   37 of 37 items passed, 214 s
     PASS  bench        17 of 17 items passed, 215 s
     PASS  slack        78 of 78 items passed, 231 s
     PASS  clocks       32 of 32 items passed, 347 s
     PASS  power        5 of 5 items passed, 1168 s
     PASS  gatesim      24 of 24 items passed, 1469 s
     PASS  mutants      2 of 2 items passed, 1692 s
     PASS  lvs          27 of 27 items passed, 2234 s
     PASS  drc          3 of 3 items passed, 6236 s
     PASS  goals        5 of 5 items passed, 0 s
     SIGNOFF PASS alcove_fpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  Worst setup +0.137 ns (``res_valid`` against ``res_clk``, func, slow corner; the worst
  register to register path +1.563 ns), worst hold +0.034 ns (shift, fast corner, a register
  file flop into a map builder scan input), power 35.836 mW on the workload at the typical
  corner (clock 8.572, sequential 14.588, pads 10.485, combinational 1.891, macros 0.300),
  static IR drop 0.287% on VDD and 0.278% on VSS, coverage 98.7% of lines and 95.1% of
  branches by the design's own bench, mutants 90.0% and 95.0% by the design's own bench,
  47,449 logic cells and 8,394 registers in synthesis. The drc check ran the kit's deck with the
  extra rules and density.
- The mutant check's default draw left three survivors, two of them as in run bench-2:

  .. code-block:: none

     survivor 9 (all): rtl/int_stream_merge.sv:48: u_core.u_result_merge.last_q stuck at 0
     survivor 31 (all): rtl/clock_gate.sv:10: u_core.u_cdc_fifo.g_entry[0].u_cg_entry.test_enable inverted at pin SCE of u_core.u_map_lo.u_capture_gate.u_gate
     survivor 98 (control): rtl/fringe_timestamper.sv:302: the value after 'if (sweep_handoff) begin' stuck at 1, in the logic of u_core.u_timestamper.done_pending_q

  Survivor 31 is new to the draw, which the repaired RTL moved (bench-2 had survivor 24 in its
  place). It holds ``u_map_lo``'s capture gate open in function mode. The kit's model of the
  macro changes its output only at a read, so the capture register then differs only between a
  reset and the first read, when nothing reads it. By reading the RTL no port changes; the
  check's proof did not finish, and no bench test catches it. It is listed as open.
- The 12 own checks beside the sign-off command passed: floorplan (53.0% placed, 55.0% after the
  ECO), scan shift (8 chains of 1,001 to 1,002 flops, 8,010 in all), scan capture (16 patterns, 469
  macro pins), scan chains, reset X-check, TopMetal2 spacing, macro read paths (worst +2.118 ns at
  ``u_sweep1``), SPI input edges, fill timing (with the fill as grounded metal setup +0.093 ns and
  hold +0.038 ns), the drop counter runs on the synthesis and final netlists (6 of 6 each) and clock
  slew; so did the current density check after the sign-off command (every layer of VDD and VSS
  within its limit).
- ``make clock-slew``: every clock tree pin within 0.150 ns in every mode and corner, worst
  0.136 ns (func, slow); the three clock pads' core nets are waived, worst 0.438 ns at
  ``u_pad_spi_sclk/p2c`` (slow), as in every earlier layout.

runs/signoff.csv holds the run's 17 recorded figures for ``alcove_fpe``. The clone's copy that
the run wrote was not kept, so they were copied from the figures line that ends the run's log,
which gives five significant digits.

Release bars
------------

``make release`` in a fresh clone of commit 856b93f, which adds the recorded figures, on the same
build (15:25 to 16:03 UTC), with nothing else running:

.. code-block:: none

   PASS  lvs          27 of 27 items passed, 2116 s
   PASS  drc          3 of 3 items passed, 2216 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS alcove_fpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars passed with nothing open in 37 minutes, and the 19 recorded figures equalled
runs/signoff.csv. The release run leaves out the kit's extra DRC rules over 10,000 cells; the
sign-off run above ran them.

Clock tree report
-----------------

``make cts-report CTS_REPORT_CORNERS=slow`` on the build's tree after CTS (placement
parasitics), after the run:

.. code-block:: none

   unit against ungated: mean +0.011 ns, span 0.582 ns
   bank against ungated: mean -0.048 ns, span 0.582 ns
   capture against ungated: mean +0.319 ns, span 0.730 ns
   macro clock pins against the ungated clk registers (mean 3.045 ns)
     u_core.u_map_lo.u_macro/A_CLK                  2.850  early by  0.195
     u_core.u_result_ram.u_macro/A_CLK              3.002  early by  0.044
     u_core.u_sweep1.u_macro/A_CLK                  3.064  early by -0.019
   result window: setup worst slack 0.064 ns at res_valid, hold 0.198 ns at res_data[3]

The macro clocks come 0.04 to 0.20 ns before the ungated registers' mean at six macros and
0.02 ns after it at ``u_sweep1``, not the plan's 0.3 ns before it. The read paths behind them
keep over 2.1 ns at the slow corner on the final layout (own macro read path check above).
