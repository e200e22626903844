Clock tree trial
================

A trial clock tree was built on the first placement (run place-1) with the stock tree builder,
fanout 8 and a buffer distance of 100 um, and the constraints read again after the tree.

What the tools said
-------------------

.. code-block:: none

   one corner loaded at a time: every path met except the forwarded-clock window
     setup res_data/res_valid against res_clk: -1.83 ns (slow), -0.45 ns (fast)
   both corners in one session: repair_timing inserted 305 hold buffers, some on the result outputs

Diagnosis
---------

The res_clk branch was built by the tree builder as an ordinary sink branch, so its latency
does not match the output registers' clock plus their clock-to-output, and the window of
1.0 ns at the pads is missed by 1.83 ns at the slow corner. With both corners loaded the
generated clock's latency mixes the corners, so the repair saw hold misses that a one-corner
timing does not show and buffered the outputs, which widens the window further.

Fix that follows
----------------

The forwarded clock needs the branch of the specification's clock plan: driven from the same
parent buffer as the output registers' leaves, a delay matched to the flops' clock-to-output,
and the output registers placed beside their pads. Timing of these ports is judged and repaired
one corner at a time. This is open work for the clock tree step.
