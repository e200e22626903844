Interface
=========

alcove-fpe takes the board's time-multiplexed ADC stream on its west pads, returns one
wavelength per grating per laser sweep on its east pads, and is configured over SPI on its north
pads. This page gives everything that can be seen at the pads: the pad list, board timing, the
SPI frames, the registers, the result frame and the flags.

Pads
----

The die has 64 pads: 36 signal pads, seven core supply pairs (``vdd``/``vss``) and seven I/O
supply pairs (``iovdd``/``iovss``). Inputs use ``sg13g2_IOPadIn`` and every output uses
``sg13g2_IOPadOut16mA``. The order within each side is fixed and listed from the first pad.

.. list-table:: West side, south to north
   :header-rows: 1
   :widths: 8 22 10 60

   * - Pos.
     - Pad
     - Dir.
     - Function
   * - 1, 2
     - ``iovdd``, ``iovss``
     - supply
     - I/O supply pair
   * - 3 to 16
     - ``adc_data[0]`` to ``adc_data[13]``
     - in
     - ADC sample, offset binary. In scan shift ``adc_data[i]`` is the scan input of chain ``i``
       (``i`` = 0 to 7).
   * - 17
     - ``adc_frame``
     - in
     - High with the sample of slot 0
   * - 18
     - ``adc_dco``
     - in
     - ADC data clock, 100 MHz, independent of ``clk``
   * - 19, 20
     - ``iovdd``, ``iovss``
     - supply
     - I/O supply pair

.. list-table:: East side, south to north
   :header-rows: 1
   :widths: 8 22 10 60

   * - Pos.
     - Pad
     - Dir.
     - Function
   * - 1, 2
     - ``iovdd``, ``iovss``
     - supply
     - I/O supply pair
   * - 3 to 6
     - ``res_data[0]`` to ``res_data[3]``
     - out
     - Result byte, bits 0 to 3. In scan shift ``res_data[i]`` is the scan output of chain ``i``.
   * - 7, 8
     - ``iovdd``, ``iovss``
     - supply
     - I/O supply pair
   * - 9 to 12
     - ``res_data[4]`` to ``res_data[7]``
     - out
     - Result byte, bits 4 to 7
   * - 13
     - ``res_valid``
     - out
     - High while ``res_data`` carries a frame byte
   * - 14
     - ``res_clk``
     - out
     - Forwarded ``clk``, 100 MHz. The host samples on its rising edge.
   * - 15, 16
     - ``vdd``, ``vss``
     - supply
     - Core supply pair
   * - 17, 18
     - ``iovdd``, ``iovss``
     - supply
     - I/O supply pair

.. list-table:: North side, west to east
   :header-rows: 1
   :widths: 8 22 10 60

   * - Pos.
     - Pad
     - Dir.
     - Function
   * - 1, 2
     - ``iovdd``, ``iovss``
     - supply
     - I/O supply pair
   * - 3
     - ``clk``
     - in
     - Core clock, 100 MHz (25 MHz in scan shift and capture)
   * - 4
     - ``rst_n``
     - in
     - Chip reset, active low, asynchronous
   * - 5
     - ``sweep_trig``
     - in
     - Rising edge ends one laser sweep and starts the next, asynchronous
   * - 6, 7
     - ``vdd``, ``vss``
     - supply
     - Core supply pair
   * - 8
     - ``spi_sclk``
     - in
     - SPI clock, up to 10 MHz, low between frames
   * - 9
     - ``spi_cs_n``
     - in
     - SPI chip select, active low
   * - 10
     - ``spi_mosi``
     - in
     - SPI data in
   * - 11
     - ``spi_miso``
     - out
     - SPI data out, 0 outside the data phase of a read
   * - 12, 13
     - ``vdd``, ``vss``
     - supply
     - Core supply pair
   * - 14
     - ``irq``
     - out
     - Interrupt, active high, level
   * - 15
     - ``test_mode``
     - in
     - 0 in operation. 1 selects scan: every clock root becomes ``clk`` and every reset follows
       ``rst_n``. Change it only with the clocks stopped. Lower ``spi_cs_n`` after
       ``test_mode`` rises and raise it before ``test_mode`` falls, because ``rst_n`` does not
       clear the SPI frame flops and scan leaves data in them.
   * - 16
     - ``scan_en``
     - in
     - 0 in operation. 1 shifts the scan chains and opens every clock gate, 0 in test mode
       captures. In test mode it changes only while ``clk`` is low, 2 to 10 ns after a falling
       edge.
   * - 17, 18
     - ``iovdd``, ``iovss``
     - supply
     - I/O supply pair

