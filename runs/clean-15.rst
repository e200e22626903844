Map SRAMs below the core's north edge, for the clock pads' core nets
====================================================================

Run clean-15 is ``make signoff`` of commit 8242b23 on main, from an empty build folder on the
15-core, 47 GB machine, at 8 flow threads, 6 ECO threads and 12 sign-off jobs, in one make.
Commit 8242b23 places ``u_map_lo`` and ``u_map_hi`` 40.08 um below the core's north edge, so
that five rows run above them, and gives all three clock pads' core nets an ``sg13g2_buf_2`` on
the row point nearest the pad's core pin, ahead of the ``sg13g2_buf_16`` that drives the tree.
The own floorplan check holds the map SRAMs 40 to 43.78 um below the edge.

.. code-block:: none

   flow                 6032 s  exit 0
   eco                  4524 s  exit 0
   handoff              1168 s  exit 0
   own_checks           2587 s  exit 1
   signoff_command      (DRC still running at 20:25 UTC, 2 h after its start)

Flow and ECO
------------

The clock tree stage placed the buffers in the rows above the map SRAMs:

.. code-block:: none

   clock balance: u_pad_clk buffered beside the pad, sg13g2_buf_2 at (719.8, 1867.3) um, 120 um from the pad's core pin, 0 repeaters over 759 um to 1 loads
   clock balance: u_pad_adc_dco buffered beside the pad, sg13g2_buf_2 at (360.0, 1852.2) um, 142 um from the pad's core pin, 1 repeaters over 1236 um to 1 loads
   clock balance: u_pad_spi_sclk buffered beside the pad, sg13g2_buf_2 at (1454.8, 1867.3) um, 120 um from the pad's core pin, 0 repeaters over 948 um to 1 loads

- Placement: the spare grid lost its row below the map SRAMs to their 30 um keep-out
  (``spares: 456 spare cells in 76 groups``). The own floorplan check read 52.9% utilization
  on the placed design and passed every item.
- Global route: no overflow, worst setup slack 0.00 ns and TNS 0 in the stage's report; the
  pad nets' guides ran on Metal2 (122 um) and Metal1, and ``adc_dco``'s also on Metal3 (50 um).
- Detailed route: 0 violations. The flow's final report gave worst setup slack +0.59 ns.
- Timing ECO: the clock slew repair resized or added 24 buffers, 14 of them repeaters, and gave
  the ADC clock multiplexer its buffer; the macro pin repair buffered the inputs that read
  0.55 ns or more (among them ``u_fringe0`` ``A_ADDR[6]`` and ``A_ADDR[7]``); the hold repair
  at the flow's margin added 191 and 8 hold buffers, and the hold repair on the ECO's
  extracted result 17 delay cells, with 0 endpoints left. The ECO's detailed route ended with
  0 violations, and its final report gave worst setup slack +0.61 ns.
- Pad nets in the final extraction: 9.2 fF of wire on ``core_clk`` and ``core_spi_sclk``,
  11.6 fF on ``core_adc_dco``.

Own checks
----------

``make clock-slew`` (own check ``clock_slew``) on the final layout failed on the three pads' own
core pins at the slow corner, which no layout meets, and on nothing else:

.. code-block:: none

   mode     corner               pins   over  worst  pin
   func     slow_1p08V_125C     13773      0  0.141  u_core.u_front_end.g_pend\[4\].u_cg_pend.u_gate/CLK
   func     slow_1p08V_125C         6      3  0.192  u_pad_adc_dco/p2c (pad nets)
   func     typ_1p20V_25C           6      0  0.120  u_pad_adc_dco/p2c (pad nets)
   func     fast_1p32V_m40C         6      0  0.076  u_pad_adc_dco/p2c (pad nets)
   shift    slow_1p08V_125C         2      1  0.188  u_pad_clk/p2c (pad nets)
   shift    typ_1p20V_25C           2      0  0.118  u_pad_clk/p2c (pad nets)
   shift    fast_1p32V_m40C         2      0  0.075  u_pad_clk/p2c (pad nets)
   bist and capture: the same as func and shift

   clock slew: pad pin u_pad_adc_dco/p2c 0.1915       (slow; typical 0.1204)
   clock slew: pad pin u_pad_clk/p2c 0.1879           (slow; typical 0.1183)
   clock slew: pad pin u_pad_spi_sclk/p2c 0.1878      (slow; typical 0.1183)
   clock slew: pad pin clock_pad_adc_dco_in/A 0.1436  (slow; typical 0.0903)
   clock slew: pad pin clock_pad_clk_in/A 0.1409      (slow; typical 0.0888)
   clock slew: pad pin clock_pad_spi_sclk_in/A 0.1408 (slow; typical 0.0887)

The pad's Liberty measures slew from 10% to 90% and the standard cells' from 20% to 80%; the
buffer input beside each pad reads about three quarters of the pad pin's figure.

The other 11 own checks passed: floorplan (52.9% placed, the map SRAMs 40.08 um below the
core's north edge), scan shift (8 chains of 1,001 to 1,002 flops, 8,010 in all), scan capture,
scan chains, reset, TopMetal2 spacing, macro read paths (worst +2.102 ns, ``u_sweep0``), SPI
input edges, fill timing (``func`` setup +0.151 ns without the fill and +0.113 ns with it,
hold +0.029 and +0.037 ns at the fast corner) and the drop counter runs on both netlists.

Sign-off command
----------------

The sign-off command's checks from ``lock`` to ``lvs`` had ended when this record was written;
its DRC check (the kit's deck with the extra rules and density) was still running:

.. code-block:: none

   FAIL  electrical   33 of 37 items passed, 464 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_fringe0.u_macro/A_ADDR[1] 0.6031 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_core.u_fringe0.u_macro/A_ADDR[1] 0.6031 ns (at most 0.5952)
           fail slew/bist/slow_1p08V_125C: 1 pins over; worst u_core.u_fringe0.u_macro/A_ADDR[1] 0.6031 ns (at most 0.5952)
           fail slew/capture/slow_1p08V_125C: 1 pins over; worst u_core.u_fringe0.u_macro/A_ADDR[1] 0.6031 ns (at most 0.5952)
   PASS  slack        78 of 78 items passed, 559 s
   PASS  lvs          27 of 27 items passed, 3438 s

The other checks passed: lock, design, structure, size, placement, equiv, antenna, crossings
(16 of 16), bench (17 of 17), grid, parasitics, corners, coverage, constrained, clocks,
exceptions, sdc, power, macros, gatesim (24 of 24), routing, ir, rtl and mutants; rebuilt and
frozen are not applicable.

Diagnosis of the electrical miss: ``A_ADDR[1]`` of ``u_fringe0`` is driven by ``place15006``, an
``sg13g2_buf_2`` of the placement repair at (967.3, 659.9) um, 400 um east of the pin at
(564.1, 618.4) um, with an XOR input of the macro's test point and an antenna diode on the same
net. OpenSTA on the flow's routed database and its extraction (capacitance times 1.12, the
slow corner's scale) read 0.447 ns at the pin and 0.333 ns at the driver; on the ECO's final
database and extraction, 0.603 ns and 0.449 ns. The net's capacitance in the extraction went
from 81.5 fF to 114.4 fF: the ECO's detailed route rerouted it. The ECO's macro pin repair
buffers an input that reads 0.55 ns or more, and reads the pins on the wires from before its
own route only, so it did not see this one.
