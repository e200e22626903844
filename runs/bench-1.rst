Frozen testbench of revision 1.3
================================

Run bench-1 records the testbench that revision 1.3 keeps unchanged while clock gating is added
to the RTL. The bench was extended on the merged revision 1.2 sources (ID 0xA1C00F03, commit
3fe7e0f) so that each fault of the gating review (L1 to L3) makes a main bench run fail, and
every new check was seen to fail once on a hand-written mutant or a bad case. All runs below
were made on the ungated RTL of ``rtl/``.

New checks
----------

The main bench keeps its twelve runs and their names. The new checks sit inside them.

.. list-table::
   :header-rows: 1

   * - Run
     - New check
   * - ``test=workload``
     - every result byte and every ``res_valid`` fall, in value and clk cycle, against
       ``tests/cases/workload/trace.hex`` (1,857 entries); ``SWEEP_COUNT``, ``DROP_COUNT`` and
       ``STATUS`` against the model's ``status.hex``
   * - ``test=bist``
     - a second BIST run straight after the first, with its pass bits and the first run's
       length (20,496 cycles); then 24,000 cycles with ``STATUS`` done and idle,
       ``BIST_RESULT`` unchanged and no new ``irq`` rise
   * - ``test=spi,seed=3``
     - a read of each of 38 registers right after a write to another register; dropped
       segments and sweeps from real events, ``DROP_COUNT`` kept by a datapath and an ADC-side
       reset and cleared by a chip reset; ``ID`` after a chip reset, after a write to it and
       right after a datapath reset
   * - ``test=mid_reset``
     - a ``CTRL.dp_reset`` write while the ``dp_reset`` case is captured, then its two sweeps
       after the next trigger within tolerance and the model's counters

The trace counts cycles from the rise of the play's first ``sweep_trig``.
``scripts/gen_workload_trace.py`` took it from the ungated RTL and refuses to overwrite it.

Results
-------

``signoff run signoff/alcove_fpe.toml -j 4 --only lock,design,bench --out build/signoff/bench_final``
on commit b6d905b:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 67 s
   figures: bench_result_latency_cycles=6847 bench_results_per_sweep=72 bench_bist_cycles=20496

``signoff run signoff/alcove_fpe.toml -j 4 --only lock,design,bench,coverage,mutants --out
build/signoff/function_final`` on the same commit (with only the comment edit of the next
commit) passed in 13 min 37 s, with the default draw:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - bench
     - 17 of 17 items, 36.4 s of simulation in this run
     - all runs under 40 s
   * - coverage, lines
     - 98.7 % (2,779 of 2,815)
     - 90 %
   * - coverage, branches
     - 96.8 % (1,181 of 1,220)
     - 90 %
   * - mutants, all modules
     - 27 of 30 caught (1 more proved equivalent)
     - 26 of 30
   * - mutants, control logic
     - 19 of 20 caught (3 more proved equivalent)
     - 14 of 20

The survivors are those of the earlier run of the same check on commit d116faf: the result
merge's ``last_q`` stuck at 0 and the timestamper's ``done_pending_q`` path, both examined in
run mutants-1, a capture gate's test enable inverted, which shows only with ``scan_en`` high,
and ``bist_men`` of the fringe 1 collar stuck at 1.

Bench time is the sign-off command's ``rtl_simulation_s``, the sum of the twelve runs' wall
times. The two columns below were measured back to back, the first on a copy of commit 3fe7e0f.
Other runs of the same bench on this machine gave 33.1 s and 34.4 s for the new bench and
38.5 s for the old one, so a second or two between the columns is noise.

.. list-table::
   :header-rows: 1

   * - Run
     - 3fe7e0f (s)
     - b6d905b (s)
   * - ``test=workload``
     - 2.82
     - 2.60
   * - ``test=bist``
     - 1.22
     - 2.09
   * - ``test=spi,seed=3``
     - 2.03
     - 2.68
   * - ``test=ppm_fast``
     - 3.94
     - 3.97
   * - ``test=ppm_slow``
     - 3.15
     - 2.82
   * - ``test=gas``
     - 4.27
     - 3.21
   * - ``test=mid_reset``
     - 2.35
     - 4.67
   * - ``test=bist_busy``
     - 1.25
     - 1.69
   * - ``test=resets,seed=7``
     - 8.36
     - 7.78
   * - ``test=limits``
     - 3.37
     - 3.48
   * - ``test=faded``
     - 2.48
     - 2.35
   * - ``test=edges``
     - 2.91
     - 1.99
   * - Total
     - 38.14
     - 39.30

Hand-written mutants
--------------------

``make bench-mutants`` (include ``tests/bench/bench.mk``) copies ``rtl/`` under
``build/bench/mutants``, applies each mutant of ``tests/cases/bench_mutants/mutants.txt`` and
runs the one run named beside it. The unmutated copy passed the four named runs first.

