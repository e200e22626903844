Second timing ECO
=================

The second ECO round ran on run route-2's database with the changes that run eco-1 called for
(wires estimated from placement before repair, hold also at synchronizer first stages, antenna
repair after the ECO's route): 53 buffers, 56 hold buffers and 215 nets rerouted to no
violation; antenna repair found 5 nets, then none. Sign-off ran every group but the decks on it.

.. code-block:: none

   PASS design size structure bench equiv crossings antenna coverage placement parasitics
        corners grid exceptions clocks constrained sdc macros rtl power gatesim (24 of 24)
        mutants routing ir
   FAIL electrical  5 SRAM input pins over 0.595 ns at the slow corner, worst u_sweep1
                    A_DIN[50] 0.688 ns, u_sweep0 A_BIST_ADDR[1] 0.646 ns
   FAIL slack       hold/shift/fast -0.028 ns, 2 endpoints: u_spi_slave.wr_toggle into
                    u_reg_file.u_write_sync.stage1_q/D
   setup +0.151 ns (func, slow); hold func/bist fast +0.008 ns; IR 0.76%; 85.6 mW

The own checks on the final layout then failed two floorplan items:

.. code-block:: none

   FAIL macros/keepout: u_core.u_fringe0.u_macro is PLACED; ... (all seven)
   FAIL macros/u_result_ram/capture: 61 of 64 read data pins drive only the D pin of a plain
        flop; not: A_DOUT[2], A_DOUT[1], A_DOUT[0]

Cause and fix
-------------

The ECO locked every instance around its legalization and set every one back to PLACED,
macros and pads too, and its repair_design buffered three SRAM read-data nets against their
capacitance limit. Hold repair with both corners loaded sees the SCLK-mux clock late at the fast
corner and did not find the two misses. The next round (run eco-3) locks only placed cells,
keeps the SRAM output nets out of repair, and puts an ``sg13g2_dlygate4sd1_1`` ahead of every
synchronizer first stage that a register drives, which costs nothing in ``func`` mode. The
decks were not run on this database.
