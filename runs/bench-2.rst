Bench and mutants on the gated RTL
==================================

Run bench-2 holds three kinds of run on revision 1.3's gated RTL (``rtl/`` as at commit
8d2b51d, unchanged since), on the 15-core, 47 GB machine: the sign-off command's function
checks with the default mutant draw, the hand-written mutants of ``make bench-mutants``, and
the random-start BIST fault runs on the gated synthesis netlist.

Sign-off command, function checks
---------------------------------

``signoff run signoff/alcove_fpe.toml --only lock,design,bench,coverage,mutants -j 4``, 15 min
15 s:

.. code-block:: none

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed, 388 s
   PASS  coverage     3 of 3 items passed
           note: lines: 98.7% by the design's own bench alone, which is what binds at a release
           note: branches: 95.1% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 914 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 9 (all): rtl/int_stream_merge.sv:48: u_core.u_result_merge.last_q stuck at 0
           note: survivor 24 (all): rtl/sram_512x32.sv:40: u_core.u_collar_fringe1.bist_men stuck at 1 in 'bist_men & bist_en', in the logic of u_core.u_fringe1.macro_bist_men
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 98 (control): rtl/fringe_timestamper.sv:302: the value after 'if (sweep_handoff) begin' stuck at 1, in the logic of u_core.u_timestamper.done_pending_q
   figures: bench_result_latency_cycles=6847 bench_results_per_sweep=72 bench_bist_cycles=20496

The default draw caught 27 of 30 (bar 26) and 19 of 20 control mutants (bar 14). It drew one
clock gate enable, mutant 17, ``output_active`` stuck at 0 in ``u_cg_output``'s enable, and the
bench caught it. No enable mutant survived, so no item stands open for an enable, and no proof
of a unit with its enable forced open was needed. The three survivors are not in the gating:
``last_q`` of the result merge, the ``A_BIST_EN`` masking of ``u_fringe1``'s functional enable
when BIST is on, and the timestamper's ``done_pending_q`` on a sweep hand-over. None was given
a better test in this run.

The twelve bench runs pass with every result byte and ``res_valid`` edge in the cycle of the
trace (the ``workload`` run compares the 1,857 entries of its trace), latency 6,847 cycles, 72 results
per sweep and BIST 20,496 cycles, as in release 1.2.

Hand-written mutants
--------------------

``bash tests/bench/mutants.sh -m 2 -j 1`` on lists from ``tests/cases/bench_mutants/mutants.txt``,
in six runs as the list grew (37 mutants). 27 were caught and 10 survived. Each caught mutant
names the first failing check:

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Mutant
     - Run
     - First failure
   * - the ten mutants of bench-1 (countdown, BIST start and length, read hold, framer, result
       bytes, sweep count, drop counts, ID)
     - as bench-1
     - as in bench-1, each by its bench check
   * - ``bank_gate_nu_start_while_disabled``
     - ``workload``
     - assertion ``u_reg_file.nu_start_gate_open``
   * - ``bank_gate_thresh_on_msb``
     - ``workload``
     - ``u_reg_file.g_thresh_check[0].thresh_gate_open``
   * - ``bank_gate_gas_line_while_disabled``
     - ``gas``
     - ``u_reg_file.g_gas_line_check[0].gas_line_gate_open``
   * - ``bank_gate_sweep_count_while_disabled``
     - ``workload``
     - ``u_reg_file.sweep_count_gate_open``
   * - ``bank_gate_write_while_disabled``
     - ``spi``
     - ``u_reg_file.write_gate_open``
   * - ``bank_gate_fifo_word_0_closed``
     - ``workload``
     - ``u_cdc_fifo.g_entry_check[0].entry_gate_open``
   * - ``bank_gate_pend_aligned_only``
     - ``workload``
     - ``u_front_end.g_pend_check[0].pend_gate_open``
   * - ``unit_gate_map_late``
     - ``workload``
     - ``map_gate_input``
   * - ``unit_gate_output_late``
     - ``workload``
     - ``output_gate_input``
   * - ``unit_gate_bist_late``
     - ``bist``
     - ``bist_gate_input``
   * - ``unit_gate_lane_late``
     - ``workload``
     - ``g_lane[0].lane_gate_input``
   * - ``unit_gate_map_no_busy``
     - ``workload``
     - ``map_gate_output``
   * - ``unit_gate_bist_no_busy``
     - ``bist``
     - ``bist_gate_output``
   * - ``unit_gate_lane_no_busy``
     - ``workload``
     - ``g_lane[0].lane_gate_output``
   * - ``unit_gate_output_no_hold_no_pulses``
     - ``workload``
     - ``output_gate_output``
   * - ``unit_gate_dispatch_busy_only``
     - ``workload``
     - ``dispatch_gate_input``
   * - ``unit_gate_dispatch_closed_on_job``
     - ``workload``
     - ``dispatch_gate_output``

Each bank gate group's assertion and the input and output assertions of all five unit gates
were each seen failing on a mutant of their enable. The dispatcher's needed two mutants written
for them after four others survived: one without sweep control's busy state, and one that
closes the gate while a job is offered.

Survivors, listed misses:

- ``unit_gate_dispatch_late``, ``unit_gate_dispatch_no_pulses``,
  ``unit_gate_dispatch_no_hold_no_pulses`` and ``unit_gate_dispatch_sweep_only``. The
  dispatcher's enable holds ``sweep_busy``, which rises at the hand-off a few cycles before
  ``start_q`` and stays high while the dispatcher or either merge holds a valid in every bench
  run, so the mutated enable is, by this reading of the RTL, open in every cycle in which the
  unit works. The bench passes with them; no register-by-register comparison was made.
- ``unit_gate_*_no_hold`` for all five unit gates: without ``active_q`` the gate still opens in
  every cycle of the runs in which a register behind it loads, because ``active`` already holds
  every output pulse of the unit. The hold term is redundant in these runs.
- ``unit_gate_output_no_pulses``: ``framer_valid`` and ``frame_done`` are set only while the
  framer is busy or holds a result, which the other terms cover.

None of the ten has a proof of equivalence.

BIST fault runs from a random start
-----------------------------------

``scripts/bist_fault_gls.sh`` on the gated synthesis netlist hung in one of eight runs: from the
random start of seed 3 ``u_reg_file``'s ``CTRL`` enable flop kept its random 1 through reset, so
BIST was refused. The flop is behind ``u_cg_ctrl``, closed through reset, and its reset net
starts at 0, so Verilator saw neither a reset edge nor a clock edge. With
``--x-initial-edge`` (an X to 0 step counts as a falling edge, as in an event-driven simulator
and as the level-sensitive reset acts in the silicon) the same bench passed 16 of 16 random
starts, and the script's 8 of 8 runs passed. The drop counter's netlist runs take the same
option. The RTL random-reset matrix keeps its build without it: with it, its bad start (reset
pins asserted from time zero) passed and the check of that bad start failed.
