Route-2 and the first timing ECO
================================

Run route-2 is route-1's flow with a buffer beside the ``test_mode``, ``scan_en`` and ``rst_n``
pads (8 threads, 32 minutes from the tree to GDS). The first ECO round (flow/eco.tcl, then the
flow's final report and GDS as the variant ``eco``) repaired slew and capacitance with a 20%
margin and hold at the scan inputs in shift mode with a 0.1 ns margin: 34 buffers, 22 hold
buffers and 111 nets rerouted to no violation. A whole sign-off run (every check, with
``--record``) followed on the sealed and filled GDS.

.. code-block:: none

   PASS lock design size structure bench crossings equiv placement coverage parasitics corners
        grid clocks constrained exceptions sdc gatesim (24 of 24) power macros mutants routing ir
   FAIL antenna     3 nets that the ECO rerouted, ratio up to 291.5 (limit 200)
   FAIL electrical  slew at u_sweep0 A_BIST_ADDR[1] 0.886 ns (limit 0.595), capacitance at
                    the ECO's fanout18660/X 318 fF (limit 300)
   FAIL slack       hold/shift/fast -0.028 ns, 6 endpoints: SPI request toggles into the
                    first stage of their clk synchronizers, D pins that the ECO left out

Cause and fix
-------------

The ECO's repair_design had no wire estimate (EST-0027) and sized against pin loads, so it
mended the misses that route-1 showed and missed new ones. The rerouted nets were not checked
for antennas. Synchronizer first stages are asynchronous in ``func``, so hold buffers there cost
nothing. The second round (run eco-2) estimates the wires from placement before repair, repairs
hold at those D pins too, and repeats antenna repair and detailed routing up to three times.