The south side carries four core supply pairs (``vdd``, ``vss`` alternating), spread evenly.

Board timing
------------

All budgets are at the pads. The board load on every output is 8 pF.

.. list-table::
   :header-rows: 1
   :widths: 25 20 35 20

   * - Pads
     - Reference
     - Budget
     - Mode
   * - ``adc_data*``, ``adc_frame``
     - ``adc_dco`` rising
     - Valid from 4.5 ns to 11.0 ns after the edge (input delay 1.0 ns minimum, 4.5 ns maximum)
     - operation, BIST
   * - ``res_data*``, ``res_valid``
     - ``res_clk`` rising
     - Change within 1.0 ns of the forwarded edge that launches them, either side. The host
       captures each byte with the next rising edge of ``res_clk``.
     - operation, BIST
   * - ``spi_mosi``
     - ``spi_sclk`` falling
     - Input delay 40% of the SCLK period (40 ns at 10 MHz), minimum and maximum
     - operation, BIST
   * - ``spi_cs_n``
     - ``spi_sclk`` rising
     - Input delay 40% of the SCLK period, minimum and maximum
     - operation, BIST
   * - ``spi_miso``
     - ``spi_sclk`` falling
     - Output delay 40% of the SCLK period, launched on the falling edge
     - operation, BIST
   * - ``irq``, ``rst_n``, ``sweep_trig``
     - none
     - Asynchronous. ``sweep_trig`` must stay high and low for at least 30 ns and at least two
       ``adc_dco`` periods each.
     - operation, BIST, scan shift
   * - ``adc_data[7:0]``
     - ``clk`` rising
     - Input delay 2.0 ns minimum, 10.0 ns maximum
     - scan shift
   * - ``adc_data*``, ``adc_frame``, ``spi_mosi``, ``sweep_trig``
     - ``clk`` rising
     - Input delay 2.0 ns minimum, 10.0 ns maximum
     - scan capture
   * - ``res_data*``, ``res_valid``
     - ``clk`` rising
     - Output delay 0 ns minimum, 10.0 ns maximum
     - scan shift, scan capture
   * - ``scan_en``
     - ``clk`` falling
     - Changes only while ``clk`` is low (input delay 2.0 ns minimum, 10.0 ns maximum)
     - scan capture
   * - ``rst_n``, ``spi_cs_n``
     - none
     - Still while ``clk`` runs. Bounded to 10 ns without hold.
     - scan capture
   * - ``spi_miso``, ``irq``
     - none
     - Not strobed, since their registers are read through the chains. Bounded to 10 ns
       without hold.
     - scan capture

``adc_dco`` may differ from ``clk`` by up to 200 ppm either way, with any phase.

Sample stream
-------------

The ADC delivers one 14-bit sample per ``adc_dco`` cycle in a fixed order of eight slots.
``adc_frame`` is high with slot 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Slot
     - Source
   * - 0 to 5
     - Fibers 0 to 5, FBG reflection peaks above a low baseline
   * - 6
     - Etalon, a fringe signal around its mean
   * - 7
     - Gas cell, absorption dips below a bright baseline

Sample ``n`` of slot ``s`` is taken at ``8n + s`` ADC cycles after slot 0 of the sweep's first
frame. All positions that the chip reports or stores are in samples on this common time base,
so slot ``s`` adds ``s/8`` sample to its own sample numbers.

A rising edge on ``sweep_trig`` ends the current sweep. The chip synchronizes it to ``adc_dco``
and starts the new sweep with the first slot 0 after it, so the edge should come in the middle
of a frame. A sweep holds at most 8,191 samples per slot. After a chip reset, a datapath reset,
a rising ``CTRL.enable`` and the end of BIST, the first edge only starts a sweep.

