Revision 1.2 metal-only ECO
===========================

Run eco1-1 is ``make signoff`` of commit dff159f in a fresh clone whose build folder held run
clean-8's release 1.1 stages (flow, timing ECO and hand-off set of commit e7f247c). make found
those stages up to date, so the run started at the start check: the rebuilt start against
release 1.1's manifest, the ECO, revision 1.2's hand-off set, the synthesis of the patched
sources and the sign-off of ``alcove_fpe_eco1`` with the own checks beside it. A rebuild of
commit 05f229f in a fresh build folder (run manifest-1) gave ``eco/6_final.odb``, its DEF and
netlist byte for byte equal to clean-8's, which is why clean-8's stages stand in for a rebuild
here. It is not the clean-checkout run that signs off the release.

The change
----------

The ID's bit 0 drops its term and bit 1 gains it, and each ``DROP_COUNT`` field increments only
while it is not 0xFFFF. ``flow/eco1/patch.py`` finds every object by query on release 1.1's
database:

- The counters' cones from their flops' ``D`` pins. ABC folded the enable into the bottom of
  the 16-stage carry chain (``segment_drop_q`` feeds a NAND with bit 0 and the bit 0 XOR), so
  every carry term already carries the enable and an all-ones term taken from the chain would
  close a loop once the gated enable replaced the raw one. The all-ones term of each field is
  therefore a tree of 15 spare gates on the 16 bits, and a spare MUX gates the enable with it
  at the chain's two inputs.
- The ID decode from the read value's cone, as the net that is true at read address 0 alone
  (``_062673_``) and its complement (``_062675_``), found by simulating every net over the 128
  addresses. Bit 0's cone reads the complement at one input of a NAND4 (``_148439_/B``), which
  now takes its sibling input's net, so the term goes without a spare. Bit 1 takes the decode
  through a spare MUX wired as an OR at the cone input where simulation shows the right read
  value (``_148381_/B1``).
- The spares: 33 of the 420 free NAND2, NOR2, MUX2, inverter and buffer spares, after 18 were
  left out because another net's Metal2 runs over one of their pins. An annealed assignment of
  the two trees to spares cut the added half-perimeter wire from 26.4 to 14.4 mm.

``flow/eco1/verify.py`` then simulates the patched database against the start. Both counters
count one per event and stop at 0xFFFF from every count with up to two bits clear and 4,000
random ones, both read bits load ID bits 0 and 1 at address 0 and equal release 1.1's value
elsewhere, and the 39 rewired cells reach no register outside the change. Its first draw of
counts (random, 0xFFFF and 0xFFFE) passed a tree with bit 3 swapped for bit 2, which holds at
0xFFF7; ``make eco1-verify-bad`` now plants that fault and must fail on the segment counter
alone.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Function
     - Spares (group and gate)
   * - Segment counter all-ones tree
     - NAND2 of groups 10, 11, 22, 23, 24, 36, 37, 48, 49 and 50; NOR2 of groups 11, 23,
       37, 49 and 50
   * - Segment counter enable
     - MUX2 of group 50
   * - Sweep counter all-ones tree
     - NAND2 of groups 21, 34, 35, 61, 62 and 63; NOR2 of groups 34 and 62; MUX2 of groups 21,
       22, 23, 35, 48, 49 and 61
   * - Sweep counter enable
     - MUX2 of group 37
   * - ID bit 1
     - MUX2 of group 36

The 16 groups lie between x = 1,092 and 1,735 um and y = 826 and 1,472 um, around the counter
flops at x = 1,464 to 1,648 um and y = 1,073 to 1,180 um. Every used input left its tie-low net, and the unused MUX
inputs stay on theirs.

Routing
-------

The ECO changes 97 nets: 33 new ones, the 32 counter bits, the two raw enables, four nets of the
read value and 26 tie-low nets that lost a spare input. ``flow/eco1/guides.tcl`` global-routes
the whole patched design for their guides. ``flow/eco1/hold_nets.py`` writes a scratch DEF in
which the other 57,710 routed nets are special nets with their wires as special wiring, each
point's extension written out and each patch kept as a box. ``flow/eco1/scratch_route.tcl``
routes the 97 nets in that DEF with every other net fixed, and ``flow/eco1/splice.py`` puts
their wiring into the patched DEF and reads it back. The scratch router ends with one spacing
marker between the held ``net14527`` and ``sweep_drop_count_q[11]`` at an ``a221oi`` input.
The held nets' boxes are checked one by one there, so a patch that merges with its own net's
wire in the real design stands alone, and sign-off's routing check of the spliced design finds
no violation.

