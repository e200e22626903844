Drop counts of revision 1.2 from zero past the limit
====================================================

Run full-count-1 counted both fields of ``DROP_COUNT`` on the patched RTL of revision 1.2 from
0 past 0xFFFF with real events alone, with no preload. It is ``make eco-full-count`` of commit
ce235b3, which builds the patched bench on the copy in ``build/eco1/src`` and runs
``+test=drop_full`` once. The run stays out of CI, where the drop counter runs start from
counts preloaded a few below 0xFFFF.

How the bench makes the events
------------------------------

Dropped segments come from flood frames. Each sweep first opens twelve short segments on every
fiber, and after that each frame with a fiber's sample above its threshold drops one segment on
that fiber, so a frame with all six fibers high adds six. A sweep holds at most 7,000 flood
frames, inside its 8,191 samples. Dropped sweeps come from a trigger in every frame: a marker
that finds the processing side busy drops its one-frame sweep, and the others are processed and
framed, so the frames received give the count. Four of five markers were dropped.

The bench keeps its own tally of both kinds and compares every read of ``DROP_COUNT`` with the
tallies stopped at 0xFFFF. It reads after each flood sweep and each burst, and one count at a
time across the limit.

Results
-------

The run passed with no error. It took 801,177 ``clk`` cycles (8.01 ms simulated) and 15.9 s of
wall time. The bench build without the preload, in ``build/eco1/bench``, is made once and
reused while the copy stays the same, and its time is not counted here.

.. list-table::
   :header-rows: 1

   * - Part
     - Events
     - Cycles
   * - Dropped segments, 0 to past 0xFFFF
     - 65,602 dropped segments in 7 flood sweeps
     - 109,981
   * - Dropped sweeps, 0 to past 0xFFFF
     - 65,620 dropped sweeps in 26 bursts (82,047 markers)
     - 689,049

These are the reads across the limit, from the run's log:

.. code-block:: none

   drop_full: dropped segments two below the limit: DROP_COUNT 0x0000fffd, cycle 98896
   drop_full: one more dropped segment: DROP_COUNT 0x0000fffe, cycle 102184
   drop_full: one more dropped segment: DROP_COUNT 0x0000ffff, cycle 105472
   drop_full: one more dropped segment: DROP_COUNT 0x0000ffff, cycle 108760
   drop_full: 66 more dropped segments: DROP_COUNT 0x0000ffff, cycle 112128
   drop_full: dropped sweeps: DROP_COUNT 0x7ff8ffff, cycle 452929
   drop_full: dropped sweeps just below the limit: DROP_COUNT 0xfff8ffff, cycle 796313
   drop_full: eight more one-frame sweeps: DROP_COUNT 0xfffeffff, cycle 797689
   drop_full: eight more one-frame sweeps: DROP_COUNT 0xffffffff, cycle 799065
   drop_full: 100 more one-frame sweeps: DROP_COUNT 0xffffffff, cycle 801177

In all, 30 reads of ``DROP_COUNT`` matched the tallies, among them 0x0000A410 after the first
flood sweep (42,000 dropped segments) and 0x0CCC, 0x1998 and so on in steps of 3,276 dropped
sweeps after each of the 19 bursts of 4,096 markers.

For comparison, the preloaded runs of ``make eco-bench-bad`` on release 1.1's register file
read the wrapped values at the same points:

.. list-table::
   :header-rows: 1

   * - Read
     - Events since reset
     - Release 1.1's register file
     - Revision 1.2
   * - ``drop_segments``, past the limit
     - 65,545 dropped segments
     - 0x0009
     - 0xFFFF
   * - ``drop_sweeps``, past the limit
     - 65,539 dropped sweeps
     - 0x0003
     - 0xFFFF
   * - ``drop_both``, past the limit
     - 65,542 and 65,536
     - 0x00000006
     - 0xFFFFFFFF

Notes
-----

The first version of the drop counter runs halved the speed of every run of the patched bench,
the release 1.1 runs too, because each inlined wait on a task's own variable adds a trigger
that every evaluation of the Verilator build tests. The runs now poll at ``clk`` edges, and the
12 runs of the design's bench took 51 s of processor time in the sign-off command's bench check,
against 49 s for release 1.1's bench measured an hour earlier on the same machine.

Not checked here: the full count on a netlist, a start from random register values, and the
count at any ``adc_dco`` frequency other than 100 MHz.
