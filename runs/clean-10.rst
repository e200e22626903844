Release 1.2 sign-off
====================

Run clean-10 is ``make signoff`` of commit b691795 in a fresh clone with an empty build folder
and the locked limits beside it, on the 15-core, 47 GB machine, at 12 sign-off jobs, started at
14:32 UTC. It rebuilt release 1.1's flow, timing ECO and hand-off set, held the rebuilt start to
release 1.1's manifest, made the revision 1.2 ECO and its hand-off set, and signed off
``alcove_fpe_eco1`` with the own checks beside the sign-off command. For its first two hours
run clean-9's resumed sign-off ran beside it, and later the hand-written mutants of run
eco-mutants-1, a CI run and clean-9's release run.

Stages
------

``build/signoff/alcove_fpe_eco1.times`` of the run:

.. code-block:: none

   eco1_synth             74 s  exit 0
   flow                 3180 s  exit 0
   eco                  1257 s  exit 0
   handoff               581 s  exit 0
   start_check            12 s  exit 0
   eco1                 1228 s  exit 0
   own_checks           1748 s  exit 0
   signoff_command      7049 s  exit 0
   own_current           155 s  exit 0

The whole make took 3 h 44 min (14:32 to 18:16 UTC). Within the sign-off command LVS ended at
3,446 s and DRC at 7,026 s.

Verdict
-------

.. code-block:: none

   SIGNOFF PASS alcove_fpe_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every check passed: lock, design (14 of 14), structure, size, placement, antenna, equiv (the
final netlist against the patched sources' synthesis), grid, bench (17 of 17), parasitics,
electrical (37 of 37), slack (78 of 78), corners (18 of 18), frozen (9 of 9), crossings (15 of
15), clocks, exceptions, constrained, sdc, coverage, routing, gatesim (24 of 24), macros (19 of
19), power, ir, rtl, mutants, lvs (27 of 27), drc (the kit's deck with the extra rules and
density) and goals (9 of 9). ``--record`` wrote its 17 figures to the clone's
``runs/signoff.csv``, which stayed equal to the committed file.

Figures, each equal to runs eco1-1's and clean-9's:

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-10
   * - Setup, worst of every mode and corner (``res_valid`` against ``res_clk``, slow)
     - +0.150 ns
   * - Hold, worst (fast corner)
     - +0.0037 ns
   * - ``capture`` and ``shift`` setup, slow
     - +3.678 ns
   * - Cells in synthesis, logic cells
     - 98,525 and 47,216
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0, 0, 0, 0
   * - ``nets_rerouted`` against the nets that the ECO changes
     - 97 of 97
   * - Power, IR drop on VDD
     - 87.3 mW, 0.774% (9.29 mV)
   * - Lines and branches covered
     - 98.7% and 96.8%
   * - Mutants caught, all and control
     - 90% and 95%
   * - Router violations, DRC markers counted
     - 0 and 0
   * - Die and core
     - 3,370 by 2,300 um; 2,650.08 by 1,443.96 um, 55.7% after routing

Own checks
----------

Beside the command the own checks passed 9 of 9: floorplan, scan shift, scan capture (469 macro
pins, 451 read on their own net and 18 tied low, 7 of 7 stuck-ats seen at scan-out), scan
chains (8 chains of 999 to 1,000 flops, 32 on the falling edge), reset, TopMetal2 spacing,
macro read paths (worst +2.086 ns at ``u_sweep1``), fill timing (``func`` slow setup +0.150 ns
without the fill, +0.110 ns with it; fast hold +0.0037 ns and +0.0051 ns) and the GDS
comparison (26 held layers equal to the manifest and to the rebuilt release 1.1 hand-off GDS,
52 items). The current density check passed after the command.

The rebuild
-----------

The start check found the rebuilt release 1.1 database equal to the manifest on every instance
and every held GDS layer. The release 1.1 and revision 1.2 netlists and DEFs of this run are
byte for byte equal to run clean-9's, and so to run eco1-1's. The two hand-off GDS files differ
from clean-9's in their bytes, and klayout's layout comparison finds each equal to clean-9's (it
finds release 1.1's and revision 1.2's GDS different, as they are).

Release bars
------------

``make release`` on the same build, chained after the sign-off (18:16 to 19:09 UTC), with nothing
else running:

.. code-block:: none

   PASS  lvs          27 of 27 items passed, 2788 s
   PASS  drc          3 of 3 items passed, 3115 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS alcove_fpe_eco1: 31 passed; not applicable: rebuilt, levels, faults

The release bars passed with nothing open in 52 minutes, and the 19 recorded figures equalled
runs/signoff.csv. As the Makefile says, the release run leaves out the kit's extra DRC rules
over 10,000 cells; the sign-off run above ran them.
