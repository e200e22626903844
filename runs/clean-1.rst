Rebuild from a clean checkout and the whole sign-off run
========================================================

Run clean-1 is ``make signoff`` in a clean clone of commit b541078 with no build folder, on
this machine with the Makefile's thread counts (flow 8, ECO 6, hand-off 4, sign-off 12). It
carries the flow changes judged in run grt-3 and the wide fillers of run drc-1.

The ECO stopped the first attempt after 55 minutes. The flow up to the routed database had
finished, and the ECO's legalization failed:

.. code-block:: none

   [WARNING DPL-0005] Overlap check failed (2).
    _096240_ (sg13g2_o21ai_1) overlaps _089476_ (sg13g2_nor2_2)
    _146507_ (sg13g2_nand2_2) overlaps _118561_ (sg13g2_a21oi_1)
   [ERROR DPL-0033] detailed placement checks failed.

The ECO locked every placed cell around its legalization except those that it had moved, so
two cells that its repair had resized could not move off their neighbours. Commit 6cd5650
leaves every resized cell free. The checkout was moved to that commit and ``make signoff``
went on from the routed database, which the change does not touch. Before sign-off began,
the checkout was moved once more, to commit b0f2cab, which adds the BIST fault bench and the
far-off ADC clock runs to the sign-off configuration and the bench, and changes no flow file.
So the layout is that of the flow of commit b541078 with the ECO of commit 6cd5650, and
sign-off ran on the files of commit b0f2cab. The RTL is the frozen RTL in all three.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to the routed, filled database (``make finish``)
     - 46 min, 29 min of it detailed routing
     - 0 router violations; 140,801 fillers (94,530 eight-site)
   * - ECO
     - 15 min
     - 30 repair buffers, 58 hold buffers, 7 synchronizer delays, 15 SRAM inputs buffered, no
       capture register moved, 221 nets rerouted, one antenna round, 0 violations
   * - hand-off
     - 10 min
     - seal ring, fill, views, pad list, scan chain description
   * - sign-off
     - 97 min; its DRC check ended 96 min in
     - SIGNOFF PASS, 28 checks passed
   * - own checks
     - 4 min
     - 7 of 8 passed; the fill timing check failed at once, see below

Sign-off
--------

.. code-block:: none

   PASS  slack        60 of 60 items passed, 138 s
   PASS  electrical   28 of 28 items passed, 134 s
   PASS  lvs          27 of 27 items passed, 2266 s
   PASS  drc          3 of 3 items passed, 5775 s
           note: not counted: 898 markers inside black boxes, where a bond pad meets its I/O
           cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alcove_fpe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check reads N/A in the clone, which has no locked files beside it; the locked limits
are the configuration's own include and were checked in the working tree. The worst paths:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` and ``bist``, slow
     - +0.113 ns, ``res_valid_q`` to ``res_valid`` against ``res_clk``
     - +0.209 ns, ``res_data_q[3]`` to ``res_data[3]``
   * - ``func`` and ``bist``, fast
     - +0.484 ns, ``res_valid_q`` to ``res_valid``
     - +0.043 ns, ``u_result_ram.rdata[23]`` to ``u_result_fifo.rd_word[23]``
   * - ``shift``, slow
     - +3.966 ns, ``rst_n`` to ``u_coeff.c1[19]``
     - +0.230 ns, ``u_spi_slave.wr_data[3]`` to ``u_reg_file.write_data_q[3]``
   * - ``shift``, fast
     - +7.689 ns, ``miso_shift_q[31]`` to ``spi_miso``
     - +0.032 ns, ``u_spi_slave.wr_data[3]`` to ``u_reg_file.write_data_q[3]``

.. code-block:: none

   res_valid, func, slow:   7.6613 data arrival   7.7739 data required   0.1126 slack (MET)

IR drop 0.76% (9.2 mV) at 86.95 mW. 59,124 placed cells, 55.5% after routing (52.5% on the
placed database). 658 crossings. Coverage 98.7% of lines and 97.1% of branches, with the extra
benches; mutants 27 of 30 and 19 of 20 in control.

IR drop
-------

.. image:: img/clean-1_ir_vdd.png

The map shows the worst static drop on VDD in each pixel of the core, from blue at no drop to
red at the worst, 9.17 mV (0.76% of 1.2 V), read from the sign-off IR run's
``ir/VDD.voltage.csv`` by ``scripts/ir_map.py``, which wrote the picture. The drop is
highest in the west half of the core, whose side of the ring has no core supply pair, and lowest
at the east edge beside one. VSS was not drawn.

DRC parts
---------

The kit's deck ran in ten parts, at most four at a time, starting 22 minutes into the run. The
times are those of the report files, to the minute, beside run fill-2's on the one- and
two-site fillers:

.. list-table::
   :header-rows: 1

   * - Part
     - fill-2
     - clean-1
     - Counted markers
   * - extra0 (181 rules)
     - over 80 min, unfinished
     - 73 min
     - 0
   * - extra4 (LU.c, LU.c1)
     - over 80 min, unfinished
     - 26 min
     - 0
   * - extra1, extra2, extra3 (LU.a, LU.d, LU.d1)
     - 14, 14, 13 min
     - 6, 11, 11 min
     - 0
   * - extra5 (metal, via, slit)
     - 8 min
     - 10 min
     - 0
   * - density
     - 21 min
     - 18 min
     - 0
   * - wells, front, back
     - 9, 7, 8 min
     - 5, 5, 8 min
     - 0 (back: Pad.fR 898, not counted)

Own checks
----------

.. code-block:: none

   final: floorplan passed
   final: scan_shift passed
   final: scan_chains passed
   final: reset_xcheck passed
   final: tm2_spacing passed
   final: current_density passed
   final: macro_read_paths passed
   final: fill_timing FAILED
   make[1]: *** [flow/finish.mk:72: fill-timing] Error 1

The fill timing rule had been placed ahead of the hand-off's mode list in ``flow/finish.mk``,
so make read it with no runs and the check failed without timing anything. Its own bad-input
test had run the script on logs, not through make. Commits 9380af5 and 450cd81 move the rule
after the mode list and give it an absolute folder. The check was then run again by hand on
this run's layout, with the ``flow/finish.mk`` of commit 450cd81; its result is below.

The BIST fault runs passed on this run's final netlist with ``scripts/bist_fault_gls.sh``, 8 of
8: a clean run and the stuck cell, aliased words and neighbour bridge in every macro, each from
a random start and from all ones.

.. code-block:: none

   fill timing: PASS func slow setup: +0.1126 ns without fill, +0.0690 ns with it, largest endpoint loss -0.9895 ns at u_core.u_fringe0.u_macro/A_REN
   fill timing: PASS func fast hold: +0.0425 ns without fill, +0.0644 ns with it
   fill timing: PASS shift slow setup: +3.9663 ns without fill, +3.5312 ns with it
   fill timing: PASS shift fast hold: +0.0318 ns without fill, +0.0571 ns with it
   fill timing: PASS bist slow setup: +0.1126 ns without fill, +0.0690 ns with it
   fill timing: PASS bist fast hold: +0.0425 ns without fill, +0.0644 ns with it
   fill timing: all met

So every mode stays met with the 1,582,224 fill boxes extracted as grounded metal, and all eight
own checks pass on this layout, the eighth in a second, hand-started run. Global densities after
fill: Metal2 43.7%, Metal3 50.6%, Metal4 55.0%, Metal5 54.0% (35% to 60%).

Not run here: ``signoff run --release``, and a whole ``make signoff`` with the FIFO fix of
commit 73f80ee, which came after this run.
