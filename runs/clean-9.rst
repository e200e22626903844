Revision 1.2 clean-checkout sign-off, first attempt
===================================================

Run clean-9 is ``make signoff`` of commit 6e2a7b0 in a fresh clone with an empty build folder,
with 12 sign-off jobs, started at 10:02 UTC. It rebuilt release 1.1's flow, its timing ECO and
its hand-off set, and then stopped at the start check:

.. code-block:: none

   eco1_synth             77 s  exit 0
   flow                 3982 s  exit 0
   eco                  1409 s  exit 0
   handoff               730 s  exit 0
   start_check             0 s  exit 2

   make[1]: *** No rule to make target 'build/eco_start/start.ok'.  Stop.

The stamp's rule in ``flow/eco_start.mk`` names the stamp by its absolute path, and
``scripts/signoff_run.sh`` asked make for the relative path, which make treats as another
target. In the build of run eco1-1 the stamp already existed, so make found the file and had
nothing to do; only an empty build folder showed the fault. ``make release``, chained after it,
then failed as it must on a build without revision 1.2's layout (6 checks passed, the rest
failed or errored on missing files).

Commit b691795 adds the target ``eco-start``, which names the stamp as its rule does, and the
sign-off script calls it. The same clone was then moved to b691795 and ``make eco-start`` run
alone on its build: the rebuilt start equalled release 1.1's manifest on every instance and
every held GDS layer (11 s). ``make signoff SIGNOFF_JOBS=8`` then went on from there at
14:32 UTC; make found the flow, timing ECO and hand-off stages up to date, and the start check's
stamp present:

.. code-block:: none

   eco1_synth              0 s  exit 0
   flow                   15 s  exit 0
   eco                    12 s  exit 0
   handoff                 0 s  exit 0
   start_check             0 s  exit 0
   eco1                 1053 s  exit 0
   own_checks            894 s  exit 0
   signoff_command      5850 s  exit 0
   own_current           175 s  exit 0

Verdict
-------

.. code-block:: none

   SIGNOFF PASS alcove_fpe_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every check passed, with the same item counts as run eco1-1: lock, design, size, structure,
antenna, placement, equiv, grid, crossings (15 of 15), parasitics, electrical (37 of 37), frozen
(9 of 9), slack (78 of 78), corners, bench (17 of 17), constrained, clocks, sdc, exceptions,
power, gatesim (24 of 24), coverage, macros, routing, ir, rtl, lvs (27 of 27), mutants, drc
(5,830 s) and goals (9 of 9). ``--record`` wrote 17 figures to the clone's
``runs/signoff.csv``, and the file stayed equal to the committed one.

Figures, equal to run eco1-1's: setup +0.150 ns and hold +0.0037 ns (worst of every mode and
corner), 98,525 cells and 47,216 logic cells in synthesis, ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` 0, ``nets_rerouted`` 97, 87.3 mW, IR drop 0.774%
(9.29 mV), lines 98.7% and branches 96.8%, mutants 90% and 95% in control, 0 router
violations, 0 DRC markers counted.

The own checks beside the command passed 9 of 9: floorplan, scan shift, scan capture (469
macro pins, 451 on their own net), scan chains, reset, TopMetal2 spacing, macro read paths
(worst +2.828 ns at ``u_fringe1``), fill timing (``func`` slow setup +0.150 ns without fill,
+0.110 ns with it; fast hold +0.0037 ns and +0.0051 ns) and the GDS comparison (26 held layers
equal to the manifest and to the rebuilt release 1.1 hand-off GDS). The current density check
passed after the command.

The rebuild
-----------

The run's release 1.1 netlist and DEF (``eco/6_final.v`` and ``.def``) and revision 1.2's
(``eco1/6_final.v`` and ``.def``) are byte for byte equal to those of run eco1-1's build. Its
revision 1.2 hand-off GDS differs from eco1-1's in 2,364 bytes of 175,724,994; klayout's layout
comparison finds the two layouts equal, so the bytes that differ hold no shape.

Release bars
------------

``make release`` on the clone's build started at 16:31 UTC, beside the sign-off command of run
clean-10. After 37 minutes, with 27 checks passed (LVS, DRC, the record and the goals still
running), the kernel's out-of-memory killer stopped the sign-off command's own
process at 15.6 GB, with clean-10's command holding as much beside it, and make gave exit 2.
It has no verdict and was not repeated: run clean-10 holds the release bars of the same
sources. Two sign-off commands on this design do not fit side by side in 47 GB.
