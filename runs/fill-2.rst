Second core metal fill and the whole sign-off run
=================================================

Run fill-2 is the database of run eco-4 (route-3 with the fourth ECO) with the hand-off fill of
commit 21b8dfd: ``make handoff-gds`` (seal ring, own Activ, GatPoly and Metal1 fill, Metal2 to
Metal5 fill inside the core box, then the kit's fill), then one whole
``signoff run --record -j 12`` on the files of commit 21b8dfd. The hand-off fill placed:

.. code-block:: none

   layer 10: 73009 of 3 x 3 um (60 dropped), 33934 of 1 x 4.4 um (157 dropped), 110887 of 1 x 1 um (483 dropped) in 1.862 mm2 free of metal
   layer 30: 65389 of 3 x 3 um (10 dropped), 42759 of 4.4 x 1 um (83 dropped), 60757 of 1 x 1 um (124 dropped) in 1.605 mm2 free of metal
   layer 50: 115155 of 3 x 3 um (6 dropped), 42485 of 1 x 4.4 um (69 dropped), 80374 of 1 x 1 um (76 dropped) in 2.303 mm2 free of metal
   layer 67: 103547 of 3 x 3 um (0 dropped), 54095 of 4.4 x 1 um (6 dropped), 40637 of 1 x 1 um (6 dropped) in 2.075 mm2 free of metal

Sign-off
--------

.. code-block:: none

   PASS lock design size structure bench equiv crossings antenna placement coverage parasitics
        electrical (28 of 28) slack (60 of 60) corners grid clocks exceptions constrained sdc
        gatesim (24 of 24) power macros routing mutants ir rtl lvs (27 of 27, at 2,449 s);
        goals not reached yet
   setup +0.151 ns (func and bist, slow); hold +0.008 ns (fast, every mode); IR 0.76% (9.1 mV);
   85.6 mW

   drc density   no window under 25%; global Metal2 43.7%, Metal3 50.7%, Metal4 55.2%,
                 Metal5 54.2% (35% to 60%)
       front, wells, extra1, extra2, extra3, extra5: no marker
       back      Pad.fR 898 at the platform's bondpad_70x70 (noted and not counted, as sign-off's help says)
       extra0 (181 rules), extra4 (latch-up LU.c, LU.c1): still running after 80 minutes when
                 the record was written, so the DRC check did not complete and the run has no
                 verdict

The run was still going when the record was written, and was stopped unfinished. Its figures
were not recorded; a second run with ``--record`` and every check but drc and lvs
(``--only``, 6 cores) wrote runs/signoff.csv for the same database: 27 passed, goals among
them, the same setup slack, hold +0.0077 ns, 85.57 mW.

Own checks
----------

``scripts/final_checks.sh`` on eco-4's database, the fill-2 GDS and fill-2's IR run: 6 passed,
0 failed. Utilization 52.2% placed and 55.1% routed; 8 chains of 991 to 992 flops shifted
through the final netlist; no control output unknown after reset; no TopMetal2 wide-line pair
under 5 um; worst current density 36.4% of the Metal1 limit (VSS); 7 of 7 bare capture
registers, worst read slack +1.974 ns (``u_sweep1``).

Timing with the fill
--------------------

Sign-off extracts the routes from the database, where the hand-off fill does not exist. The
fill was measured afterwards on the same database with ``make fill-timing`` (commit f3c0faf):
the 1,584,346 fill boxes of the hand-off GDS on Metal1 to TopMetal2 go into a copy of the
database as grounded metal, the kit's extraction rules (those that sign-off uses) run with and
without them, and each mode is timed at the slow corner for setup and the fast corner for hold,
with each corner's capacitance scale and the sign-off SDC. Grounded fill is the most
capacitance that floating fill can add to a route, so the figures bound its effect. Without
fill the script gives sign-off's own worst slacks.

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Without fill
     - With fill, grounded
     - Largest loss at one endpoint
   * - ``func`` setup, slow
     - +0.1507 ns
     - +0.0952 ns
     - 1.078 ns at ``u_fringe0`` ``A_MEN`` (4.24 to 3.16 ns)
   * - ``bist`` setup, slow
     - +0.1507 ns
     - +0.0952 ns
     - 1.006 ns at ``u_collar_result.fail`` (2.09 to 1.09 ns)
   * - ``shift`` setup, slow
     - +3.1813 ns
     - +2.8380 ns
     - 1.078 ns at ``u_fringe0`` ``A_MEN``
   * - ``func`` and ``bist`` hold, fast
     - +0.0077 ns
     - +0.0325 ns
     - 0.043 ns at ``u_adc_capture.data_q[8]``
   * - ``shift`` hold, fast
     - +0.0077 ns
     - +0.0283 ns
     - 0.070 ns at ``u_adc_capture.data_q[8]``

Every mode stays met with the fill in. The worst setup path loses 56 ps, and the largest losses
are on long nets into SRAM enables, whose slack is large. Hold gains, since the worst hold paths
are short read-data paths whose load grows. ``scripts/final_checks.sh`` now runs this
measurement on the final layout and fails on a negative slack with the fill.
