Capture placement, spares and the corner estimates at global route
==================================================================

Run grt-3 is the flow of commit b541078 from synthesis to global routing in a scratch copy
(``make orfs-grt``, 8 threads), made to judge four flow changes before the full rebuild:

- Every read-data capture register goes beside its SRAM pin after global placement
  (``flow/capture_place.tcl``). Before, the ECO moved the four registers of ``u_result_ram``
  whose read-data nets reached 48 fF on the nominal extraction (run eco-4).
- 84 spare groups, 504 spare cells, are spread over the core and fixed after legalization
  (``flow/spares.tcl``, ``flow/post_detail_place.tcl``).
- Every estimate that repair uses carries each corner's sign-off capacitance scale, 1.12 at the
  slow corner and 0.88 at the fast one (``flow/corner_rc.tcl``), as sign-off extracts them.
- The ECO's antenna loop now asks ``check_antennas`` before each round. ``repair_antennas``
  reports success with nothing to repair, so the old loop rerouted twice more after a clean
  check in runs eco-3 and eco-4.

.. code-block:: none

   capture place: 384 read-data registers placed beside their pins
   spares: 504 spare cells in 84 groups
   PASS utilization: 52.5% (54645 cells 929758 um2, 7 macros 1080717 um2, core 2650.1 x 1444.0 um)
   PASS macros/u_result_ram/capture: 64 of 64 read data pins drive only the D pin of a plain flop
   Total          3683670        449148           12.19%             0 /  0 /  0

The structure and equivalence checks ran on the placed database (``signoff run --only
structure,equiv -D odb=...``). The first try failed in Yosys, because each spare tie net had the
name of its tie cell, which Verilog does not allow: the nets are now ``spare_<group>_low_a`` and
``_low_b``. Equivalence then passed, 6 of 6, with the spare flops in the netlist. An
``[[allow]]`` entry for constant outputs of ``spare_*`` failed as "names that match no finding",
since the structure check does not count the tied spares, so the configuration has none.

SRAM input slew
---------------

After the stage's own repair, a one-corner timing session at the slow corner on the global
routes (capacitance times 1.12) still found 56 SRAM inputs over their 0.595 ns limit, up to
0.73 ns on ``u_fringe1`` ``A_BIST_DIN[30]``. The same session on route-3's global routes found
112 inputs over 0.5 ns. The stage's repair splits the shared BIST data nets for fanout with
``sg13g2_buf_1`` cells and does not look at their slew again. A second ``repair_design`` on the
same database found 18 slew and 2 fanout violations and left 3 inputs over the limit, all on
single-load nets driven by an ``sg13g2_o21ai_1``, which has no larger size.

``flow/post_global_route.tcl`` now runs that second repair after the stage, buffers every SRAM
input still at 0.55 ns or more beside its pin (26 in the rerun of the stage), legalizes and
routes the changes. One input stays over the limit on the global routes, ``u_map_hi``
``A_DIN[29]`` at 0.72 ns, which the ECO judges again on the routed wires.

.. list-table::
   :header-rows: 1

   * - Slow corner, global routes
     - route-3
     - grt-3, stage repair only
     - grt-3, with the second pass
   * - SRAM inputs over 0.595 ns
     - not counted (112 over 0.5 ns)
     - 56
     - 1
   * - Worst setup slack, ``func``
     - +0.057 ns
     - +0.057 ns
     - not measured
   * - Overflow
     - 0
     - 0
     - 0

The setup figure at global route is about 0.1 ns under the extracted one, as before. Detailed
routing was not run here; the full rebuild that follows carries it.
