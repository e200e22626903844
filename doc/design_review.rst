Design review
=============

The plan was reviewed against the customer's requirements before any design work, by reading
concrete cases through it and recomputing its budgets. A second review of the plan followed the
same method. Each finding below failed on the plan as it then stood. The table gives the failing
case, its severity, the fix now in the specification and the test or run that covers it. Test
names are the runs of the top-level testbench (``+test=NAME``) unless stated otherwise. A third
review, of the scan capture cycle, was made on the release 1.0 design in the same way.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The SPI frame reset was released through a synchronizer clocked by ``spi_sclk``. SCLK is
       low between mode 0 frames, so the first two rising edges of every frame were lost and no
       register could be written.
     - Serious
     - ``spi_cs_n`` high resets the ``spi_sclk`` domain directly, with no synchronizer. The
       release is timed as a recovery check against the first rising SCLK edge.
     - ``spi`` run (first frame after reset, minimum gap, shortest setup); recovery check at
       the slow corner in sign-off.
   * - R2
     - ``adc_dco`` and ``clk`` come from different sources. At 100 ppm the 16-word input FIFO
       gained 5 words a sweep and overflowed in the second sweep.
     - Serious
     - The read side waits when empty, the trigger travels with the samples, and the write side
       drops whole frames at a sweep start when the FIFO is more than half full. Tolerates
       200 ppm.
     - ``ppm_fast`` and ``ppm_slow`` runs (three sweeps each).
   * - R3
     - Gas dips were matched to known lines in order, so one extra dip or one missing line moved
       every anchor by a line spacing without a flag. The partial first sweep after a reset did
       the same.
     - Serious
     - Each line takes the nearest dip within a window register. Fewer than two matches flag
       the sweep as unanchored. The first trigger after any reset, enable or BIST only starts a
       sweep.
     - ``gas`` run (extra dip, missing line) and ``mid_reset`` run.
   * - R4
     - With the macro clock gated by accesses, an ``A_BIST_EN`` change and the first BIST access
       landed on the same clock edge, against the macro datasheet.
     - Serious
     - The collar holds the macro clock gate open, with ``A_MEN`` and ``A_BIST_MEN`` low, in the
       cycle before, of and after each change.
     - Assertion in every SRAM wrapper, exercised by the ``bist`` run.
   * - R5
     - A BIST start written during processing overwrote the sweep bank, the map and the result
       RAM, and March patterns left the chip as results.
     - Serious
     - A start is accepted only while the datapath is idle. Otherwise it is refused and flagged.
     - ``bist_busy`` run.
   * - R6
     - With ``res_clk`` made by a mux whose select is the clock, the shared tree earned no
       common-path credit and the data fell 1.11 ns behind the forwarded edge at the slow corner.
     - Serious
     - ``res_clk`` is a buffered branch of the ``clk`` tree, with a delay matched to the output
       flops' clock-to-output, and each output register sits beside its pad.
     - Sign-off output checks of ``res_data*`` and ``res_valid`` against ``res_clk`` at the slow
       and fast corners (met in run eco-2), and the run records cts-1 and cts-2 of the window.
   * - R7
     - A map probe takes two cycles and fits finished before the map had nowhere to wait, so the
       latency margin fell from 3,300 to about 500 cycles.
     - Moderate
     - A lane writes each early fit back into its segment header and evaluates it once the map
       is complete.
     - ``workload`` run, figure ``result_latency_cycles``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Slots are sampled one after another, but every position was kept in its own slot's sample
       time. A fiber peak and an etalon crossing at the same instant differed by 0.75 sample,
       about 5% of an etalon interval, different for each fiber.
     - Serious
     - One time base for all slots: slot ``s`` adds ``s/8`` sample to every fitted position and
       crossing time. The stimulus is generated from continuous time with the slots sampled in
       turn.
     - Reference model accuracy test against the stimulus truth, and the ``workload`` run.
   * - S2
     - The relation between fringe count and wavelength was not defined. A linear reading in
       wavelength is 260 pm wrong in the middle of a 1530 to 1570 nm sweep.
     - Serious
     - The crossing count is linear in optical frequency. The start and step registers are in
       MHz, gas lines are matched and fitted in frequency, and each interval's cubic is formed
       in wavelength.
     - Reference model accuracy test against the stimulus truth, and the ``workload`` run.
   * - S3
     - A write completed on the last SCLK edge could be cleared by ``spi_cs_n`` rising while the
       request was still crossing into ``clk``.
     - Serious
     - The completed address, data and request toggle are copied into SCLK-domain flops that
       only the chip reset clears, and held until the next write.
     - ``spi`` run (``spi_cs_n`` raised right after the last bit), and the crossing check in
       sign-off.
   * - S4
     - With ``adc_dco`` 200 ppm fast and the first trigger about 20,000 cycles after reset, the
       16-word FIFO reached 8 words at the sweep start, dropped nothing and overflowed during the
       sweep.
     - Serious
     - The FIFO is 32 words deep with the same drop rule (more than half full at a sweep start).
     - ``ppm_fast`` run with the first trigger moved across a whole sweep period after reset.
   * - S5
     - The grating index was not defined. If one grating faded, the gratings after it were
       renumbered without a flag.
     - Moderate
     - The index is the segment's order within its fiber. A register holds the expected peak
       count per fiber, and every result of a fiber whose count differs is flagged.
     - ``faded`` run.

