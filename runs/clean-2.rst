Clean rebuild for release 1.0
=============================

Run clean-2 is ``make signoff`` in a clean clone with no build folder, on this machine with the
Makefile's thread counts (flow 8, ECO 6, hand-off 4, sign-off 12). It holds the RTL after both
changes that came after freeze, the input FIFO's overflow flag (commit 73f80ee) and the tail word
of a cut segment (commit 2ab6844, below).

The first attempt started from commit 2ab6844. The flow reached the routed database in 53
minutes, the ECO and the hand-off followed, and sign-off's slack check failed four minutes in:

.. code-block:: none

   FAIL  slack        59 of 60 items passed, 241 s
           fail hold/shift/fast_1p32V_m40C: -0.019847 ns (at least 0),
           u_core.u_spi_slave.wr_data[5]$_DFFE_PN0P_/Q to u_core.u_reg_file.write_data_q[5]$_DFFE_PN0P_/D;
           11 of 17173 endpoints miss, by 0.09341 ns in all

All 11 endpoints were ``write_data_q`` of the register file, each fed from its SPI hold flop
through the register's load multiplexer. In shift mode the SPI flops are clocked by ``clk``
through the SCLK mux, whose branch of the tree is short, so the launch edge came at 0.905 ns and
the capture edge at 1.191 ns. The ECO judges hold at the scan inputs and the synchronizers'
first stages only, because a hold buffer on another data pin would cost setup in ``func``,
which shift mode does not time at 10 ns. These pins were left out. In run clean-1 the same path
had +0.032 ns, and the front-end change moved the placement enough to lose it.

In ``func`` these paths are the qualified SPI crossing, bounded only by a 10 ns maximum delay,
so a delay costs nothing there. Commit 1ab0afa makes the ECO put a delay cell in front of every
register D pin within three gates of the SPI hold flops' outputs, 43 pins (28 of
``write_data_q``, 7 of ``write_addr_q``, 7 of ``read_addr_q`` and ``write_msb_q``), as it does
for the synchronizers. Delay cells are used instead of hold repair because repair with both
corners loaded cannot see the skew through the SCLK mux (run eco-2). Commit b4c6866 also adds
the bench run ``trig_double`` to the extra bench. The sign-off run of the first attempt was
stopped, the checkout was moved to commit b4c6866, and ``make signoff`` went on from the routed
database, which neither commit touches.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to the routed, filled database (``make finish``)
     - 53 min, 29 min of it detailed routing
     - 0 router violations; 141,102 fillers
   * - ECO, second attempt
     - 21 min
     - 41 repair buffers, 36 hold buffers, 6 synchronizer delays, 43 SPI crossing delays, 11
       SRAM inputs buffered, no capture register moved, 269 nets rerouted, one antenna round
       (5 diodes), 0 violations
   * - hand-off
     - 13 min
     - seal ring, fill, views, pad list, scan chain description
   * - sign-off
     - 103 min; its DRC check ended 100 min in
     - SIGNOFF PASS, 28 checks passed
   * - own checks
     - 15 min
     - 8 of 8 passed

Sign-off
--------

The run's last lines:

.. code-block:: none

   PASS  slack        60 of 60 items passed, 156 s
   PASS  electrical   28 of 28 items passed, 146 s
   PASS  ir           2 of 2 items passed, 1502 s
   PASS  lvs          27 of 27 items passed, 2550 s
   PASS  drc          3 of 3 items passed, 6182 s
           note: not counted: 898 markers inside black boxes, where a bond pad meets its I/O
           cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alcove_fpe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check reads N/A in the clone, which has no locked files beside it. The release run
below compared them.

