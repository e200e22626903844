Revision 1.2 hand-written mutants
=================================

Run eco-mutants-1 is ``make eco-mutants`` and ``make eco-mutants-bad`` with the files of commit
9c29434, on main's build, two mutants at a time with two compiler jobs each, beside the
sign-off runs clean-9 and clean-10. The sign-off command's default mutant draw on the patched
RTL put no mutant into the new saturation guards or the ID, so these 14 mutants, listed in
``tests/cases/eco_mutants/mutants.txt``, edit exactly those lines of the patched register file.
Each one is built with the RTL preload and must fail at least one of the six runs that CI runs
on the patched copy (the five preloaded drop counter runs and the ID run), after the unmutated
copy passes all six.

Result
------

``make eco-mutants``: the unmutated copy passed 6 of 6 runs, and 14 of 14 mutants were caught,
in 40 min 30 s.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Edit
     - Runs that failed
   * - ``segment_limit_one_low``, ``sweep_limit_one_low``
     - the field stops at 0xFFFE
     - 4 of 6: ``drop_both``, ``drop_read``, ``drop_resets`` and the field's own run
   * - ``segment_limit_bit7_clear``, ``sweep_limit_bit7_clear``
     - the field stops at 0xFF7F
     - 4 of 6, as above
   * - ``segment_guard_gone``, ``sweep_guard_gone``
     - the field wraps as in release 1.1
     - 4 of 6, as above
   * - ``segment_guard_on_sweeps``, ``sweep_guard_on_segments``
     - the field stops when the other field is 0xFFFF
     - 5 of 6: every drop counter run
   * - ``segment_guard_inverted``, ``sweep_guard_inverted``
     - the field counts only at 0xFFFF
     - 5 of 6: every drop counter run
   * - ``segment_and_to_or``, ``sweep_and_to_or``
     - the field counts in every cycle below 0xFFFF
     - 6 of 6
   * - ``id_release_1_1``, ``id_bit2_set``
     - ``ID`` reads 0xA1C00F01 or 0xA1C00F06
     - 6 of 6: every run reads ``ID`` after the chip reset

``make eco-mutants-bad`` ran the list in ``tests/cases/eco_mutants_equivalent``: the limit
written as 16'd65535, which changes nothing, survived every run, and a line whose text the file
lacks failed as not applied, so the check gave a failure and the target passed (5 min 16 s).

Not run: these mutants on the netlists. The runs are the preloaded ones, so a mutant whose
effect needs a count from 0 (none of these) would not be seen here.
