alcove-fpe specification
========================

alcove-fpe is the peak engine of a six-fiber swept-laser FBG interrogator, built as a standalone
IHP SG13G2 chip with a 64-pad ring. It takes the board's time-multiplexed ADC stream, finds the
grating peaks of every laser sweep, converts each peak position to a wavelength with a map
calibrated on an etalon and a gas cell, and streams one result per grating to the host FPGA over
an 8-bit source-synchronous bus. The host configures the chip and reads its status over SPI.
The core runs at 100 MHz and holds about 31,000 standard cells and seven single-port SRAM macros
with built-in BIST ports.

What is seen at the pads and registers is specified in the interface document. This document
describes how the chip works, the number formats and algorithms that the reference model and the
testbench follow bit for bit, and the physical plan.

Data path
---------

Eight slots arrive in a fixed order, one 14-bit sample per ``clk`` cycle after the input FIFO.
Slots 0 to 5 are fibers, slot 6 is the etalon and slot 7 the gas cell. A sweep is nominally
6,250 samples per slot, 50,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 26 16 34

   * - Unit
     - Module
     - Clock
     - Memories
   * - ADC capture and input FIFO
     - ``adc_capture``, ``cdc_fifo``
     - ``adc_dco``, ``clk``
     - none
   * - Front end
     - ``front_end``
     - ``clk``
     - writes the sweep buffer
   * - Fringe timestamper
     - ``fringe_timestamper``
     - ``clk``
     - writes the fringe table
   * - Sweep control
     - ``sweep_ctrl``
     - ``clk``
     - none
   * - Map builder
     - ``map_builder``
     - ``clk``
     - reads the fringe table, writes the map
   * - Fit dispatcher
     - ``fit_dispatch``
     - ``clk``
     - reads segment headers
   * - Fit lanes, ``FIT_LANES`` copies
     - ``fit_lane``
     - ``clk``
     - read and write back the sweep buffer, read the map
   * - Result FIFO and framer
     - ``result_fifo``, ``output_framer``
     - ``clk``
     - result RAM
   * - SPI and register file
     - ``spi_slave``, ``reg_file``
     - ``spi_sclk``, ``clk``
     - none
   * - BIST
     - ``bist_controller``, ``bist_collar``
     - ``clk``
     - all seven
   * - Clocks and resets
     - ``clock_reset``
     - all
     - none

While sweep ``k+1`` is captured into one bank of the sweep buffer and the fringe table, sweep
``k`` is processed from the other bank. The front end cuts each fiber's peaks and the gas cell's
dips into segments. The timestamper records the etalon's zero crossings. When the sweep ends, the
lanes fit the gas dips first, the map builder anchors the crossing count to the matched gas lines
and writes one map word per etalon interval, and the lanes fit the fiber peaks and evaluate their
wavelengths from the map. The framer sends the results as one frame per sweep.

Time base
---------

Sample ``n`` of slot ``s`` is taken at ``8n + s`` ADC cycles after the first slot 0 of the
sweep. Every position in the chip is kept on this common time base, in samples, as an unsigned
Q13.10 number (23 bits, the value times 1024). A position computed in slot ``s``'s own sample
numbers gets ``s * 128`` added. Without this offset a fiber peak and an etalon crossing at the
same instant would differ by 0.75 sample, about 5% of an etalon interval.

Optical frequency is kept in MHz, wavelength in fm. The etalon's crossings are evenly spaced in
optical frequency, so the crossing count is linear in frequency and the map converts to
wavelength only when each interval's cubic is formed.

Front end
---------

The front end keeps a baseline for every slot, as a 24-bit state ``B`` with 10 fraction bits.
After a chip or datapath reset each slot is unprimed. The first sample ``x`` of a slot primes it
with ``B = x * 1024``. Every later sample that is not inside an open segment updates it:

.. code-block:: none

   B = B + ((x * 1024 - B) >> BASE_SHIFT[3:0])      (arithmetic shift, rounds down)
   b = B >> 10                                       (integer baseline)

The baseline persists across sweeps. The level of a sample is ``d = x - b`` for fibers and
``d = b - x`` for the gas cell. The level ``d`` of a sample uses the baseline from before that
sample's update.

A segment opens on a sample of an idle slot with ``d > THRESH[s]``. It stores the slot's two
previous samples as lead-in (fewer at the sweep start), then this sample, and records the
starting sample number ``n0``, the baseline ``b`` used for the test and its index, the number of
segments the slot has opened in this sweep. Each sample is then stored. The segment closes after
the second consecutive sample with ``d <= THRESH[s]`` (both are stored), when it holds 40 samples
(clipped), or at the sweep end (cut). A segment that closes by its second low sample is not
clipped, even at 40 samples. The slot is then idle and can open again.

A sweep holds at most 12 segments per fiber, 16 for the gas cell and 88 in all. A segment that
finds no room is not opened, and ``DROP_COUNT`` and ``segment_drop`` count it. Segment ``j``
takes words ``11j`` to ``11j+10`` of the bank: a header and ten words of four samples.

.. list-table:: Segment header (word ``11j``)
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 2:0
     - Slot (0 to 5, or 7)
   * - 6:3
     - Index within the slot (0 to 15)
   * - 19:7
     - ``n0``, sample number of the first stored sample
   * - 25:20
     - Length, 1 to 40 stored samples
   * - 26
     - Clipped at 40 samples
   * - 27
     - Cut by the sweep end
   * - 41:28
     - Baseline ``b`` at the opening
   * - 63:42
     - 0

Sample ``i`` of the segment is in word ``11j + 1 + i/4``, bits ``16(i mod 4) + 13`` down to
``16(i mod 4)``, with the two bits above each sample at 0 and unused samples at 0.

Fringe timestamper
------------------

The etalon slot has its own baseline, by the same rule with ``BASE_SHIFT[7:4]``, updated on
every etalon sample. With ``d = x - b``, the timestamper runs a hysteresis detector. In state low,
a sign change from ``d < 0`` to ``d >= 0`` between samples ``m`` and ``m+1`` becomes the candidate.
When ``d`` of sample ``m+1`` or a later sample exceeds ``ETALON_HYST`` with a candidate present, a
rising crossing is recorded at the candidate and the state becomes high. State high works the same
way for falling crossings with ``d < -ETALON_HYST``. State and candidate are cleared at every sweep
start. The crossing time between the samples with levels ``d0`` and ``d1`` is

.. code-block:: none

   frac = floor(|d0| * 1024 / (|d0| + |d1|))
   t    = m * 1024 + frac + 6 * 128

Each crossing takes a 32-bit entry: [22:0] the time, [23] 1 for a rising crossing, [31:24] 0.
A bank holds 512 entries. Further crossings are dropped and set ``fringe_overflow``.

Gas dips and peaks: the fit
---------------------------

A lane forms ``y_i = max(1, x_i - b)`` for a fiber segment, or ``y_i = max(1, b - x_i)`` for a
gas segment, for ``i = 0`` to ``L - 1``. The amplitude ``A`` is the largest ``y_i``, and ``m``
the first index where it occurs.

The Gaussian fit is a least-squares parabola through the base-2 logarithm of seven samples. The
logarithm uses a 17-entry table ``LT[k] = round(4096 * log2(1 + k/16))``, that is 0, 358, 696,
1016, 1319, 1607, 1882, 2145, 2396, 2637, 2869, 3092, 3307, 3514, 3715, 3908 and 4096, with
linear interpolation:

.. code-block:: none

   e = position of the leading one of y (0 to 13)
   f = ((y << 13) >> e) & 0x1FFF
   k = f >> 9,  r = f & 0x1FF
   LOG2(y) = (e << 12) + LT[k] + (((LT[k+1] - LT[k]) * r) >> 9)

