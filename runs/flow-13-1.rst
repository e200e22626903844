Run flow-13-1: first layout of revision 1.3's merged sources
===============================================================

Run flow-13-1 built the layout of main at commit ff9631c in a fresh clone with an empty build
folder, at eight threads: ``make finish``, then ``make eco`` and ``make handoff``, the stages
that ``make signoff`` runs before the sign-off command. The RTL is revision 1.2's function
merged into ``rtl/`` with ``ID`` 0xA1C00F03, without clock gates, so the run tried the release
flow on main's sources and its make targets after the revision 1.2 ECO scripts left main. It is
not revision 1.3's layout, which comes with the gating.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - ``make finish`` (synthesis to the final report)
     - 2,391 s
     - exit 0; detailed routing 1,211 s
   * - ``make eco``
     - 981 s
     - exit 0
   * - ``make handoff``
     - 540 s
     - exit 0

Lines of the flow's own reports:

.. code-block:: none

   base/6_finish.rpt   tns max 0.00
   base/6_finish.rpt   worst slack max 0.49
   eco/6_finish.rpt    worst slack max 0.52
   eco_route.log       worst slack min -0.06 ... 0.02   (shift mode, fast, the ECO's hold view)
   6_report            Design area 2131846 um^2 56% utilization.

The flow's report times the result window with both corners loaded, so its setup figure is not
sign-off's (the guide's limitation on the flow's reports). The sign-off command, the own checks
and ``make release`` were not run on this layout, so it has no sign-off figure.
