Release 1.1 manifest and the revision 1.2 start
===============================================

Run manifest-1 wrote ``eco/release-1.1.manifest`` from run clean-8's build of commit e7f247c
(``eco/6_final.odb`` of the base flow and the hand-off GDS), then ran the start check and the
GDS comparison on that build, on their bad inputs, and on a rebuild of commit 05f229f. The
rebuild was ``make finish``, ``make eco`` and ``make handoff`` in a fresh build folder at 8 flow
threads. Every check ran on one thread.

What the manifest holds
-----------------------

The instance part covers all 200,615 instances of the final database (fillers, pads and macros
included) with their master, location, orientation and placement status. It gives a digest of
the whole sorted list, a count and digest for each of 163 name groups (the first two levels of
the hierarchy, digits folded), the count of each master and status, and a lookup table of 240
cells from which the check reads back the instances that differ. The GDS part gives a geometry
digest and a flat shape count for each of the 26 layer and datatype pairs that the ECO must
keep, named by the kit's layer table. These are every pair but Metal1 to TopMetal1 and Via1 to
TopVia1, which covers the layers below Metal1 and their fill, TopVia2, TopMetal2 with its fill,
pins and text, and the boundaries.

The GDS digest is built per cell and layer from the leaves up, with the shapes sorted and each
child's digest joined to its placements, so cell names and record order do not enter it. It
reads the 173 MB file in about 10 s, where a flat digest would have to hash 31 million contacts
alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result
     - Time
   * - ``make eco-manifest``
     - clean-8's build
     - 200,615 instances in 163 groups, 26 held layers; written twice, both files equal
     - 16 s
   * - ``make eco-start-check``
     - clean-8's build
     - pass, list digest and every layer equal
     - 11 s
   * - ``make eco-start-check-bad``
     - clean-8's database with ``spare_40_nand`` moved one site (0.48 um)
     - the check failed on ``spare_40_nand`` alone, from 2316.960 to 2317.440 um; target passed
     - 18 s
   * - ``make eco-gds-compare``
     - clean-8's hand-off GDS
     - pass on 26 layers; with ``REFERENCE_GDS`` set to the same file, 52 items passed
     - 10 s, 18 s
   * - ``make eco-gds-compare-bad``
     - clean-8's GDS with a TopMetal2 pad shape and the Activ fill cell's shape moved 0.1 um, a
       Metal3 shape moved and every cell renamed
     - ``Activ.filler`` and ``TopMetal2.drawing`` alone failed, against the manifest and the
       original; target passed
     - 27 s
   * - ``make eco-start-check``
     - rebuild of 05f229f
     - pass
     - 14 s
   * - ``make eco-gds-compare``
     - rebuild's hand-off GDS, ``REFERENCE_GDS`` clean-8's
     - pass, 52 items
     - 17 s

The moved spare was reported as follows:

.. code-block:: none

   release_manifest: FAIL instances: 200615 instances here, 200615 in the manifest, list digest differs
   release_manifest: FAIL group spare_#_nand: 84 instances here, 84 in the manifest, digest differs
   release_manifest: FAIL instance spare_40_nand: manifest sg13g2_nand2_2 at 2316.960 1149.120 MX FIRM, here sg13g2_nand2_2 at 2317.440 1149.120 MX FIRM

The check was also seen to stop with an error on a missing GDS, a missing database and a
manifest with an unreadable line, and ``make eco-start-check-bad`` failed when the manifest was
written from the moved database, so that the check passed.

How many differing instances are named
--------------------------------------

A trial outside make moved randomly chosen instances of clean-8's list by one site and ran the
instance comparison. Every moved instance was named for 1, 10, 40, 60 and 80 of them. With 100,
87 were named and the check reported that more differ than the table can name. With 500 none
were named, and the groups, masters and statuses that differ are then the only guide. A
rebuild that placed the design again would fall in that last case.

The rebuild against release 1.1
-------------------------------

The rebuild of 05f229f equals release 1.1 where the ECO starts. Its ``eco/6_final.odb``,
``6_final.def`` and ``6_final.v`` are byte for byte those of clean-8, as are the placed and
clock tree databases of the base flow, and the start check passed. The hand-off GDS is 175.8 MB
against clean-8's 173.0 MB, because main keeps the fill back from long routes (the default since
commit 9867f13). A digest of every layer, run outside make with the same code, found only these
four layers different, all of which the ECO may change:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, clean-8
     - Shapes, rebuild
   * - Metal2.filler
     - 343,784
     - 355,259
   * - Metal3.filler
     - 222,186
     - 224,431
   * - Metal4.filler
     - 292,484
     - 326,949
   * - Metal5.filler
     - 281,781
     - 281,600

What was not checked
--------------------

No revision 1.2 GDS exists yet, so ``make eco-gds-compare`` on its default path was run only to
see it stop on the missing file. The revision 1.2 ECO rule is not in the repository, so nothing
yet depends on ``build/eco_start/start.ok``. A GDS whose hierarchy differs from release 1.1's
with the same flat geometry reads as a difference, and none was tried. The checks need a
routed build and are not part of ``make ci``.
