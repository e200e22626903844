First detailed route and sign-off pass
======================================

The whole flow ran from synthesis to GDS in 39 minutes at 8 threads (run cts-2's hooks, with
antenna diodes at the SRAM pins and fill without decap cells). Sign-off ran on the result in
groups (timing, layout, logic, decks, gate simulation), each with its own output folder.

What the tools said
-------------------

.. code-block:: none

   5_1_grt   0 overflow, 12.12% usage; no setup violation; 61 hold buffers; antennas 83 -> 0
   5_2_route 0 violations after the antenna rounds
   signoff   PASS placement, antenna, grid, macros, power (85.6 mW), routing, ir (0.76%)
             PASS size, structure, equiv, crossings, rtl; parasitics, corners, clocks,
                  constrained, sdc, exceptions
             FAIL slack  hold/shift/typ -0.013 ns (6 endpoints), hold/shift/fast -0.055 ns
                         (19 endpoints), all at scan inputs (SCD) of SPI-fed registers
             FAIL electrical  slew at u_map_hi A_BIST_DIN and A_DIN pins (0.746 ns, limit
                         0.595), capacitance at u_result_ram A_DOUT[0] (76.6 fF, limit 64)
             FAIL gatesim  every run from seed 2 and all-ones: a random byte on the result bus
                         at 0 ns, before the reset reaches the output registers; seeds 1 and 3
                         pass on both netlists
   final report  fanout 30 on the test_mode pad net, 20 on rst_n, 10 on scan_en: 25, 16 and
                 8 antenna diodes that repair added after routing

Diagnosis
---------

Setup meets in every mode and corner (worst +0.12 ns). The hold misses are scan paths that
shift mode clocks through the SCLK clock mux, which the flow's single SDC stops. The electrical
misses appear with sign-off's maximum-RC extraction. The gate simulation failures are the
bench sampling the bus before the power-on reset has taken effect. The pad nets carry no
diffusion in the pad's abstract, so the router protected them with diodes along the whole net.

What follows
------------

A scripted ECO on the routed database (flow/eco.tcl) repairs slew and capacitance with a 20%
margin and hold at the scan inputs in shift mode with a 0.1 ns margin; on this database it added
31 buffers and 22 hold buffers and rerouted 106 nets to no violation. The static control inputs
get a buffer beside their pads. The bench arms its result-bus monitor after the reset's first
clock edges.
