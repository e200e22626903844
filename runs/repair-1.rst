Revision 1.3 repairs on the RTL
===============================

Run repair-1 holds the tests of five repairs to revision 1.3, each run on the RTL before the
repair (commit 4e1de1f, or a copy of its file beside the others) and after it (commits 1ab9845
to ade784d), on the 15-core, 47 GB machine. The layout of the repaired RTL is run clean-12.

Limited Gaussian delta
----------------------

A Gaussian fit whose ``delta`` passed 3.5 samples kept the position at the limit with the
fallback flag, where the specification (Gas dips and peaks) asks for the centroid. ``fit_lane``
went from ``FIT_GDELTA`` to ``FIT_GPOS`` with ``delta_q`` held at +-3584, and the model's
``fit_segment`` did the same. A branch to the centroid division after the Gaussian one took 110
cycles in the unit bench, over the specification's 100. Every Gaussian fit now divides the
centroid while its window is summed, when the divider is idle, and a limited ``delta`` or
``den >= 0`` keeps that centroid. The assertion ``centroid_before_gauss`` holds the order of the
two divisions. The model is mended alike and regenerates the locked ``edges`` and ``limits``
cases exactly.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - Before
     - After
   * - Extra bench ``repair_fit_tb +case=repair_fit`` (fibers 0 and 1 of the repair case, and
       two falling flanks of fiber 2)
     - ``repair_fit: 4 errors``, BENCH FAIL, for example fiber 0 at 1530107439 fm where the
       centroid gives 1530105571 fm
     - ``repair_fit: 0 errors``, BENCH PASS
   * - ``model/test_model.py``
     - 5 failures (79360 and 161408 for the two segments, ``edges`` and ``limits`` differ)
     - 0 failures, 79163 and 147191
   * - Unit bench ``tests/unit/fit_lane`` (41 scenarios, 88 new fits, 34 of them limited)
     - 76 errors in 1,335 outputs, worst fit 97 cycles
     - PASS, worst fit 94 cycles
   * - Main bench ``edges``, ``limits``, ``workload``
     - ``edges`` and ``limits`` fail against the locked words
     - 3 of 3 pass, workload latency 6,847 cycles and its trace of 1,857 entries matched

Triggers inside dropped frames
------------------------------

With ``adc_dco`` at +200 ppm and six pairs of a 6,250-frame sweep and a one-frame sweep, three
one-frame sweeps left no frame, flag or count. While the input FIFO's drop rule dropped frames
after a marker, a second marker was dropped with its frame and forgotten. ``cdc_fifo`` now counts
each marker refused while it drops (``owed_q``, held at 3) and writes it on a later frame, one a
frame, so each trigger ends a sweep and sweep control drops the short one as an overrun.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - Before
     - After
   * - Extra bench ``repair_sweep_tb +test=drop_marker`` (625-frame sweeps at +2,000 ppm, the
       same 10 words a sweep)
     - frames 1, 3 and 5 without the overrun flag, ``DROP_COUNT [31:16] reads 3 dropped
       sweeps, expected 6``, BENCH FAIL
     - ``DROP_COUNT`` 0x00060000, every later frame flags 0x03, BENCH PASS
   * - The same with ``+long_frames=6250`` (the 6,250-frame input at +200 ppm, 2.6 s), outside
       the sign-off configuration
     - reads 3, BENCH FAIL
     - 0x00060000, BENCH PASS
   * - Unit bench ``cdc_fifo_tb``, run ``+2000 ppm pairs``
     - 37 markers read of 48, 13 errors
     - 119,909 words checked, 48 markers, PASS

Flag bit 2 after an overrun
---------------------------

A sweep that lost FIFO words and ended while the previous sweep was processed was counted and
set ``STATUS.fifo_overflow``, but the next frame had flag bit 1 without bit 2. On ``sweep_drop``
``sweep_ctrl`` set only ``overrun_pending_q``. It now also sets ``fifo_pending_q`` from the
sweep's ``fill_fifo_error_q`` or that cycle's ``fifo_event``, as the hand-over path does.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - Before
     - After
   * - Extra bench ``repair_sweep_tb +test=drop_flags`` (200 frames handed over, 250 frames at
       9.709 ns, then 500 and 700 frames at 10 ns)
     - ``frame 1: flags 0x03``, BENCH FAIL
     - ``flags 0x07``, ``DROP_COUNT`` 0x00010017, BENCH PASS
   * - Unit bench ``sweep_ctrl_tb``, sweeps 4 to 6
     - ``flags is 2, expected 6``
     - PASS

The bench's later sweeps are 500 and 700 frames, not 150 and 180, because with its peak content
the first sweep takes 4,593 cycles to process and shorter sweeps would be dropped as overruns.

SPI frame across a chip reset
-----------------------------

A write frame that began while ``rst_n`` was low and ended after it rose was taken, and a
release of the ``clk``-synchronized chip reset inside the recovery window of the 40th SCLK edge
could leave the hold flops part loaded. ``spi_slave`` now has a frame enable, set at a frame's
first rising SCLK edge and cleared only by the chip reset, which gates the write commit, the
read toggle and MISO. The hold flops then load only in a frame that began after the release,
seven or more SCLK periods after it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - Before
     - After
   * - Extra bench ``repair_spi_tb +test=reset_write`` (``rst_n`` rising after edge k = 1, 2, 7,
       8, 9, 16, 20, 30, 36, 37, and six releases from -3 to +1 ns around the 40th edge)
     - 13 errors, ``register 0x13 reads 0x0000238d, expected 0x00000190``, BENCH FAIL
     - 0 errors, BENCH PASS; each k from 1 to 37 alone passes 37 of 37 (0 of 37 before)
   * - ``+test=reset_read`` (an ``ID`` read begun in the reset)
     - 8 errors, ``spi_miso gave 0x0000a1c00f03, expected 0``
     - 0 errors
   * - ``+test=reset_data`` (``rst_n`` falling after edge 24 of a read)
     - ``data 0xa1c00f03, expected 0xa1000000``
     - 0 errors
   * - ``+test=after_reset`` (frames that begin 0.6 ns after ``rst_n`` rises)
     - BENCH PASS
     - BENCH PASS
   * - Main bench ``mid_reset``, ``workload``, ``spi +seed=3``, ``resets +seed=7``, ``bist``
     - not run
     - pass

SPI input delay edge
--------------------

``spi_mosi``'s input delay of 40% counted from the rising SCLK edge, so setup was checked
against 60 ns and not the 10 ns that a mode-0 host leaves after its falling edge. The delay now
counts from the falling edge in ``func`` and ``bist`` and in the hand-off SDC that is written
from them. The own check ``scripts/spi_input_edges.py`` reads the launch edge and delay of each
SPI input from OpenSTA's path report:

.. code-block:: none

   spi_input_edges: PASS func/spi_mosi: launched on the fall edge with 40.000 ns, the mode-0 host's edge is fall with 40.000 ns
   spi_input_edges: FAIL func/spi_mosi: launched on the rise edge with 40.000 ns, the mode-0 host's edge is fall with 40.000 ns

The first line is the placed layout with the new constraints, the second the same layout with
the constraint as it was. ``tests/own/run.sh`` runs both, and the second must fail.

What was not run
----------------

No extra bench was run on a netlist in this run; the sign-off command's coverage and mutant
checks run them on the RTL, and its gate-level check runs the main bench's twelve runs only.
The 6,250-frame ``drop_marker`` run is outside the sign-off configuration, since it takes 2.6 s
on the RTL and about 150 times that on a netlist.