``make bench-mutants`` on commit b6d905b caught 10 of 10 mutants in 6 min 48 s, two at a time
with two compiler threads each.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Edit
     - Run
     - First error
   * - ``dp_reset_countdown_stuck``
     - the ``dp_reset`` countdown holds after its load (L2)
     - ``mid_reset``
     - sweeps after a datapath reset: 0 frames received, 2 expected
   * - ``bist_start_held``
     - ``bist_start_q`` stays set once set (L2)
     - ``bist``
     - ``bist_busy`` still set with ``bist_done``
   * - ``bist_second_run_longer``
     - every BIST run after the first waits one cycle longer before done
     - ``bist``
     - second BIST run took 20497 cycles, the first 20496
   * - ``read_hold_stale_after_write``
     - the read hold does not load on a read that follows a write (L2)
     - ``spi``
     - first write after chip reset: register 0x0a reads 0x00000000
   * - ``framer_valid_done_held``
     - ``valid_q``, the checksum byte and ``done_q`` held one cycle longer (L3)
     - ``workload``
     - trace entry 618: cycle 56847 res_valid 1, expected res_valid 0
   * - ``result_bytes_one_cycle_late``
     - ``res_data`` and ``res_valid`` one register later
     - ``workload``
     - trace entry 0: cycle 54482, expected cycle 54481
   * - ``sweep_count_twice``
     - ``SWEEP_COUNT`` adds 2 a frame
     - ``workload``
     - ``SWEEP_COUNT`` 6, the model gives 3
   * - ``segment_drops_lost_while_enabled``
     - dropped segments counted only with ``CTRL.enable`` clear
     - ``spi``
     - ``DROP_COUNT`` 0x00040000, expected 0x00040012
   * - ``drop_count_cleared_by_dp_reset``
     - both ``DROP_COUNT`` fields cleared by the datapath reset
     - ``spi``
     - right after a datapath reset: ``DROP_COUNT`` 0x00000000, expected 0x00040012
   * - ``id_revision_1_2``
     - ``ID`` reads 0xA1C00F02
     - ``spi``
     - first read after chip reset: register 0x00 reads 0xa1c00f02

The first error of a run is not always the new check. In the logs the new checks fail as well:
``bist_start_held`` gives "second BIST run not done" and "busy or done changed" 3,449 cycles
after the second run, ``read_hold_stale_after_write`` gives 39 errors of the read after a
write, and ``id_revision_1_2`` fails the three new ``ID`` reads.

``make bench-mutants-bad`` runs the list in ``tests/cases/bench_mutants_equivalent``: the
framer's start taken one cycle late survived, because the framer then waits for ``map_done``
and nothing changes at the ports, and a text that the file lacks failed as not applied, so the
check failed and the target passed. ``make bench-trace-bad`` failed the workload run on the
moved byte:

.. code-block:: none

   ERROR workload: result trace entry 764: cycle 105078 res_valid 1 res_data 0x82, expected cycle 105079 res_valid 1 res_data 0x82

Other runs
----------

- ``python3 model/test_model.py``: 0 failures, with the new checks of the counters after the
  workload and limits cases and the ``dp_reset`` case's round trip and regeneration.
- The drop counter runs as their own runs, built with ``DROP_PRELOAD`` set to the RTL preload:
  ``drop_segments``, ``drop_sweeps``, ``drop_both``, ``drop_read`` and ``drop_resets`` with
  ``+preload``, and ``chip_id``, 6 of 6 passed.
- ``tests/bench/random_reset.sh`` (twelve runs, five random starts): on commit d116faf 58 of 60
  passed. Seeds 2 and 4 of the workload failed on trace entry 0, one cycle early, because the
  bench's own start moved by 10 ns with the initial values while the latency stayed 6,847
  cycles. The trace was then counted from the play's first trigger and remade (values
  unchanged), and the workload passed on all five starts, built as ``random_reset.sh`` builds.

What failed or was not checked
------------------------------

- The sweeps after the datapath reset of the ``dp_reset`` case did not match the model exactly:
  the first differed in the last bits of all 72 wavelengths and the second in one result. The
  model restarts the front end at a frame and not in the cycle of the release, as for the chip
  reset of ``mid_reset``. The run compares them within tolerance, and the largest difference
  is 100 fm.
- The ``ID`` read "during a datapath reset" comes at the SPI's minimum gap after the
  ``CTRL.dp_reset`` write, about 90 cycles after the 16-cycle reset has ended. At 100 ns per
  SCLK period no read can land inside it.
- Not run: the gate-level runs (gatesim) and the workload trace on netlists, ``drop_full``, the
  full ``random_reset.sh`` matrix after commit b6d905b, and the ``eco-*`` targets, whose patch
  is already merged into ``rtl/``.