The window is centred at ``c = min(max(m, 3), L - 4)``. With ``Lw_j = LOG2(y_(c+j))`` for
``j = -3`` to ``3``, ``T0 = sum Lw_j``, ``T1 = sum j Lw_j`` and ``T2 = sum j^2 Lw_j``, the vertex
of the least-squares parabola lies at ``-3 T1 / (2 (T2 - 4 T0))`` samples from ``c``:

.. code-block:: none

   den   = 2 * (T2 - 4 * T0)
   delta = floor(-3 * T1 * 1024 / den),  limited to +-3584 (3.5 samples)
   position = (n0 + c) * 1024 + delta + s * 128

A position below 0 is held at 0. A segment shorter than seven samples, or one with ``den >= 0`` (no
peak curvature), takes the centroid instead and sets the fallback flag. So does a limited ``delta``.
The centroid, also selected per slot by ``FIT_MODE``, is

.. code-block:: none

   position = n0 * 1024 + floor(1024 * sum(i * y_i) / sum(y_i)) + s * 128

Map builder
-----------

The builder works on the sweep's ``K`` crossing times ``t_0`` to ``t_(K-1)`` and the positions
``g`` of the fitted gas dips.

1. The expected count of each valid gas line ``L`` is
   ``E_L = floor((NU_START - nu_L) * 1024 / NU_STEP)``, in crossings with 10 fraction bits.
2. A dip at ``g`` with ``t_k <= g < t_(k+1)`` has the count
   ``C = k * 1024 + floor((g - t_k) * 1024 / (t_(k+1) - t_k))``. Dips outside the crossings have
   no count.
3. Each valid line, in ascending order, takes the dip nearest to ``E_L`` within
   ``MATCH_WINDOW`` (the smaller count on a tie). A dip can be taken by more than one line.
   Unlisted dips and unmatched lines are ignored.
   This makes an extra dip or a missing line harmless.
4. With ``M >= 2`` matched lines, pairs ``x_j = C`` and ``y_j = NU_START - nu_L`` give the
   anchor as an exact least-squares line of the residual against the nominal registers:

   .. code-block:: none

      r_j  = y_j * 1024 - NU_STEP * x_j
      den  = M * sum(x_j^2) - (sum x_j)^2
      e_q8 = floor((M * sum(x_j r_j) - sum(x_j) * sum(r_j)) * 256 / den)
      a_q8 = floor((sum(r_j) * 256 - e_q8 * sum(x_j)) / (M * 1024))

   ``e_q8`` corrects the step and ``a_q8`` the offset, both in MHz with 8 fraction bits. With
   ``M < 2`` or ``den <= 0`` both are 0 and the sweep is unanchored.
5. Crossing ``k`` has the frequency and wavelength

   .. code-block:: none

      nu_k     = NU_START - floor((a_q8 + (NU_STEP * 256 + e_q8) * k) / 256)       (MHz)
      lambda_k = floor(299792458000000000 / nu_k)                                (fm)

6. Interval ``k`` (``k = 0`` to ``K - 2``) gets a Catmull-Rom cubic through ``P0`` to ``P3`` =
   ``lambda_(k-1)`` to ``lambda_(k+2)``, with ``2 lambda_0 - lambda_1`` and
   ``2 lambda_(K-1) - lambda_(K-2)`` beyond the ends:

   .. code-block:: none

      c0 = P1
      c1 = (P2 - P0) >> 1
      c2 = (2 P0 - 5 P1 + 4 P2 - P3) >> 1
      c3 = (3 P1 - P0 - 3 P2 + P3) >> 1

   ``c1`` is limited to 24 signed bits, ``c2`` and ``c3`` to 16.

Because the count is linear in frequency, the cubic follows ``lambda = c / nu`` across the
interval, and a wrong linear reading in wavelength (260 pm at the middle of a 1530 to 1570 nm
sweep) cannot arise.

.. list-table:: Map word, interval ``k`` at address ``k``
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 22:0
     - ``t_k``
   * - 39:23
     - ``T_k = t_(k+1) - t_k`` (limited to 17 bits)
   * - 71:40
     - ``c0``
   * - 95:72
     - ``c1``
   * - 111:96
     - ``c2``
   * - 127:112
     - ``c3``

Bits 63:0 are in ``u_map_lo`` and bits 127:64 in ``u_map_hi``, at the same address.

Evaluation
----------

A lane finds the interval of a position ``tau`` by a binary search over the map: ``k`` is the
largest interval with ``t_k <= tau``. It then computes

.. code-block:: none

   u      = floor((tau - t_k) * 65536 / T_k),  limited to 0 .. 65535
   h3     = (u * c3) >> 16
   h2     = (u * (c2 + h3)) >> 16
   h1     = (u * (c1 + h2)) >> 16
   lambda = c0 + h1,  limited to 0 .. 2^32 - 1

A position before ``t_0`` uses interval 0 with ``u = 0``, one at or after the last crossing uses
the last interval with ``u = 65535``. Both set the out-of-map flag. A sweep with fewer than two
crossings has no map: its results carry wavelength 0 and the flag.

Dispatch and processing order
-----------------------------

When a sweep is handed over, the dispatcher reads the headers of its ``N`` segments. It gives the
gas segments to free lanes first. Their positions go to the map builder, which starts once all
have arrived. It then gives the fiber segments to free lanes in segment order. A lane that
finishes a fiber fit before the map is complete writes the position, amplitude and flags over
the segment's header and takes the next segment. Once the map is complete, the waiting positions
are read back and evaluated by free lanes, and later fits are evaluated at once. A lane fits a
segment in at most 100 cycles and evaluates one in about 61.

.. list-table:: Write-back word, over the header of segment ``j``
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 22:0
     - Position
   * - 36:23
     - Amplitude
   * - 40:37
     - Fit flags: [0] fallback, [1] clipped or cut
   * - 44:41
     - Index
   * - 47:45
     - Slot
   * - 62:48
     - 0
   * - 63
     - 1

Every fiber segment gives exactly one result, written to the result FIFO in the order of
completion. The grating index is the segment's order within its fiber. A fiber whose segment
count differs from its ``EXPECT`` field has the count-mismatch flag on every result, so the host
can rematch its gratings by wavelength.

Sweep control
-------------

A sweep ends at the next trigger marker. If the processing side is idle, the sweep buffer and
fringe table banks swap and the finished sweep is processed. Otherwise the finished sweep is
dropped, ``overrun`` is set, the banks stay, and capture restarts in the same banks. A drop
never changes the sweep being processed, even when its marker comes one frame after the
hand-off, while the front end still writes the last words of the cut segments. After any
reset, after ``CTRL.enable`` rises and after BIST, the first marker only starts a sweep. The
processing side is idle again once the framer has sent the frame's last byte.

The sweep number counts processed sweeps from 0 after a chip or datapath reset.

Sweep timeline and latency
--------------------------

Latency is counted from the ``sweep_trig`` rising edge at the pad that ends sweep ``k`` to the
last ``res_clk`` rising edge with ``res_valid`` high in sweep ``k``'s frame. The bound is 8,000
cycles. The worst case has 72 fiber peaks, 16 gas lines and 512 crossings, with two lanes. The
times below were read from a whole-chip simulation of the workload case with two lanes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles after the trigger
   * - Trigger synchronized, marker at the front end, tail writes, hand-over
     - 22
   * - Dispatcher and map builder started
     - 39
   * - All 16 gas fits done (the builder has computed the dip counts meanwhile)
     - 1,063
   * - Map complete: line matching, anchor fit, 511 intervals at about 5 cycles
     - 4,477
   * - First result
     - 4,546
   * - Last result, after the waiting and later fiber fits are evaluated at about 61 cycles
       each on two lanes
     - 6,829
   * - Trailer sent
     - about 6,845

