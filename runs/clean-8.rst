Release 1.1 sign-off
====================

Run clean-8 is ``make signoff`` of commit e7f247c in a fresh clone with an empty build folder,
on a 15-core machine, without a stop. Fill trials of up to seven threads (run fill-3) ran beside
it. The sign-off command gave SIGNOFF PASS with 29 checks in all four modes, every own check
passed beside it, and ``make release`` on the same build gave SIGNOFF PASS with 30 checks and
nothing open. It is the layout of release 1.1.

Stages
------

``build/signoff/alcove_fpe.times`` of the run:

.. code-block:: none

   flow                 2611 s  exit 0
   eco                  1133 s  exit 0
   handoff               514 s  exit 0
   own_checks            825 s  exit 0
   signoff_command      5328 s  exit 0
   own_current           120 s  exit 0

The own checks ran beside the sign-off command and ended 14 minutes into it. The sign-off
command's DRC check took 5,312 s, and within it the kit's extra0 part alone ran 68 minutes on
one thread (21:33 to 22:42), extra4 22 minutes and the density part 15. The whole make took
2 h 42 min (20:02 to 22:45).

Verdict
-------

.. code-block:: none

   SIGNOFF PASS alcove_fpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, size, structure, placement, antenna, bench (17 of 17), grid,
equiv, crossings (15 of 15), parasitics, electrical (37 of 37), corners, coverage (lines 98.7%,
branches 96.8%), slack (78 of 78), clocks, sdc, constrained, exceptions, macros, gatesim (24 of
24), power (87.3 mW), routing (0 violations, 0 of 57,881 nets open), ir (0.774%, 9.29 mV on
VDD), rtl, mutants (27 of 30, 19 of 20 in control), lvs (27 of 27), goals and drc (863 rules
and density, no counted marker; 898 Pad.fR markers inside the bond pads, which sign-off notes
and does not count). The run wrote its figures to ``runs/signoff.csv`` with ``--record``.

Timing per mode
---------------

Worst slack per mode and corner, from the sign-off command's slack check (register and port
paths together). ``bist`` equals ``func`` and ``capture`` equals ``shift`` at every corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typ
     - Setup, fast
     - Hold, slow
     - Hold, typ
     - Hold, fast
   * - ``func``, ``bist``
     - +0.150 ns
     - +0.380 ns
     - +0.498 ns
     - +0.054 ns
     - +0.068 ns
     - +0.004 ns
   * - ``shift``, ``capture``
     - +3.682 ns
     - +6.059 ns
     - +7.382 ns
     - +0.153 ns
     - +0.068 ns
     - +0.004 ns

The tool's lines for the worst paths:

.. code-block:: none

   output_setup/func/slow_1p08V_125C pass 0.14989 ns (at least 0), u_core.res_valid_q$_DFF_PN0_/Q to res_valid
   setup/func/slow_1p08V_125C pass 0.87854 ns (at least 0), u_core.g_lane[0].u_fit_lane.state_q[4]$_DFFE_PN0P_/Q to u_core.u_sweep0.u_macro/A_WEN
   hold/func/fast_1p32V_m40C pass 0.003759 ns (at least 0), u_core.u_result_ram.rdata[47]$_DFF_PN0_/Q to u_core.u_result_fifo.rd_word[47]$_DFFE_PN0P_/D
   setup/capture/slow_1p08V_125C pass 3.6821 ns (at least 0), rst_n to u_core.u_front_end.pend_x_q[82]$_DFFE_PN0P_/D
   output_setup/capture/slow_1p08V_125C pass 3.8513 ns (at least 0), u_core.u_spi_slave.miso_shift_q[31]$_DFF_NP0_/Q to spi_miso
   recovery/capture/slow_1p08V_125C pass 4.5076 ns (at least 0), rst_n to u_core.u_map_hi.rdata[38]$_DFF_PN0_/RESET_B
   hold/capture/fast_1p32V_m40C pass 0.003759 ns (at least 0), u_core.u_result_ram.rdata[47]$_DFF_PN0_/Q to u_core.u_result_fifo.rd_word[47]$_DFFE_PN0P_/D
   output_hold/capture/fast_1p32V_m40C pass 2.5955 ns (at least 0), u_core.res_data_q[7]$_DFF_PN0_/Q to res_data[7]

