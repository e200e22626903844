Why the kit's extra rules took hours
====================================

Run drc-1 is a diagnosis on run fill-2's sign-off GDS (``drc/checked.gds``, 320 MB), made after
the whole run of fill-2 stopped with the extra-rule parts extra0 and extra4 still running after
80 minutes. Sign-off cuts the kit's extra deck into six parts on a die over 1 mm2, each run
flat on one core with a time-out of 180 minutes times ``patience`` (4 here), at most four at a
time:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
   * - extra0
     - the 181 rules that are not latch-up, metal, via or slit rules
   * - extra1, extra2, extra3
     - the latch-up rules LU.a, LU.d and LU.d1
   * - extra4
     - the latch-up rules LU.c and LU.c1
   * - extra5
     - the metal, via and slit rules

The time-out was not the limit: fill-2's parts had hours left. The session ended first.

Where the time goes
-------------------

The parts were run again by hand with KLayout's ``verbose`` and ``profile`` switched on in a
scratch copy of each part (outside the project), on the same GDS and with sign-off's switches.
Both were stopped after 131 minutes, unfinished. extra4 had spent 305 s on its layer
derivations and then 126 minutes inside one operation, the universal DRC call behind
``ext_interacting`` in LU.c. extra0 had spent 689 s on finished operations and then about two
hours inside one ``enclosed`` check. Neither part reads the metal fill: extra4
reads Activ, GatPoly, Cont, nSD, pSD, NWell and PWell blocks, and extra0 reads Metal2 to Metal5
only in the seal-ring rules. The hand-off fill's million polygons are not the cause.

The front-end shapes are. Counted per cell in the GDS:

.. code-block:: none

   sg13g2_fill_2      422,890 placed x 8 contacts = 3,383,120
   sg13g2_sdfrbpq_1     7,921 placed x 169        = 1,338,649
   sg13g2_buf_16        1,937 placed x 210        =   406,770
   ...
   all cells                                        6,736,208 contacts, 1,664,399 Activ shapes

Every row cell of the kit carries an NWell tie and a substrate tie along its rails, and every
filler also an n-type Activ that abuts its substrate tie, so each filler is an abutted tie that
LU.c1 grows 6 um into the joined Activ in 0.21 um steps. The flow filled the rows with one- and
two-site fillers only, so 440,000 fillers held half of the die's contacts and most of its abutted
ties. The kit's four- and eight-site fillers carry the same three Activ shapes, so they fill the
same gaps with a quarter of the abutted ties.

A 500 um square of the core (from 1,000, 900 um) was cut from the GDS twice: as placed, and with
each run of fillers refilled with eight-, four-, two- and one-site fillers, widest first. Both
ran under extra0, extra4 and the kit's main deck, one core each:

.. list-table::
   :header-rows: 1

   * - 500 um square
     - One- and two-site fillers
     - Wide fillers
   * - Activ shapes
     - 139,538
     - 81,377
   * - Contacts
     - 669,119
     - 560,879
   * - extra4 (LU.c, LU.c1)
     - 142 s, of which the ``ext_interacting`` call 92 s
     - 57 s, of which 21 s
   * - extra0
     - 130 s
     - 100 s
   * - markers, extra0 and extra4
     - none
     - none
   * - markers, main deck
     - 304, all wires and vias cut at the square's edge
     - the same 304

Fix
---

``FILL_CELLS`` now lists ``sg13g2_fill_8`` and ``sg13g2_fill_4`` ahead of the one- and two-site
fillers (commit d550770), so that the filler placement fills each gap widest first. Decap cells
stay out, since they break M1.b. ``patience`` stays at 4: the time-out was not what stopped
fill-2.

Not measured here: the whole die's time with the wide fillers, which the next whole sign-off run
gives, and the time of the old fillers' parts on the whole die, which had not ended when the
diagnosis runs were stopped.