This leaves about 1,150 cycles of margin. The bench's ``workload`` run measures the figure:
6,847 cycles at the current RTL. The map is the longest step. Its 511 intervals are limited by
the wavelength divisions, seven dividers of 34 cycles each working in turn. Three lanes would
bring the figure to about 6,070 cycles and four to about 5,750.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 32 18 14 14

   * - Instances
     - Macro
     - Role
     - Written by
     - Read by
   * - ``u_sweep0``, ``u_sweep1``
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - sweep buffer banks
     - front end, lanes
     - dispatcher, lanes
   * - ``u_fringe0``, ``u_fringe1``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - fringe table banks
     - timestamper
     - map builder
   * - ``u_map_lo``, ``u_map_hi``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - map bits 63:0 and 127:64
     - map builder
     - lanes
   * - ``u_result_ram``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - result FIFO
     - lanes
     - framer

Each macro sits in a wrapper with a clock gate and a bare capture register. The macro's read data
goes straight into the capture register, with no enable, scan or BIST logic in front of it. The
capture register is clock-gated in the cycle after a read and left out of the scan chains. Bank
selection and every other use of the data come after it, so a read requested in cycle ``c`` is
used in cycle ``c + 2``.

The 1,024-word macro gives its data 7.29 ns after the clock at the slow corner, the 512-word
macros 6.42 ns and 6.38 ns, and the 256-word macro 5.15 ns. With 0.3 ns setup uncertainty, 5%
derate and the capture flop's setup, the 1,024-word read leaves about 1.5 ns for the clock skew
and wire, which the clock plan gives by clocking the macros about 0.3 ns early.

``A_BM`` and ``A_BIST_BM`` are tied high and ``A_DLY`` is tied high, as the datasheet asks.
``A_CLK`` and ``A_BIST_CLK`` share the gated clock, because the Liberty times ``A_DOUT`` from
``A_CLK`` only.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - Clock
     - Source
     - Period
     - Contents
   * - ``clk``
     - pad ``clk``
     - 10 ns (40 ns in scan shift)
     - core logic and macros
   * - ``adc_dco``
     - pad ``adc_dco``
     - 10 ns
     - ADC input registers, trigger synchronizer, FIFO write side
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 100 ns
     - SPI shift register, bit counter, write and read hand-over flops
   * - ``res_clk``
     - generated on pad ``res_clk`` from ``clk``
     - 10 ns
     - forwarded clock, no sinks

The input FIFO is 32 words of 16 bits (sample, frame bit and sweep marker) with Gray pointers,
each pointer bit through a two-flop synchronizer. The read side takes a word whenever one is
present. When the write side's occupancy is more than 16 words at the first frame of a new
sweep, it drops whole frames there until it holds 8 or fewer. A marker that comes while it
drops is kept and goes out on a later frame written, one marker a frame, so every trigger still
ends a sweep. At 200 ppm the FIFO gains 10 words
a sweep, and pointer synchronization adds about 4 words of apparent occupancy. The worst sweep
starts just under the drop level, at 16 words, and ends at 26, so 32 words cover the offset with
a margin of 6. A 16-word FIFO would overflow during the sweep. An overflow that still happens
drops the sweep. The FIFO holds its overflow flag until it writes the next sweep's first word,
so each sweep that loses a word raises the flag again.

A completed SPI write copies its address and data into ``spi_sclk`` hold flops and toggles a
request flop. Only the chip reset clears them, so ``spi_cs_n`` rising right after the last bit
cannot erase a write that is still crossing. The toggle crosses into ``clk`` through two flops,
and the register file takes the held address and data on the toggle's change. A read toggles a
read request after its command byte. The core loads the read-hold register within four
``clk`` cycles, and the ``spi_sclk`` domain takes it at the falling edge that starts the data
phase, 800 ns later. Because SCLK stops between frames, that hand-back is qualified by the frame
protocol, not by a synchronizer.

Every crossing and asynchronous input is bounded in the constraints by a maximum delay of at most
10 ns with its hold check cut, with the reason beside it.

ADC clock far off frequency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface allows ``adc_dco`` to differ from ``clk`` by 200 ppm. Outside that range the chip
still behaves in a defined way, which you can rely on when the board's ADC clock fails or is set
wrongly.

A slow ``adc_dco`` does no harm, however slow it runs, as long as ``sweep_trig`` keeps the
interface's pulse widths. The read side takes each word as soon as
its synchronized copy of the write pointer shows it, and the front end handles each sample when
its slot comes round, so the FIFO runs empty between words. Frames, flags and counters are those
of the nominal clock, bit for bit. A sweep only lasts more ``clk`` cycles.

A fast ``adc_dco`` raises the FIFO's occupancy by the offset times the words written, which is
100 words in a sweep of 6,250 frames at +2,000 ppm and 500 words at +1%. The drop rule brings it
back to 8 words at each sweep start. The time base then starts at the first frame written (the
frame after it where a trigger came inside the dropped frames), so
peaks and etalon crossings move together and the wavelengths keep their accuracy, but a peak
inside the dropped frames is lost. A sweep can gain about 24 words before the write side counts
32 and the FIFO is full, so sweeps of 6,250 frames overflow above about +500 ppm. Without
triggers the drop rule never acts, and the FIFO fills at any positive offset, after 160,000 words
at +200 ppm.

While the FIFO is full, each word that arrives is lost, and the words it holds are kept and read
in order. A lost word moves the later samples of its frame into the wrong slots, so the chip
sends no result from a sweep that lost a word. It reports every loss as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - When the word is lost
     - What you see
   * - In a sweep in capture, between its marker and the next
     - The sweep is dropped at its end and sends no frame. ``DROP_COUNT`` [31:16] counts it,
       ``STATUS.fifo_overflow`` is set, and the frame of the next processed sweep has flag
       bit 2.
   * - With no sweep in capture, before the first marker after a reset, a rising
       ``CTRL.enable`` or BIST
     - ``STATUS.fifo_overflow`` is set. Nothing is dropped.

This holds while ``adc_dco`` runs at less than about 1.5 times the ``clk`` frequency. Faster,
the FIFO can fill while the front end still reads the last words before a marker, and the
overflow then reaches ``clk`` in time to be charged to the sweep before the marker. That sweep
is dropped in place of the one that lost the words, which is sent.

``STATUS.overrun`` does not rise. The damaged samples of a dropped sweep can still open extra
segments and crossings while it is captured, so ``STATUS.segment_drop``,
``STATUS.fringe_overflow`` and the segment count in ``DROP_COUNT`` may rise with an overflow.

Once ``adc_dco`` is back in range, the next sweep start drains the FIFO by the drop rule, and
the sweeps after it are processed normally. Clear ``STATUS.fifo_overflow`` by writing 1 to it.
An ADC-side reset empties the FIFO at once.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Reset
     - Source
     - Clears
     - Minimum length
   * - Chip reset
     - ``rst_n`` low
     - every domain, the register file and the SPI hand-over flops
     - 16 cycles of both ``clk`` and ``adc_dco``, running
   * - Datapath reset
     - ``CTRL.dp_reset``
     - the ``clk`` datapath from front end to framer
     - held 16 ``clk`` cycles inside
   * - ADC-side reset
     - ``CTRL.adc_reset``
     - the ``adc_dco`` domain and both sides of the input FIFO
     - 16 cycles of both clocks
   * - SPI frame reset
     - ``spi_cs_n`` high
     - the SPI shift register and bit counter
     - 100 ns between frames

