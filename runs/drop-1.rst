Drop counter and ID runs on the merged sources
==============================================

Run drop-1 is the first run of the drop counter and ID targets of ``tests/drop/drop.mk`` on the
source tree of revision 1.3, where the saturating ``DROP_COUNT`` fields stand in
``rtl/reg_file.sv`` and ``ID`` reads 0xA1C00F03. No patch is applied and no copy of the sources
is made, except the register file of the bad input and of each mutant, which is written under
``build/drop``. The targets ran with the scripts of commit b4b8a20 on an empty build folder, at
four threads or fewer. The ``Makefile`` of that commit still includes ``eco/eco.mk``, so make
read a copy of it under ``build/`` whose include line names ``tests/drop/drop.mk`` instead.

The preloaded runs are ``drop_segments``, ``drop_sweeps``, ``drop_both``, ``drop_read`` and
``drop_resets`` with ``+preload``, and ``chip_id``. Each run simulates less than 0.2 ms and
takes one or two seconds, so every time below is mostly the Verilator build.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result
     - Wall time
   * - ``make drop-bench``
     - RTL with the preload
     - 6 of 6 runs passed
     - 5 min 4 s at 4 threads
   * - ``make drop-bench-bad``
     - register file without the saturation and with ID 0xA1C00F01
     - 6 of 6 runs failed for their planted reason
     - 4 min 46 s at 4 threads
   * - ``make drop-mutants``
     - 14 hand-written mutants of the saturation guards and the ID
     - 14 of 14 caught, after the unmutated file passed 6 of 6
     - 40 min 1 s, 2 mutants at a time with 2 jobs each
   * - ``make drop-mutants-bad``
     - the limit written as 16'd65535, and a text that the file lacks
     - the first survived, the second failed as not applied, so the target passed
     - 9 min 37 s at 4 threads
   * - ``make synth NUM_CORES=4``
     - the flow's synthesis of the merged RTL
     - 99,016 cells in the synthesis report
     - 1 min 7 s
   * - ``make drop-gates``
     - that synthesis netlist, flattened to 206,774 Liberty cells
     - 6 of 6 runs passed, the 32 counter flops preloaded by name
     - 5 min 12 s at 4 threads
   * - ``make drop-gates-bad``
     - the flow's synthesis of the bad register file (variant ``drop_bad``)
     - 5 of 5 preloaded runs read the preload back and then failed at the limit
     - 6 min 6 s at 4 threads, synthesis included
   * - ``make drop-full-count``
     - RTL without the preload, ``+test=drop_full``
     - passed in 801,177 cycles, both fields counted from 0 past 0xFFFF with real events, as in run full-count-1
     - 11 min 47 s at 1 thread, the run itself 12 s

The bad register file is ``rtl/reg_file.sv`` with the three edits of
``tests/cases/drop_bench_bad/edits.txt``, and it equals release 1.1's register file line for
line. Its runs failed as follows:

.. code-block:: text

   drop-bench: PASS +test=drop_segments +preload failed as it must (0 s): ERROR drop_segments:
     dropped segments past the limit: DROP_COUNT 0x01230009, expected 0x0123ffff
   drop-bench: PASS +test=drop_read +preload failed as it must (1 s): ERROR drop_read:
     segments, read 4: DROP_COUNT field 243, expected 65535 to 65535
   drop-bench: PASS +test=chip_id failed as it must (0 s): ERROR chip_id: ID after chip reset:
     register 0x00 reads 0xa1c00f01, expected 0xa1c00f03 (mask 0xffffffff)

The mutants failed the same runs as in run eco-mutants-1 on the patched copy. A mutant of a
limit (0xFFFE or 0xFF7F) or one without its guard failed 4 of 6 runs, a guard on the other field
or an inverted guard 5 of 6, and the ``&&`` turned into ``||`` and both ID mutants (0xA1C00F01
and 0xA1C00F07) failed 6 of 6.

The netlist with the bad register file gave the same first failing reads as the RTL, for
example ``drop_segments: dropped segments past the limit: DROP_COUNT 0x01230009, expected
0x0123ffff``. This check replaces the runs on release 1.1's netlists, which no longer apply to
revision 1.3.

Not run
-------

``make drop-gates-final`` was run without a final netlist of revision 1.3 and failed as it
must, with ``netlist .../eco/6_final.v not found``. The runs on the final netlist need the
flow's layout, which was not built here. The runs were not repeated on a netlist of the
placed or routed design.

Final netlist of run flow-13-1
------------------------------

``make drop-gates-final DROP_JOBS=2 DROP_FINAL_NETLIST=...`` on the final netlist of run
flow-13-1 (main's merged sources at ff9631c, after the timing ECO, 198,833 cells flattened) passed
6 of 6 in 6 min 5 s, the five preloaded runs and ``chip_id``.

.. code-block:: none

   preload_names: 32 counter flops named in .../alcove_fpe_preload_netlist.svh
   drop-gates: 6 of 6 passed
