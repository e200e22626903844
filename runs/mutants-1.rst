Mutant survivors of the release 1.0 RTL
=======================================

Run mutants-1 collects the mutant check's draws on the RTL of release 1.0 (commit 0240621) and
the examination of every mutant that survived them. The default draw is the one that CI and
sign-off run, and run clean-3's sign-off gave the same counts for it. The other draws were made
with the mutant check alone, for example:

.. code-block:: none

   signoff run signoff/alcove_fpe.toml -j 4 --only mutants --seed 1

The bar is 26 of 30 mutants caught over all modules and 14 of 20 more in control logic.

.. list-table::
   :header-rows: 1

   * - Draw
     - Extra benches counted
     - Caught
     - In control logic
     - Verdict
   * - default (clean-3)
     - BIST faults, far-off ADC clock, ``trig_double``
     - 27 of 30
     - 19 of 20
     - pass
   * - default, release bars (clean-4)
     - none, the main bench alone
     - 27 of 30
     - 18 of 20
     - pass
   * - ``--seed 3``
     - as default, with and without ``trig_double``
     - 24 of 30
     - 18 of 20
     - fail
   * - ``--seed 1``
     - as default
     - 28 of 30
     - 17 of 20
     - pass
   * - ``--seed 1``
     - as default and ``bist_rerun_tb``
     - 28 of 30
     - 18 of 20
     - pass
   * - ``--seed 2``
     - as default, with and without ``bist_rerun_tb``
     - 26 of 30
     - 19 of 20
     - pass

The draw of ``--seed 3`` misses the bar by two mutants. Adding ``trig_double`` left its
survivors unchanged.

How the survivors were examined
-------------------------------

Each survivor was read against the RTL to find what it changes at the ports. The seven marked
as simulated below were also applied by hand to a scratch copy of the RTL, and all 17 bench
runs then sent the same result bus, byte for byte and cycle for cycle. The wrapper's assertion
on idle macro edges fails on two of them in the ``bist`` run (``A_BIST_MEN`` of ``u_fringe1``
and ``clock_open_q`` of ``u_map_lo``), but mutants run without assertions, so the assertion
was taken out of the scratch copy for that comparison. The nine survivors of seeds 1 and 2
were run in the mutant check's own mutated model of the RTL, chosen by mutant number, through
all 21 runs of the four benches. At every change of ``res_data``, ``res_valid``, ``spi_miso``
and ``irq`` they matched the unmutated model in time and value, except where their entry says
otherwise.

No run at the ports that checks what the documents ask can catch any of the 21 survivors
listed below.

Default draw
------------

- ``last_q`` of the result merge stuck at 0 (simulated) gives lane 1 the first turn when both
  lanes offer a result in the same cycle. Only the order of the results within a frame changes,
  which the interface document's section on the result frame leaves free.
- ``done_pending_q`` of the fringe timestamper held at 1 (control, simulated) pulses
  ``ts_done`` whenever the divider is idle. Sweep control also waits for the front end's done
  pulse, 15 cycles after the hand-off, and the divider is idle at least once in every 8 cycles,
  so processing starts in the same cycle with the same crossing count.
- The test pin of the capture clock gate of ``u_map_lo`` inverted (simulated) loads the capture
  register in every cycle. The kit's SRAM model changes its output only on a read, so only the
  register's content before the first read after a reset differs, and no logic uses it.
- ``A_BIST_MEN`` held high through BIST on ``u_fringe1`` (simulated) changes only a macro pin
  while the macro neither reads nor writes.
- ``wen_q`` of the result RAM's BIST collar stuck at 1 (control) is caught only by the BIST
  fault bench, so it survives at a release, where the main bench alone counts. This was read
  from the collar's RTL and not simulated. With ``wen_q`` at 1 every BIST read of that macro
  becomes a write of the word that the read expects, and the collar compares only reads. A
  fault-free macro then ends with the same contents and the same pass bit, and only a run with
  a faulted macro model shows the mutant.

``cmd_valid_q`` of the BIST controller stuck at 0 survived this draw on an earlier RTL and is
now caught by the BIST fault bench, since extra benches count in the mutant check.

Draw of ``--seed 3``
--------------------

- ``A_BIST_MEN`` held high through BIST on ``u_result_ram``, and ``clock_open_q`` of the
  ``u_map_lo`` collar without its middle cycle (control, simulated), change only macro pins and
  clock edges while the macro neither reads nor writes.
- ``A_BIST_REN`` of ``u_map_lo`` stuck at 1 matters only on a BIST write, whose word the
  capture register never loads, since every read reloads the output first.
- ``fringe_fill_q`` in sweep control toggling in every cycle but the hand-offs (simulated)
  still holds the right bank at each hand-off. The front end's slot ring turns in every cycle
  from the datapath reset, so hand-offs always come at one parity.
- ``first_q`` of the fit divider held at 1 is equivalent, because restoring division keeps the
  partial remainder below the divisor after the first step.
- Entry 12 of the input FIFO written whenever the write pointer stands on it matters only with
  32 words truly held. That needs ``adc_dco`` at about three times ``clk``, and the sweep is
  then dropped before the changed word reaches a frame.
- ``read_busy`` of the sweep buffer stuck at 0 is unreachable. The front end writes the bank
  being read only within 16 cycles of a marker, and the reader starts after them, also when the
  next marker comes one frame after the hand-off as in ``trig_double``.
- The window of lane 0 ending without waiting for its last level (control, simulated) differs
  only when the last sample comes five cycles or more after the one before. The window takes a
  sample every other cycle, and the sweep buffer's round robin delays its word by two cycles at
  most.

Draws of ``--seed 1`` and ``--seed 2``
--------------------------------------

