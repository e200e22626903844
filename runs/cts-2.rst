Result registers on one branch beside their pads
================================================

Run place-2 was taken through the clock tree again, 8 threads, with a new hook after the tree
(flow/res_clk_branch.tcl, flow/fanout_fix.tcl). The database was timed in a scratch session one
corner at a time, with the ``func`` constraints and placement parasitics.

Cause
-----

In run cts-1 the nine result registers hung on five leaves 0.33 ns apart. Putting them on two
leaf buffers fed from one net (trial on the first database of this run) still missed by
0.24 ns. The path report showed two further causes:

.. code-block:: none

   res_pad_buffer missing:  u_res_data_mux.u_mux/X  cap 0.09 pF  slew 0.30  -> pad 4.31 ns
   res_clk pad:             u_res_clk_buf.u_buf/X   cap 0.05 pF  slew 0.06  -> pad 3.73 ns

The pads ``res_data[0]`` to ``res_data[2]`` face ``u_sweep1`` in the south-east corner, so
their registers and muxes can only stand above it, up to 240 um from the pad. Of the remaining
0.45 ns between the data pad and the clock pad, 0.40 ns is the 5% derate on a 4 ns pad delay,
which the window must absorb. The delay cell on the branch (``sg13g2_dlygate4sd1_1``, 0.24 ns)
matched only a third of the registers' clock-to-output, mux and buffer (0.75 ns).

Fix
---

The hook moves each result register, its mux and a new ``sg13g2_buf_8`` pad driver to the core
edge beside its pad, hangs the nine registers and the delay cell on two leaf buffers fed from
the net that feeds the middle register's leaf, and uses ``sg13g2_dlygate4sd3_1``. The same hook
splits the two 16-sink ``spi_sclk`` tree nets by cloning their buffers and keeps the buffers
under the ``test_mode``, ``scan_en`` and ``rst_n`` pad nets out of later repair.

.. list-table::
   :header-rows: 1

   * - Result window, one corner at a time
     - cts-1
     - two leaves, short delay cell
     - cts-2
   * - Setup, slow
     - -0.12 ns
     - -0.14 ns
     - +0.22 ns
   * - Hold, slow
     - +0.06 ns
     - +0.62 ns
     - +0.23 ns
   * - Setup, fast
     - +0.40 ns
     - +0.32 ns
     - +0.48 ns
   * - Hold, fast
     - not recorded
     - +0.58 ns
     - +0.40 ns

Whole design at cts-2: setup WNS +0.22 ns and hold +0.11 ns at the slow corner, setup +0.48 ns
and hold -0.01 ns at the fast corner, before the repair at global route. Not checked here:
extracted parasitics, the ``shift`` and ``bist`` modes.