The worst setup is the result window against ``res_clk``; inside the core the worst register
path has +0.879 ns. In ``capture`` the worst setup runs from ``rst_n``, which the mode bounds by
a 10 ns maximum delay. The worst hold at the fast corner, 3.8 ps, is the same result-RAM read
word into the result FIFO in every mode, and 3 ps less than clean-7's 6.8 ps.

Test points, chains and macro inputs
------------------------------------

The taps moved 270 parity inputs after placement, 70 after the repair at global routing and 79
in the ECO. The ECO buffered 32 macro input pins (70 in clean-7, 11 in clean-3), and no
electrical item failed. The chains hold 7,993 flops (1,000 on chain 0, 999 on each other chain)
with the 32 falling-edge flops at the heads of chains 2 (3) and 3 (29), flop for flop as in
clean-7. The own checks' lines:

.. code-block:: none

   PASS utilization: 52.7% (55115 cells 935897 um2, 7 macros 1080717 um2, core 2650.1 x 1444.0 um) on build/flow/results/ihp-sg13g2/alcove_fpe/base/3_place.odb; target 52 +- 2
   scan_chains: PASS chains/balance: 8 chains of 1000, 999, 999, 999, 999, 999, 999, 999 flops, 7993 in all, 32 on the falling edge
   scan_capture_sim: PASS c2/pins: 469 pins on 7 macros, 451 read by a parity input on the pin's own net, 0 only before a buffer or inverter, 18 tied to a constant, 0 not read
   scan_capture_sim: PASS c1/unload: 127535 scan-out bits compared in 17017 cycles, 0 differ
   scan_capture_sim: PASS c4/reset-values: 38 registers read before any host write, each at its reset value
   scan_capture_sim: PASS c4/write-read: 33 writable registers written and read back, every value as written
   macro_read_paths: PASS u_sweep1/read_path: worst slack 2.086 ns (u_core.u_sweep1.u_macro/A_DOUT[38] to u_core.u_sweep1.rdata[38]$_DFF_PN0_/D, clock clk), 64 endpoints, 0 below zero
   final: 8 passed, 0 failed
   current_density: PASS VSS/Metal1: worst 0.4388 mA/um (43.9% of 1), 0.1141 mA through 0.26 um wide at (2156.7, 978.725)

The own checks were floorplan, scan shift, scan capture, scan chains, reset X check, TopMetal2
spacing, macro read paths and fill timing, then current density on the sign-off command's IR
results. The worst current density of any layer is the line above, on a VSS rail.

Metal fill
----------

.. code-block:: none

   fill timing: PASS func slow setup: +0.1499 ns without fill, +0.0823 ns with it, largest endpoint loss -0.9989 ns at u_core.u_fringe0.u_macro_gate.u_gate/GATE
   fill timing: PASS func fast hold: +0.0038 ns without fill, +0.0156 ns with it, largest endpoint loss -0.0469 ns at u_core.u_adc_capture.data_q[8]$_DFF_PN0_/D
   fill timing: PASS capture slow setup: +3.6821 ns without fill, +3.2045 ns with it, largest endpoint loss -0.9989 ns at u_core.u_fringe0.u_macro_gate.u_gate/GATE
   fill timing: PASS capture fast hold: +0.0038 ns without fill, +0.0156 ns with it, largest endpoint loss -0.0624 ns at u_core.u_adc_capture.data_q[8]$_DFF_PN0_/D

The hand-off fill is the committed one, with no keep-back from long routes (run fill-3 measured
that option on clean-7's layout). Global densities from the density part: Activ 41.89%, Metal1
47.91%, Metal2 43.76%, Metal3 50.59%, Metal4 54.99%, Metal5 54.02%, TopMetal1 49.74% and
TopMetal2 44.57%.

Release bars
------------

``make release`` ran ``signoff run signoff/alcove_fpe.toml --release -j 12`` on the same build
from 22:45 to 23:27, beside a CI dry run at 8 threads. It compared the 19 figures of the
``runs/signoff.csv`` that the run had just recorded, and left the kit's extra DRC rules out, as
it does over 10,000 cells:

.. code-block:: none

   PASS  lvs          27 of 27 items passed, 2174 s
   PASS  drc          3 of 3 items passed, 2516 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS alcove_fpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Other figures
-------------

Synthesis gave 46,785 logic cells for the size check (buffers and ties aside) and 97,747 cells
in all; 59,733 cells were placed after routing, on 1,049,451 um2 of cell area and 3,386,507 um
of wire.