Capture review
--------------

The fixes of this review are in the RTL, the constraints, the flow and the interface document.
Items C1, C2 and C4 are covered by the gate-level capture simulation
(``scripts/scan_capture_sim.py``), which CI runs on the placed netlist and ``make signoff`` on
the final one, each item also on the bad input that must fail it. Item C3 is covered by the
sign-off command's ``capture`` mode in runs clean-7 and clean-8.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With every test input changed 2 to 10 ns after a rising edge of ``clk``, ``scan_en``
       fell before the falling edge of the last shift pulse and rose before that of the capture
       pulse. The 32 falling-edge SPI output flops at the head of chain 3 would miss their last
       shift and capture one pulse early.
     - Serious
     - ``scan_en`` changes only while ``clk`` is low, 2 to 10 ns after a falling edge, and the
       capture mode times it as an input in that window.
     - Capture simulation item C1: shift, capture and shift through all eight chains on the
       gate-level netlist against a four-state reference of the same netlist, 16 patterns. It
       fails with ``scan_en`` in the rising-edge window (222 scan-out bits wrong on the placed
       netlist of run clean-5).
   * - C2
     - No test reached the functional inputs of the macros (``A_ADDR``, ``A_DIN``, ``A_MEN``,
       ``A_WEN``, ``A_REN``, 469 pins). Scan can't observe them because the macro contents are
       unknown in capture, and BIST drives only the BIST pins, so a stuck-at on any of these
       nets escaped.
     - Serious
     - Observe-only test points in each SRAM wrapper: 62 flops in the chains, each taking the
       parity of every ``TP_FLOPS``-th functional input pin in test mode through kit XOR cells.
       The flow keeps them through the floorplan and moves each parity input onto the pin's own
       net after every repair that buffers it. ``A_BM`` is tied high.
     - Capture simulation item C2: a stuck-at on one such net of each macro changes a bit at
       scan-out and the fault-free run equals the reference. It fails with the test points'
       data held at 0, and it missed 3 of 7 stuck-ats before the taps were moved (run
       clean-5).
   * - C3
     - A capture mode that held ``scan_en`` by case analysis repeated the shift mode. It left
       ``scan_en`` itself untimed, although it changes around the capture pulse, and treated
       functional inputs that the tester drives afresh for each pattern as static pins.
     - Moderate
     - The capture mode times ``scan_en`` in its window while ``clk`` is low, and ``spi_mosi``
       and ``sweep_trig`` in the tester's window beside ``adc_data[*]`` and ``adc_frame``.
     - The sign-off command's ``capture`` mode, at every corner (runs capture-1, clean-7 and
       clean-8).
   * - C4
     - ``rst_n`` does not reach the SPI frame flops, which ``spi_cs_n`` high resets. Test mode
       left them with scan data (``bit_count_q`` at 39 with a write command, for example), and
       the first SCLK edge after exit would commit a write.
     - Moderate
     - Raise ``spi_cs_n`` before ``test_mode`` falls. The ``test_mode`` row of the interface
       document (section Pads) says so.
     - Capture simulation item C4: loads a half-framed write, leaves test mode by the
       integration guide's sequence (section Scan), then reads every register at its reset value
       and writes and reads back each writable one over SPI. With the old sequence ``NU_START``
       reads the residue 0x0aaaaaaa.

