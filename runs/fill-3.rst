Metal fill kept back from long routes
====================================

Run fill-3 rebuilt the hand-off GDS of run clean-7 (commit ab2d98b) with the fill kept back
from long routes, in five settings, and measured each with the own fill timing check and the
kit's density deck. It reused clean-7's ECO database and routed GDS unchanged; only the seal
ring, the core fill and the kit's metal fill were made again, with ``flow/handoff/fill.py`` of
the commit that adds ``FILL_LONG_LENGTH``, ``FILL_LONG_MARGIN`` and ``FILL_LONG_ADJACENT``
(``flow/finish.mk``). Release 1.1 (commit e7f247c, run clean-8) keeps the fill as it was; the
commit after this run's DRC makes the last setting the default.

Why the fill costs so much on a few endpoints
---------------------------------------------

Run capture-1 found that the largest losses come from long nets whose fill stands at the rules'
0.42 um on both sides and on the layers above and below, which added up to 47% to their
capacitance, and that a 1.0 um margin from every drawn shape cut the loss by 40% but broke the
density deck's 25% window minimum on Metal2 and Metal3. The core's centre windows are the tight
ones: there the routes are dense, so the fill only fits in the few gaps wider than 1.84 um. With
the committed fill, the lowest coverage in any 800 um window on the deck's 400 um step was
29.65% (Metal2, window at 1,200 by 800 um), counted by ``scripts/density_windows.py`` (drawn and
fill shapes in the deck's windows), which gave the deck's own figure, 24.26%, for the first
trial's failing window.

A route counts as long when its drawn shape is at least the given length on its longer side.
Its own layer then keeps the fill the given margin away, and with the adjacent option no fill
of Metal2 to Metal5 stands over or under it on the next routing layer. The kit's metal fill,
which runs after, keeps its own 1.5 to 2 um from drawn metal on each layer and knows nothing of
the keep-back.

Results
-------

Setup is the worst slack in ``func`` at the slow corner with the fill extracted as grounded
metal (+0.150 ns without it), and hold the worst at the fast corner (+0.007 ns without it).
The largest loss is at one endpoint, in ``func`` at the slow corner.

.. list-table::
   :header-rows: 1

   * - Long route, margin, adjacent layers
     - Setup with fill
     - Largest loss
     - Hold with fill
     - Density deck
     - Lowest window
   * - none (committed, clean-7)
     - +0.086 ns
     - 1.205 ns, ``u_fringe0`` macro clock gate enable
     - +0.018 ns
     - pass
     - 29.65%, Metal2
   * - 20 um, 1.0 um, no
     - +0.087 ns
     - 0.868 ns, same endpoint
     - +0.014 ns
     - fail, M3Fil.h 24.26%
     - 24.26%, Metal3
   * - 20 um, 0.42 um, yes
     - +0.093 ns
     - 0.620 ns, ``u_sweep_ctrl.discard_q``
     - +0.010 ns
     - fail, M2Fil.h 24.15% and 24.95%
     - not counted
   * - 20 um, 1.0 um, yes
     - +0.110 ns
     - 0.462 ns, ``u_output_framer.word_rest_q[49]``
     - +0.008 ns
     - fail, six windows on Metal2 to Metal4, 21.31% to 23.95%
     - 21.31%, Metal4
   * - 100 um, 1.0 um, yes
     - +0.085 ns
     - 0.665 ns, ``u_output_framer.word_rest_q[51]``
     - +0.006 ns
     - pass
     - 27.69%, Metal3
   * - 50 um, 0.8 um, yes
     - +0.111 ns
     - 0.542 ns, ``u_output_framer.word_rest_q[51]``
     - +0.008 ns
     - pass
     - 26.64%, Metal3

Every failing window lies in the core's centre, at x from 1,200 to 2,400 um and y from 800 to
1,600 um. The last setting cut the largest loss by 55% and the fill's cost at the worst
endpoint from 64 to 39 ps, and kept 1.6 points above the density minimum. Its own fill-check
lines, every mode passing:

.. code-block:: none

   fill timing: PASS func slow setup: +0.1498 ns without fill, +0.1106 ns with it, largest endpoint loss -0.5416 ns at u_core.u_output_framer.word_rest_q[51]$_DFFE_PN0P_/D
   fill timing: PASS func fast hold: +0.0068 ns without fill, +0.0082 ns with it, largest endpoint loss -0.0229 ns at u_core.u_adc_capture.data_q[8]$_DFF_PN0_/D
   fill timing: PASS capture slow setup: +2.9351 ns without fill, +2.6970 ns with it, largest endpoint loss -0.5416 ns at u_core.u_output_framer.word_rest_q[51]$_DFFE_PN0P_/D
   fill timing: PASS capture fast hold: +0.0068 ns without fill, +0.0082 ns with it, largest endpoint loss -0.0379 ns at u_core.u_adc_capture.data_q[8]$_DFF_PN0_/D

The kit's metal fill rules (the deck's ``metalnfiller`` table alone, through the kit's
``run_drc.py``) passed on that GDS in 124 s. The density deck ran alone, one thread, in 14 to 16
minutes per setting, and each GDS took 7 to 9 minutes to make.

The whole deck
--------------

The sign-off command's DRC check alone (``signoff run signoff/alcove_fpe.toml --only drc -j 6``
with ``gds`` set to the last setting's GDS and ``odb`` to clean-7's ECO database) passed on that
GDS in 4,509 s: 863 rules and density, the extra rules included, no counted marker, and the same
898 Pad.fR markers inside the bond pads that sign-off notes and does not count.

.. code-block:: none

   PASS  drc          3 of 3 items passed, 4509 s
   deck pass ran 863 KLayout rules, density; markers in .../drc-L50m08adj/out/drc

The sign-off command's LVS check alone, on the same GDS with clean-7's ECO database and
synthesized netlist, passed too:

.. code-block:: none

   PASS  lvs          27 of 27 items passed, 1923 s

What was not run
----------------

The other sign-off checks were not run on any of these GDS files, and DRC and LVS only on the
chosen one, so the setting is in no signed-off build yet. The keep-back follows a shape's length, not its net's, so a long net
drawn in short pieces keeps the plain margin. The kit's metal fill after it may still put fill
over a long route where the gap on the next layer is wide.
