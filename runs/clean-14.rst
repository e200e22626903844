Clock pad nets judged at 150 ps
===============================

Run clean-14 is ``make signoff`` on main in a checkout on a new machine with an empty build
folder, on the 15-core, 47 GB machine, at 8 flow threads, 6 ECO threads and 12 sign-off jobs.
It changes how the clock pads' core nets are built and stops waiving them in the own clock slew
check, which now judges them against 150 ps like every other clock tree pin and fails where one
is over. It ran in three attempts on the same build folder; the synthesis, floorplan,
placement and clock tree databases are the first attempt's, and each later attempt reran the
flow from global routing.

Attempt 1 (commit d965b27)
--------------------------

Commit d965b27 gives the ``clk`` and ``spi_sclk`` pad nets an ``sg13g2_buf_2`` on the row point
nearest the pad's core pin, ahead of the ``sg13g2_buf_16`` that the pad net fed before, and makes
the own clock slew check fail on the clock pads' core nets. The clock tree stage placed both
buffers 331 um below their pads' core pins, on the first row below the map SRAMs:

.. code-block:: none

   clock balance: u_pad_clk buffered beside the pad, sg13g2_buf_2 at (719.8, 1655.6) um, 331 um from the pad's core pin, 0 repeaters over 563 um to 1 loads
   clock balance: u_pad_adc_dco buffered beside the pad, 0 repeaters over 1132 um to 1 loads
   clock balance: u_pad_spi_sclk buffered beside the pad, sg13g2_buf_2 at (1454.8, 1655.6) um, 331 um from the pad's core pin, 0 repeaters over 709 um to 1 loads

The global route stage stopped in the project's hook after it: the incremental route after the
hook's 19 repair buffers and 45 macro pin buffers ended with 7 gcells over by 1 or 2 tracks
(``GRT-0116``), where the stage's own route had none. Commit 05b1c2a routes every net again with
the stage's congestion rounds when that happens, and repairs the antennas again.

Attempt 2 (commit 05b1c2a)
--------------------------

The hook's incremental route ended congested again and the full route that follows it ended
with no overflow. With the global routes' parasitics at the typical corner, the ``spi_sclk`` pad
net still carried 0.14 pF of wire (0.303 ns at ``u_pad_spi_sclk/p2c``), against 0.04 pF on
``clk``'s: its route left the pad, ran west on Metal3 along the top of ``u_map_hi`` to the
40 um channel between the map SRAMs, down it and back east under the SRAM, about 800 um. Trial
global routes on the same database (run outside the flow) took the same path with the
``sg13g2_buf_2`` moved to x = 1,300, 1,420, 1,430, 1,440 and 1,600 um; with the layer adjustment
of TopMetal1 set to 0 in place of 0.15 the net went straight down over the SRAM on TopMetal1.
The run was stopped in detailed routing. Commit 05afc4e sets TopMetal1 to 0 in a new hook before
the global route stage (flow/pre_global_route.tcl), so that the floorplan, placement and clock
tree, which read the floorplan's 0.15, keep their databases.

Attempt 3 (commit 05afc4e)
--------------------------

Started at 04:40 UTC from the clock tree database.

.. code-block:: none

   flow                 5114 s  exit 0
   eco                  5245 s  exit 0
   handoff              1135 s  exit 0
   own_checks           2788 s  exit 1
   signoff_command      9614 s  exit 0
   own_current           255 s  exit 0

- Global route: TopMetal1 carried 0.29% of the demand (0.12% in attempt 1), with no overflow,
  and the hook's incremental route ended with none, so the full route was not needed; detailed
  routing ended with 0 violations. Both north pad nets cross their SRAM on TopMetal1.
- The final extraction gives the pad nets 40.6 fF (``spi_sclk``), 36.4 fF (``clk``) and
  13.5 fF (``adc_dco``) of wire, before the timing ECO. On ``spi_sclk``'s, 18.5 fF lie on the
  Metal4 run from the pad down under the core ring and 14.6 fF on the TopMetal1 run over the SRAM.
- Timing ECO: the clock slew repair resized 15 buffers (one of them twice), added 18 repeaters
  and gave the ADC clock multiplexer its buffer (34 cells); the hold repair at the flow's margin added 203 and 9
  hold buffers, and the hold repair on the ECO's extracted result 23 delay cells in front of
  scan and map builder inputs, with 0 endpoints left.
- ``make clock-slew`` on the final layout (own check ``clock_slew``) failed, as it must while
  the clock pads' core nets are over 150 ps. Every other clock tree pin was within the limit in
  every mode and at every corner (worst 0.137 ns, ``spare_61_flop/CLK``, slow corner). On the pad
  nets, with the pins over the limit:

  .. code-block:: none

     mode     corner               pins   over  worst  pin
     func     slow_1p08V_125C         8      8  0.246  u_pad_spi_sclk/p2c (pad nets)
     func     typ_1p20V_25C           8      1  0.155  u_pad_spi_sclk/p2c (pad nets)
     func     fast_1p32V_m40C         8      0  0.098  u_pad_spi_sclk/p2c (pad nets)
     shift    slow_1p08V_125C         3      3  0.240  u_pad_clk/p2c (pad nets)
     shift    typ_1p20V_25C           3      0  0.147  u_pad_clk/p2c (pad nets)
     shift    fast_1p32V_m40C         3      0  0.092  u_pad_clk/p2c (pad nets)
     bist and capture: the same as func and shift

     clock slew: FAIL func slow_1p08V_125C: 8 pins on the clock pads' core nets over 0.150 ns:
       u_pad_spi_sclk/p2c 0.2464
       u_pad_clk/p2c 0.2404
       u_pad_adc_dco/p2c 0.2174
       clock_pad_spi_sclk_in/A 0.1850
       ANTENNA_15/A 0.1850
       clock_pad_clk_in/A 0.1803
       ANTENNA_7/A 0.1803
       clock_pad_adc_dco_0/A 0.1632
     clock slew: FAIL func typ_1p20V_25C: 1 pins on the clock pads' core nets over 0.150 ns:
       u_pad_spi_sclk/p2c 0.1555

  Release 1.3's layout (run clean-12) read 0.438 ns at ``u_pad_spi_sclk/p2c`` and 0.342 ns at
  the buffer input on its net, slow corner. The antenna diodes ``ANTENNA_15`` and ``ANTENNA_7``
  are the global route stage's repair on the two long pad nets.
- The other own checks passed: floorplan (utilization 53.0% placed), scan shift (8 chains of
  1,001 to 1,002 flops), scan capture, scan chains, reset, TopMetal2 spacing, macro read paths
  (worst +2.123 ns, ``u_sweep1``), SPI input edges and fill timing (setup +0.136 ns without the
  fill and +0.091 ns with it, hold +0.032 and +0.038 ns).
- The sign-off command gave ``SIGNOFF PASS alcove_fpe: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record``: setup +0.136 ns, hold +0.032 ns, power 35.832 mW, electrical
  37 of 37, clocks 32 of 32, slack 78 of 78, DRC 3 of 3 with the extra rules and density (9,594 s),
  LVS 27 of 27, IR 2 of 2. Its electrical check does not flag the pad net pins that the own
  check fails. runs/signoff.csv holds the 17 figures that it recorded.
- The current density check on the sign-off command's IR results passed on every layer.
- ``make signoff`` exits non-zero, on the own clock slew check alone.