Each reset but the SPI frame reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain, with one exception. ``spi_sclk`` idles between frames, so the SPI
hold flops and the frame enable take the chip reset as released on ``clk``, and the hold flops load
only in a frame that the enable took at its first SCLK edge, after the release. Sixteen cycles cover
the synchronizers (two cycles), the FIFO pointer synchronizers on the other side (three cycles) and
the deepest pipeline that must empty.

A reset of one domain alone has these effects. A chip reset returns everything to its reset
values, so the host must write the configuration again. A datapath reset discards the sweep in
capture and the sweep in processing, empties the result FIFO, stops a frame in progress (the host
discards a frame without its trailer), primes the baselines again, restarts the sweep number and
clears the frame flags pending for sweeps dropped before it. The registers and the SPI keep their
state. An ADC-side reset empties the input FIFO and clears the trigger synchronizer. The datapath
sees no samples meanwhile, and the next marker only starts a sweep. A ``sweep_trig`` that is high
when an ADC-side or chip reset ends makes no edge.
An SPI frame reset aborts the frame in progress.

No port accepts a transfer while the logic behind it is in reset. An SPI frame whose first SCLK edge
comes during a chip reset, or during which the chip reset asserts, is ignored whole; a read in it
sends 0 from the first falling SCLK edge after the reset asserts. Samples during an ADC-side reset
are discarded. No frame byte leaves during a datapath reset. The first access after a reset ends, an
SPI frame or a sample in the first cycle, is taken normally.

Modes, BIST and scan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 14 48

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk`` period
     - What runs
   * - ``func``
     - 0
     - 0
     - 10 ns
     - normal operation
   * - ``bist``
     - 0
     - 0
     - 10 ns
     - the BIST controller owns all seven macros
   * - ``shift``
     - 1
     - 1
     - 40 ns
     - the eight scan chains shift

BIST is started by ``CTRL.bist_start`` and accepted only while the datapath is idle. The
controller runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) with a solid
and a checkerboard background on all seven macros in parallel, one operation per cycle, over the
1,024 addresses of the largest macro. Each collar skips addresses beyond its macro's depth,
drives the macro's ``A_BIST_*`` pins, expands the background and compares the capture register
with the expected word two cycles later. A run takes 2 x 10 x 1,024 = 20,480 operation cycles
plus the enable changes, against the bound of 24,000. The collar holds the macro clock gate open
with ``A_MEN`` and ``A_BIST_MEN`` low in the cycle before, of and after each ``A_BIST_EN``
change, so the macro sees idle edges there. Pass and fail per macro and a done flag are read in
``BIST_RESULT``.

The two backgrounds find different faults. A solid word holds equal bits, so a short between
neighbouring bits of one word is found only by the checkerboard, where neighbours differ. Bits of
equal parity are equal in both backgrounds, and a short between them is not found.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Fault in one macro
     - Solid background
     - Checkerboard
   * - A bit cell stuck at 0 or 1
     - found
     - found
   * - Two words aliased by an address decoder fault
     - found
     - found
   * - A short between neighbouring bits of one word
     - missed
     - found
   * - A short between bits ``i`` and ``i + 2`` of one word
     - missed
     - missed

The BIST fault bench plants each of the first three faults in each macro in turn and checks that
``BIST_RESULT`` flags that macro alone. You can run it on a gate netlist with
``scripts/bist_fault_gls.sh``.

In ``test_mode`` the ``adc_dco`` and ``spi_sclk`` roots are replaced by ``clk`` through clock
multiplexers, every clock gate is opened by ``scan_en``, and each domain's reset follows
``rst_n``. The SPI shift register and bit counter keep ``spi_cs_n`` as their reset, so hold
``spi_cs_n`` low while you shift. Chain ``i`` (0 to 7) enters on ``adc_data[i]`` and leaves on ``res_data[i]``. Chains
are stitched by placement and balanced to within one flop, falling-edge flops (the SPI output
stage) go at the head of a chain, capture registers are left out and no chain ends on the first
stage of a synchronizer. To shift, hold ``test_mode`` and ``scan_en`` at 1 and clock ``clk`` at
up to 25 MHz.

Revision 1.2
------------

Revision 1.2 changes the register file in two places and nothing else. Its ``ID`` reads
0xA1C00F02, where release 1.1 reads 0xA1C00F01, so the host can tell the two apart. Each
16-bit field of ``DROP_COUNT`` stops at 0xFFFF, where release 1.1 wraps, because a sweep with
many short segments can drop thousands of them, and a wrapping field can then read low a few
sweeps after an overload and hide it from a host that polls slowly.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - In ``reg_file``
     - Release 1.1
     - Revision 1.2
   * - ``CHIP_ID``
     - 0xA1C00F01
     - 0xA1C00F02
   * - Enable of ``segment_drop_count_q``
     - ``segment_drop_q``
     - ``segment_drop_q`` and the count not 0xFFFF
   * - Enable of ``sweep_drop_count_q``
     - ``sweep_dropped_q``
     - ``sweep_dropped_q`` and the count not 0xFFFF

Each counter still adds one for every dropped segment or sweep. The counters stay outside the
datapath and ADC-side resets, and the chip reset alone clears them, as in release 1.1.

Revision 1.2 is made from release 1.1's layout in metal alone. The two enables and the two ID
bits that change must map onto the spare cells that release 1.1 placed, so only Metal1 to
TopMetal1 and their vias may change. Ports, pads, modes, the result frame, BIST, the scan
chains and the test points stay as they are.

Revision 1.3
------------

Revision 1.3 stops the clock of registers while they hold their value. Its ``ID`` reads
0xA1C00F03. It mends four cases in which revision 1.2 departs from this specification: a limited
Gaussian ``delta`` (Gas dips and peaks), a trigger inside frames that the drop rule removes
(Sweep control), flag bit 2 of a sweep dropped by an overrun after it lost FIFO words (ADC clock
far off frequency) and an SPI frame that overlaps a chip reset (Resets). Everything else that you
see at the pads and registers is revision 1.2's, the saturating ``DROP_COUNT`` fields included.
So is the cycle timing, but for a Gaussian fit that falls back to the centroid, which divides
the centroid during its window and ends up to 19 cycles sooner: a sweep without one gives the
same frame in the same cycles. The chip is a new layout from the RTL on release 1.2's floorplan,
pads, macros, power grid and die.

The gates are written in the RTL. Every gate is an instance of the ``clock_gate`` wrapper
(``sg13g2_slgcp_1``) with ``scan_en`` on its test enable. Its enable comes from flops of the
gate's own clock domain, as a register output or a short function of register outputs, because
the gate's clock pin is earlier than its sinks by the insertion delay of the subtree below it,
and the gating check must meet the slow corner like any other path. No enable crosses a clock
domain. A gated register keeps its own load condition in the RTL, so a gate that opens more
often than needed changes nothing. A gate must be open in every cycle in which a register
behind it would change in revision 1.2, with one exception: the map builder's registers listed
under Map builder exception, which ``u_cg_map`` freezes while the builder is idle. The 14 macro
and capture gates stay as they are.

The flop counts in this section are register bits of the RTL before any gate is added, with
two lanes, read from a Yosys elaboration of ``alcove_fpe`` (``read_slang`` and ``proc``).
Synthesis then drops about 180 constant or unread bits, since release 1.2's chains hold 7,993
flops against 8,171 in the RTL outside the capture registers.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Clock
     - Gates
     - Flops
   * - Unit gates
     - 6
     - 4,128
   * - Bank gates
     - 79
     - 1,471
   * - Capture gates of the SRAM wrappers, as in release 1.2
     - 7
     - 384
   * - Ungated
     - none
     - 2,572
   * - Total in revision 1.2's RTL
     - 92
     - 8,555
   * - Added for the unit enables and their reset stretch, ungated
     - none
     - 10
   * - Added in revision 1.3 to mend a limited ``delta``, a trigger inside dropped frames and an
       SPI frame in a chip reset: 4 in the lanes behind their unit gates, 2 in the input FIFO
       and 1 in the SPI slave, ungated
     - none
     - 7

