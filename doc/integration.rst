alcove-fpe integration and test
===============================

alcove-fpe is a standalone IHP SG13G2 chip of 3,370 by 2,300 um with a 64-pad ring. It takes the
board's ADC stream on its west pads, sends one wavelength per grating per laser sweep on its east
pads and is configured over SPI on its north pads, with ``clk`` at 100 MHz. Seven SRAM macros
carry memory BIST, and eight scan chains reach every register but the macros' capture
registers and the spare flops. This guide is for you if you place the chip on a board or test it. The pads,
registers and frames are specified in the interface document, and the inner workings in the
specification.

Every figure below names the run that made it. Figures of revision 1.3 come from run clean-12,
the layout of the repaired RTL built from a clean checkout by ``make signoff`` (section Revision
1.3) and repeated byte for byte in one make from an empty build folder by run clean-13, and the clock gates' open fractions from run clean-11, the layout before the repairs. The
others are those of release 1.2. Run clean-10 is the final layout of release 1.2
(commit b691795), rebuilt from a clean checkout by one ``make signoff``; its release 1.1
database and revision 1.2's DEF and netlist equal run eco1-1's byte for byte, so a revision 1.2
figure that names eco1-1 holds for clean-10. Run clean-8 is the final layout of release 1.1
(commit e7f247c): the routed design after the timing ECO, with seal ring and fill, rebuilt from
a clean checkout by one ``make signoff`` without a stop. Run clean-7 was the first such build of
release 1.1, and its scan chains equal clean-8's flop for flop. Run clean-3 is the final layout
of release 1.0, rebuilt the same way. It repeats the layout of run clean-2 exactly, with the
same figures in every sign-off and own check, so a figure that names clean-2 below holds for
clean-3, run times aside. Release 1.0's RTL is the frozen RTL with the two fixes that came after
freeze, the input FIFO's overflow flag and the tail word of a segment cut at the sweep end.
Release 1.1 adds the observe-only test points and their ``test_mode`` inputs to the SRAM
wrappers, and arms the wrappers' idle-edge assertion only after reset.

Revision 1.2
------------

Revision 1.2 is release 1.1 with two register changes, made as a metal-only ECO. ``ID`` reads
0xA1C00F02, and both ``DROP_COUNT`` fields stop at 0xFFFF until ``rst_n``. The interface
document, section Revisions, gives both revisions and the reason. Nothing else changes for you:
pads and their order, board timing, modes and their constraints, frames, BIST, the scan chains
and the test points are those of release 1.1, and the chain description of revision 1.2 equals
release 1.1's line for line.

The ECO rewires 33 of the 504 spare cells that the flow placed for it, next to the register file,
and routes only the 97 nets that it changes. Every other wire of release 1.1 stays in place,
the clock tree's included. The masks below change, and every other mask is release 1.1's,
fill included:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Masks
     - Revision 1.2
   * - Metal1 to Metal5, TopMetal1, Via1 to Via4, TopVia1
     - New, with new metal fill
   * - Every layer below Metal1 (wells, Activ, GatPoly, implants, Cont and the rest), TopVia2,
       TopMetal2, passivation
     - Release 1.1's, shape for shape, fill included

Release 1.2 is revision 1.2 at commit b691795, and its hand-off views lie in
``build/flow/handoff-1.2`` of a build of that commit, beside release 1.1's in
``build/flow/handoff``. There ``make signoff`` builds release 1.1's flow, timing ECO and
hand-off set, checks that start against release 1.1's manifest, makes the ECO and revision
1.2's hand-off set, and signs off ``alcove_fpe_eco1``. Run clean-10 signed it off from a fresh
clone with an empty build folder: the rebuilt release 1.1 database equalled the manifest, the
sign-off command gave SIGNOFF PASS with 30 checks and the own checks passed, in 3 hours 44
minutes. Run one sign-off command at a time on a 47 GB machine, since two side by side ran out
of memory in run clean-9. The metal-only method (the patch applied to a copy, the manifest of
the start, the spare-cell rewiring and the splice of the changed nets) is described in the run
record eco1-1 and stays buildable at b691795 only.

Revision 1.3
------------

Revision 1.3 is a low-power respin from RTL: revision 1.2's function with clock gates written in
the RTL and four repairs, laid out anew on release 1.2's floorplan, pads, macros, power grid and
die. ``ID`` reads 0xA1C00F03. The interface document (section Revisions) lists the four cases in
which revision 1.3 answers otherwise than revision 1.2: a limited Gaussian ``delta``, a trigger
inside frames that the input FIFO's drop rule removes, flag bit 2 of a sweep dropped by an
overrun after it lost FIFO words, and an SPI frame that overlaps a chip reset. The ``spi_mosi``
input delay now counts from the falling SCLK edge. Everything else at the pads and registers
stays revision 1.2's, with the same cycle timing: the frozen testbench's ``workload`` run
compares every result byte and ``res_valid`` fall with the cycle at which the ungated RTL sent
it, and it passes on the repaired RTL (run repair-1). The specification, section Revision
1.3, gives every gate with its sinks, enable, modes and resets, what stays ungated and why, and
the map builder's registers that a closed gate freezes.

.. list-table:: Clock gates of revision 1.3
   :header-rows: 1
   :widths: 24 10 66

   * - Gates
     - Count
     - Open in the workload run (gated clock toggles over clock input toggles, run clean-11,
       before the repairs)
   * - Unit gates: dispatcher, two fit lanes, map builder, output, BIST
     - 6
     - 10.4% and 10.2% (lanes 0 and 1), 11.3% (dispatcher), 11.3% (output), 7.4% (map
       builder), 0.01% (BIST)
   * - Bank gates: configuration registers, thresholds, gas lines, counters, SPI hand-over,
       input FIFO words, pending samples
     - 79
     - 11.6% for each pending sample gate, 3.1% for each FIFO word gate (of ``adc_dco``
       cycles), 0.02% or less for the register file's gates
   * - SRAM wrappers' macro and capture gates, as in release 1.2
     - 14
     - 0.2% to 2.1% for the macro gates, 0.1% to 1.2% for the capture gates