SPI
---

SPI is mode 0 (SCLK low when idle, data sampled on the rising edge, changed on the falling edge),
most significant bit first, with 32-bit registers. ``spi_cs_n`` high between frames for at least
100 ns resets the SPI shift logic.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Frame
     - SCLK cycles
     - Bits on ``spi_mosi``, in order
   * - Write
     - 40
     - ``0``, address [6:0], data [31:0]
   * - Read
     - 48
     - ``1``, address [6:0], eight dummy clocks, then the chip drives data [31:0] on
       ``spi_miso``

In a read, the chip drives the first data bit after the falling SCLK edge that ends the dummy
byte, and each further bit after the next falling edges. ``spi_miso`` is 0 at all other times.
The chip loads the read data in the 800 ns of the dummy byte.

A write takes effect only after its 32nd data bit. A frame cut short, in the command or data
phase, has no effect. Clocks after a complete frame are ignored until ``spi_cs_n`` rises. The
chip holds a completed write until the core has taken it, so ``spi_cs_n`` may rise at once after
the last SCLK edge. The next write frame must start at least 100 ns later. A read has no side
effect.

While ``rst_n`` is low, frames are ignored and reads return 0. A read during which ``rst_n`` falls
still delivers the bits launched on falling SCLK edges before it fell.

Registers
---------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Addr.
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0xA1C00F01 in release 1.1, 0xA1C00F02 in revision 1.2, 0xA1C00F03 in revision 1.3
   * - 0x01
     - ``CTRL``
     - RW
     - See below
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - See below
   * - 0x03
     - ``IRQ_MASK``
     - RW
     - [11:0], read back as written. Bits 8 to 2 enable the ``STATUS`` bits of the same
       position onto ``irq``, and the others act on nothing. Reset 0.
   * - 0x04
     - ``BIST_RESULT``
     - RO
     - [6:0] pass per macro, [14:8] fail per macro, [16] done. Reset 0.
   * - 0x05
     - ``SWEEP_COUNT``
     - RO
     - Processed sweeps since reset, 32 bits
   * - 0x06
     - ``DROP_COUNT``
     - RO
     - [15:0] dropped segments, [31:16] dropped sweeps (overrun and FIFO overflow). Each field
       wraps at its width in release 1.1 and stops at 0xFFFF until ``rst_n`` from revision 1.2.
   * - 0x07
     - ``FIT_MODE``
     - RW
     - [7:0] one bit per slot: 0 Gaussian fit, 1 centroid. Reset 0.
   * - 0x08
     - ``BASE_SHIFT``
     - RW
     - [3:0] baseline time constant of the peak and dip slots, as a shift (reset 6).
       [7:4] the same for the etalon (reset 8).
   * - 0x09
     - ``EXPECT``
     - RW
     - Expected gratings per fiber, 4 bits each: [3:0] fiber 0 to [23:20] fiber 5.
       Reset 0xCCCCCC (12 each).
   * - 0x0A
     - ``NU_START``
     - RW
     - [27:0] nominal optical frequency at the sweep's first etalon crossing, in MHz. Reset 0.
   * - 0x0B
     - ``NU_STEP``
     - RW
     - [19:0] nominal optical frequency step between etalon crossings (half the etalon's free
       spectral range), in MHz. The frequency falls along the sweep. Reset 0.
   * - 0x0C
     - ``MATCH_WINDOW``
     - RW
     - [15:0] gas-line match window in crossings, 10 fraction bits (reset 0x0800, two crossings)
   * - 0x0D
     - ``ETALON_HYST``
     - RW
     - [13:0] etalon zero-crossing hysteresis in ADC codes (reset 64)
   * - 0x10 to 0x17
     - ``THRESH0`` to ``THRESH7``
     - RW
     - [13:0] segment threshold above (slots 0 to 5) or below (slot 7) the baseline, in ADC
       codes (reset 400). ``THRESH6`` is unused.
   * - 0x20 to 0x2F
     - ``GAS_LINE0`` to ``GAS_LINE15``
     - RW
     - [27:0] optical frequency of a gas-cell line in MHz, [31] valid. Reset 0.