Unit gates
~~~~~~~~~~

A unit gate stops a whole unit between sweeps. The processing side works for about 6,850 cycles
after each trigger and then waits for the next one, so it is idle for about 86% of a
50,000-cycle sweep. A unit is active in a cycle when any condition of its row holds.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 38

   * - Gate
     - Sinks (every register of)
     - Flops
     - Active when
   * - ``u_core.u_cg_dispatch``
     - ``u_fit_dispatch`` (89), ``u_dip_merge`` (25), ``u_result_merge`` (66)
     - 180
     - - ``u_sweep_ctrl.state_q`` is not ``IDLE``
       - ``u_fit_dispatch.state_q`` is neither ``IDLE`` nor ``DONE``
       - ``u_dip_merge.out_valid_q`` or ``u_result_merge.out_valid_q`` is 1
   * - ``u_core.g_lane[i].u_cg_lane``, one per lane
     - ``g_lane[i].u_fit_lane`` with its ``u_divider`` and ``u_mul_step``
     - 644 each
     - - the lane's ``state_q`` is not ``IDLE``
       - the lane's ``wb_valid_q`` is 1
       - ``u_fit_dispatch.state_q`` is ``OFFER``
   * - ``u_core.u_cg_map``
     - ``u_map_builder`` with its matcher, anchor, coefficient unit and seven dividers (679)
     - 2,196
     - - ``u_sweep_ctrl.start_q`` is 1
       - ``u_map_builder.phase_q`` is neither ``IDLE`` nor ``DONE``
   * - ``u_core.u_cg_output``
     - ``u_result_fifo`` (166), ``u_output_framer`` (106)
     - 272
     - - ``u_sweep_ctrl.start_q`` is 1
       - ``u_output_framer.state_q`` is not ``IDLE``
       - ``u_output_framer.valid_q`` or ``done_q`` is 1
       - ``u_result_fifo.count_q`` is not 0
       - ``u_result_merge.out_valid_q`` is 1
   * - ``u_core.u_cg_bist``
     - ``u_bist_controller`` (51), and in each ``u_collar_*`` every register but the four of the
       ``A_BIST_EN`` sequence (141)
     - 192
     - - ``u_reg_file.bist_start_q`` is 1
       - ``u_bist_controller.state_q`` is not ``IDLE``
       - ``u_bist_controller.cmd_valid_q`` is 1

The enable of a unit gate is

.. code-block:: none

   enable = active | active_q | gate_open_q[1]

``active_q`` holds ``active`` for one more cycle (``u_core.dispatch_active_q``,
``u_core.g_lane[i].lane_active_q``, ``u_core.map_active_q``, ``u_core.output_active_q`` and
``u_core.bist_active_q``). ``gate_open_q`` is the reset stretch of the gate's domain, a two-flop
shift register that its reset sets to 11 and that shifts in a 0 on every edge. Every unit gate
but ``u_cg_bist`` uses ``u_core.dp_gate_open_q`` on ``rst_dp_n``, and ``u_cg_bist`` uses
``u_core.chip_gate_open_q`` on ``rst_chip_n``. These ten flops are on the ungated ``clk``.

A unit counts as idle only when its state is idle and every output valid, done and pulse
register is 0, and its gate closes one cycle after that. Several units set a pulse on the edge
that returns them to idle and clear it one edge later. The framer sets ``valid_q``, the checksum
byte in ``data_q`` and ``done_q`` on the edge that leaves ``CHECKSUM``, and a lane sets
``wb_valid_q`` on the edge that leaves ``GAS_DIP`` or ``WB_WRITE``. A gate that closed on the idle
state alone would hold such a pulse. ``res_valid`` would then stay high with the checksum byte
repeated, ``SWEEP_COUNT`` would count in every cycle, and sweep control would leave ``RUN`` early
and swap the banks under working lanes. A held ``wb_valid_q`` would run away with the
dispatcher's written count. The cycle of ``active_q`` also gives each unit one edge in its idle
state, which settles the registers that load in every cycle from the unit's own state (the lane
multiplier's ``sum_q`` and ``carry_q``, for example).

A level that a unit keeps until its next start belongs to its idle state and may stay set
behind a closed gate. These are ``u_map_builder.map_done_q`` and ``u_anchor.unanchored_q``, the
BIST controller's ``done_q``, ``pass_q`` and ``fail_q``, and the dispatcher's ``DONE`` state.

A gate opens no later than the cycle in which its unit must act, so each row includes the pulse
or request that wakes the unit. Sweep control's ``start_q`` wakes the map builder and the framer,
the dispatcher's ``OFFER`` state wakes the lanes, and ``bist_start_q`` wakes BIST. The
dispatcher wakes with sweep control's busy state, which rises at the hand-off, a few cycles
before ``start_q``.

Note that a register of a gated unit that loads in every cycle from outside the unit (a shared
read bus or a configuration register, for example) holds a stale value behind a closed gate,
where revision 1.2 follows its input. Such a register must be reloaded before it is used after a
wake, or it is moved out of the gate.

Map builder exception
~~~~~~~~~~~~~~~~~~~~~

Behind ``u_cg_map`` some registers change in every cycle in revision 1.2 while the builder is
idle (``phase_q`` ``IDLE`` or ``DONE``, no start, no dip and no grant or read valid). The closed
gate freezes them. No output of the builder depends on their idle values, for the reasons in the
table, so these are the one exception to the rule that a gate is open whenever a register behind
it would change. The list comes from every register assignment of ``map_builder``,
``map_matcher``, ``map_divider``, ``map_anchor`` and ``map_coeff``, and from a bench build with
``u_cg_map``'s enable tied to 1 and a monitor on all 142 register names of the builder through
the ``workload``, ``gas``, ``edges``, ``limits``, ``faded`` and ``mid_reset`` runs. Only the
registers below, named under ``u_core.u_map_builder``, changed on idle edges outside the two
cycles of the reset stretch.

.. list-table::
   :header-rows: 1
   :widths: 24 12 34 30

   * - Register
     - Bits
     - Why it changes while idle in revision 1.2
     - Why its frozen value is harmless, and its check
   * - ``u_matcher.valid_q``
     - 16
     - The matcher's store rotates on every edge. A partly full store keeps rotating.
     - It is read as empty, which rotation does not change, and only in phase ``LINES``. The
       start clears it on the first gated edge of a wake. Assertion ``clear_empties_store``.
   * - ``u_matcher.count_q``
     - 19 x 16
     - It rotates with the store.
     - It is read only at positions whose ``valid_q`` bit is set, which the start clears, so
       stale counts stay in empty slots. Assertion ``count_read_valid``.
   * - ``u_matcher.offset_q``
     - 22
     - It loads in every cycle from the rotating ``count_q``.
     - It is read only by ``distance_q``. No assertion of its own.
   * - ``u_matcher.distance_q``
     - 22
     - It loads in every cycle from ``offset_q``.
     - It acts only under ``stage3_q``, which is 0 while idle and is set two edges after an
       examine cycle, when ``offset_q`` and ``distance_q`` hold that entry. Not asserted:
       ``count_read_valid`` covers the validity of the entry that they come from.
   * - ``g_divider[i].u_divider.rem_q``, i = 0 to 6
     - 30 x 7
     - It steps in every cycle while the divider is not loaded, busy or not.
     - It reaches the quotient only while the divider is busy, and only a load, which
       overwrites it, makes it busy. A quotient is used only through its divider's ``full_q``.
       Assertions ``full_after_load`` and ``quotient_after_load``.