For test, nothing changes in how you drive the chip: ``scan_en`` opens every gate in shift, and
in capture every gate follows its functional enable, which the shifted flops form. The eight
chains hold 8,010 flops (section Scan). The gates' own latches are not in the chains.

Power on the sustained workload (the bench's ``workload`` run, typical corner, ``func`` mode) is
35.836 mW (run clean-12) against release 1.2's 87.3 mW, and the goal is at most 50 mW. Run power-2
gives clean-11's 35.916 mW by class, by unit and by gate. The clock tree is built from
``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` trunks, where release 1.2's had 1,961
``sg13g2_buf_16``. The ``res_clk`` pad driving the board's 8 pF takes about 10 mW of it, as in
release 1.2.

Hand-off views
--------------

``make handoff`` writes the views into ``build/flow/handoff``. They all come from the final
database of the timing ECO.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``alcove_fpe.gds``
     - Layout with the kit's seal ring, the hand-off's own Activ, GatPoly, Metal1 and Metal2 to
       Metal5 core fill and the kit's metal fill up to TopMetal2
   * - ``alcove_fpe.lef``
     - Abstract with pins and blockages on every occupied layer
   * - ``alcove_fpe_slow.lib``, ``alcove_fpe_typ.lib``, ``alcove_fpe_fast.lib``
     - Timing models at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C, each made in the
       ``func`` mode with the extracted parasitics and propagated clocks
   * - ``alcove_fpe.v``
     - Final gate-level netlist, flat, with pads, macros and scan chains
   * - ``alcove_fpe.spef``
     - Parasitics of the final routing, nominal extraction
   * - ``alcove_fpe_func.sdc``, ``alcove_fpe_shift.sdc``, ``alcove_fpe_bist.sdc``,
       ``alcove_fpe_capture.sdc``
     - Constraints of each mode, read on the final netlist and written back with propagated
       clocks, so that every object is named as in the netlist
   * - ``alcove_fpe_pads.csv``
     - Pad list, described below
   * - ``alcove_fpe_scan_chains.txt``
     - Scan chain description for the tester, described below

To rebuild them, run the stages in order. Each starts from what the one before saved under
``build/flow``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make finish``
     - Runs the flow through routing to the final database and GDS
   * - ``make eco``
     - Runs ``make finish``, then the timing ECO on the routed database
   * - ``make handoff``
     - Seals and fills the GDS, writes the views, the pad list and the scan chain description
   * - ``make pad-list``, ``make scan-chains``
     - Write the pad list or the scan chain description alone

The pad list and the scan chain description are checked as they are written. ``make pad-list``
stops when the pad order differs from the interface document, and ``make scan-chains`` stops
when a chain in the netlist differs from the list that stitching wrote. Give ``make
scan-chains`` the log of the shift simulation as ``SCAN_SHIFT_LOG`` to compare the lengths as
well. The own checks of ``make signoff`` make the same comparison after their shift simulation.

Pads and board timing
---------------------

The pads stand in a fixed order on each side, counted from the south on the west and east sides
and from the west on the north and south sides. Inputs are ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut16mA``, each on a 70 by 70 um bond pad.

.. list-table::
   :header-rows: 1
   :widths: 10 12 38 40

   * - Side
     - Positions
     - Pads
     - Supply pair beside the group
   * - west
     - 1 to 20
     - ``iovdd_w0``, ``iovss_w0``, ``adc_data[0]`` to ``adc_data[13]``, ``adc_frame``,
       ``adc_dco``, ``iovdd_w1``, ``iovss_w1``
     - ``iovdd_w0``/``iovss_w0`` below the ADC bus, ``iovdd_w1``/``iovss_w1`` above it
   * - north
     - 1 to 18
     - ``iovdd_n0``, ``iovss_n0``, ``clk``, ``rst_n``, ``sweep_trig``, ``vdd_n0``, ``vss_n0``,
       ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``vdd_n1``, ``vss_n1``, ``irq``,
       ``test_mode``, ``scan_en``, ``iovdd_n1``, ``iovss_n1``
     - ``iovdd_n0``/``iovss_n0`` at the west end, ``iovdd_n1``/``iovss_n1`` at the east end,
       core pairs ``vdd_n0``/``vss_n0`` and ``vdd_n1``/``vss_n1`` around the SPI pads
   * - east
     - 1 to 18
     - ``iovdd_e0``, ``iovss_e0``, ``res_data[0]`` to ``res_data[3]``, ``iovdd_e1``,
       ``iovss_e1``, ``res_data[4]`` to ``res_data[7]``, ``res_valid``, ``res_clk``, ``vdd_e0``,
       ``vss_e0``, ``iovdd_e2``, ``iovss_e2``
     - ``iovdd_e0``/``iovss_e0`` below bits 3 to 0, ``iovdd_e1``/``iovss_e1`` between the two
       nibbles, ``iovdd_e2``/``iovss_e2`` at the north end, core pair ``vdd_e0``/``vss_e0``
       beside ``res_clk``
   * - south
     - 1 to 8
     - ``vdd_s0``, ``vss_s0`` to ``vdd_s3``, ``vss_s3``
     - four core pairs

In run clean-2 the bond pad centres lie at x = 105 um on the west side (y from 362 to 1,920 um,
82 um apart), at x = 3,265 um on the east side (y from 371 to 1,918 um), at y = 2,195 um on the
north side (x from 427 to 2,926 um, 147 um apart) and at y = 105 um on the south side. Take the
coordinates for the bond plan from the pad list.

The pad list, ``alcove_fpe_pads.csv``, has one row per pad and a header row:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - ``side``, ``position``
     - Side of the die and place in that side's order, from 1
   * - ``pad``
     - Port name, or the supply pad's name such as ``iovdd_w0``
   * - ``direction``
     - ``in``, ``out`` or ``supply``
   * - ``cell``, ``instance``
     - Pad cell and its instance in the netlist
   * - ``x_um``, ``y_um``
     - Centre of the pad cell, in um from the die's lower left corner
   * - ``bond_x_um``, ``bond_y_um``
     - Centre of the bond pad
   * - ``supply_pair``
     - For a supply pad its pair. For a signal pad the nearest I/O supply pair on either side
       of it along the same side.

The board budgets below are those of the interface document, section Board timing, and the
functional constraints hold the chip to them. Every output is timed into 8 pF, which is above
the output pad's 2.1 pF Liberty limit but inside its delay tables, as the sign-off configuration
records.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Pads
     - Reference
     - What you must give or can expect
   * - ``adc_data[13:0]``, ``adc_frame``
     - ``adc_dco`` rising
     - Valid from 4.5 ns to 11.0 ns after the edge. The constraints set an input delay of 1.0 ns
       minimum and 4.5 ns maximum.
   * - ``res_data[7:0]``, ``res_valid``
     - ``res_clk`` rising
     - Each byte changes within 1.0 ns of the ``res_clk`` edge that launches it, either side.
       Capture it with the next rising edge of ``res_clk``. In run clean-2 the window held with
       +0.153 ns of setup slack (``res_valid``) and +0.216 ns of hold slack (``res_data[3]``) at
       the slow corner.
   * - ``spi_mosi``
     - ``spi_sclk`` falling
     - Input delay 40% of the SCLK period, 40 ns at 10 MHz, minimum and maximum
   * - ``spi_cs_n``
     - ``spi_sclk`` rising
     - Input delay 40% of the SCLK period, minimum and maximum
   * - ``spi_miso``
     - ``spi_sclk`` falling
     - Output delay 40% of the SCLK period, launched on the falling edge
   * - ``rst_n``, ``sweep_trig``, ``irq``
     - none
     - Asynchronous. The constraints bound each to 10 ns with no hold check. Keep
       ``sweep_trig`` high and low for at least 30 ns and at least two ``adc_dco`` periods each.

``adc_dco`` may run up to 200 ppm from ``clk`` with any phase. Tie ``test_mode`` and ``scan_en``
low in operation.

Modes and constraints
---------------------

Each mode has its own SDC. Every mode applies 0.3 ns setup and 0.05 ns hold uncertainty to every
clock, a derate of 5% either way on cells and nets, a 0.5 ns transition on every input and 8 pF
on every output.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - What its SDC sets
   * - ``func``
     - Clocks ``clk`` and ``adc_dco`` at 10 ns, ``spi_sclk`` at 100 ns and ``res_clk`` generated
       on its pad from ``clk``. The board budgets above, the clock-domain crossings, and
       ``test_mode`` = 0 and ``scan_en`` = 0 by case analysis.
   * - ``bist``
     - All of ``func``, and the collars' enable register held at 1 by case analysis, so that the
       BIST pins of the macros are timed and their functional pins are idle. Synthesis keeps one
       register for the seven equal collar enables.
   * - ``shift``
     - Clock ``clk`` at 40 ns and ``res_clk``, with ``test_mode`` = 1 and ``scan_en`` = 1 by case
       analysis. Scan inputs ``adc_data[*]`` have an input delay of 2.0 ns minimum and 10.0 ns
       maximum against ``clk``, scan outputs ``res_data[*]`` and ``res_valid`` an output delay of
       0 ns minimum and 10.0 ns maximum.
   * - ``capture``
     - Clock ``clk`` at 40 ns and ``res_clk``, with ``test_mode`` = 1 by case analysis.
       ``scan_en`` is timed as an input 2.0 ns minimum and 10.0 ns maximum after a falling edge
       of ``clk``. ``adc_data[*]``, ``adc_frame``, ``spi_mosi`` and ``sweep_trig`` have an input
       delay of 2.0 ns minimum and 10.0 ns maximum, ``res_data[*]`` and ``res_valid`` an output
       delay of 0 ns minimum and 10.0 ns maximum. ``rst_n``, ``spi_cs_n``, ``spi_miso`` and
       ``irq`` are bounded to 10 ns without hold. No crossing is excepted, because every domain
       runs on ``clk`` in test mode and the crossings are synchronous there.

Every exception carries its reason as a comment in the constraints. In run clean-8 sign-off
counted 34,926 excepted endpoints out of 110,217 timed ones, summed over the four modes at the
slow corner, and ``scripts/exception_endpoints.py`` split them by exception as below. Each
exception is a pair of commands, one for setup and one for hold, and sign-off counts the
endpoints of each command, so every cell shows two equal counts.

.. list-table::
   :header-rows: 1
   :widths: 26 34 10 10 10 10

   * - Exception
     - Reason
     - ``func``
     - ``bist``
     - ``shift``
     - ``capture``
   * - Multicycle 0 for setup and -1 for hold from ``clk`` to ``res_data[*]`` and ``res_valid``
     - Compare each byte with the ``res_clk`` edge launched by the same ``clk`` edge, which is
       the interface's window (the specification, section Clock structure)
     - 9 + 9
     - 9 + 9
     - none
     - none
   * - 10 ns bound without hold from ``rst_n`` and ``sweep_trig``
     - Both are synchronized inside
     - 16 + 16
     - 16 + 16
     - none
     - none
   * - 10 ns bound without hold to ``irq``
     - The host reads ``irq`` at any time
     - 1 + 1
     - 1 + 1
     - none
     - none
   * - 10 ns bound without hold from ``adc_dco`` into the FIFO's ``clk`` side
     - Gray pointers and the overflow flag enter two-flop synchronizers, and a FIFO word is read
       only after its pointer has crossed
     - 23 + 23
     - 23 + 23
     - none
     - none
   * - 10 ns bound without hold from ``clk`` into the read pointer synchronizers
     - The same FIFO, the other way
     - 6 + 6
     - 6 + 6
     - none
     - none
   * - 10 ns bound without hold from the SPI hold flops to ``clk``
     - The request toggles enter synchronizers, and address and data are sampled only after
       their toggle has crossed
     - 64 + 64
     - 64 + 64
     - none
     - none
   * - 10 ns bound without hold from the read-hold register to ``spi_sclk``
     - The register is stable for the whole dummy byte before ``spi_sclk`` loads it
     - 32 + 32
     - 32 + 32
     - none
     - none
   * - 10 ns bound without hold from the chip reset synchronizer and ``adc_reset`` to
       ``adc_dco`` and ``spi_sclk``
     - Resets assert asynchronously and are released through a synchronizer, or long before the
       next SPI frame
     - 47 + 47
     - 47 + 47
     - none
     - none
   * - 10 ns bound without hold from ``adc_frame``, ``rst_n``, ``sweep_trig``, ``spi_cs_n`` and
       ``spi_mosi`` in shift
     - The tester holds the functional inputs still while it shifts
     - none
     - none
     - 8,542 + 8,542
     - none
   * - 10 ns bound without hold to ``spi_miso`` and ``irq`` in shift
     - The tester ignores SPI and ``irq`` while it shifts
     - none
     - none
     - 2 + 2
     - none
   * - 10 ns bound without hold from ``rst_n`` and from ``spi_cs_n`` in capture
     - The tester holds both still from entry to exit and changes them only with the clocks
       stopped
     - none
     - none
     - none
     - 8,442 + 8,442 (``rst_n``), 79 + 79 (``spi_cs_n``)
   * - 10 ns bound without hold to ``spi_miso`` and to ``irq`` in capture
     - The tester reads both through the chains (the SPI output stage in chain 3, the ``irq``
       register in a chain) and does not strobe the pins
     - none
     - none
     - none
     - 1 + 1 each
   * - Total
     -
     - 396
     - 396
     - 17,088
     - 17,046

The shift and capture modes' large counts come from the resets. In test mode every domain's
reset follows ``rst_n``, and every register has a reset pin, so the bound on ``rst_n`` reaches
nearly all of them. The SPI shift logic adds the reset pins behind ``spi_cs_n``.

Memory BIST
-----------

BIST runs March C- with a solid and a checkerboard background on all seven macros at once, at
the full ``clk`` rate in normal operation. It needs no test pins. You start it over SPI, and it
is accepted only while the datapath is idle. Idle means ``CTRL.enable`` is 0, no sweep is in
processing, the result FIFO is empty and the framer is idle.

#. Write ``CTRL`` = 0x0 to stop taking sweeps, and read ``STATUS`` until ``sweep_busy`` (bit 0)
   is 0.
#. Write ``IRQ_MASK`` = 0x4 if you want ``irq`` to rise at the end.
#. Write ``CTRL`` = 0x8 (``bist_start`` = 1, ``enable`` = 0).
#. Read ``STATUS``. ``bist_busy`` (bit 1) shows that BIST runs. If ``bist_refused`` (bit 3) is
   set instead, clear it by writing ``STATUS`` = 0x8 and start again later.
#. Wait for ``irq`` or poll ``STATUS`` until ``bist_done`` (bit 2) is set.
#. Read ``BIST_RESULT``. A chip whose seven macros pass reads 0x0001007F.
#. Clear ``bist_done`` by writing ``STATUS`` = 0x4.

A start is refused, with ``bist_refused`` set and nothing started, when ``enable`` is 1 or is
set in the same write, when the datapath is not idle, or when BIST is already running. While
``rst_n`` is low, SPI frames are ignored.

In run clean-2 the bench measured 20,496 ``clk`` cycles from the last SCLK edge of the start
write to the rise of ``irq``, about 205 us at 100 MHz, against a bound of 24,000.

.. list-table:: ``BIST_RESULT``, address 0x04
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Meaning
   * - 0 to 6
     - Pass of ``u_sweep0``, ``u_sweep1``, ``u_fringe0``, ``u_fringe1``, ``u_map_lo``,
       ``u_map_hi`` and ``u_result_ram``, in this order. 1 when the macro passed the last run.
   * - 8 to 14
     - Fail of the same macros in the same order. 1 when the macro's capture register differed
       from the expected word at least once in the last run.
   * - 16
     - Done, 1 once a run has ended
   * - others
     - 0

A start clears all three fields, so pass and fail both read 0 while BIST runs and after reset.
The result stays until the next start and is not cleared through ``STATUS``. To run BIST again,
repeat the sequence from step 3. BIST overwrites every word of the macros, and after it the
first ``sweep_trig`` edge only starts a sweep. Each macro is read through its capture register,
so a fail bit covers the macro and that register together.

Scan
----

Scan reaches the 8,010 scan flops of revision 1.3 (run clean-12; 7,993 in release 1.1 and 1.2,
runs clean-7 and clean-8) in eight chains, the 62 observe-only test points described below among
them. Chain ``i`` enters on ``adc_data[i]`` and leaves on
``res_data[i]``. Shift and capture at up to 25 MHz on ``clk``, which is the only clock in test
mode.

The tester must keep to these windows, which the shift and capture modes' constraints assume.

.. list-table:: Tester windows in test mode
   :header-rows: 1
   :widths: 34 66

   * - Pins
     - Window
   * - ``scan_en``
     - Changes only while ``clk`` is low, 2 to 10 ns after a falling edge
   * - ``adc_data[*]``, ``adc_frame``, ``spi_mosi``, ``sweep_trig``
     - Change 2 to 10 ns after a rising edge. ``adc_frame``, ``spi_mosi`` and ``sweep_trig``
       stay still while you shift.
   * - ``res_data[*]``, ``res_valid``
     - Strobed in the last 10 ns before a rising edge
   * - ``rst_n``
     - High from before entry until after exit. Pulse it only while the clocks are stopped.
   * - ``spi_cs_n``
     - Changes only on entry and exit, with the clocks stopped
   * - ``spi_miso``, ``irq``
     - Not strobed. The SPI output stage is read through chain 3 and the ``irq`` register
       through its chain.

To enter test mode and run the patterns:

#. Stop ``clk``, ``adc_dco`` and ``spi_sclk`` low and hold ``rst_n`` high.
#. Set ``test_mode`` to 1. The ``adc_dco`` and ``spi_sclk`` roots then take ``clk`` through their
   clock multiplexers, and each domain's reset follows ``rst_n``.
#. Set ``spi_cs_n`` to 0. The SPI frame flops take ``spi_cs_n`` high as their reset and shift
   only once it is low.
#. Set ``scan_en`` to 1. It selects the scan input of every flop and opens every clock gate.
#. Clock ``clk`` and shift the pattern in.
#. To capture, apply the pattern's values on ``adc_data[*]``, ``adc_frame``, ``spi_mosi`` and
   ``sweep_trig`` after the rising edge of the last shift pulse, and set ``scan_en`` to 0 after
   that pulse's falling edge. Give one ``clk`` pulse, set ``scan_en`` back to 1 after its falling
   edge, and shift the result out while the next pattern shifts in.

The rising-edge flops capture on the rising edge of the capture pulse, and the 32 falling-edge
flops of the SPI output stage on its falling edge. In revision 1.3 (run clean-12) all 32 stand
at the head of chain 3; in release 1.2 (run clean-8) at the heads of chains 2 (3 flops) and 3
(29 flops). ``scan_en`` must stay still across both
edges, which is why it changes only while ``clk`` is low. Changed after a rising edge like the
other inputs, it would fall before the falling edge of the last shift pulse and rise before that
of the capture pulse, so the falling-edge flops would miss their last shift and capture one pulse
early.

To leave test mode:

#. Stop the clocks low after the last shift and set ``scan_en`` to 0.
#. Raise ``spi_cs_n``.
#. Set ``test_mode`` to 0.
#. Reset the chip with ``rst_n`` as at power-up: hold it low while ``clk`` and ``adc_dco`` run for
   at least 16 cycles each.

``spi_cs_n`` must rise before ``test_mode`` falls. ``rst_n`` does not reach the SPI frame flops
(``bit_count_q``, ``shift_q``, ``command_q`` and ``miso_shift_q`` of ``u_core.u_spi_slave``),
and scan leaves any value in them. With ``bit_count_q`` at 39 and a write command, for example,
the first SCLK edge after test mode would commit a write. ``spi_cs_n`` high clears them.

The clock multiplexers are plain ``sg13g2_mux2`` cells, so change ``test_mode`` only while the
clocks are stopped. A ``rst_n`` pulse in test mode clears every register but the SPI frame
flops, which ``spi_cs_n`` resets. The register file's datapath and ADC resets are blocked in
test mode, so shifting through them resets nothing.

.. list-table:: Chains of revision 1.3, run clean-12
   :header-rows: 1
   :widths: 10 18 18 14 40

   * - Chain
     - Scan-in
     - Scan-out
     - Flops
     - Falling-edge flops at the head
   * - 0 and 1
     - ``adc_data[0]`` and ``adc_data[1]``
     - ``res_data[0]`` and ``res_data[1]``
     - 1,002 each
     - 0
   * - 2
     - ``adc_data[2]``
     - ``res_data[2]``
     - 1,001
     - 0
   * - 3
     - ``adc_data[3]``
     - ``res_data[3]``
     - 1,001
     - 32
   * - 4 to 7
     - ``adc_data[4]`` to ``adc_data[7]``
     - ``res_data[4]`` to ``res_data[7]``
     - 1,001 each
     - 0

.. list-table:: Chains of releases 1.1 and 1.2, runs clean-7 and clean-8
   :header-rows: 1
   :widths: 10 18 18 14 40

   * - Chain
     - Scan-in
     - Scan-out
     - Flops
     - Falling-edge flops at the head
   * - 0
     - ``adc_data[0]``
     - ``res_data[0]``
     - 1,000
     - 0
   * - 1
     - ``adc_data[1]``
     - ``res_data[1]``
     - 999
     - 0
   * - 2
     - ``adc_data[2]``
     - ``res_data[2]``
     - 999
     - 3
   * - 3
     - ``adc_data[3]``
     - ``res_data[3]``
     - 999
     - 29
   * - 4 to 7
     - ``adc_data[4]`` to ``adc_data[7]``
     - ``res_data[4]`` to ``res_data[7]``
     - 999 each
     - 0

The falling-edge flops are the SPI output stage. On a chain that holds them (chain 3 in revision
1.3, chains 2 and 3 before) a bit applied at scan-in reaches scan-out after one rising edge fewer
than the chain's length, and on the others after as many rising edges as the length. Each chain ends on the output register of its result pad
and reaches the pad through the test-mode multiplexer in front of it. The shift simulation of
the final netlist in runs clean-7 and clean-8 moved its pattern through all eight chains with
these lengths.
In run clean-2, before the test points, the chains held 7,931 flops, of which 7,193 ran on
``clk`` in operation, 616 on ``adc_dco`` and 122 on ``spi_sclk``, and all 32 falling-edge flops
stood at the head of chain 3.

The 384 flops of the macros' capture registers (the ``rdata`` registers of the seven macro
wrappers) are left out of the chains. A macro's read data must go straight into a bare register
with nothing in front, which keeps the read path short (worst read slack +2.086 ns on
``u_sweep1``, run clean-8), and BIST covers these registers. The 76 spare flops
(``spare_<group>_flop``) are out of the chains too: they are held in reset with their inputs
tied until a metal-only change uses them. Synchronizer first stages are in the chains, each
followed by its second stage, and no chain ends on one.

The scan chain description, ``alcove_fpe_scan_chains.txt``, explains its format in its header.
One line per chain gives scan-in, scan-out, length and the number of falling-edge flops. The
flops follow from the scan-in end, each with its position, the edge on which it shifts, its
clock in shift (always ``clk``) and in operation, and its instance name in the netlist. Memory
contents do not survive scan, since ``scan_en`` opens the macro clocks while logic fed from the
chains drives their enables.

Neither scan nor BIST reaches the functional inputs of the macros. Scan can't observe them
through the macros, whose contents are unknown in capture, and BIST drives only the BIST pins.
Each SRAM wrapper therefore has observe-only test points (``tp_q``) on its ``A_ADDR``,
``A_DIN``, ``A_MEN``, ``A_WEN`` and ``A_REN`` pins. ``A_BM`` is tied high and needs none. In
test mode test-point flop ``i`` takes the parity of pins ``i``, ``i`` + ``TP_FLOPS``, ``i`` + 2
``TP_FLOPS`` and so on, so that a stuck-at on the net into any of these pins changes a captured
bit. Outside test mode the flops load 0. They are in the chains, and nothing is added on the
read side. The parity is built from kit XOR cells, so that each input reads the pin's own net,
and the flow moves an input back onto that net wherever a repair buffer has split it. In runs
clean-7 and clean-8, 451 of the 469 pins are read on their own net, and the other 18 are tied
low (the top byte of ``A_DIN`` in both fringe macros and ``A_DIN[62]`` in both sweep macros).

.. list-table:: Test points, from the RTL
   :header-rows: 1
   :widths: 40 20 20 20

   * - Wrappers
     - Pins each
     - ``TP_FLOPS``
     - Flops in all
   * - ``u_sweep0``, ``u_sweep1`` (1024 x 64)
     - 77
     - 10
     - 20
   * - ``u_fringe0``, ``u_fringe1`` (512 x 32)
     - 44
     - 6
     - 12
   * - ``u_map_lo``, ``u_map_hi`` (512 x 64)
     - 76
     - 10
     - 20
   * - ``u_result_ram`` (256 x 64)
     - 75
     - 10
     - 10
   * - Total
     - 469 pins
     -
     - 62

When you generate capture patterns, treat the following as unknown.

.. list-table:: Unknown in capture
   :header-rows: 1
   :widths: 34 22 44

   * - What
     - Count
     - Why
   * - Capture registers (``rdata_q`` of the seven wrappers)
     - 384 flops (run clean-2)
     - Outside the chains, loaded from the macro outputs
   * - Spare flops (``spare_<group>_flop``)
     - 76 flops (run clean-15)
     - Outside the chains, held in reset and driving nothing
   * - Macro outputs (``A_DOUT``)
     - 384 bits, five macros of 64 and two of 32 (RTL)
     - Memory contents do not survive scan
   * - Observe-only test points
     - 62 flops (RTL)
     - Each takes the parity of up to eight macro input pins, and its bit is unknown in any
       pattern in which one of those pins depends on a capture register or a macro output

Limitations and open items
--------------------------

Release 1.1 gave SIGNOFF PASS in one uninterrupted ``make signoff`` of commit e7f247c (run
clean-8), as release 1.0 did in run clean-3. Its first clean build, run clean-7, had failed the
electrical check on three SRAM input slews and one ``scan_en`` buffer's load, which commits
6b52ead and 111c69a mend. No item below fails a sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 50 38 12

   * - Item
     - Figure
     - Run
   * - Timing margins are small at the corners.
     - setup +0.150 ns (``func`` and ``bist``, slow), hold +0.004 ns (every mode, fast,
       ``u_result_fifo.rd_word[47]``); clean-7: +0.150 ns and +0.007 ns; clean-2: +0.153 ns
       and +0.023 ns
     - clean-8
   * - No test patterns come with the hand-off. The capture cycle is timed in the ``capture``
       mode and simulated with random patterns, and one stuck-at per macro shows the test
       points at work, but no fault simulation measures coverage. Equivalence and the RTL match
       are proved with ``test_mode`` and ``scan_en`` at 0, so the test logic rests on the shift
       and capture simulations.
     - 16 patterns through 8 chains, 7 of 7 stuck-ats seen
     - clean-8
   * - The test points leave out the 18 functional macro pins tied low and the ``A_BM`` pins
       tied high, whose stuck-ats no pattern can excite, and where the flow moved a parity input
       past an inverter, that input enters the parity inverted.
     - 451 of 469 pins read on their own net
     - clean-8
   * - The test points' parity inputs lengthen the nets into the macros, so the ECO buffers
       more SRAM inputs whose slew comes near the limit. Since commit 6b52ead the global-route
       and ECO taps hang a far parity input on a new buffer beside the pin.
     - 32 inputs buffered in clean-8 (70 in clean-7, 11 in clean-3)
     - clean-8
   * - BIST finds a stuck cell, two aliased words and a short to the neighbouring bit in every
       macro, but neither background sets bits two apart to opposite values, so it misses a
       short between them.
     - 3 faults in each of 7 macros caught on the RTL and the final netlist
     - clean-2
   * - The mutant draw of ``--seed 3`` misses its bar of 26 of 30. The default draw, which CI
       and sign-off run, passes. No run at the ports that checks what the documents ask catches
       any of the survivors, as the run record Mutant survivors of the release 1.0 RTL shows
       for each of them.
     - 24 of 30 and 18 of 20 on ``--seed 3``, 27 of 30 and 19 of 20 on the default draw, on
       the RTL of both releases
     - mutants-1, clean-8
   * - The testbench starts from a random state by holding ``test_mode`` high for its first
       2 ns, so that every internal reset net sees the edge that the RTL's edge-triggered reset
       needs, whatever the synchronizers start at. In the chip every reset acts as a level.
       Sign-off's own bench runs still start from zeros.
     - 12 of 12 runs on each of seeds 1 to 5 (release 1.0 failed seeds 1, 2 and 5)
     - CI of commit 4c407b0
   * - The metal fill is floating metal in the GDS alone, and sign-off extracts the wires from
       the database, so the SPEF leaves the fill's coupling out. Extracted as grounded metal,
       the bound on its effect, the fill costs the worst setup path tens of picoseconds and
       helps hold.
     - setup +0.150 ns without fill and +0.082 ns with it, hold +0.004 ns and +0.016 ns.
       Clean-3: +0.153 ns and +0.088 ns
     - clean-8
   * - The fill costs most on long nets with small drivers in the open core, where it stands at
       the rules' 0.42 um on both sides and on the layers above and below. Kept 1.0 um from
       every wire, it cost 40% less, but Metal2 and Metal3 failed the density deck's 25%
       window minimum in the core's centre. Kept back only from routes of 50 um or more
       (0.8 um on their layer, none over or under them), it cost 55% less on clean-7's layout
       and the whole DRC deck, density included, and LVS passed. Release 1.1's GDS has the
       plain fill; ``make handoff`` after it keeps the fill back (``FILL_LONG_LENGTH`` = 50),
       which no signed-off build has yet.
     - largest loss 0.999 ns at ``u_fringe0`` macro clock gate enable (clean-8); 1.205 and
       0.542 ns (clean-7, fill-3); 1.130 and 0.683 ns (capture-1)
     - clean-8, fill-3, capture-1
   * - Global metal density is close to the kit's maximum of 60%. The kit's density rules
       pass with no marker on the hand-off GDS.
     - Metal4 54.99%, Metal5 54.02% (clean-4: 55.09% and 54.07%), Activ 41.89% against its 55%
     - clean-8
   * - The back-end part of the kit's deck notes the recommended rule Pad.fR, a 7 um metal exit
       from the pad opening, at the platform's ``bondpad_70x70``, which sign-off does not
       count. Every other part is clean.
     - Pad.fR 898 times on all 64 pads
     - clean-8
   * - The kit's extra rules take over an hour on this die. Every filler carries Activ ties,
       which the latch-up rules grow into one at a time, so the flow fills the rows with the
       kit's four- and eight-site fillers first. Run fill-2 had 440,000 one- and two-site
       fillers, and its extra0 and extra4 parts had not ended after 80 minutes.
     - extra0 68 minutes, extra4 22 (clean-3: 82 and 31, with 141,102 fillers)
     - clean-8, clean-3, drc-1
   * - The ECO still buffers SRAM inputs whose slew on the routed wires comes near the limit at
       the slow corner's capacitance, on nets whose driver has no larger size or that detailed
       routing lengthened. The flow's own repair had left one over the limit on the global
       routes.
     - 11 inputs at up to 0.55 ns against 0.595 ns in clean-2 and clean-3 (15 in clean-1)
     - clean-3, grt-3
   * - The flow's own reports differ from sign-off in two places. The flow times the result
       window with both corners loaded and leaves it to sign-off, and its final report counts
       antenna diodes on the pad-driven nets and one register's net as fanout. Sign-off counts
       diodes as capacitance.
     - result window about -4 ns in the flow
     - eco-3
   * - The ECO repairs hold with both corners loaded too, which hides misses on clocks that pass
       the SCLK mux. It delays every synchronizer first stage instead, and since run clean-2
       every register file input from the SPI hold flops.
     - 43 pins. The first attempt of clean-2 missed hold there by 0.020 ns (shift, fast)
     - clean-2
   * - Four clock-domain crossings are listed with a reason and not verified by sign-off:
       ``rst_n`` and ``spi_cs_n`` in the ``capture`` mode, the read-hold register into
       ``spi_sclk``, and the chip reset of the SPI hold flops and of the SPI frame enable. The
       extra bench ``repair_spi_tb`` runs frames across the reset's release on the RTL.
     - 9,053 crossings, 16 of 16 items pass (clean-2: 658 crossings, 12 of 12)
     - clean-12
   * - The inputs of ``sg13g2_IOPadOut16mA`` are not checked for antennas, since the LEF gives
       them no gate area.
     - no other antenna violation
     - clean-2
   * - Static IR drop leaves out the pads' own current.
     - 0.76% (9.1 mV) at 86.3 mW
     - clean-2
   * - The kit's TM2.bR deck did not flag two wide TopMetal2 lines 3 um apart over 100 um, so an
       own check covers the wide-line spacing. The ring's TopMetal2 lines stand at exactly the
       5 um limit on two sides.
     - nearest pair 5.00 um
     - clean-2
   * - The sign-off command holds the main bench to twelve runs and lets no run reach inside the
       design, so the main bench counts drops with real events only, well below 0xFFFF, in its
       ``spi`` run. The saturation itself runs preloaded in the own ``make drop-bench`` and
       ``make drop-gates`` and counted from 0 in ``make drop-full-count``; the default mutant
       draw put no mutant into the saturation logic, and the own ``make drop-mutants`` puts 14
       there and into the ID. On main they passed on the final netlist of run flow-13-1, the
       ungated merged sources, and not yet on a gated netlist.
     - 6 of 6 preloaded runs on the RTL and the synthesis netlist, 14 of 14 mutants caught
       (drop-1); 6 of 6 on release 1.2's two netlists (eco1-1)
     - drop-1, eco1-1
   * - The ECO's scratch router reports one spacing marker that the spliced design does not
       have, because it checks the held nets' boxes one by one.
     - sign-off routing check: 0 violations
     - eco1-1
   * - The spare cells used by revision 1.2 lie up to a few hundred um from the counter flops,
       since a group stands every 200 um or so. The new paths keep over 3 ns of setup slack.
     - counter paths +3.105 ns, read bits +4.380 ns (func, slow)
     - eco1-1
   * - The structure check finds nothing to list for the spare cells, and an ``[[allow]]``
       entry for them fails as matching no finding, so the spare cells stand in the
       specification's floorplan section and not in the sign-off configuration.
     - 456 cells in 76 groups
     - clean-3, clean-15
   * - The worst result latency keeps its margin although lane evaluation is slower than
       planned.
     - 6,847 cycles against 8,000 (about 1,150 cycles of margin), lane evaluation 61 cycles
       against 45
     - clean-2
   * - The design is larger than estimated, mostly in the map builder's seven lambda dividers
       and wide anchor arithmetic. The locked ceiling is 62,000 cells, twice the estimate. The
       table below gives each unit.
     - 38,413 cells against 31,000, the map builder 13,200 against 5,300
     - synthesis
   * - Two sign-off runs of this design do not fit side by side in the machine's 47 GB once
       both decks run, so a whole sign-off run was stopped to leave memory to the release run.
     - 43 GB held by both runs, 13 to 14 GB by each sign-off process
     - clean-4
   * - The main bench's runs take about as long as the 40 s that sign-off notes, which slows the
       gate-level and mutant checks. The four SRAM wrappers repeat about 85 lines each.
     - 39.3 s for the twelve runs of the frozen bench, 38.1 s for the bench before it, back to
       back; 33.1 to 36.4 s in other runs
     - bench-1
   * - After a ``CTRL.dp_reset`` write in traffic the ``mid_reset`` run compares the next two
       sweeps with the model within tolerance, not exactly, because the model restarts the front
       end at a frame boundary and not at the release cycle. The ``ID`` read after a datapath
       reset comes about 90 cycles after the 16-cycle reset, since no SPI read at the 100 ns
       SCLK fits inside it.
     - largest difference 100 fm
     - bench-1
   * - The power estimate of run power-1 for revision 1.3 (53.2 to 60.7 mW) rested on the RTL's
       register activity and release 1.2's clock tree; the gated layout takes less (run power-2
       says why).
     - 35.836 mW (run clean-12; 35.916 mW in clean-11) against the estimate's 53.2 to 60.7 mW
     - power-1, power-2
   * - The clock-pin slew limit of 150 ps is not met at the clock pads' own core pins at the
       slow corner: the pad cell's core-side fall alone is 208 ps there at 24 fF, its Liberty's
       smallest load, and 168 ps at none by the table's slope, measured from 10% to 90% where
       the standard cells measure from 20% to 80%. The map SRAMs stand 40 um below the core's
       north edge, so each pad net reaches its first buffer in 120 to 142 um (9.2 to 11.6 fF of
       wire). ``make clock-slew`` judges these pins against 150 ps and fails on them; the misses
       are listed as known issues.
     - slow corner, ``func`` and ``bist``: 0.1915 ns at ``u_pad_adc_dco/p2c``, 0.1879 ns at
       ``u_pad_clk/p2c`` (also in ``shift`` and ``capture``), 0.1878 ns at
       ``u_pad_spi_sclk/p2c``; the first buffers' inputs 0.141 to 0.144 ns; typical corner at
       most 0.120 ns and fast corner at most 0.076 ns on the pad nets; every other clock tree
       pin at most 0.141 ns
     - clean-15
   * - The sign-off command's electrical check fails on one SRAM address input at the slow
       corner in every mode. The pin's driver, an ``sg13g2_buf_2`` from the placement repair,
       stands 400 um from it; before the timing ECO the pin read 0.447 ns, under the ECO's
       0.55 ns bar for buffering a macro input, and the ECO's detailed route then rerouted the
       net (81.5 to 114.4 fF). The ECO judges macro inputs only on the wires from before its
       own route.
     - ``u_core.u_fringe0.u_macro/A_ADDR[1]`` 0.6031 ns against the SRAM's 0.5952 ns
     - clean-15

The cell counts per unit come from flat synthesis with the slow Liberty, macros and pads as
black boxes and two fit lanes. The flow's own synthesis maps for area with ABC and gives 46,586
logic cells before its buffers are removed. With three lanes the total is 43,971 and with four
50,024, so ``FIT_LANES`` stays at 2, the value nearest the estimate.

.. list-table:: Cells per unit
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Plan
     - Synthesized
   * - ADC capture and input FIFO (32 words)
     - 800
     - 1,923
   * - Front end
     - 4,800
     - 3,641
   * - Fringe timestamper
     - 1,700
     - 2,015
   * - Map builder
     - 5,300
     - 13,248
   * - Fit dispatcher
     - 800
     - 520
   * - Fit lanes, 2 copies
     - 11,000
     - 11,230
   * - Result FIFO and framer
     - 1,200
     - 987
   * - SPI and register file
     - 2,800
     - 3,102
   * - BIST controller and seven collars
     - 2,600
     - 846
   * - Clock and reset control
     - 300
     - 19
   * - SRAM wrappers
     - 400
     - 489
   * - Sweep control, arbiters, merges
     - none
     - 2,144
   * - Total
     - 31,700
     - 38,413