These trials on clean-8's database (runs eco1-dev t1 to t5, all on four threads) decided the
method:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Scratch router markers after six iterations
   * - t1
     - every changed net routed again, scratch global routes, patches rounded to paths
     - 5 (two a rounding of odd-width patches by 0.5 nm, two a spare MUX output under a held
       Metal2 wire, one the spacing above)
   * - t2
     - nets that only gain a pin keep their wires
     - 61, at the branches of those nets; the router replaced their old wires anyway
   * - t3
     - patches kept as boxes
     - 3
   * - t4
     - global routes of the whole patched design, kept wires as in t2
     - 3, the same
   * - t5
     - spares with a pin under another net's Metal2 left out, whole-design global routes, every
       changed net routed again
     - 1, the spacing above

Sign-off
--------

``build/signoff/alcove_fpe_eco1.times`` of the run (the five stages before the sign-off command
found their results up to date):

.. code-block:: none

   own_checks             893 s  exit 1
   signoff_command       6714 s  exit 0
   own_current            135 s  exit 0

.. code-block:: none

   SIGNOFF PASS alcove_fpe_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every check passed: lock, design, size (98,525 cells, 47,216 logic cells against release 1.1's
97,747 and 46,785), structure, placement, antenna, bench (17 of 17), grid, equiv (the final
netlist against the patched sources' synthesis), crossings (15 of 15), parasitics, electrical
(37 of 37), corners, coverage (lines 98.7%, branches 96.8%), slack (78 of 78), clocks, sdc,
constrained, exceptions, frozen (9 of 9), macros, gatesim (24 of 24), power (87.3 mW), routing
(0 violations, 0 of 57,914 nets open), ir (0.774%, 9.29 mV on VDD), rtl, mutants (27 of 30, 19
of 20 in control), lvs (27 of 27), goals (9 of 9) and drc (863 rules and density, no counted
marker). The run wrote its figures to ``runs/signoff.csv`` with ``--record``, beside clean-8's
for ``alcove_fpe``.

The frozen check's figures: ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0, ``nets_rerouted`` 97 against the 97 changed nets. Its layer items held
TopMetal2 and TopVia2, and ``base_layers``, ``placement`` and ``clock_tree`` found no change.

Timing against release 1.1 (sign-off's slack check, worst of every mode):

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-8
     - eco1-1
   * - Setup, slow (``res_valid`` against ``res_clk``)
     - +0.150 ns
     - +0.150 ns
   * - Hold, fast (result-RAM read word into the result FIFO)
     - +0.0038 ns
     - +0.0037 ns
   * - Setup with the fill as grounded metal (own check)
     - +0.082 ns
     - +0.110 ns
   * - Hold with the fill (own check)
     - +0.016 ns
     - +0.005 ns

An own STA query of the new paths on sign-off's slow extraction, ``func`` mode, gave +3.423 ns
at the segment counter, +3.105 ns at the sweep counter and +4.380 ns at ``rd_data[1]``. Hold
moved by 0.02 ps, on a path that the ECO does not touch. The fill now keeps back from long
routes on Metal2 to Metal5 as main does, which is why the fill costs less setup than in clean-8.

Own checks
----------

Beside the sign-off command the own checks gave 7 of 9. The capture simulation expected
release 1.1's ID at reset, and the fill timing check passed a relative path to the flow's make,
which runs in another folder. Commits c0c73ac and 8ec6c0e mend both scripts (the ID is an
option, and a failed mode run leaves no log behind), and both checks then passed alone on the
same build, as did the reset check on the patched sources. The other seven passed in the run:
floorplan, scan shift (8 chains of 999 to 1,000 flops), scan chains, reset, TopMetal2 spacing,
macro read paths and the GDS comparison (26 of 26 held layers equal to the manifest and to
release 1.1's hand-off GDS). The current density check passed after the sign-off command.

``make eco-gates`` ran the six preloaded drop counter and ID runs on the final netlist and
passed 6 of 6. Revision 1.2's pad list, scan chain description and SDC files equal release
1.1's, and its LEF holds the same lines in another pin order.

The layout picture ``runs/img/alcove_fpe_eco1.png`` shows the 97 routed nets in red.

Not run here: the rebuild of release 1.1's stages (taken from clean-8, see above). ``make
release`` on the same build was started after the run and had passed 28 checks (every one but
drc, record and goals, LVS 27 of 27 included) when this record was written, with DRC still
running; its verdict is not recorded.