The bench asserts no reload after each wake, since a sweep with fewer than two crossings loads
no divider (the ``edges`` case). Every other register of the chip keeps the rule.

Bank gates
~~~~~~~~~~

A bank gate stops a group of registers that loads only on a known event. Its enable is the
bank's own load condition, taken from the same registers that drive it in revision 1.2. Gate
instance names are hierarchical under ``u_core``.

.. list-table::
   :header-rows: 1
   :widths: 20 28 34 8 10

   * - Group
     - Gates
     - Enable
     - Gates
     - Flops
   * - Configuration registers
     - ``u_reg_file.u_cg_ctrl`` (``enable_q``, ``adc_reset_q``), ``u_cg_irq_mask``,
       ``u_cg_fit_mode``, ``u_cg_base_shift`` (both shifts), ``u_cg_expect``,
       ``u_cg_nu_start``, ``u_cg_nu_step``, ``u_cg_match_window``, ``u_cg_etalon_hyst``
     - ``write_select_q`` bit of the register's address
     - 9
     - 132
   * - Thresholds
     - ``u_reg_file.g_thresh[i].u_cg_thresh``, 14 bits of ``thresh_q`` each
     - ``write_select_q[16 + i]``
     - 8
     - 112
   * - Gas lines
     - ``u_reg_file.g_gas_line[i].u_cg_gas_line``, ``gas_valid_q[i]`` and 28 bits of
       ``gas_freq_q`` each
     - ``write_select_q[32 + i]``
     - 16
     - 464
   * - Counters
     - ``u_reg_file.u_cg_sweep_count``, ``u_cg_segment_drop_count``, ``u_cg_sweep_drop_count``
     - ``frame_sent_q``, ``segment_drop_q`` and ``sweep_dropped_q``. The saturation guards
       stay in the counters' own load conditions.
     - 3
     - 64
   * - SPI hand-over
     - ``u_reg_file.u_cg_write`` (``write_addr_q``, ``write_data_q``, ``write_msb_q``),
       ``u_cg_read_addr``, ``u_cg_read_hold``
     - the write toggle's change (``u_write_sync`` output XOR ``write_toggle_seen_q``), the
       read toggle's change, and ``read_strobe_q``
     - 3
     - 75
   * - Input FIFO words, in ``adc_dco``
     - ``u_cdc_fifo.g_entry[e].u_cg_entry``, 16 bits of ``mem_q[e]`` each
     - ``write & wr_onehot_q[e]``, where ``write`` is formed as in revision 1.2 from
       ``u_adc_capture.wr_valid_q`` and ``wr_word_q`` and the FIFO's ``dropping_q``,
       ``crowded_q``, ``settled_q`` and ``full_q``
     - 32
     - 512
   * - Pending samples
     - ``u_front_end.g_pend[s].u_cg_pend``, ``pend_x_q[s]`` (14 bits) each
     - ``arrive & (in_slot == s)``, from ``u_cdc_fifo.rd_valid_q`` and ``rd_word_q``,
       ``in_aligned_q``, ``in_slot_q`` and the front end's enable
     - 8
     - 112

The bank gates need a ``scan_en`` input on ``reg_file``, ``cdc_fifo`` and ``front_end``. No
port of the chip changes.

A bank gate drives at most four flops directly, or it drives one clock buffer placed beside
it, below which the bank's subtree has at most eight sinks per buffer. Only ``u_cg_ctrl`` drives
its flops directly. ``sg13g2_slgcp_1`` is the kit's only gate with a test enable and is an X1
cell, and at the slow corner its output reaches 150 ps at about 21 fF. Eight scan flops
(``sg13g2_sdfrbpq_1``, 2.75 fF at the clock pin) present 22 fF before any wire. Four flops
present 11 fF, which leaves about 10 fF for their wire, so they are placed beside the gate. A
unit gate likewise drives one buffer, the root of its subtree. Revision 1.3 limits the slew at
every clock pin to 150 ps in every mode and at every corner.

Each unit gate is placed at the centre of its sinks, and each bank gate beside its bank. The
clock tree is built below each gate and balanced above the gates together with the ungated
sinks, so that paths between a gated and an ungated register see no added skew. The macros'
clocks are planned about 0.3 ns early; in run clean-12's tree they come 0.04 to 0.20 ns early at
six macros and 0.02 ns late at ``u_sweep1``, and the read paths keep over 2.1 ns of setup at the
slow corner. The spare cells stay in the layout.

Modes and resets
~~~~~~~~~~~~~~~~

In ``shift`` the test enable opens every gate. In ``capture`` every gate follows its functional
enable, which the flops loaded by the last shift form, so the capture cycle tests the enable
logic too.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Mode or reset
     - Unit gates
     - Bank gates
   * - ``func``
     - follow their enables
     - follow their enables
   * - ``bist``
     - ``u_cg_bist`` is open from ``bist_start_q`` to one cycle after the controller's return
       to ``IDLE``. The datapath gates stay closed, since BIST starts only with the datapath
       idle.
     - follow their enables
   * - ``shift``
     - open
     - open
   * - ``capture``
     - follow their enables
     - follow their enables
   * - Chip reset (``rst_n``)
     - open while the reset is asserted and for two cycles after each domain's release
     - closed, since each enable comes from flops that the reset clears. The flops take their
       reset values asynchronously.
   * - Datapath reset (``CTRL.dp_reset``)
     - Every unit gate but ``u_cg_bist`` is open while ``rst_dp_n`` is low and for two cycles
       after. ``u_cg_bist`` follows its enable.
     - The register file's gates and the FIFO words follow their enables. The pending
       samples are held in reset.
   * - ADC-side reset (``CTRL.adc_reset``)
     - follow their enables
     - The FIFO word gates are closed, because ``u_adc_capture.wr_valid_q`` is cleared. The
       pending sample gates are closed, because the front end's enable falls.

The SPI frame reset reaches no gate, since the ``spi_sclk`` domain has none.

Assertions
~~~~~~~~~~

The RTL checks the gates with assertions outside synthesis, as the SRAM wrappers check their
``A_BIST_EN`` edges. They are judged while ``test_mode`` is 0, once a reset has acted, and every
bench run carries them. A gate counts as closed in a cycle when its enable and ``scan_en`` are
both 0.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Gate
     - Fails when this reaches the unit while the gate is closed
     - Fails when this is 1 while the gate is closed
   * - ``u_cg_dispatch``
     - ``u_sweep_ctrl.start_q``, a lane's ``wb_valid``, ``dip_valid`` or ``res_valid``, or a
       sweep bank grant or read valid for client 0
     - ``job_valid``, ``bank_req``, ``u_dip_merge.out_valid_q``, ``u_result_merge.out_valid_q``
   * - ``u_cg_lane``
     - the lane's ``job_valid``, or a sweep bank or map grant or read valid for the lane
     - ``wb_valid_q``, ``dip_valid``, ``res_valid``, ``bank_req``, ``map_req``
   * - ``u_cg_map``
     - ``u_sweep_ctrl.start_q``, ``dip_valid``, or a fringe table or map grant or read valid
     - ``fr_req``, ``map_req``, ``dip_ready``
   * - ``u_cg_output``
     - ``u_sweep_ctrl.start_q``, or ``u_result_merge.out_valid_q``
     - ``u_output_framer.valid_q`` or ``done_q``, or the result RAM enable ``ram_men``
   * - ``u_cg_bist``
     - ``u_reg_file.bist_start_q``
     - ``u_bist_controller.cmd_valid_q``, ``busy_q``, and each collar's ``men_q``
   * - Each bank gate
     - the bank's own load condition
     - none

