Clock pad nets: two layout trials for the typical corner
========================================================

Run padnet-1 tries two layouts of the ``clk`` and ``spi_sclk`` pad nets, whose core pins run
over the clock-pin slew limit of 150 ps in run clean-14. Neither trial ran the timing ECO or the
sign-off command. Trial B's floorplan is on main since commit 8242b23 (run clean-15).

The limit cannot be met at the slow corner on any layout. The core-side output ``p2c`` of
``sg13g2_IOPadIn`` falls in 0.2078 ns at 24 fF, the smallest load in its slow Liberty
(``sg13g2_io_slow_1p08V_3p0V_125C``), and in 0.168 ns at no load by the table's own slope. The
three bidirectional pads of the kit, ``sg13g2_IOPadInOut4mA``, ``16mA`` and ``30mA``, have the
same table (0.2073 to 0.2075 ns at 24 fF), so no other pad cell serves either. At the typical
corner the fall is 0.132 ns at 24 fF and rises by about 1.07 ps a fF, so a clock pad's core net
meets 150 ps below about 41 fF, wire and pins together. In run clean-14 ``spi_sclk``'s carried
40.6 fF of wire and 3.7 fF of pins (0.1555 ns) and ``clk``'s 36.4 fF of wire (0.147 ns).

Both trials ran on the 15-core, 47 GB machine at 8 flow threads. The figures below come from the
own clock slew check (``scripts/clock_slew_check.sh``, the ``func`` and ``shift`` modes) on the
flow's final database ``6_final.odb`` of each trial, before any timing ECO, and from that
database's extraction ``6_final.spef``. The ECO leaves the pad nets alone, so run clean-14's
figures before and after its ECO are the same on these nets.

Trial A: TopMetal1 from the pad's core pin (commit 4ccd777)
-----------------------------------------------------------

Commit 4ccd777 gave Metal2 and Metal4 no global-routing capacity in a strip 12 um wide under each
north clock pad's core pin, from the core's edge to 5 um short of the pin, so that the nets
would climb to TopMetal1 at the pin instead of running down the 109 um gap under the core ring
on Metal4. ``make finish`` from an empty build folder then ran synthesis to the final database
in two makes: the first stopped at the end of the global route stage's hook on a fault of the
new guide report, which the commit mends, and the second ran that stage again and went on.
Global routing ended with no overflow, and detailed routing with 0 violations.

.. code-block:: none

   clock pad strip: u_pad_clk, Metal2 and Metal4 closed in {714.98 1871.10 726.98 1975.00} um
   clock pad strip: u_pad_spi_sclk, Metal2 and Metal4 closed in {1449.97 1871.10 1461.97 1975.00} um
   clock pad guides: u_pad_clk core_clk: Metal2 29, Metal1 14, Metal3 14, Metal4 14, Metal5 14, TopMetal1 331 um
   clock pad guides: u_pad_spi_sclk core_spi_sclk: Metal1 14, Metal2 22, Metal3 22, Metal4 43, Metal5 58, TopMetal1 346 um

The routed ``clk`` net runs 319 um on TopMetal1 at x = 721.9 um, 15 um from the nearest grid
stripe; the ``spi_sclk`` net runs 69 um on TopMetal1 from the pad, steps west at y = 1,910 um
past the end of the VSS stripe at x = 1,458 to 1,462 um, and runs 254 um down at x = 1,453.8 um,
3.4 um from that stripe's edge.

.. code-block:: none

   net              wire (6_final.spef)   run clean-14
   core_spi_sclk    45.7 fF               40.6 fF
   core_clk         36.4 fF               36.4 fF
   core_adc_dco     13.5 fF               13.5 fF

   mode   corner           pad net pin                    trial A   clean-14
   func   slow_1p08V_125C  u_pad_spi_sclk/p2c             0.2550    0.2464
   func   slow_1p08V_125C  u_pad_clk/p2c                  0.2417    0.2404
   func   slow_1p08V_125C  clock_pad_spi_sclk_in/A        0.1914    0.1850
   func   typ_1p20V_25C    u_pad_spi_sclk/p2c             0.1568    0.1555
   shift  typ_1p20V_25C    u_pad_clk/p2c                  0.1482    0.147

TopMetal1 holds no less capacitance a um than the Metal4 run it replaced: ``clk``'s net is
36.4 fF either way, and ``spi_sclk``'s rose by 5.1 fF beside the supply stripe. Commit fd05367
takes the strips back and keeps the guide report.

