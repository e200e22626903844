Clock tree and global route on the 52% core
===========================================

Run place-2 was taken through the stock clock tree step (with the project's hooks: the
constraints read again after the tree, then timing repair) and global routing, 4 threads.
Detailed routing was not started, because timing is far from met.

What the tools said
-------------------

.. code-block:: none

   4_1_cts: elapsed 4:01
   4_cts_final: worst slack max -2.73, tns max -22.72
   5_1_grt: GRT-0096 final congestion report: total usage 12.05%, overflow 0 on every layer
            Metal2 23.66%, Metal3 25.81%, Metal4 5.48%, Metal5 7.82%, TopMetal1 0.21%
   5_global_route: worst slack max -4.86 (res_data[0] against res_clk), tns max -41.68
   5_global_route: max fanout violations: u_pad_test_mode/p2c 30, u_pad_rst_n/p2c 20,
                   u_pad_scan_en/p2c 10, two spi_sclk tree buffers 16 (limit 8)

Diagnosis
---------

Routing resources are ample: no layer is above 26% and nothing overflows, so the floorplan's
channel is not the limit. Every setup miss is on the result outputs against ``res_clk``. In
the path report the ``res_clk`` buffer hangs on a clock leaf reached 0.98 ns after the ``clk``
pad, while the output registers' leaf is reached at 3.16 ns, and the data then passes the
flop, the test-mode mux and the pad. The flow's report also loads both corners at once, which
times slow data against a fast forwarded clock, so the -4.86 ns is pessimistic; the one-corner
figure of run cts-trial was -1.83 ns. Either way the branch is not the one in the clock plan.

The fanout misses are the pad-driven test and reset nets, left unbuffered by
DONT_BUFFER_PORTS, and the ``spi_sclk`` tree, which the tree builder did not split to the
fanout limit.

What follows
------------

- Build the ``res_clk`` branch from the output registers' own parent buffer, with a matched
  delay, and place the nine output registers beside their pads (design review R6).
- Buffer the pad-driven ``test_mode``, ``rst_n`` and ``scan_en`` nets after the pads, and give
  the ``spi_sclk`` tree the fanout limit.
- Time and repair the result ports one corner at a time.