Revision 1.2 review
-------------------

Revision 1.2 changes ``ID`` and makes both ``DROP_COUNT`` fields stop at 0xFFFF, as a
metal-only ECO with spare cells on release 1.1's routed database. The plan of that change was
reviewed by the same method before the ECO was written. Run eco1-1 is ``make signoff`` of the
change, started from run clean-8's release 1.1 stages. Run clean-10 is ``make signoff`` of
commit b691795 in a fresh clone with an empty build folder, which rebuilt those stages too; it
passed every check with the same figures. The ``make eco-*`` targets below are those of commit
b691795, where release 1.2 is built. On main the drop counter and ID runs are the
``make drop-*`` targets on the merged sources (run drop-1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - make rebuilds the ECO's start from today's scripts, and the frozen check and a GDS
       comparison both compare with that rebuild. A rebuild that placed one cell differently
       passes both while the new metal masks no longer fit the released base.
     - Serious
     - A committed manifest of release 1.1's instance list and of its hand-off GDS on the held
       layers, written from run clean-8's build (``eco/release-1.1.manifest``). make checks the
       rebuilt start against it and stops before the ECO where they differ.
     - ``make eco-start-check`` passes on clean-8's build, on the rebuild of commit 05f229f and
       in runs eco1-1, clean-9 and clean-10. ``make eco-start-check-bad`` moves one spare cell by one site and fails
       naming that cell alone (run manifest-1).
   * - E2
     - The incremental router also moves neighbours and clock trunks. With 3.8 ps of hold at
       the fast corner, a faster neighbour or a moved clock leaf gives a hold miss, and the
       frozen clock tree item compares cells, places and sinks but not wires.
     - Serious
     - Only the changed nets are routed, in a scratch session from the DEF with every other net
       held as special wiring, and their wiring is spliced back. The rerouted nets are bounded
       by the nets that the ECO changes (97).
     - The frozen check's ``nets_rerouted`` goal (97 of at most 97) and the slack check in every
       mode at every corner, runs eco1-1 and clean-10.
   * - E3
     - The change's configuration includes a limits file of another name. The lock check was
       expected to fail without a locked file of its own name.
     - Not a fault
     - No change. The configuration ``alcove_fpe_eco1`` includes the locked
       ``signoff/alcove_fpe.limits.toml``.
     - The lock check of ``alcove_fpe_eco1`` in CI and in runs eco1-1 and clean-10.
   * - E4
     - 65,536 dropped sweeps need at least 524,288 cycles, so four saturating runs take over a
       million cycles, hours on a 60,000-cell netlist and again for every mutant.
     - Moderate
     - The netlist runs preload the counter flops by name a few counts below 0xFFFF and cross
       it with real events. One run on the patched RTL counts each field from 0 past 0xFFFF.
     - ``make eco-bench`` on the patched RTL and the netlists, and ``make eco-full-count``
       (run full-count-1). ``make eco-mutants`` held the preloaded runs to 14 mutants of the
       saturation guards and the ID, and they caught 14 of 14 (run eco-mutants-1).
   * - E5
     - The frozen table named the layers that may change, where the check's ``layers`` key
       names the layers that it holds. Entered as written, every rerouted wire fails the check,
       and entered the other way nothing holds TopMetal2, TopVia2 or their GDS-only fill.
     - Minor
     - ``layers`` holds TopMetal2 and TopVia2, and the GDS comparison holds them with every
       layer below Metal1, fill included.
     - The frozen check's layer items and ``make eco-gds-compare``, runs eco1-1 and clean-10. ``make
       eco-gds-compare-bad`` fails on a moved TopMetal2 shape and a moved Activ fill shape
       (run manifest-1). The frozen check is the sign-off command's own and was not tried on a
       changed shape.

Revision 1.3 review
-------------------

Revision 1.3 adds clock gating in the RTL and keeps every other target of release 1.2. Its plan
was reviewed by the same method before any gate was written (items L1 to L5), and the
specification (section Revision 1.3) holds the fixes. A second review read the gated plan with
its power goal and the specification (items G1 to G4). The last column names the runs that
cover each item on the gated RTL and on revision 1.3's layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The plan gated the front end per slot. The eight slot records (146 bits each) move one
       stage through ``ring_q[0]`` to ``ring_q[4]`` and the record stages in every cycle, so no
       flop holds one slot's state. With ``ring_q[2]`` gated by its slot's turn, the next edge
       copies its record into ``ring_q[3]`` while ``ring_q[1]`` is overwritten from
       ``ring_q[0]``, so one slot's record is held twice and another is lost with its baseline
       and open segment.
     - Serious
     - The ring and the record stages stay ungated (1,168 flops). Only the pending sample
       registers ``pend_x_q`` (8 by 14 bits) are gated, each by its slot's sample. The bank
       gates hold 1,471 flops, the input FIFO's 32 words of 16 bits included.
     - The twelve bench runs on the gated RTL (run bench-2) and on the final gated netlist (the
       sign-off command's gatesim check, runs clean-11 and clean-12), the ``workload`` run cycle for
       cycle against its trace; the preloaded drop counter runs on the synthesis and final netlists
       (own checks ``drop_gates`` and ``drop_gates_final``, runs clean-11 and clean-12); the gated
       and ungated flops per unit in run power-2.
   * - L2
     - Gated on the ``CTRL`` write select, the ``dp_reset`` countdown is set to 15 in the cycle
       after the write and then never counts down, so the datapath stays in reset until
       ``rst_n``. ``bist_start_q`` is set once and held, so BIST restarts after every run.
       ``read_hold_q`` gated on writes returns stale SPI read data.
     - Serious
     - Each register file flop is gated by its own load condition: configuration registers by
       their registered write select, counters by their registered event, the read hold
       register by ``read_strobe_q`` and the SPI hand-over registers by the toggle's change.
       Strobes, pulse and event registers, the countdown, status and the synchronizers stay
       ungated (77 flops).
     - Now (run bench-1): the ``mid_reset`` run writes ``CTRL.dp_reset`` while the
       ``dp_reset`` case is captured and checks its two sweeps after the next trigger and the
       model's counters; the ``bist`` run makes two BIST runs in a row, each with its pass bits
       and its 20,496 cycles, and then 24,000 cycles with no third start; the ``spi`` run reads
       each of 38 registers right after a write to another. ``make bench-mutants`` saw each
       check fail on a hand-written mutant (countdown stuck, BIST start held, stale read
       hold). With the gating (runs bench-2 and clean-11): the same runs on the gated RTL and
       on the final netlist, the same three mutants caught again on the gated RTL, and each bank
       gate group's assertion seen failing on a mutant of its enable.
   * - L3
     - A unit gate closed on the idle state alone holds the pulses that a unit sets on the edge
       that returns it to idle. The framer's ``valid_q``, checksum and ``done_q`` hold, so
       ``res_valid`` stays high with the checksum byte repeated, ``SWEEP_COUNT`` counts once
       per cycle, and sweep control leaves ``RUN`` early and swaps banks under working lanes. A
       lane's ``wb_valid_q`` does the same to the dispatcher's written count.
     - Serious
     - A unit is idle only with its state idle and every output valid, done and pulse register
       at 0, and its gate closes one cycle after that. Each enable includes the pulse or
       request that wakes the unit. RTL assertions fail when such a register is 1, or a
       request reaches the unit, while its gate is closed.
     - Now (run bench-1): the ``workload`` run checks every result byte and ``res_valid`` fall
       in value and ``clk`` cycle against ``tests/cases/workload/trace.hex``, taken once from
       the ungated RTL by ``scripts/gen_workload_trace.py``, and reads ``SWEEP_COUNT``,
       ``DROP_COUNT`` and ``STATUS`` against the model. ``make bench-trace-bad`` sees it fail on
       a trace with one byte a cycle late, and ``make bench-mutants`` on held framer valid and
       done, late result bytes and a doubled sweep count. With the gating (run bench-2): the
       assertions, live in every bench run, the input and output assertions of all five unit
       gates each seen failing on a mutant of its enable, and the same runs on the gated RTL
       and the final netlist. Ten enable mutants survived, with the reasons read from the RTL
       (listed in bench-2).
   * - L4
     - ``sg13g2_slgcp_1`` rises in 105 ps into 23.4 fF and 167 ps into 39 fF at the typical
       corner. Eight scan flops (23.5 fF) with 80 to 140 um of wire give about 35 to 44 fF and
       150 to 187 ps, over the clock-pin slew limit of 150 ps, on about 375 bank gates.
     - Moderate
     - A bank gate drives at most four flops directly, or one clock buffer beside it. At the
       slow corner the gate reaches 150 ps at about 21 fF, so four flops (11 fF) leave about
       10 fF for wire.
     - The sign-off clocks and electrical checks at every corner with the constraints' 150 ps
       clock-path limit, and ``make clock-slew`` on the final layout in every mode and at every
       corner (runs clean-11, clean-12, clean-14 and clean-15). ``make clock-slew-bad`` fails
       on a leaf buffer downsized to ``sg13g2_buf_1``. The clock pads' core nets are judged
       too: with rows above the map SRAMs (item P1) they meet the limit at the typical and fast
       corners and at the first buffers' inputs, and the three pads' own core pins stay open at
       the slow corner, as known issues, since the pad cell's own fall is over 150 ps there
       (0.188 to 0.192 ns, run clean-15).
   * - L5
     - The flops of the reset stretch and the one-cycle hold of the unit enables take the
       chains past the 999 to 1,000 flops that release 1.2 reached.
     - Minor
     - The target is eight chains balanced within one flop, with no fixed length.
     - The own chain checks (``scan/chains`` of ``scripts/check_floorplan.py`` and
       ``chains/balance`` of ``scripts/scan_chains.py``) and the scan shift simulation on
       revision 1.3's layouts (runs clean-11 and clean-12).

   * - G1
     - An enable stuck at 1 (the OR of ``active``, ``active_q`` and the reset stretch, an
       ``active_q`` flop, a ``gate_open_q`` bit, or a bank enable formed apart from its
       registers' load condition) opens the gate in every cycle, and every register still loads
       by its own condition, so no port changes and no test can catch it. The sign-off command
       replaces such a mutant only when its proof finishes.
     - Serious
     - Each bank gate is driven from the same net as its registers' load condition, so that a
       mutant on it also changes what they load. The default draw runs on the gated RTL before
       the layout and is recorded; an enable survivor is listed with its reason.
     - Run bench-2: the default draw on the gated RTL caught 27 of 30 and 19 of 20 control
       mutants; it drew one enable mutant (``output_active`` stuck at 0), which was caught, and
       none of the three survivors is in the gating. The same check in run clean-11. In run
       clean-12, on the repaired RTL, the draw changed: one of its three survivors inverts the
       ``test_enable`` of ``u_map_lo``'s capture gate, which then stays open in function mode.
       The macro's output changes only at a read (the kit's model), so the capture register
       then differs only between a reset and the first read, when nothing reads it; no port
       changes, by reading the RTL, and its proof did not finish. No bench test can catch it,
       and it stays open.
   * - G2
     - The map builder's exception had a false reason: a divider loads only in
       ``SEARCH_DIVIDE`` or when ``issue`` reaches its slot, so in the ``edges`` case a sweep
       loads no divider and an assertion of a reload after each wake fails. The specification
       listed none of the frozen registers.
     - Moderate
     - The specification (section Revision 1.3, Map builder exception) lists the frozen
       registers by name: the matcher's ``valid_q``, ``count_q``, ``offset_q`` and
       ``distance_q`` and the seven dividers' ``rem_q``. Assertions check the read conditions:
       ``count_read_valid``, ``clear_empties_store``, ``full_after_load`` and
       ``quotient_after_load``. No reload after a wake is asserted.
     - The four assertions in every bench run, and the ``workload`` run cycle for cycle against
       its trace (runs bench-2, clean-11 and clean-12).
   * - G3
     - Balancing the ``adc_dco`` tree to the 32 FIFO word gates can delay
       ``u_adc_capture.data_q`` by about 0.1 ns at the fast corner, where it already loses
       62 ps of hold to the fill.
     - Minor
     - Read that register's hold at the fast corner with the fill grounded after CTS.
     - ``make cts-report`` after CTS (hold of ``data_q`` 0.585 ns at the fast corner, 0.377 ns
       at the slow corner, placement parasitics and no fill, balanced trial tree, run gated-2), the sign-off slack check
       at the fast corner and the own ``fill_timing`` check on the final layout (runs clean-11 and
       clean-12).
   * - G4
     - The result window has about 0.15 ns on each side, and the ``res_clk`` branch drives the
       pad's 37 fF input, so a buffer list that changes the branch or the leaves of ``res_data``
       and ``res_valid`` moves the window.
     - Minor
     - The branch keeps its structure from ``flow/res_clk_branch.tcl``, and one
       ``sg13g2_buf_8`` beside the two ``res_clk`` leaves feeds both, so that both keep a common
       parent. The window is read after CTS.
     - ``make cts-report`` after CTS (window setup 0.052 ns and hold 0.193 ns in the balanced
       trial tree, run gated-2) and the sign-off slack check of ``res_data`` and ``res_valid``
       against ``res_clk`` (runs clean-11 and clean-12).

Clock pad rows review
---------------------

The map SRAMs moved 40 um below the core's north edge, so that rows run above them for the clock
pads' first buffers, and the ``adc_dco`` pad net got the same ``sg13g2_buf_2`` as the other two
(specification, sections Floorplan and Clock structure). The change was reviewed by the same
method before its first full run, on the specification's text, the scripts and the routed
database of a trial with the SRAMs moved (run padnet-1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The specification's clock tree table, its list of edits and its slew paragraph still
       gave the 330 um pad nets and the single ``sg13g2_buf_16`` on ``adc_dco``, against the
       new floorplan paragraph and the flow.
     - Moderate
     - The specification's sections Floorplan and Clock structure describe the rows above the
       map SRAMs and the buffers on all three pad nets.
     - The clock balance lines of the clock tree stage (run clean-15).
   * - P2
     - The pads' core pins cannot meet 150 ps at the slow corner on any layout: the trial read
       0.188 ns at ``u_pad_clk/p2c`` and 0.214 ns at ``u_pad_adc_dco/p2c`` (run padnet-1). The
       pad's Liberty measures slew from 10% to 90% and the standard cells' from 20% to 80%, so
       the same edge read 0.141 ns at the buffer input beside the ``clk`` pad.
     - Moderate
     - None in the layout: the pins stay misses with their figures, and the known issues give
       both thresholds. No limit is eased.
     - ``make clock-slew`` on the final layout (run clean-15).
   * - P3
     - The spare grid keeps 30 um from the macros, so its row at y = 1,630.44 um falls inside
       the keep-out of the moved SRAMs: 76 groups, where the documents said 84.
     - Minor
     - The documents give 76 groups and 456 cells.
     - The spare cell line of the placement log (run clean-15).
   * - P4
     - The drop was stated as 39.90 um; the flush position is already 0.18 um below the edge,
       so the SRAMs' top edges stand 40.08 um below it.
     - Minor
     - The specification gives 40.08 um, and the own floorplan check holds the map SRAMs 40 to
       43.78 um below the edge.
     - ``macros/u_map_lo`` and ``macros/u_map_hi`` of the own floorplan check, which fails on a
       map SRAM moved back to the edge (``make check-floorplan-bad``).
