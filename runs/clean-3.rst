Uninterrupted clean rebuild of release 1.0
==========================================

Run clean-3 is ``make signoff`` of commit 0240621 in a fresh clone with no build folder, on
this machine with the Makefile's thread counts (flow 8, ECO 6, hand-off 4, sign-off 12). Its
design, flow, ECO and sign-off configuration are those of commit b4c6866, which run clean-2
built in two parts. This time make ran from synthesis to the last own check in one go, with
nothing stopped, resumed or changed:

.. code-block:: none

   SIGNOFF PASS alcove_fpe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   final: 8 passed, 0 failed

   real    206m47.837s
   make signoff exit 0

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to the routed, filled database (``make finish``)
     - 58 min, 30 min of it detailed routing
     - 0 router violations, 428,185 vias, as in clean-2
   * - ECO
     - 19 min
     - 6 synchronizer delays, 43 SPI crossing delays, 269 nets rerouted, the same lines as
       clean-2's ECO log
   * - hand-off
     - 10 min
     - seal ring, fill, views, pad list (all items passed), scan chain description (8 chains of
       991 to 992 flops, 32 falling-edge flops at the chain heads)
   * - sign-off
     - 105 min, 104.5 of them the DRC check
     - SIGNOFF PASS, 28 checks passed
   * - own checks
     - 15 min
     - 8 of 8 passed

The run is deterministic at these thread counts. The final DEF after the ECO equals clean-2's
line for line outside its header, as does the final netlist, and the hand-off GDS has the same
size with a different date in its header. Every figure that sign-off recorded in
``runs/signoff.csv`` equals clean-2's, and so does every item of every check in its
``report.json``. The only figure that differs is the bench's run time (44.5 s against 52.7 s),
which is wall-clock time. The layout picture and the VDD IR map drawn from this run are byte
for byte those of clean-2 (``img/alcove_fpe_final.png``, ``img/clean-2_ir_vdd.png``), so no new
picture was added. The worst paths per mode and corner are clean-2's (runs/clean-2.rst):
setup +0.153 ns (``func`` and ``bist``, slow, ``res_valid`` against ``res_clk``), hold
+0.023 ns (every mode, fast, ``u_result_ram`` read data into the result FIFO), and +0.055 ns on
the SPI crossing in shift mode at the fast corner.

DRC parts
---------

The kit's deck started 23 minutes into the sign-off run. A CI run in another clone (nice 10)
and mutant runs (nice 19) shared the machine for part of it. Times come from the parts'
command and report files:

.. list-table::
   :header-rows: 1

   * - Part
     - clean-2
     - clean-3
     - Counted markers
   * - extra0 (181 rules)
     - 78 min
     - 82 min
     - 0
   * - extra4 (LU.c, LU.c1)
     - 32 min
     - 31 min
     - 0
   * - extra1, extra2, extra3
     - 7, 15, 14 min
     - 7, 13, 13 min
     - 0
   * - extra5
     - 10 min
     - 10 min
     - 0
   * - density
     - 23 min
     - 20 min
     - 0
   * - wells, front, back
     - 6, 6, 8 min
     - 6, 7, 9 min
     - 0 (back: Pad.fR 898, not counted)

Own checks and fault runs
-------------------------

.. code-block:: none

   fill timing: PASS func slow setup: +0.1531 ns without fill, +0.0883 ns with it
   fill timing: PASS bist fast hold: +0.0232 ns without fill, +0.0419 ns with it
   final: 8 passed, 0 failed

The BIST fault bench on this run's final netlist (``scripts/bist_fault_gls.sh``) passed 8 of 8
runs, each fault from all ones and from a random start:

.. code-block:: none

   bist_fault_gls: PASS +test=bist_fault +fault=stuck +seed=1, random start (45 s)
   bist_fault_gls: PASS +test=bist_fault +fault=alias +seed=2, random start (34 s)
   bist_fault_gls: PASS +test=bist_fault +fault=bridge +seed=3, random start (23 s)
   bist_fault_gls: 8 of 8 runs passed

Release run
-----------

``make release`` on this run's build, in a checkout of commit 0240621 with the locked limits
beside it, had passed every check before LVS and DRC when the machine was shut down. The build
folder and the logs went with the machine, so this run has no release verdict. Run clean-4 rebuilt
the layout from a fresh clone of the same commit, and the release run on its build passed with
30 checks, nothing open (runs/clean-4.rst).

Not run here: the global metal densities of this run's GDS (Metal4 55.0% and Metal5 54.0% were
measured on clean-1 only).
