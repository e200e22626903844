Release run on a fresh build of release 1.0
===========================================

Run clean-4 is ``make signoff`` of commit 0240621 (release 1.0) in a fresh clone with no build
folder, on a machine with a 2.0 GHz Xeon, 15 cores and 47 GB, with the Makefile's thread counts
(flow 8, ECO 6, hand-off 4, sign-off 12). Its purpose was the release run on the release
commit's own build, which run clean-3 lost when its machine was shut down.

Flow, ECO and hand-off
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - clean-4
     - clean-3
   * - synthesis to the routed, filled database
     - 112 min, 70 min of it detailed routing (CPU time 8 h 22 min at 719%); a CI run at nice 10
       shared the first 50 minutes
     - 58 min, 30 min of it detailed routing
   * - ECO
     - 46 min
     - 19 min
   * - hand-off
     - 21 min
     - 10 min

The results are those of clean-3: detailed routing ended with 0 violations and 428,185 vias,
the ECO delayed 6 synchronizer inputs and 43 register file inputs from the SPI hold flops and
rerouted 269 nets, the pad list passed every item, and scan stitched 8 chains of 991 to 992
flops. The times are about twice clean-3's on this machine's slower cores.

Sign-off run: stopped
---------------------

The whole sign-off run (``signoff run signoff/alcove_fpe.toml -j 12 --record``) started at the
end of the hand-off. At the same time the release run below started on the same build, so that
a release verdict would come sooner. After 58 minutes the two runs held 43 of the
machine's 47 GB, with 3 GB available: each sign-off process alone held 13 to 14 GB, and both
decks were running. The sign-off run was stopped to keep the release run from running out of
memory. By then 25 checks had passed (design, size, structure, antenna, placement, bench, grid,
equiv, parasitics, crossings, electrical, corners, slack, coverage, macros, clocks, exceptions,
constrained, sdc, gatesim, power, routing, ir, mutants, rtl); LVS, DRC with the kit's extra
rules, goals and record had not ended, and the own checks did not run. This run therefore gives
no SIGNOFF PASS of its own. Run clean-3 is the ``make signoff`` of record for this commit.

Two sign-off runs of this design do not fit side by side in 47 GB once their decks start.

Release run
-----------

``make release SIGNOFF_JOBS=6 RELEASE_OUT=build/signoff-release-early/alcove_fpe`` ran
``signoff run signoff/alcove_fpe.toml --release -j 6`` on this run's build in a checkout of
commit 0240621 with the locked limits beside it, in 86 minutes, the first 58 of them beside the
stopped sign-off run:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        60 of 60 items passed, 584 s
   PASS  gatesim      24 of 24 items passed, 2648 s
   PASS  lvs          27 of 27 items passed, 3994 s
   PASS  mutants      2 of 2 items passed, 4376 s
   PASS  drc          3 of 3 items passed, 5126 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS alcove_fpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

   real    85m48.344s
   make release exit 0

Every one of the 19 recorded figures equals the value in ``runs/signoff.csv`` of commit
0240621 exactly: setup slack +0.15309 ns, hold slack +0.023157 ns, power 86.333 mW, 76,079
timed and 17,724 excepted endpoints, result latency 6,847 cycles, BIST 20,496 cycles. LVS
compared 200,443 instances, 58,191 nets and 40 ports with no open, short or port fault. At a
release, coverage and mutants count the main bench alone: 98.6% of lines, 97.0% of branches,
27 of 30 and 18 of 20 mutants, as in clean-2's release run.

Global densities
----------------

``make handoff-density`` ran the kit's density rules alone on this run's hand-off GDS after the
release run (24 minutes), with no marker:

.. code-block:: none

   Activ      Density % = 41.86%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 19.52%  [Min = 15.00%]
   Metal1     Density % = 47.93%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 43.68%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 50.60%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 55.09%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 54.07%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 49.77%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 44.57%  [Min = 25.00%,  Max = 70.00%]

Not run here: the kit's extra DRC rules on this run's GDS (run clean-3 ran them on its build of
the same commit) and the own checks.