Ungated registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Registers
     - Flops
     - Reason
   * - Front end slot ring (``ring_q[0]`` to ``ring_q[4]``) and record stages (``r0_rec_q``,
       ``s1_rec_q``, ``s2_rec_q``)
     - 1,168
     - Every record of 146 bits moves one stage in every cycle, so no flop holds one slot's
       state. A ring stage gated by its slot's turn would hold one slot's record twice and
       lose another with its baseline and open segment.
   * - Rest of the front end, but for ``pend_x_q``
     - 437
     - Its pipeline stages take a new slot in every cycle and move with the ring.
   * - Timestamper, sweep control
     - 329, 121
     - The timestamper follows every etalon sample. Sweep control's state wakes the units.
   * - Register file strobes, pulse and event registers, ``dp_reset`` countdown, status and
       interrupt, toggle synchronizers
     - 77
     - Each loads in the cycle after an event and must fall back to 0, or loads in every
       cycle. Gated on the ``CTRL`` write select, the countdown would stop at 15 and hold the
       datapath in reset until ``rst_n``, and ``bist_start_q`` would stay set and restart BIST
       after every run.
   * - SPI shift logic (``u_spi_slave``, 32 on the falling edge)
     - 125
     - ``spi_sclk`` stops between frames.
   * - ADC capture, input FIFO pointers, flags, synchronizers and read register
     - 42, 136
     - They load with every ``adc_dco`` or ``clk`` cycle that moves a word.
   * - Reset synchronizers
     - 8
     - They release the resets that open the gates.
   * - Result output registers ``res_data_q`` and ``res_valid_q``
     - 9
     - They stay on the ungated parent of the ``res_clk`` branch, because the result window is
       met by common-path credit between the two.
   * - Sweep buffer, fringe table and map arbiters and bank multiplexers
     - 23
     - Units behind different gates share them.
   * - SRAM wrappers' ``read_pending_q`` and test points ``tp_q``
     - 69
     - ``read_pending_q`` is the capture gate's own enable, and the test points load in every
       cycle in test mode.
   * - Collars' ``A_BIST_EN`` sequence (``enable_stage_q``, ``bist_en_q``,
       ``enable_settle_q``, ``clock_open_q``)
     - 28
     - They frame each ``A_BIST_EN`` change with idle macro edges and mask the functional port
       with ``bist_en_q``, so they must finish their sequence whatever the BIST gate does.

Rewriting the slot ring as addressed banks per slot would save more, but it changes the front
end's pipeline and is not part of revision 1.3.

Scan chains
~~~~~~~~~~~

The gated flops stay in the chains, because ``scan_en`` opens every gate in ``shift``. The ten
new flops take the chains past 1,000 flops (release 1.2's chains hold 999 or 1,000 flops each),
so the target is eight chains balanced within one flop with no fixed length.

Floorplan
---------

The macros lie along the core's north and south edges with their pin edges facing one west-to-east
logic channel, so the channel runs with the data flow. The south row holds ``u_fringe0``,
``u_fringe1``, ``u_sweep0`` and ``u_sweep1``, mirrored (MX) so that their pins face north. The
north row holds ``u_map_lo`` and ``u_map_hi``, a gap where the north pads' signals and the clock
trunk enter, and ``u_result_ram``, unrotated (R0) with their pins facing south. The south row
and ``u_result_ram`` are flush with the core's edges. ``u_map_lo`` and ``u_map_hi`` stand
40.08 um below the core's north edge (95 tracks of 0.42 um below the flush position), so that
five rows of cells, clear of
the macros' 20 um keep-outs, run above them under the ``clk`` and ``spi_sclk`` pads and reach the
``adc_dco`` pad's corner of the core. Each clock pad's core net ends on a buffer in those rows
(Clock structure). Flush with the edge, as in release 1.2, the map SRAMs left the nearest row
330 um from the two north pads' core pins, below the SRAMs, and the pads' core nets carried 36 and
41 fF of wire (run clean-14); the ``spi_sclk`` pad's core pin was then over the clock-pin slew
limit at the typical corner. The spare cell grid keeps 30 um from the macros, so the grid row
just below the map SRAMs falls out (76 groups, Spare cells below).

The south row is 416.64 + 416.64 + 784.48 + 784.48 = 2,402 um of macros plus three 40 um gaps,
2,522 um. The channel is set by the cells: about 31,000 cells of about 12 um2 on average are
0.37 mm2, and at 52% utilization with the macros the core is first estimated at about 2,650 by
1,350 um. The west side's 20 pads of 80 um, with two 180 um corner cells, need at least 1,960 um
of die height. The die is 3,370 by 2,300 um, pad-limited on the west side.

The outline was fixed at RTL freeze from 52% core utilization, counted as standard-cell and
macro area over core area on the placed design. The core is 2,650.08 um wide, the south macro
row with its gaps and margins. Run place-1 placed 1,986,520 um2 of cells and macros on a
1,349.5 um tall core (55.5%), so 52% needs 1,441.6 um, and the core was rounded up to 382 rows
of 3.78 um, 1,443.96 um. On that core the frozen RTL places at 52.2% (run place-2: 917,978 um2
of standard cells and 1,080,717 um2 of macros in 3,826,610 um2), since scan replacement and
repair grew the cells by 12,000 um2. The pad ring then sets the die.

.. list-table::
   :header-rows: 1

   * - Outline
     - Size
     - Area
   * - Core, from (360, 427.14) to (3,010.08, 1,871.10) um
     - 2,650.08 by 1,443.96 um
     - 3,826,610 um2
   * - Die
     - 3,370 by 2,300 um
     - 7,751,000 um2

Spare cells are placed for a later metal-only change. The flow spreads 76 groups over a grid of
13 columns and 9 rows on the core, leaving out every point within 30 um of a macro. Each group
holds one ``sg13g2_inv_2``, ``sg13g2_buf_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
``sg13g2_mux2_1`` and ``sg13g2_dfrbpq_1``, 456 cells in all or about 1% of the logic cells, with
their inputs on two ``sg13g2_tielo`` cells of the group. The flop is clocked by ``core_clk`` so
that the clock tree already reaches it, and is held in reset. The cells are named
``spare_<group>_<kind>`` and are fixed once legalized, so that no later step moves them.

The read-data capture register of every SRAM output is placed beside its pin, just outside the
macro, right after global placement. The read path is the longest path behind each macro, and the
short wire keeps every read-data pin under its 64 fF load limit.

Each side of the die holds a 70 um seal-ring band, the 180 um deep pads and the core ring in
the space that is left (110 um to the west and east core edges, 177 um and 179 um to the south
and north ones).

Power grid
----------

The core ring is on TopMetal1 and TopMetal2 and connects to the 14 supply pads. Metal1
follow-pins feed the rows, TopMetal1 stripes run vertically and TopMetal2 stripes horizontally.
Over each macro, Metal5 straps cross its vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) and connect up through TopMetal1 to TopMetal2. Signals use Metal1 to Metal5 and
TopMetal1, and cross the macros on Metal5 and TopMetal1 between the straps. Static IR drop must
stay within 3% per rail with the pads as the only sources, and DC current density within the
technology LEF limits. TopMetal2 lines wider than 5 um keep 5 um from a neighbour that runs
beside them for over 50 um, in the ring too.

Clock structure
---------------

