First gated synthesis, placement and clock tree
================================================

Run gated-1 is ``make place`` and ``make cts`` of revision 1.3's gated RTL (main at 8d2b51d)
on release 1.2's floorplan, at 8 flow threads, with the clock tree hook of that commit (the
buffer list and the SRAM gates' leaves, no balancing of the unit gates), followed by
``make route`` only to read the routed tree. It decided that the tree needs the balancing edits
of flow/clock_balance.tcl.

Synthesis and placement
-----------------------

- ``synth_stat``: 98,686 cells (3,231,696 um2 with the macros), 99 ``sg13g2_slgcp_1``: 6 unit
  gates, 79 bank gates and the 14 gates of the SRAM wrappers, as the RTL has them; 8,387
  ``sg13g2_dfrbpq_1`` before scan replacement.
- Gate placement after global placement found 6 unit and 79 bank gates and moved 84 of the 85
  to the centre of their sinks or beside their bank.
- Detailed placement: 53% utilization of the core (2,023,572 um2 of cells).

Clock tree (``make cts-report``, slow corner, func constraints, placement parasitics)
----------------------------------------------------------------------------------------

.. code-block:: none

   clock cells by master
     sg13g2_buf_4                991
     sg13g2_buf_8               1366
     sg13g2_buf_16                 1
   clk arrival at register clock pins (ns, late rise: count, min, mean, max)
     ungated                              2362    2.807   3.038   3.409
     unit against ungated: mean +1.084 ns, span 1.472 ns
     bank against ungated: mean -0.018 ns, span 0.656 ns
     capture against ungated: mean +0.568 ns, span 0.990 ns
     skew over every clk register: 1.490 ns
   hold of u_core.u_adc_capture.data_q
     worst hold slack   0.234 ns at u_core.u_adc_capture.data_q[8]$_DFF_PN0_/D (slow corner)
     13745 clock tree pins, 165 over 0.150 ns (placement parasitics)
     clkbuf_leaf_12_core_clk/A                                     0.733

The tree builder hung each unit gate on a leaf of the macro tree and did not count the 0.8 to
1.8 ns of tree below it, so the gated units' registers came 1.084 ns after the ungated ones on
average. The result window read setup 0.052 ns and hold 0.221 ns. 165 clock pins were over
150 ps on placement parasitics: the clock pads' core pins (0.55 to 0.60 ns), the ADC clock
mux input (0.71 ns), the macro tree's leaf inputs (0.30 to 0.73 ns), the ``res_clk`` leaf input
(0.44 ns) and spare flops hung on trunk buffers up to 600 um away (to 0.40 ns). The one
``sg13g2_buf_16`` was a placement repair buffer on ``core_clk``.

The repair after the tree met setup at +0.033 ns (40 test point endpoints repaired) and added
872 hold buffers. The flow's final CTS report showed -2.73 ns on an asynchronous recovery path
from ``dp_reset_req`` into the ``dp_reset`` synchronizer's bypass mux, which the flow's SDC
leaves untimed in test mode; the sign-off modes time it with ``test_mode`` set by case analysis.

Routing
-------

``make route`` at the default thread count finished in 36 min, and detailed routing converged
to 0 violations. The run was not finished or signed off; the unbalanced tree was replaced (run
gated-2).

The pad fact that the check of the clock pads' core nets rests on was read here: the Liberty's
``p2c`` fall transition of ``sg13g2_IOPadIn`` at the slow corner is at least 0.208 ns at its
smallest load (24 fF), so 150 ps cannot hold at a clock pad's core pin.