.. list-table:: ``CTRL`` fields
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Name
     - Function
   * - 0
     - ``enable``
     - 1 processes sweeps. While 0 the datapath ignores samples.
   * - 1
     - ``dp_reset``
     - Write 1 to reset the datapath from the front end to the framer for 16 ``clk`` cycles.
       Reads 0.
   * - 2
     - ``adc_reset``
     - 1 holds the ``adc_dco`` domain and both sides of the input FIFO in reset. Hold it for at
       least 16 cycles of both clocks, then write 0.
   * - 3
     - ``bist_start``
     - Write 1 to start memory BIST. Reads 0.

.. list-table:: ``STATUS`` fields
   :header-rows: 1
   :widths: 10 20 10 60

   * - Bit
     - Name
     - Access
     - Set when
   * - 0
     - ``sweep_busy``
     - RO
     - A sweep is being processed or framed
   * - 1
     - ``bist_busy``
     - RO
     - BIST is running
   * - 2
     - ``bist_done``
     - W1C
     - BIST has finished
   * - 3
     - ``bist_refused``
     - W1C
     - A BIST start came while the datapath was not idle
   * - 4
     - ``overrun``
     - W1C
     - A sweep ended before the previous one was sent, and was dropped
   * - 5
     - ``fifo_overflow``
     - W1C
     - The input FIFO overflowed, and the sweep was dropped
   * - 6
     - ``segment_drop``
     - W1C
     - A segment found no room (more than 12 on a fiber, 16 on the gas cell or 88 in all)
   * - 7
     - ``fringe_overflow``
     - W1C
     - A sweep had more than 512 etalon crossings
   * - 8
     - ``frame_sent``
     - W1C
     - A result frame has been sent completely
   * - 9
     - ``unanchored``
     - RO
     - The last processed sweep matched fewer than two gas lines
   * - 10
     - ``count_mismatch``
     - RO
     - The last processed sweep had a fiber whose count differed from ``EXPECT``
   * - 11
     - ``enable_active``
     - RO
     - ``CTRL.enable`` is 1 and no BIST runs

``irq`` is high while any of ``STATUS`` bits 2 to 8 is set with its ``IRQ_MASK`` bit.

Revisions
---------

Release 1.1 and revision 1.2 differ only in ``ID`` and ``DROP_COUNT``. Revision 1.3 differs from
revision 1.2 in ``ID`` and in the four cases of the second table, where revision 1.2 departs from
this document. Read ``ID`` after reset to know which one you talk to: its last byte is the
revision.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Register
     - Release 1.1
     - Revision 1.2
     - Revision 1.3
   * - ``ID``
     - 0xA1C00F01
     - 0xA1C00F02
     - 0xA1C00F03
   * - ``DROP_COUNT`` [15:0], dropped segments
     - wraps at 16 bits
     - stops at 0xFFFF until ``rst_n``
     - as revision 1.2
   * - ``DROP_COUNT`` [31:16], dropped sweeps
     - wraps at 16 bits
     - stops at 0xFFFF until ``rst_n``
     - as revision 1.2

A sweep with many short segments can drop thousands of them, so a wrapping field can read low a
few sweeps after an overload and hide it from a host that polls slowly. In revision 1.2 a field
that has reached 0xFFFF keeps that value, and 0xFFFF then means 65,535 events or more. Both
revisions count one per event, keep the counts through ``dp_reset`` and ``adc_reset``, and read
0 while ``rst_n`` is low. Only a chip reset clears a saturated field, and you must write the
configuration again after it. To keep an exact total, read ``DROP_COUNT`` before either field
can gain 65,535 events and add up the differences.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Release 1.1 and revision 1.2
     - Revision 1.3
   * - A Gaussian fit whose ``delta`` is limited
     - Position at the limit, 3.5 samples from ``c``, with the fallback flag
     - The centroid, with the fallback flag
   * - A ``sweep_trig`` edge inside frames that the input FIFO's drop rule removes
     - Lost with no count, flag or ``overrun``
     - Ends a sweep like any other edge
   * - A sweep that lost FIFO words and ends while the previous one is processed
     - The next frame has flag bit 1 only
     - The next frame has flag bits 1 and 2
   * - An SPI frame that begins while ``rst_n`` is low and ends after it rises
     - Can be taken, in part or whole
     - Ignored whole