- ``fail_q`` of the BIST controller kept over a start (seed 1, control) is caught by the extra
  bench ``bist_rerun_tb``. It moves a stuck cell from one macro to another between two BIST
  runs and reads ``BIST_RESULT`` while each run is going, where the integration guide's section
  on memory BIST has pass and fail read 0. On this mutant (number 91 of the draw) it read 0x00002000
  while the second run was going.
- ``expect_odd_q`` of the ``u_map_lo`` collar without its reset (seed 1) and ``pre_rec``, the
  last stage of the front end's slot ring, without its reset (seed 2) take the reset value of
  the stage before them at the first ``clk`` edge of a reset. Every reset holds for two edges
  at least, since ``clk`` runs and a two-flop synchronizer releases it.
- ``A_BIST_REN`` of ``u_sweep1`` raised on BIST writes as well (seed 1) makes the macro write
  through, and the capture register loads each written word. The collar compares the register
  only after a read, and the run ends with a read of every address.
- ``enable_settle_q`` of the ``u_sweep1`` collar stuck at 1 (seed 1, control) and
  ``A_BIST_MEN`` of ``u_fringe0`` held high in the clock gate's enable (seed 2, control) add
  macro clock edges while the macro is idle, and the first also drops the idle edge that
  follows the rise of ``A_BIST_EN``. The kit's model does nothing on an edge while ``A_MEN``
  and ``A_BIST_MEN`` are low.
- ``found_q`` of lane 0 never set by a probe (seed 1, control) is redundant. When a probe
  passes, the final read is of an interval whose crossing lies at or before the position, so
  the final compare alone tells a position before the first crossing.
- Bit 16 of the timestamper's ``diff_q`` inverted at the register's output (seed 2) flips the
  stored bit in every cycle without an etalon sample, because the register holds by loading its
  own output. The EMA step reads it two cycles after the sample, after one flip, and the slot
  ring brings an etalon sample at most once in eight cycles.
- ``wait_q`` of the BIST controller counting down while idle and missing the start's load
  (seed 2) makes the wait before the first operation last 1 to 8 cycles instead of 2, depending
  on the cycle of the start. A run then ends one cycle earlier or up to six later, inside the
  bound of 24,000 cycles that the specification's section on modes, BIST and scan sets. Only
  the ``bist`` run showed it, with ``irq`` one cycle later (20,497 cycles against 20,496). A
  wait of one cycle also drops the idle edge after the rise of ``A_BIST_EN``, which the kit's
  model does not need.
- ``A_REN`` of ``u_fringe0`` held high outside BIST (seed 2) loads the capture register in
  every cycle, and the timestamper's writes then write through. The map builder takes fringe
  data only in the cycle of its ``rvalid``, two cycles after its own read. A write into the
  bank being read comes one cycle after a read at the earliest, so its word reaches the capture
  register after the read's word has been taken.

Not checked
-----------

- The wrapper's idle-edge assertion was not run on the ``enable_settle_q`` and ``u_fringe0``
  ``A_BIST_MEN`` mutants, although it checks the edge that the first of them drops.
- ``wen_q`` of the result RAM collar was read from the RTL and not simulated.
- No run of the ``--seed 3`` draw with ``bist_rerun_tb`` is recorded.
- The examination was made on the RTL of release 1.0 and not repeated on the RTL of release
  1.1, whose test points change the SRAM wrappers. The draws below show survivors at the same
  places there.

Release 1.1 RTL
---------------

On the build of run clean-8 (commit e7f247c) the default draw, in the sign-off run, caught 27
of 30 and 19 of 20 in control logic, and its survivors are those of the default draw above
(``last_q`` of the result merge, the test pin of the ``u_map_lo`` capture clock gate,
``A_BIST_MEN`` of ``u_fringe1`` and ``done_pending_q`` of the timestamper). The ``--seed 3``
draw, run alone on the same build with ``signoff run signoff/alcove_fpe.toml -j 8 --only
mutants --seed 3``, still misses its bar with the eight survivors of its list above:

.. code-block:: none

   FAIL  mutants      1 of 2 items passed, 485 s
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
        note: survivor 5 (all): rtl/sram_512x64.sv:54: u_core.u_map_lo.macro_bist_ren stuck at 1 at pin A_BIST_REN of u_core.u_map_lo.u_macro
        note: survivor 7 (all): rtl/sweep_ctrl.sv:160: the value after 'fringe_fill_q <= !fringe_fill_q;' inverted, in the logic of u_core.u_sweep_ctrl.fringe_fill_q
        note: survivor 11 (all): rtl/fit_divider.sv:56: the value after 'end else if (running_q) begin' stuck at 1, in the logic of u_core.g_lane[0].u_fit_lane.u_divider.first_q
        note: survivor 16 (all): rtl/cdc_fifo.sv:144: u_core.u_cdc_fifo.write stuck at 1 in 'write && wr_onehot_q[entry]', in the logic of u_core.u_cdc_fifo.mem_q
        note: survivor 23 (all): rtl/int_bank_mux.sv:30: u_core.u_sweep_mux.read_busy stuck at 0
        note: survivor 28 (all): rtl/sram_256x64.sv:40: u_core.u_collar_result.bist_men stuck at 1 in 'bist_men & bist_en', in the logic of u_core.u_result_ram.macro_bist_men
        note: survivor 91 (control): rtl/bist_collar.sv:70: 'enable_stage_q ^ bist_en_q' stuck at 0, in the logic of u_core.u_collar_map_lo.clock_open_q
        note: survivor 105 (control): rtl/fit_lane.sv:689: '!level_valid_q' stuck at 1, in the logic of u_core.g_lane[0].u_fit_lane.den_step_q

Control logic gave 18 of 20. The tool's note for survivor 16 does not name the FIFO entry, so
that it is entry 12, as on release 1.0, was not checked.
