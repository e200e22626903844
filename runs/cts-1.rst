Clock tree with the planned forwarded-clock branch
==================================================

Run place-2 was taken through the clock tree again, 8 threads, with the hook after the tree now
hanging the ``res_clk`` buffer on the first result register's clock leaf through an
``sg13g2_dlygate4sd1_1`` (flow/res_clk_branch.tcl), before the constraints are read again and
timing is repaired. The database was then timed in a scratch session one corner at a time, with
the ``func`` constraints and placement parasitics, because the flow's own report loads both
corners and times slow data against a fast forwarded clock.

What the tools said
-------------------

.. code-block:: none

   4_1_cts: res_clk branch: u_core.u_res_clk_buf.u_buf on clknet_leaf_725_core_clk_regs
            through res_clk_match_delay
   slow corner alone: worst slack max -0.12, worst slack min 0.06, tns max -0.17
     res_data[0] setup -0.12 hold 0.56; res_data[7] setup 0.21 hold 0.06; res_valid 0.17 / 0.10
   fast corner alone: worst slack max 0.40, worst slack min 0.05, tns max 0.00

Diagnosis
---------

The scripted branch gives what the trial of run r6-trial gave by hand. Every path of the design
but two result outputs meets setup at the slow corner, and everything meets at the fast corner.
The remaining -0.12 ns comes from the spread of the nine output registers over five clock
leaves, which puts ``res_data[0]`` about 0.33 ns behind ``res_data[7]``.

.. list-table::
   :header-rows: 1

   * - Figure, one corner at a time
     - cts-trial (stock branch)
     - cts-1
   * - Setup WNS, slow
     - -1.83 ns
     - -0.12 ns
   * - Setup WNS, fast
     - -0.45 ns
     - +0.40 ns
   * - Hold, worst, both corners
     - not recorded
     - +0.05 ns

What follows
------------

Put the nine output registers on one parent buffer beside their pads, then route. Not checked
here: extracted parasitics, the ``shift`` and ``bist`` modes, routing.