The worst paths at the slow and fast corners (the typical corner is timed too and is never the
worst):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` and ``bist``, slow
     - +0.153 ns, ``res_valid_q`` to ``res_valid`` against ``res_clk``
     - +0.119 ns, ``u_result_fifo.ram_din[38]`` to ``u_result_ram`` (``func``); +0.216 ns,
       ``res_data_q[3]`` to ``res_data[3]`` (``bist``)
   * - ``func`` and ``bist``, fast
     - +0.499 ns, ``res_valid_q`` to ``res_valid``
     - +0.023 ns, ``u_result_ram.rdata[27]`` to ``u_result_fifo.rd_word[27]``
   * - ``shift``, slow
     - +4.214 ns, ``rst_n`` to ``u_fringe0.rdata[1]``
     - +0.118 ns, ``u_result_fifo.ram_din[38]`` to ``u_result_ram``
   * - ``shift``, fast
     - +7.639 ns, ``rst_n`` to ``u_front_end.s1_n_q[1]``
     - +0.023 ns, ``u_result_ram.rdata[27]`` to ``u_result_fifo.rd_word[27]``

The SPI crossing's worst hold in shift mode at the fast corner went from -0.020 ns to
+0.055 ns (``write_data_q[5]``), and the worst hold of the design is now the result RAM's read
data into the result FIFO, +0.023 ns at the fast corner in every mode.

IR drop 0.76% (9.1 mV) at 86.3 mW. 59,094 placed cells, 55.3% after routing (52.5% on the
placed database). 658 crossings. Coverage 98.7% of lines and 97.1% of branches with the extra
benches; mutants 27 of 30 and 19 of 20 in control (27 and 18 from the main bench alone, which
is what binds at a release). The BIST fault runs passed on this run's final netlist with
``scripts/bist_fault_gls.sh``, 8 of 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-1
     - clean-2
   * - Setup slack
     - +0.113 ns
     - +0.153 ns
   * - Hold slack
     - +0.032 ns (SPI crossing, shift, fast)
     - +0.023 ns (result RAM read data, fast)
   * - Power
     - 86.95 mW
     - 86.33 mW
   * - Placed cells
     - 59,124
     - 59,094
   * - Wire length
     - 3.287 m
     - 3.303 m
   * - Worst macro read slack
     - +2.016 ns (``u_sweep1``)
     - +1.972 ns (``u_sweep1``)

IR drop
-------

.. image:: img/clean-2_ir_vdd.png

The map shows the worst static drop on VDD in each pixel of the core, from blue at no drop to
red at the worst, 9.12 mV (0.76% of 1.2 V), read from the sign-off IR run's
``ir/VDD.voltage.csv`` by ``scripts/ir_map.py``. VSS was not drawn.

DRC parts
---------

The kit's deck ran in ten parts, at most four at a time, starting 23 minutes into the run. A
CI run and the BIST fault runs shared the machine for about half an hour of it. The times come
from the parts' command and report files:

.. list-table::
   :header-rows: 1

   * - Part
     - clean-1
     - clean-2
     - Counted markers
   * - extra0 (181 rules)
     - 73 min
     - 78 min
     - 0
   * - extra4 (LU.c, LU.c1)
     - 26 min
     - 32 min
     - 0
   * - extra1, extra2, extra3
     - 6, 11, 11 min
     - 7, 15, 14 min
     - 0
   * - extra5
     - 10 min
     - 10 min
     - 0
   * - density
     - 18 min
     - 23 min
     - 0
   * - wells, front, back
     - 5, 5, 8 min
     - 6, 6, 8 min
     - 0 (back: Pad.fR 898, not counted)

Own checks
----------

``scripts/final_checks.sh`` ran after sign-off in the same make:

.. code-block:: none

   final: floorplan passed
   final: scan_shift passed
   final: scan_chains passed
   final: reset_xcheck passed
   final: tm2_spacing passed
   final: current_density passed
   final: macro_read_paths passed
   final: fill_timing passed
   fill timing: PASS func slow setup: +0.1531 ns without fill, +0.0883 ns with it
   fill timing: PASS func fast hold: +0.0232 ns without fill, +0.0419 ns with it
   fill timing: PASS shift slow setup: +4.2137 ns without fill, +3.6665 ns with it
   fill timing: PASS shift fast hold: +0.0232 ns without fill, +0.0419 ns with it
   final: 8 passed, 0 failed
   make signoff exit 0

The worst macro read slack is +1.972 ns on ``u_sweep1`` with all seven capture registers bare,
the worst current density 36.4% of the Metal1 limit, and the nearest wide TopMetal2 lines stand
5.00 um apart. The global metal densities were not measured again on this run's GDS.

Release run
-----------

``make release`` ran ``signoff run signoff/alcove_fpe.toml --release`` on this run's build, in a
checkout of commit d99ed5c (commit b4c6866 with README text and this run's
``runs/signoff.csv``) with the locked limits beside it, in 49 minutes:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          27 of 27 items passed, 2592 s
   PASS  drc          3 of 3 items passed, 2892 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS alcove_fpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release, coverage and mutants count the main bench alone, and both passed (98.6% of lines,
97.0% of branches, 27 of 30 and 18 of 20 mutants).

Not run here: a ``make signoff`` of commit b4c6866 without the restart, and the global metal
densities of this run's GDS.
