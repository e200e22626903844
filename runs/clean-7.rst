First clean build of release 1.1
================================

Run clean-7 is ``make signoff`` of commit ab2d98b in a fresh clone with an empty build folder,
on a 15-core machine. It is the first full build with the ``capture`` mode, the test points kept
through the floorplan and moved onto the macro pins' nets, and the own checks beside the sign-off
command. The sign-off command failed its electrical check and passed every other check; the own
checks passed. Release 1.1 is therefore not signed off.

Stages
------

``make signoff`` now writes each stage's wall time:

.. code-block:: none

   flow                 2705 s  exit 0
   eco                  1059 s  exit 0
   handoff               508 s  exit 0

The own checks ran beside the sign-off command, which was still in the kit's extra DRC rules
(extra0 and extra4, one thread each) when the own checks had ended. The list of own checks in
``scripts/signoff_run.sh`` left out the gate-level capture simulation, so it was run afterwards
on the same final netlist with ``scripts/final_checks.sh scan_capture``; commit e2122ce adds it
to the list.

Test points and capture
-----------------------

The taps moved 270 parity inputs after placement, 70 after the repair at global routing and 13
in the ECO. On the final netlist the capture simulation passed every item:

.. code-block:: none

   scan_capture_sim: PASS c2/pins: 469 pins on 7 macros, 451 read by a parity input on the pin's own net, 0 only before a buffer or inverter, 18 tied to a constant, 0 not read
   scan_capture_sim: PASS c1/unload: 127535 scan-out bits compared in 17017 cycles, 0 differ
   scan_capture_sim: PASS c4/reset-values: 38 registers read before any host write, each at its reset value
   scan_capture_sim: PASS all items

The chains hold 7,993 flops (1,000 on chain 0, 999 on each other chain). The 32 falling-edge
SPI flops stand at the heads of chains 2 (3) and 3 (29).

Electrical failure
------------------

.. code-block:: none

   FAIL  electrical   23 of 37 items passed, 166 s
        fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core.u_sweep0.u_macro/A_DIN[12] 1.299 ns (at most 0.5952), u_core.u_sweep0.u_macro/A_DIN[14] 1.246 ns (at most 0.5952)
        fail capacitance/capture/slow_1p08V_125C: 1 pins over; worst place18049/X 336.9 fF (at most 300)

The ECO moved its 13 parity inputs after its last repair, straight onto the nets into the macro
pins, so a far parity cell lengthened nets that nothing repaired again. Commit 6b52ead hangs
such a load on a new ``sg13g2_buf_4`` beside the pin instead. The capacitance miss is in the
``scan_en`` tree, which every other mode holds by case analysis, so no repair had seen it.
Commit 111c69a repairs slew and load with the capture constraints in the ECO too.

The ECO was rerun on clean-7's routed database with each fix (a clone at the fix's commit, the
flow's results copied in), followed by the sign-off command's timing group:

.. list-table::
   :header-rows: 1

   * - ECO
     - SRAM input slew misses
     - ``scan_en`` buffer load, capture, slow
     - Electrical items
   * - clean-7 (commit ab2d98b)
     - 3 (worst 1.299 ns)
     - 336.9 fF
     - 23 of 37
   * - rerun at commit 6b52ead
     - 0
     - 336.9 fF
     - 35 of 37
   * - rerun at commit 111c69a
     - 0
     - under the limit
     - 37 of 37

On the second rerun the timing group's other seven checks passed too, with setup +0.150 ns
(``func`` and ``bist``, slow), capture setup +3.659 ns and hold +0.006 ns (every mode, fast).
On that database the structure, placement, equiv, crossings, antenna and routing checks
passed as well, and so did the own scan shift, capture and chain checks (451 of 469 pins read,
7 of 7 stuck-ats seen, 0 of 127,535 scan-out bits differing). The rerun databases got no
decks, no hand-off and none of the other sign-off checks.

Timing
------

Sign-off's slack check passed 78 of 78 items. The capture mode's worst setup is at the slow
corner and its worst hold, like shift's, at the fast corner on the result FIFO's read word.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - ``func``, ``bist``
     - +0.150 ns
     - +0.498 ns
     - +0.050 ns
     - +0.007 ns
   * - ``shift``
     - +3.659 ns
     - +7.374 ns
     - +0.161 ns
     - +0.007 ns
   * - ``capture``
     - +2.935 ns
     - +7.359 ns
     - +0.161 ns
     - +0.007 ns

Metal fill
----------

The fill timing check passed every mode and corner. Its largest loss was 1.205 ns of setup at
``u_fringe0.u_macro_gate.u_gate/GATE`` (3.268 to 2.063 ns in ``func``), the clock gate enable
that ``u_fringe0``'s ``A_MEN`` logic drives. As run capture-1 shows, such losses come from long
nets that meet the fill at its minimum spacing on both sides and above and below.

.. code-block:: none

   fill timing: PASS func slow setup: +0.1498 ns without fill, +0.0855 ns with it, largest endpoint loss -1.2047 ns at u_core.u_fringe0.u_macro_gate.u_gate/GATE
   fill timing: PASS capture fast hold: +0.0068 ns without fill, +0.0176 ns with it, largest endpoint loss -0.0616 ns at u_core.u_adc_capture.data_q[8]$_DFF_PN0_/D

Decks and the rest
------------------

DRC passed with every part of the kit's deck, the extra rules and the density rules included
(898 Pad.fR markers inside the bond pads, which sign-off notes and does not count), and LVS
passed 27 of 27 items. The sign-off command took 4,707 s, most of it in the DRC check (4,694 s,
with extra0 alone about 70 minutes on one thread); the own checks took 646 s beside it and the
current density check 92 s after it.

.. code-block:: none

   SIGNOFF FAIL alcove_fpe (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_result_latency_cycles=6847 bench_results_per_sweep=72 bench_bist_cycles=20496 synth_cells=97747 die_area_um2=7.751e+06 core_area_um2=3.8266e+06 cell_area_um2=1.0477e+06 wire_length_um=3.3823e+06 power_mw=87.287 period_ns=10 setup_slack_ns=0.14979 hold_slack_ns=0.006757

The figures that this run wrote to ``runs/signoff.csv`` in its clone are not committed, since
the run failed; the committed file keeps release 1.0's.