The ``clk`` root enters at the north gap and is built with at most eight sinks per buffer, the
Liberty's fanout limit. The macros' clock pins are planned about 0.3 ns ahead of their capture
registers, which the read path needs and the address paths can give. ``res_clk`` is a branch of
the ``clk`` tree through clock buffers only. The nine output registers and the ``res_clk``
branch hang on two leaf buffers fed from one net of the tree, and each register, its test-mode
mux and an ``sg13g2_buf_8`` pad driver sit at the core edge beside its pad. A delay cell
(``sg13g2_dlygate4sd3_1``) ahead of the ``res_clk`` buffer matches the registers'
clock-to-output, mux and pad driver (about 0.75 ns at the slow corner). Into 8 pF, 5% derate on
the pads costs 0.40 ns and the setup uncertainty 0.30 ns, so the window keeps about 0.2 ns of
setup and hold at the slow corner. The pads ``res_data[0]`` to ``res_data[2]`` face the SRAM in
the south-east corner, so their registers stand above it, up to 240 um from the pad.
The ``adc_dco`` and ``spi_sclk`` trees stay local to the west and north pads. The ADC window's
hold side leaves about 1 ns for the ``adc_dco`` pad and tree, so that tree is kept short.

The result outputs are timed against the ``res_clk`` edge forwarded from the same ``clk`` edge
that launched them, with a multicycle of 0 for setup and -1 for hold. This is the interface's
window and not a relaxation. Output register ``k`` is launched by ``clk`` edge ``k``, and
``res_clk`` edge ``k`` is that same ``clk`` edge through the forwarding branch. The host captures
the byte with edge ``k+1``, so it needs the data settled within 1.0 ns after edge ``k`` and held
until 1.0 ns before it. A default single-cycle check would compare the data with edge ``k+1``,
10 ns later, which the window forbids. Both paths start at the ``clk`` root, so the arrivals
differ only by the branch delays that the check measures.

Clock tree of revision 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's tree was built from the tree builder's default cell, ``sg13g2_buf_16``, at every
level. Revision 1.3 gives the builder a list derived for this tree, at the slow corner, where
the 150 ps limit binds.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Level
     - Cell
     - Load and slew at the slow corner
   * - Leaf
     - ``sg13g2_buf_4``
     - Eight ``sg13g2_sdfrbpq_1`` clock pins (8 x 2.75 fF = 22 fF) and 16.5 to 21 fF of leaf
       wire, 38 to 43 fF in all. ``sg13g2_buf_4`` reaches 90 to 95 ps there, ``sg13g2_buf_2``
       150 ps at 43 fF.
   * - Trunk and root
     - ``sg13g2_buf_8``
     - A branch point drives two 100 um segments (the buffer distance) and two ``sg13g2_buf_8``
       inputs, about 48 fF, in 60 ps. ``sg13g2_buf_4`` serves the short segments.
   * - Leaves of the SRAM gates
     - ``sg13g2_buf_8``
     - The macro tree clusters the 14 SRAM gates four at a time over up to 1,600 um. From
       ``sg13g2_buf_4`` the ``u_sweep1`` gates saw 0.45 ns of slew and their macro clock came
       only 0.12 ns ahead of the flops.
   * - ``res_clk`` leaves
     - ``sg13g2_buf_8``
     - Each runs along four or five pads to its registers and the ``res_clk`` buffer.
   * - At the ``clk``, ``spi_sclk`` and ``adc_dco`` pads
     - ``sg13g2_buf_2``, then ``sg13g2_buf_16``
     - The pad's core net runs to the nearest row point in the rows above the map SRAMs, 120 um
       from the north pads' core pins and 142 um from the ``adc_dco`` pad's, where the
       ``sg13g2_buf_2`` (2.6 fF of input) takes it; the ``sg13g2_buf_16`` beside it drives 760
       to 950 um of wire to the tree root or the clock multiplexer, and on ``adc_dco`` 1,240 um
       through one ``sg13g2_buf_8`` repeater halfway.

The tree builder puts no ``sg13g2_buf_16`` at a leaf. The cluster size is 8, the Liberty's
fanout limit. The timing ECO's slew repair (below) resizes the buffers whose routed wires are
too long for them: in run clean-12 eight buffers went to ``sg13g2_buf_16`` (three trunks and
three leaves of the macro tree, one trunk and one leaf of the register tree) and nine leaves to
``sg13g2_buf_8``, for load pins that it measured at 141 to 268 ps, and it added 18
``sg13g2_buf_8`` repeaters and the clock multiplexer's buffer.

After the builder, the flow makes four edits, each found by query:

- Each clock pad's core net ends on a buffer as near the pad as a row allows, since the pad cell
  drove it alone over 700 to 1,100 um (0.55 to 0.71 ns of slew at the slow corner). An
  ``sg13g2_buf_2`` on the row point nearest the pad's core pin, in the rows above the map
  SRAMs, takes the net and drives an ``sg13g2_buf_16`` beside it; the buffer lies 120 um from
  the ``clk`` and ``spi_sclk`` pads' core pins and 142 um from the ``adc_dco`` pad's, beside
  ``u_map_lo``. On ``adc_dco`` the ``sg13g2_buf_2`` and the repeater add their delay to the
  tree, which the ADC window's hold side pays for, and the timing ECO's hold repair on the ADC
  data inputs takes up what it needs. The global router takes TopMetal1 at its full capacity.
- Each unit gate's clock pin is fed from early in the tree through a chain of ``sg13g2_buf_8``
  cells at most 300 um apart, so that the mean clock arrival of the registers below the gate
  equals that of the ungated ``clk`` registers. The builder hangs the gates on leaves of the
  macro tree and does not count the 0.8 to 1.8 ns below each gate, which put the gated units'
  registers 1.08 ns after the ungated ones on average.
- Each spare flop's clock pin moves to the nearest buffer of the register tree with room under
  the fanout limit. The builder hangs the spare flops, each alone on the spare grid, on trunk
  buffers up to 600 um away. A spare flop has no timed path, so its arrival does not matter.
- One ``sg13g2_buf_8`` beside the two ``res_clk`` leaves feeds both from the tree, so that the
  long run to the east pads is driven from one point and both leaves keep a common parent.

The timing ECO repairs the slew on the routed wires before its other repairs. Every clock
buffer whose net has a pin over 140 ps at the slow corner, with the extracted parasitics of the
routed wires, goes up one size (``sg13g2_buf_4`` to ``sg13g2_buf_8`` to ``sg13g2_buf_16``), and
a ``sg13g2_buf_16`` whose far loads stay over drives each of them through a ``sg13g2_buf_8``
halfway. The macro tree needs it: its trunk buffers drive four or five leaves up to 1,300 um away
in a star, which the tree builder sized on placement estimates. A clock multiplexer over the
limit, which cannot be resized, gets one ``sg13g2_buf_8`` beside it that takes over its loads.
The ECO reroutes every net whose pins change, and the new wires can come out longer, so the
repair holds the pins of such nets to 105 ps.

The slew limit of 150 ps holds at every pin of the clock trees in every mode and at every
corner, the buffer inputs on the clock pads' core nets included, but not at the pads' own core
pins at the slow corner. The pad cell's core-side output (``p2c`` of ``sg13g2_IOPadIn``) falls
in 208 ps at the slow corner at its smallest load in the Liberty (24 fF) and in 168 ps at none
by the table's slope, and in 132 ps at the typical corner at 24 fF, rising by about 1.1 ps for
each fF of load; the kit's bidirectional pads have the same table. So no layout meets 150 ps at
the slow corner at a clock pad's core pin. The pad's Liberty measures slew from 10% to 90% of
the swing and the standard cells' from 20% to 80%, so the same edge reads about three quarters
as long at the buffer input beside the pad. In run clean-15 the pad nets carry 9.2 fF
(``clk``, ``spi_sclk``) and 11.6 fF (``adc_dco``) of wire; at the slow corner the pads' core
pins read 0.188 to 0.192 ns and the buffer inputs 0.141 to 0.144 ns, and at the typical corner
the pads' core pins 0.118 to 0.120 ns. ``make clock-slew`` judges these pins against 150 ps
like every other pin, lists them apart, and fails on the three core pins at the slow corner.