Trial B: rows above the map SRAMs
---------------------------------

The first buffer on each north pad net stands on the nearest row, 331 um below the pad's core
pin, because ``u_map_lo`` and ``u_map_hi`` stand flush with the core's top edge beneath the
pads. Trial B places both SRAMs 40 um lower (the halo of 20 um and about five rows above them),
in a scratch copy of commit fd05367 with this change to ``flow/macro_place.tcl`` after the loop
that sets ``top``, and nothing else:

.. code-block:: tcl

   set drop [expr {round(40.0 * $dbu) / $track_pitch * $track_pitch}]
   foreach inst [list $map_lo $map_hi] {
     set top($inst) [expr {$top($inst) - $drop}]
   }

The flow ran from the floorplan on trial A's synthesis, which the change does not touch
(``u_map_lo`` and ``u_map_hi`` at y = 1,639.68 um against 1,679.58 um on main).

The clock tree stage put each north pad net's ``sg13g2_buf_2`` on the new rows, 120 um below
the pad's core pin, and the ``sg13g2_buf_16`` beside it now drives the tail round the SRAM:

.. code-block:: none

   clock balance: u_pad_clk buffered beside the pad, sg13g2_buf_2 at (719.8, 1867.3) um, 120 um from the pad's core pin, 0 repeaters over 759 um to 1 loads
   clock balance: u_pad_spi_sclk buffered beside the pad, sg13g2_buf_2 at (1454.8, 1867.3) um, 120 um from the pad's core pin, 0 repeaters over 948 um to 1 loads
   clock balance: ungated clk registers at 3.298 ns on average (2354)
   clock pad guides: u_pad_clk core_clk: Metal2 122, Metal1 7 um
   clock pad guides: u_pad_spi_sclk core_spi_sclk: Metal2 122, Metal1 7 um

Global routing ended with no overflow (worst setup slack 0.00 ns in its report, 0.02 ns in
trial A's), and detailed routing with 0 violations. The global route repair put no antenna
diode on the two pad nets. Each carries 9.2 fF of wire.

.. code-block:: none

   mode   corner           pad net pin                    trial B   clean-14
   func   slow_1p08V_125C  u_pad_spi_sclk/p2c             0.1878    0.2464
   func   slow_1p08V_125C  u_pad_clk/p2c                  0.1879    0.2404
   func   slow_1p08V_125C  u_pad_adc_dco/p2c              0.2138    0.2174
   func   slow_1p08V_125C  clock_pad_spi_sclk_in/A        0.1408    0.1850
   func   slow_1p08V_125C  clock_pad_clk_in/A             0.1409    0.1803
   func   slow_1p08V_125C  clock_pad_adc_dco_0/A          0.1604    0.1632
   func   typ_1p20V_25C    u_pad_spi_sclk/p2c             0.1183    0.1555
   func   typ_1p20V_25C    u_pad_clk/p2c                  0.1183    0.147
   func   typ_1p20V_25C    u_pad_adc_dco/p2c              0.1358    not recorded
   func   fast_1p32V_m40C  worst pad net pin              0.0871    0.098

On trial B's layout the two typical-corner misses of run clean-14 are met with 32 ps to spare,
and the first buffers' inputs on the north pad nets meet the limit at the slow corner. Open at
the slow corner are the three pads' core pins, which no layout meets, and the ``adc_dco`` pad's
``sg13g2_buf_16`` input (0.1604 ns), which trial B does not change: ``func`` and ``bist`` keep 4
pins over, ``shift`` and ``capture`` 1 (``u_pad_clk/p2c``).

What trial B costs and what it did not show: the ungated ``clk`` registers' mean clock arrival
after the tree is 3.298 ns against 3.163 ns in trial A's tree stage, which main's settings
build, as the ``sg13g2_buf_16`` now drives 759
and 948 um round the SRAMs; the timing ECO, which repairs the tree's slew on the routed wires,
the hand-off set and the sign-off command did not run, so its setup and hold slack, the port
timing against that later clock, DRC, LVS and power are not known. The tree pins away from the
pad nets were over the limit before the ECO on both trials (66 pins on trial A, 44 on trial B,
``func`` at the slow corner); on main it is the ECO's slew repair that meets them.
