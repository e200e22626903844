Placement on the 52% core, with stitched chains
===============================================

The same RTL as run place-1, on a core made taller for 52% utilization (2,650 x 1,444 um in the
3,370 x 2,300 um die), with scan chains stitched by placement in the hook after global
placement. 8 threads.

What the tools said
-------------------

.. code-block:: none

   check_floorplan: PASS utilization: 52.2% (53856 cells 917978 um2, 7 macros 1080717 um2,
                    core 2650.1 x 1444.0 um; target 52 +- 2)
   check_floorplan: PASS scan/chains: 8 chains (want 8), lengths 991 to 992, 7931 of 7931 scan flops
   scan: 7931 flops classified, 32 on the falling edge, 20 synchronizer pairs kept together
   3_resizer: worst slack max 0.42, tns max 0.00        (slow corner, ideal clocks)
   3_resizer: hold -2.30 res_data[7] against res_clk (fast corner); -0.64 result RAM data input

Diagnosis
---------

A first attempt on this core added a second test-mode mux in front of every result pad,
because the stitching script compared the RTL mux's select net with the test_mode pad net
directly, and placement had put a buffer on that select. The extra mux cost 0.55 ns on the
result window and gave -0.04 ns. The script now follows the select back through buffers and
uses the RTL's own mux. The result outputs then have 0.42 ns of setup slack, the worst path of
the design.

The hold misses on the result outputs and the SRAM data inputs come from ideal clocks before
the tree (the forwarded clock has no latency yet, and the macros need about 1 ns of hold). The
pads' capacitance items (3.08 pF against 1.20 pF) are the 8 pF board load on the output pads,
listed as board loads for sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2, first try
     - place-2
   * - Utilization
     - 55.5%
     - 52.2%
     - 52.2%
   * - Setup WNS, slow
     - +0.44 ns
     - -0.04 ns
     - +0.42 ns
   * - Scan chains
     - not stitched
     - 8, 991 to 992
     - 8, 991 to 992

Not checked in this run: clock tree, hold after the tree, routing.
