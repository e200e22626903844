Forwarded-clock branch trial on the clock tree database
=======================================================

The database after the clock tree of run grt-1 was read in a scratch session with the slow
corner alone, the ``func`` constraints and placement parasitics. The ``res_clk`` buffer was then
moved by hand, as a trial of the branch that the clock plan asks for (design review R6). The
database was not written back.

What the tools said
-------------------

.. code-block:: none

   slow corner, setup / hold slack in ns        res_data[0]     res_data[7]     res_valid
   stock tree (res_clk buffer on an early leaf)  -1.66 / 1.77    -1.24 / 1.46    -1.28 / 1.50
   res_clk buffer on res_data_q[0]'s leaf        -0.33 / 0.79    -0.01 / 0.30    -0.05 / 0.34
   the same, through sg13g2_dlygate4sd1_1        -0.12 / 0.56     0.20 / 0.06     0.16 / 0.10
   the same, through sg13g2_dlygate4sd2_1        -0.04 / 0.47     0.28 / -0.02    0.24 / 0.02
   the same, through sg13g2_dlygate4sd3_1         0.25 / 0.15     0.57 / -0.34    0.53 / -0.31

   output register leaves: res_data_q[0,2] on clknet_leaf_725, [1,3] on clknet_leaf_724,
   [4,5] on clknet_8_191_0, [6] on clknet_8_235_0, [7] on clknet_8_239_0

Diagnosis
---------

Driving ``res_clk`` from the output registers' own leaf removes most of the miss, because the
forwarded edge then shares the tree with the data. A delay cell of about the flops'
clock-to-output plus the test-mode mux centres the window: with ``sg13g2_dlygate4sd1_1`` the
worst setup is -0.12 ns and the worst hold +0.06 ns at the slow corner. The remaining spread of
about 0.33 ns between the bits comes from the nine output registers sitting on five different
leaves.

What follows
------------

Put the nine output registers and the ``res_clk`` buffer on one parent buffer of the tree (two
leaves of at most eight sinks, under one parent), place the registers beside their pads, add
the matched delay cell, and check both corners one at a time. This belongs in the hook after
the tree, before its timing repair, with the result ports kept out of repair.
