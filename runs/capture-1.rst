Capture mode on a first layout, and the metal fill's cost
=========================================================

Run capture-1 is the first layout with the ``capture`` mode. The flow of commit 87d9000
(``make finish`` at 8 threads) took 2,307 s from synthesis to the routed GDS, with no global
route overflow and 0 detailed route violations. ``make eco`` of commit 9b6ae8c ran on it, and
the sign-off command's timing group (``signoff run --only timing -j 4``, configuration of
commit f3f8206) on the ECO's database. The hand-off GDS and the fill timing came from the same
database. The run was not signed off as a whole.

What it decided
---------------

The run had no test points. The flow's floorplan step removes logic that drives nothing, and
the 62 test-point flops drive nothing until the chains are stitched. With the floorplan step
alone rerun on the same synthesis, ``set_dont_touch`` on them kept all 62 (8 unused instances
removed instead of 1,099), and the scan step frees them again before ``scan_replace``, so they
join the chains. The RTL's generic parity had also been folded into the gates in front of the
macro pins, so it read many pins through an inverter or gate of their own. The parity is now
chained from kit XOR cells, and on the floorplan 451 of the 469 pins are read on their own net
(the other 18 are tied low).

The ECO's hold repair in capture mode found the SPI data input at the fast corner, whose
tester window starts at 2 ns while the SCLK-domain flops take ``clk`` through their clock
multiplexer:

.. code-block:: none

   worst slack min -0.16
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.163 |  -0.257 | u_core.u_spi_slave.shift_q[0]$_DFF_PP0_/D
       final |       0 |       4 |            0 |    +0.0% |   0.039 |   0.000 | u_core.u_result_ram.u_macro/A_ADDR[6]
   [INFO RSZ-0032] Inserted 4 hold buffers.

Sign-off's timing group then passed its eight checks (slack 78 of 78 items). The capture mode
was met with margin for setup, and its hold, like shift's, was thin on the SPI hold flops into
the register file, which the ECO had already delayed with ``sg13g2_dlygate4sd1_1``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, fast
   * - ``func``, ``bist``
     - +0.152 ns
     - +0.030 ns
   * - ``shift``
     - +3.985 ns
     - +0.008 ns (``u_reg_file.write_data_q[3]``)
   * - ``capture``
     - +3.437 ns (``scan_en`` into the clock gates' and flops' enable pins)
     - +0.008 ns (``u_reg_file.write_data_q[3]``)

These paths are the qualified SPI crossing in operation, bounded only by a 10 ns maximum delay,
so the ECO now uses ``sg13g2_dlygate4sd3_1`` there. The crossings check also failed in capture
mode until the reset entry was limited to ``func`` and ``bist`` and ``rst_n`` and ``spi_cs_n``
got an entry of scheme other for ``capture``, since test mode bypasses the reset synchronizers.

Metal fill
----------

With the hand-off fill extracted as grounded metal, the largest loss at one endpoint was
1.130 ns in ``func`` at the slow corner, at ``u_collar_result.fail`` (3.210 to 2.080 ns of
slack), while the worst slack went from +0.152 to +0.091 ns. The path runs from the
``u_map_hi`` collar across the core on nets of 115 to 211 fF, several driven by
``sg13g2_buf_1`` and ``sg13g2_buf_2``. On such long nets, with no other wire beside them, the
fill stands at the rules' 0.42 um on both sides and on the layers above and below, and it added
up to 47% to their capacitance:

.. code-block:: none

   nofill:  8    0.128    0.811    0.786    6.411 ^ fanout18782/X (sg13g2_buf_1)
   fill:    8    0.188    1.184    1.075    7.261 ^ fanout18782/X (sg13g2_buf_1)
   nofill:  1    0.129    0.417    0.445    7.881 ^ place12684/X (sg13g2_buf_2)
   fill:    1    0.193    0.618    0.583    8.981 ^ place12684/X (sg13g2_buf_2)

The spacing is a large part of the cost. With the fill kept 1.0 um from every drawn shape on
Metal2 to Metal5 instead of 0.42 um (a copy of the fill script, not committed), the largest loss
fell to 0.683 ns and the worst slack with fill rose to +0.102 ns, but the kit's density deck then
failed the 25% window minimum on Metal2 and Metal3 (M2Fil.h, M3Fil.h), so the change was not
taken. Keeping the fill back only from long nets remains to be tried.

.. list-table::
   :header-rows: 1

   * - Fill margin
     - Largest loss (``func``, slow)
     - Worst setup with fill
     - Density deck
   * - 0.42 um (committed)
     - 1.130 ns at ``u_collar_result.fail``
     - +0.091 ns
     - passes in every earlier run
   * - 1.0 um (trial)
     - 0.683 ns at ``u_collar_fringe0.fail``
     - +0.102 ns
     - M2Fil.h and M3Fil.h fail
