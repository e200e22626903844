Macro read paths of run fill-2
==============================

These excerpts come from ``scripts/macro_read_paths.py`` on the final database of run fill-2
(the routed database of run eco-4) with its SPEF, at the slow corner in the ``func`` mode with
propagated clocks, run as ``scripts/final_checks.sh`` runs it:

.. code-block:: none

   python3 scripts/macro_read_paths.py --odb build/flow/results/ihp-sg13g2/alcove_fpe/eco/6_final.odb \
     --spef build/flow/results/ihp-sg13g2/alcove_fpe/eco/6_final.spef --build build/own/macro_read_paths

All items passed. Every read data pin of every macro drives the D pin of one plain flop
(``sg13g2_dfrbpq_1``) and an antenna diode, and nothing else, so all seven macros have bare
capture registers. The capture registers are the ``rdata`` flops of each wrapper.

.. list-table::
   :header-rows: 1

   * - Macro
     - Cell
     - Read data pins
     - Capture flops
     - Other loads
     - Worst read path
     - Slack
   * - ``u_sweep0``
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 64
     - 64
     - none
     - ``A_DOUT[26]`` to ``rdata[26]``
     - +2.079 ns
   * - ``u_sweep1``
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 64
     - 64
     - none
     - ``A_DOUT[45]`` to ``rdata[45]``
     - +1.974 ns
   * - ``u_fringe0``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 32
     - 32
     - none
     - ``A_DOUT[0]`` to ``rdata[0]``
     - +2.827 ns
   * - ``u_fringe1``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 32
     - 32
     - none
     - ``A_DOUT[12]`` to ``rdata[12]``
     - +2.843 ns
   * - ``u_map_lo``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 64
     - 64
     - none
     - ``A_DOUT[0]`` to ``rdata[0]``
     - +2.982 ns
   * - ``u_map_hi``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 64
     - 64
     - none
     - ``A_DOUT[19]`` to ``rdata[19]``
     - +3.013 ns
   * - ``u_result_ram``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 64
     - 64
     - none
     - ``A_DOUT[7]`` to ``rdata[7]``
     - +4.114 ns

No read path starts elsewhere or ends beyond the capture flop, and none of the 384 endpoints
has negative slack. The check's own lines for the worst macro:

.. code-block:: none

   macro_read_paths: PASS u_sweep1/instance: u_core.u_sweep1.u_macro (RM_IHPSG13_1P_1024x64_c2_bm_bist), 64 A_DOUT pins
   macro_read_paths: PASS u_sweep1/capture: 64 of 64 bits loaded, 64 flip-flop D pins, 64 antenna diodes, 0 other loads
   macro_read_paths: PASS u_sweep1/read_path: worst slack 1.974 ns (u_core.u_sweep1.u_macro/A_DOUT[45] to u_core.u_sweep1.rdata[45]$_DFF_PN0_/D, clock clk), 64 endpoints, 0 below zero

Its path, with the clock trees shortened to their gates:

.. code-block:: none

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.017    0.126    0.336    1.716 ^ u_core.u_sweep1.u_macro_gate.u_gate/GCLK (sg13g2_slgcp_1)
                      0.035    0.001    1.981 ^ u_core.u_sweep1.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
        2    0.013    0.082    7.692    9.674 ^ u_core.u_sweep1.u_macro/A_DOUT[45] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                      0.062    0.001    9.674 ^ u_core.u_sweep1.rdata[45]$_DFF_PN0_/D (sg13g2_dfrbpq_1)
                                        9.674   data arrival time

        1    0.017    0.124    0.230   11.467 ^ u_core.u_sweep1.u_capture_gate.u_gate/GCLK (sg13g2_slgcp_1)
                      0.031    0.001   12.043 ^ u_core.u_sweep1.rdata[45]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
                              -0.300   11.743   clock uncertainty
                               0.112   11.855   clock reconvergence pessimism
                              -0.206   11.649   library setup time
                                       11.649   data required time
                                        1.974   slack (MET)

The capture clock reaches the flop 0.062 ns after the macro clock reaches ``A_CLK``, and the
macro's 7.692 ns from ``A_CLK`` to ``A_DOUT[45]`` takes most of the 10 ns period.
