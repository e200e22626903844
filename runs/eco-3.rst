Third timing ECO, the final layout
==================================

The third ECO round ran on run route-2's database with the fixes of run eco-2 (flow/eco.tcl as
committed with this record), 6 threads, as the flow variant ``eco3``; ``make eco`` runs the same
script as the variant ``eco``. It added 50 buffers and 56 hold buffers, put a delay cell ahead of
6 synchronizer first stages and rerouted 221 nets to no violation; antenna repair found 5 nets,
then none. The macros and pads stay FIXED and the SRAM read data stay bare. The seal ring, fill
and hand-off views were built from it, and sign-off ran in two parts: every group but the
decks, and the decks, each with ``--record``.

.. code-block:: none

   PASS lock design size structure bench equiv crossings coverage placement antenna parasitics
        grid slack (60 of 60) corners constrained clocks sdc exceptions macros power routing rtl
        gatesim (24 of 24) mutants ir goals
   FAIL electrical  slew: 5 SRAM input pins, worst u_sweep1 A_DIN[50] 0.688 ns (limit 0.595)
                    capacitance: u_result_ram A_DOUT[0] 78.8 fF, A_DOUT[2] 72.8 fF (limit 64)
   setup +0.151 ns (func and bist, slow); hold +0.008 ns (fast, every mode); IR 0.76%; 85.6 mW

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-1
     - eco-2
     - eco-3
   * - Worst hold, shift, fast corner
     - -0.028 ns (6 endpoints)
     - -0.028 ns (2 endpoints)
     - +0.008 ns
   * - Slew misses at SRAM pins, slow corner
     - 5, worst 0.886 ns
     - 5, worst 0.688 ns
     - 5, worst 0.688 ns
   * - Capacitance misses
     - 1 (an ECO buffer)
     - none, 3 read-data nets buffered
     - 2 read-data pins
   * - Antenna violations
     - 3
     - 0
     - 0

The remaining slew and capacitance misses need work before the ECO: the SRAM input nets are
long and the flow's estimates sit under sign-off's maximum-RC extraction, and two capture
registers of ``u_result_ram`` stand too far from the macro's pins. Both are listed in
``signoff/pending``.

Decks
-----

The decks ran on the hand-off GDS (seal ring, own Activ, GatPoly and Metal1 fill, the kit's
metal fill) from the same database.

.. code-block:: none

   PASS lvs   27 of 27 items
   drc  density  28 windows: M2Fil.h 11, M4Fil.h 7, M3Fil.h 5, M5Fil.h 5
                 (Metal2 18.9% in (400,800)-(1200,1600), minimum 25%)
        back     898: Pad.fR_M2 536, Pad.fR_TM2 106, Pad.fR_M3/M4/M5/TM1 64 each (recommended)
        front, wells, extra1, extra2, extra3, extra5: no marker
        extra0 (181 rules), extra4 (latch-up LU.c, LU.c1): still running after 70 minutes
        when the record was written, so the DRC check did not complete

The kit's metal fill leaves the routed core unfilled, so the core windows fall under the
density minimum on Metal2 to Metal5. Fill inside the core must come from the routed database
(the flow's own density fill) before the kit's fill runs. The pad-exit markers sit at the
platform's bondpad cell on every pad.
