Design review
=============

The plan was reviewed against the customer's requirements before any design work, by reading
concrete cases through it and recomputing its budgets. A second review of the plan followed the
same method. Each finding below failed on the plan as it then stood. The table gives the failing
case, its severity, the fix now in the specification and the test or run that covers it. Test
names are the runs of the top-level testbench (``+test=NAME``) unless stated otherwise.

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
