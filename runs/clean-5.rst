Clean build stopped after placement: test points behind repair buffers
=======================================================================

Run clean-5 is ``make signoff`` of commit 1cca7e6 in a fresh clone with an empty build folder.
It was stopped during detailed routing, once the placed netlist had shown that the test points
missed most of the macro pins. Run clean-6, of commit 4c407b0 with the fix, was stopped in its
detailed routing too, after CI had shown the coverage failure that commit ab2d98b mends. Its
database after global routing passed the sign-off command's structure, equiv, rtl and crossings
checks; the taps there had moved 270 inputs after placement and 70 more after the repair at
global routing.

The gate-level capture simulation (``make scan-capture``) on its placed database passed items
C1 and C4, and failed C2 on three of its seven stuck-ats. Placement's repair had buffered the
long nets into the macros, and the parity cells stayed on the net before the buffer:

.. code-block:: none

   scan_capture_sim:   all                              469     62       181    270    18       0
   scan_capture_sim: FAIL c2/u_core.u_sweep0.u_macro/A_ADDR[3]: stuck-at-1 on net net12965 (split net at the parity input), excited in 7 of 16 patterns, 0 scan-out bits changed
   scan_capture_sim: FAIL c2/u_core.u_sweep1.u_macro/A_DIN[50]: stuck-at-0 on net net14834 (split net at the parity input), excited in 7 of 16 patterns, 0 scan-out bits changed
   scan_capture_sim: FAIL c2/u_core.u_map_lo.u_macro/A_REN: stuck-at-1 on net net12770 (split net at the parity input), excited in 16 of 16 patterns, 0 scan-out bits changed

``flow/test_point_taps.tcl`` now moves each such parity input onto the pin's net after
detailed placement, after the repair at global routing and in the ECO. Applied to this run's
placed database, it moved 270 inputs, a second pass moved none, and the same simulation passed
every item, each bad input still rejected:

.. list-table::
   :header-rows: 1

   * - Placed netlist
     - Pins on their own net
     - Behind a buffer
     - Tied low
     - C2 stuck-ats seen
   * - clean-5 as placed
     - 181
     - 270
     - 18
     - 4 of 7
   * - the same with the taps moved
     - 451
     - 0
     - 18
     - 7 of 7
