Rebuilt route and fourth ECO, the final database
================================================

Run route-3 is the committed flow (the scripts of run route-2) rebuilt from an empty build
folder with ``make finish`` at 8 threads: synthesis, floorplan, scan, placement, clock tree,
routing and GDS. Its detailed route ended with 0 violations after two antenna rounds. Run eco-4
is ``make eco`` on it at 6 threads, with ``flow/eco_macro_pins.tcl`` sourced ahead of the
general repair, then ``make handoff`` with the first Metal2 to Metal5 fill in
``flow/handoff/fill.py``, then one whole ``signoff run --record`` at 12 cores, decks included,
on the files of commit ba237ba with ``signoff/pending`` removed. Its database is the final one;
run fill-2 has the second fill and the final sign-off run.

ECO
---

Read on the routed parasitics of route-3 at the slow corner, 54 SRAM input pins had a slew of
0.45 ns or more (worst ``u_map_hi`` ``A_BIST_DIN[60]`` 0.684 ns, ``u_sweep1`` ``A_DIN[50]``
0.620 ns; the macros' limit is 0.595 ns). Each got an ``sg13g2_buf_4`` placed 6 um outside the
macro's edge at the pin. Four read-data pins of ``u_result_ram`` drove 48 fF or more
(``A_DOUT[0]`` 70.6 fF, ``A_DOUT[2]`` 64.8 fF, ``A_DOUT[4]`` 53.7 fF, ``A_DOUT[1]`` 49.0 fF);
their capture registers moved beside the pins and stay bare. The general repair then added 33
buffers, hold repair 56 hold buffers, and 6 synchronizer first stages got a delay cell. 291 nets
were rerouted to 0 violations; antenna repair added 5 diodes and then found none.

.. code-block:: none

   eco: 54 macro input pins buffered, 4 capture registers moved
   [INFO RSZ-0038] Inserted 33 buffers in 33 nets.
   [INFO RSZ-0032] Inserted 56 hold buffers.
   eco: 6 synchronizer inputs delayed
   eco: 291 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

First core metal fill
---------------------

The kit's Metal fill keeps 1.5 to 2 um from drawn metal and left the routed core of run eco-3
under the 25% window minimum on Metal2 to Metal5 (28 windows). The hand-off fill of commit
ba237ba places, on each of Metal2 to Metal5 inside the seal ring and outside the boxes of macros
and pads, 3 um squares on a 3.6 um pitch, then 1 x 4.4 um bars along the routing direction, then
1 um squares, each 0.42 um from drawn metal and 0.6 um from the fill before it. A first version
with 1 um squares alone, on route-3's own GDS, left 4 windows under 25% in the kit's density deck
(M2Fil.h 3, M3Fil.h 1, in the core's centre). Measured on that GDS before the kit's fill, the
worst 800 um window read 22.0% on Metal2 and 24.1% on Metal3 with squares alone, and 27.7% and
27.6% with the three shapes.

Sign-off of eco-4 with the first fill
-------------------------------------

One whole ``signoff run --record -j 12`` from commit ba237ba with ``signoff/pending`` removed.
Every group but the decks passed; the run was stopped after 100 minutes, with two extra-rule
parts of the DRC deck (extra0 and extra4) still running, once the finished parts had shown the
fill's errors. The figures of this run were not recorded.

.. code-block:: none

   PASS lock design size structure bench equiv crossings placement antenna coverage parasitics
        electrical (28 of 28) slack (60 of 60) corners grid clocks exceptions constrained sdc
        gatesim (24 of 24) power routing macros mutants ir rtl lvs (27 of 27)
   setup +0.1507 ns (func and bist, slow); hold +0.0077 ns (shift, fast)

   drc density   no window under 25%; global Metal4 59.68% (maximum 60%), Metal5 58.73%
       front, wells, extra1, extra2, extra3: no marker
       back      MFil.c 21,058 (M2 8,078, M3 5,914, M5 3,652, M4 3,414): fill on the box edge
                 of macros and pads, where their metal reaches the box
                 Pad.fR 898 at the platform's bondpad_70x70 (noted and not counted, as sign-off's help says)
       extra5    M2Fil.b 143, M3Fil.b 69, M4Fil.b 40, M5Fil.b 2: fill shapes of two free
                 polygons that touch, each aligned to its own polygon

The fill of commit 21b8dfd mends all three: it stays inside the core box and 1 um from any
macro's or pad's box, drops fill shapes closer than 0.6 um to another, and spaces each later
kind from the earlier ones by subtracting them, grown by 0.6 um, from the free area. A scratch
KLayout spacing check, which counted 8,033, 5,881, 3,385 and 3,628 fill-to-metal pairs under
0.42 um and 143, 69, 40 and 2 fill pairs on this GDS (the deck's M*Fil.b counts), counts none
on the new one. Run fill-2 has the sign-off of the new fill.