Revision 1.3 also stops the clock of idle logic inside the chip. Apart from the four cases, nothing
else changes at the pads or in the registers. The cycle timing is revision 1.2's but for a Gaussian
fit that falls back to the centroid, which ends up to 19 cycles sooner: a sweep without one gives
the same frame, with every byte and ``res_valid`` edge in the same ``clk`` cycle, and register
accesses, interrupts and BIST behave as in revision 1.2. The scan chains keep their pads, but their
lengths come from the new layout, so take them from the integration guide (section Scan) of revision
1.3.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A W1C write and a new event on the same ``STATUS`` bit in one cycle
     - The event wins. The bit stays set.
   * - ``bist_start`` while the datapath is not idle, or while BIST runs
     - Refused. ``bist_refused`` is set and nothing starts. Idle means ``enable`` is 0, no sweep
       is in processing, the result FIFO is empty and the framer is idle.
   * - ``bist_start`` while ``enable`` is 1 before the write or in it
     - Refused, because ``enable`` is 1.
   * - ``sweep_trig`` while the previous sweep is still processed
     - The new sweep is dropped, ``overrun`` is set and ``DROP_COUNT`` counts it. The next sweep
       is processed normally.
   * - Register writes while a sweep is processed
     - Taken at once. The sweep in processing may see old or new values, so write the
       configuration while ``enable`` is 0.
   * - ``dp_reset`` or ``adc_reset`` during an SPI frame
     - The frame completes normally, because the register file and SPI are outside both resets.
   * - A read of ``STATUS`` in the cycle a bit is set
     - The order is free. The bit is seen by this read or the next one.

Result frame
------------

For every processed sweep the chip sends one frame on ``res_data``, one byte per ``clk`` cycle
while ``res_valid`` is high. Bytes of one frame can have gaps with ``res_valid`` low, and
``res_data`` is 0 in those cycles. A frame starts once the sweep's map is complete. Dropped
sweeps send no frame.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Byte
     - Content
   * - 0
     - 0xA5
   * - 1
     - Sweep number modulo 256, counted from 0 after reset
   * - 2
     - Result count ``R`` (0 to 72), the number of fiber segments in the sweep
   * - 3
     - Sweep flags: [0] unanchored, [1] a sweep was dropped by an overrun since the previous
       processed sweep, [2] a sweep was dropped by a FIFO overflow since the previous processed
       sweep, [3] a segment of this sweep was dropped, [4] this sweep had more than 512 crossings,
       [5] count mismatch on any fiber, [6] no map (fewer than two crossings), [7] 0
   * - 4 to 3+8R
     - ``R`` result words, eight bytes each, least significant byte first, in any order
   * - 4+8R
     - 0x5A
   * - 5+8R
     - Exclusive OR of bytes 0 to 4+8R

.. list-table:: Result word
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 31:0
     - Wavelength in fm
   * - 45:32
     - Amplitude above the baseline, in ADC codes
   * - 49:46
     - Grating index, the order of the peak within its fiber in this sweep (0 to 11)
   * - 52:50
     - Fiber (slot 0 to 5)
   * - 53
     - Unanchored: fewer than two gas lines matched, so the map uses ``NU_START`` and
       ``NU_STEP`` as written
   * - 54
     - Outside the map: the peak lies before the first or at or after the last etalon crossing
       (the wavelength is extrapolated from the end interval), or the sweep has no map
       (the wavelength is 0)
   * - 55
     - Count mismatch: this fiber's peak count differs from its ``EXPECT`` field, so the
       indices may not name the gratings
   * - 56
     - The segment was clipped at 40 samples or cut by the sweep end
   * - 57
     - Fit fallback: the Gaussian fit had too few samples, no peak curvature or a limited delta,
       and the centroid was used
   * - 63:58
     - Sweep number modulo 64

Latency
-------

With no other traffic, the last byte of a sweep's frame leaves the east pads at most 8,000
``clk`` cycles after the ``sweep_trig`` edge that ends the sweep, counted to the ``res_clk``
rising edge that carries it.
