Balanced clock tree trial, routed, with its timing ECO
======================================================

Run gated-2 is a trial in a second checkout on run gated-1's placement (main at 8d2b51d with the
clock tree edits of flow/clock_balance.tcl, committed later as ce676be), at 4 flow threads:
``make cts``, ``make route``, the flow's finish and ``make eco``. It was not signed off. It
decided the tree edits, the timing ECO's clock slew repair and the own clock slew check's
parasitics.

Clock tree after CTS (``make cts-report``, placement parasitics)
-----------------------------------------------------------------

.. code-block:: none

   sg13g2_buf_4                994
   sg13g2_buf_8               1390
   sg13g2_buf_16                 4
   unit against ungated: mean -0.043 ns, span 2.233 ns
   bank against ungated: mean -0.070 ns, span 2.233 ns
   capture against ungated: mean +0.508 ns, span 2.470 ns
   result window: setup worst slack 0.052 ns at res_valid, hold 0.193 ns at res_data[3] (slow)
   hold of u_core.u_adc_capture.data_q: 0.585 ns (fast), 0.377 ns (slow)
   13805 clock tree pins, 102 over 0.150 ns (placement parasitics)

The unit gates' registers now reach their clock 0.043 ns before the ungated ``clk`` registers
on average, against 1.084 ns after in run gated-1. The four ``sg13g2_buf_16`` are the clock
pads' buffers (three) and one placement repair buffer. The macro clock pins came 0.24 to 0.29
ns after the ungated registers' mean at ``u_map_hi``, ``u_map_lo``, ``u_result_ram`` and
``u_sweep1`` and within 0.08 ns of it at the other three, not 0.3 ns early as the plan asks;
their tree's trunk drives leaves up to 1,300 um away (see below). The repair after the tree met
setup at +0.004 ns (29 test point endpoints) and added 992 hold buffers. 55 spare flops moved
to a register-tree buffer, the farthest 466 um away.

Routing and finish
------------------

``make route`` took 49 min 28 s at 4 threads: 0 router violations, 3,538,083 um of wire, no
antenna violation. The finish took 3 min.

Timing ECO without the clock slew repair (eco-a)
------------------------------------------------

The ECO of the time repaired hold on 227 shift-mode endpoints with 235 buffers, buffered 16
SRAM input pins, and rerouted 1,293 nets to 0 violations.

``make clock-slew`` on it failed: 77 clock tree pins over 150 ps at the slow corner in every
mode (worst 0.355 ns at ``clkbuf_leaf_12_core_clk/A``), 10 at the typical corner and 2 at the
fast. The over pins were the macro tree's leaf inputs below two ``sg13g2_buf_8`` trunk buffers
that drive four and five leaves over 2,240 and 1,831 um, the leaves' own loads (the SRAM and
some register file gates), three register-tree leaves that the spare flops had grown to nine
loads, and the pins on the clock pads' core nets (0.436 ns at ``u_pad_spi_sclk/p2c``, 0.257 ns
at ``u_pad_clk/p2c``). The ``spi_sclk`` pad net has 118 fF against 35 fF on ``clk``'s over the
same 330 um, from the route it took around the map SRAMs.

The sign-off command's power check on this layout gave ``power_mw`` 35.681 (clock 8.364,
sequential 14.573, pads 10.486), and ``make power-record`` on it read these open fractions from
the gate-level workload activity: unit gates 0.0001 (``u_cg_bist``) to 0.1134
(``u_cg_dispatch``), ``u_cg_map`` 0.0738, bank gates 0.0244 on average, SRAM gates 0.0136 and
capture gates 0.0079.

Timing ECO with the clock slew repair (eco-b)
---------------------------------------------

With flow/eco_clock_slew.tcl of commit 237a8bc (resizing, then one repeater halfway to each far
load), the ECO resized 14 clock buffers and added 9 repeaters, and took 34 min 35 s at 4
threads. ``make clock-slew`` first read 6 pins over 150 ps, worst 0.1625 ns; those figures were
wrong, because the check read the ECO's ``6_final_slow.spef`` and ``6_final_fast.spef``, which
the ECO writes as scaled copies of the parasitics from before it (the same 0.318 pF on the
rerouted trunk net as before). With the final extraction scaled for each corner (commit
ee5c256) one pin stayed over: ``eco_clock_repeater_5/A`` at 0.154 ns, slow corner, the halfway
repeater of the leaf 1,293 um from its trunk buffer. Commit ee5c256 therefore spaces the
repeaters at most 450 um apart.
