Revision 1.3 from an empty build folder
=======================================

Run clean-13 is one ``make signoff`` of commit 0559bd5 (release 1.3's sources of 4e359f8 with
its recorded figures and documents) in a fresh clone with an empty build folder, on the 15-core,
47 GB machine, at 8 flow threads, 6 ECO threads and 12 sign-off jobs. It repeats run clean-12,
whose three attempts shared one build folder, in one make without a stop. It ran from 16:05 to
19:22 UTC (3 hours 17 minutes); CI on a fresh clone of the same commit ran niced beside its
flow stage for the first 26 minutes.

.. code-block:: none

   flow                 3222 s  exit 0
   eco                  2454 s  exit 0
   handoff               589 s  exit 0
   own_checks           1636 s  exit 0
   signoff_command      5437 s  exit 0
   own_current            94 s  exit 0

Result
------

- The synthesis, placement and routed databases, the ECO's final DEF and its netlist are equal
  byte for byte to run clean-12's (``cmp`` of ``1_synth.odb``, ``3_place.odb``, ``5_route.odb``,
  ``6_final.def`` and ``6_final.v``); the ECO's SPEF differs only in its date line. The ECO's
  clock slew repair and hold repair printed the same lines as clean-12's third attempt.
- The sign-off command gave ``SIGNOFF PASS alcove_fpe: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record``, with the same 17 figures as clean-12: setup +0.137 ns, hold
  +0.034 ns, power 35.836 mW. The DRC check ran the kit's deck with the extra rules and density
  (3 of 3), LVS 27 of 27.
- The 12 own checks passed (``final: 12 passed, 0 failed``), clock slew among them with every
  clock tree pin within 0.150 ns and the three clock pads' core nets waived; the current density
  check passed on every layer.
- runs/signoff.csv now holds the figures that this run recorded, at full precision; they equal
  clean-12's figures, which the release run compared, to the five digits of its log.
