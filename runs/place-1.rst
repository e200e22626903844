First placement of the full design
==================================

The integrated RTL with two fit lanes was taken through synthesis, floorplan, scan replacement,
power grid and timing-driven placement on the first floorplan: a 3,370 x 2,300 um die and a
2,650 x 1,349.5 um core, 8 threads.

What the tools said
-------------------

.. code-block:: none

   synth_stat: 97,802 cells, 51,216 of them ABC buffers (46,586 logic cells, 8,315 flops)
   2_1_floorplan: 51,221 buffers removed; 7,931 flops made scan flops, 384 capture registers kept plain
   3_3_place_gp: [INFO GPL-0106] Timing-driven: worst slack 5.988263e-11
   3_resizer: worst slack max 0.44 (slow corner, ideal clocks, placement parasitics), tns 0.00
   3_resizer: worst slack min -2.31 (res_data outputs), -0.66 (SRAM data inputs)

Diagnosis
---------

Setup closes at placement with 0.44 ns to spare, well inside the target of no worse than
-0.5 ns. The hold misses are expected before the tree: the result outputs are checked against
the forwarded clock, which has no latency yet, and the SRAM inputs need about 1 ns of hold.
Both are work for the clock tree step. Utilization came out at 55.5% (52,255 cells of
905,803 um2 and 1,080,717 um2 of macros on the core), above the 52% target, so the floorplan
check failed its utilization item.

Fix
---

The core was made taller, to 2,650 x 1,444 um, inside the same die, which gives 51.9% with
the same cell area. Macro placement, the grid and the checks find everything by query, so no
other script changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (run place-2)
   * - Core
     - 2,650 x 1,349.5 um
     - 2,650 x 1,444 um
   * - Utilization
     - 55.5%
     - see place-2

Not checked in this run: scan chains were not stitched yet, and no clock tree was built.
