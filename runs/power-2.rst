Run power-2: where revision 1.3's power goes
============================================

Run power-2 breaks down the sign-off power figure of revision 1.3's layout as run power-1 did
for release 1.2. The figures are the sign-off command's power check in run clean-11's second
attempt (commit 5728c5f): the bench's ``workload`` run on the final netlist, ``func`` mode,
typical corner, no window set, so ``workload_ns`` covers the whole sustained run of 1,807,665
ns. The register activity of each plan group comes from the same run on the gated RTL. ``make
power-record POWER_SIGNOFF=... POWER_NETLIST=...`` made it (``scripts/power_units.py`` and
``scripts/gate_open.py``); the goal is ``power_mw`` at most 50.

By class
--------

.. code-block:: none

     power_mw                       35.916
     internal_power_mw              20.748
     switching_power_mw             15.151
     leakage_power_mw                0.016
     clock_power_mw                  8.602
     sequential_power_mw            14.574
     combinational_power_mw          1.954
     macro_power_mw                  0.300
     pad_power_mw                   10.486
     workload_ns               1807665.000

Against power-1 (release 1.2): 35.916 mW against 87.305 mW. Clock network 8.602 against 38.302
mW, sequential 14.574 against 35.802 mW, pads 10.486 against 10.506 mW, combinational 1.954
against 2.395 mW.

By unit, with the clock tree as a row
-------------------------------------

Own power of each unit's cells, and in the last column the share of the clock cells' power
that feeds its flops:

.. code-block:: none

   power_units: by unit (mW): cells, flops, internal, switching, leakage, total, clock cells below
     pads                                          67      0     1.593     8.894   0.0001    10.486     0.000
     u_core.u_front_end                          1698   1698     8.579     0.486   0.0012     9.066     3.125
     clock tree (buffers and gates)              2849      0     3.930     4.005   0.0015     7.937     0.000
     unnamed logic and buffers                  47225      0     0.941     1.607   0.0059     2.554     0.000
     u_core.u_timestamper                         319    319     1.141     0.010   0.0002     1.151     0.732
     u_core.u_map_builder                        2181   2181     0.802     0.034   0.0015     0.838     0.340
     u_core.u_cdc_fifo                            646    646     0.713     0.032   0.0005     0.745     0.738
     u_core.u_sweep_ctrl                          119    119     0.468     0.000   0.0001     0.468     0.335
     outside u_core                                84     84     0.449     0.000   0.0000     0.449     0.316
     u_core.g_lane[0]                             644    644     0.277     0.005   0.0004     0.282     0.157
     u_core.g_lane[1]                             644    644     0.270     0.005   0.0004     0.275     0.201
     u_core.u_reg_file                            910    910     0.273     0.000   0.0006     0.273     0.606
     u_core.u_adc_capture                          42     42     0.238     0.033   0.0000     0.271     0.138
     u_core.u_sweep1                              274     75     0.251     0.014   0.0009     0.265     0.056
     u_core.u_sweep0                              274     75     0.149     0.008   0.0009     0.158     0.076
     u_core                                        42     40     0.079     0.000   0.0000     0.080     0.029
     u_core.u_result_fifo                         166    166     0.073     0.000   0.0001     0.073     0.041
     u_core.u_map_hi                              271     75     0.064     0.002   0.0005     0.066     0.080
     u_core.u_map_lo                              270     74     0.059     0.003   0.0005     0.062     0.062
     u_core.u_output_framer                       105    105     0.052     0.000   0.0001     0.052     0.027
     u_core.u_result_ram                          270     75     0.048     0.000   0.0003     0.048     0.061
     u_core.u_clock_reset                          18      8     0.038     0.005   0.0000     0.042     0.035
     u_core.u_fit_dispatch                         90     90     0.039     0.000   0.0001     0.039     0.045
     u_core.u_sweep_arb                             8      8     0.034     0.000   0.0000     0.034     0.034
     u_core.u_fringe0                             159     39     0.033     0.000   0.0002     0.034     0.056
     u_core.u_fringe1                             159     39     0.032     0.000   0.0002     0.032     0.036
     u_core.u_result_merge                         66     66     0.029     0.000   0.0000     0.029     0.034
     u_core.u_map_arb                               6      6     0.026     0.000   0.0000     0.026     0.039
     u_core.u_collar_sweep0                        24     24     0.019     0.000   0.0000     0.019     0.009

Clock cells by size
-------------------

.. code-block:: none

   power_units: clock cells: 2849, of which 1470 leaf, 4.338 mW in the leaf cells; by cell type:
     sg13g2_buf_8               1365     3.757
     sg13g2_buf_4                983     3.696
     sg13g2_buf_16                 6     0.236
     sg13g2_slgcp_1               99     0.170
     sg13g2_inv_4                110     0.048
     sg13g2_inv_1                198     0.015
     sg13g2_inv_2                 88     0.015
   power_units: by plan group (mW): unit, flops, flop power, clock cells below, bits in RTL, mean change fraction, busiest register's change fraction
     other clock sinks              ungated  other clock sinks                             0    0.000    0.133      0      nan   0.0000
     outside u_core                 ungated  spare cells                                  84    0.449    0.316      0      nan   0.0000
     u_core                         ungated  memory arbiters and muxes                    31    0.041    0.029    392   0.0101   0.0200
     u_core                         ungated  result output registers                       9    0.039    0.000      9   0.0040   0.0049
     u_core.g_lane[0]               unit     lane 0                                      644    0.282    0.157    645   0.0036   0.0246
     u_core.g_lane[1]               unit     lane 1                                      644    0.275    0.201    645   0.0036   0.0240
     u_core.u_adc_capture           ungated  ADC capture                                  42    0.271    0.138     42   0.3152   0.9999
     u_core.u_bist_controller       unit     BIST controller and collars                  51    0.001    0.001     51   0.0000   0.0000
     u_core.u_cdc_fifo              bank     input FIFO words                            512    0.091    0.268    512   0.0048   0.0173
     u_core.u_cdc_fifo              ungated  input FIFO pointers and synchronizers       134    0.654    0.470    136   0.1360   0.9999
     u_core.u_clock_reset           ungated  reset synchronizers                           8    0.035    0.035      8   0.3000   0.5000
     u_core.u_collar_fringe0        unit     BIST controller and collars                   5    0.001    0.000      5   0.0000   0.0000
     u_core.u_collar_fringe1        unit     BIST controller and collars                   1    0.000    0.000      1   0.0000   0.0000
     u_core.u_collar_map_hi         unit     BIST controller and collars                   1    0.000    0.000      1   0.0000   0.0000
     u_core.u_collar_map_lo         unit     BIST controller and collars                   1    0.000    0.000      1   0.0000   0.0000
     u_core.u_collar_result         unit     BIST controller and collars                   5    0.000    0.000      5   0.0000   0.0000
     u_core.u_collar_sweep0         ungated  collars' BIST enable sequence                 4    0.017    0.008      4   0.0000   0.0000
     u_core.u_collar_sweep0         unit     BIST controller and collars                  20    0.001    0.000     20   0.0000   0.0000
     u_core.u_collar_sweep1         unit     BIST controller and collars                   2    0.001    0.000      2   0.0000   0.0000
     u_core.u_dip_merge             unit     dispatcher and result merges                 25    0.010    0.012     25   0.0001   0.0003
     u_core.u_fit_dispatch          unit     dispatcher and result merges                 90    0.039    0.045     89   0.0013   0.0087
     u_core.u_fringe0               macro    SRAM read registers on their capture gates     32    0.002    0.023     32   0.0018   0.0047
     u_core.u_fringe0               ungated  SRAM wrappers' test points                    7    0.030    0.033      7   0.0016   0.0114
     u_core.u_fringe1               macro    SRAM read registers on their capture gates     32    0.001    0.020     32   0.0018   0.0047
     u_core.u_fringe1               ungated  SRAM wrappers' test points                    7    0.030    0.016      7   0.0016   0.0114
     u_core.u_fringe_arb            ungated  memory arbiters and muxes                     2    0.009    0.011      2   0.0228   0.0228
     u_core.u_fringe_mux            ungated  memory arbiters and muxes                     2    0.007    0.005      2   0.0000   0.0000
     u_core.u_front_end             bank     front-end pending samples                   112    0.070    0.088    112   0.0209   0.0695
     u_core.u_front_end             ungated  front-end slot ring and record stages      1586    8.996    3.037   1926   0.2908   0.9999
     u_core.u_map_arb               ungated  memory arbiters and muxes                     6    0.026    0.039      8   0.0085   0.0119
     u_core.u_map_builder           unit     map builder                                2181    0.838    0.340   2173   0.0127   0.0510
     u_core.u_map_hi                macro    SRAM read registers on their capture gates     64    0.006    0.024     64   0.0040   0.0062
     u_core.u_map_hi                ungated  SRAM wrappers' test points                   11    0.047    0.056     11   0.0027   0.0301
     u_core.u_map_lo                macro    SRAM read registers on their capture gates     64    0.007    0.006     64   0.0040   0.0062
     u_core.u_map_lo                ungated  SRAM wrappers' test points                   10    0.042    0.056     10   0.0000   0.0000
     u_core.u_output_framer         unit     result FIFO and framer                      105    0.052    0.027    106   0.0019   0.0096
     u_core.u_reg_file              bank     register file SPI capture                    43    0.000    0.017     43   0.0000   0.0002
     u_core.u_reg_file              bank     register file configuration                 244    0.005    0.185    244   0.0000   0.0000
     u_core.u_reg_file              bank     register file counters                       64    0.000    0.043     64   0.0000   0.0000
     u_core.u_reg_file              bank     register file read hold                      32    0.000    0.018     32   0.0000   0.0000
     u_core.u_reg_file              ungated  register file strobes, events, countdown and synchronizers    527    0.269    0.342    589   0.0008   0.1250
     u_core.u_result_fifo           unit     result FIFO and framer                      166    0.073    0.041    166   0.0004   0.0024
     u_core.u_result_merge          unit     dispatcher and result merges                 66    0.029    0.034     66   0.0004   0.0024
     u_core.u_result_ram            macro    SRAM read registers on their capture gates     64    0.001    0.015     64   0.0003   0.0007
     u_core.u_result_ram            ungated  SRAM wrappers' test points                   11    0.047    0.047     11   0.0002   0.0024
     u_core.u_spi_slave             ungated  SPI slave                                   122    0.009    0.003    125   0.0007   0.0100
     u_core.u_sweep0                macro    SRAM read registers on their capture gates     64    0.007    0.039     64   0.0034   0.0046
     u_core.u_sweep0                ungated  SRAM wrappers' test points                   11    0.050    0.037     11   0.0011   0.0123
     u_core.u_sweep1                macro    SRAM read registers on their capture gates     64    0.003    0.033     64   0.0034   0.0046
     u_core.u_sweep1                ungated  SRAM wrappers' test points                   11    0.049    0.023     11   0.0011   0.0123
     u_core.u_sweep_arb             ungated  memory arbiters and muxes                     8    0.034    0.034      8   0.0124   0.0145
     u_core.u_sweep_ctrl            ungated  sweep control                               119    0.468    0.335    121   0.0000   0.0000
     u_core.u_sweep_mux             ungated  memory arbiters and muxes                     2    0.007    0.007      2   0.0000   0.0000
     u_core.u_timestamper           ungated  timestamper                                 319    1.151    0.732    329   0.0192   0.2317
   power_units: revision 1.3 estimate (mW): group, flop power, leaf and upper clock power, open fraction low and high, saving high and low; window 0.1136
     bank  front-end pending samples           0.070    0.024    0.064   0.0695   0.1250    0.147    0.083
     bank  input FIFO words                    0.091    0.094    0.174   0.0173   0.0312    0.353    0.179
     bank  register file SPI capture           0.000    0.014    0.003   0.0002   0.0002    0.018    0.015
     bank  register file configuration         0.005    0.098    0.088   0.0000   0.0000    0.190    0.102
     bank  register file counters              0.000    0.018    0.026   0.0000   0.0000    0.043    0.018
     bank  register file read hold             0.000    0.006    0.012   0.0000   0.0000    0.018    0.006
     unit  BIST controller and collars         0.005    0.000    0.002   0.0000   0.0000    0.007    0.005
     unit  dispatcher and result merges        0.079    0.000    0.092   0.0210   0.1136    0.167    0.070
     unit  lane 0                              0.282    0.101    0.057   0.0972   0.1136    0.397    0.340
     unit  lane 1                              0.275    0.109    0.092   0.0952   0.1136    0.431    0.340
     unit  map builder                         0.838    0.205    0.135   0.0733   0.1136    1.091    0.924
     unit  result FIFO and framer              0.125    0.041    0.027   0.0139   0.1136    0.191    0.148

Release 1.2's tree had 1,961 ``sg13g2_buf_16`` taking 37.5 mW. The buffer list of revision 1.3
(``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` trunks) takes the clock tree to 7.9 mW with its 99
gates. The six ``sg13g2_buf_16`` of this count take 0.236 mW; the script's classing of the
clock pads' buffers and the ECO's resized buffers among them was not checked.

Open fraction of each gate
--------------------------

From the power check's gate-level activity: the gated clock's toggles over the clock input's.

.. code-block:: none

     unit     u_core.g_lane[0].u_cg_lane.u_gate                             0.1038
     unit     u_core.g_lane[1].u_cg_lane.u_gate                             0.1024
     unit     u_core.u_cg_bist.u_gate                                       0.0001
     unit     u_core.u_cg_dispatch.u_gate                                   0.1134
     unit     u_core.u_cg_map.u_gate                                        0.0738
     unit     u_core.u_cg_output.u_gate                                     0.1131
   gate_open: by kind (count, mean, min, max)
     unit        6  0.0844  0.0001  0.1134
   gate_open: by kind (count, mean, min, max)
     unit        6  0.0844  0.0001  0.1134
     bank       79  0.0244  0.0000  0.1159
     macro       7  0.0136  0.0024  0.0205
     capture     7  0.0079  0.0012  0.0124
   gate_open: PASS 99 gates

The pending sample gates open in 11.6% of the cycles, the FIFO word gates in 3.1% of the
``adc_dco`` cycles, the register file's gates in 0.02% or less.

Against the estimate, and why
-----------------------------

Run power-1 estimated 53.2 to 60.7 mW. The layout gives 35.9 mW, 17 to 25 mW less, for two
reasons. The estimate kept release 1.2's clock buffers; the new buffer list alone saves about
30 mW of clock tree (38.2 to 7.9 mW), of which the estimate counted only the share below the
gates. And the map builder's gate opens in 7.4% of the cycles, not the 63.5% busy fraction of
the ungated RTL, because the closed gate freezes the matcher's store and the dividers'
remainders (the specification's map builder exception); the map builder takes 0.84 mW with
0.34 mW of clock below it, against 19.7 mW in power-1. The pads stay at 10.5 mW (``res_clk``
into 8 pF), and the front end's ungated slot ring at 9.1 mW is now the largest unit.

What was not measured
---------------------

- Glitch power is left out, as the power check notes.
- The layout is run clean-11's second attempt, before the hold repair's 18 delay cells, which
  add a few uW.
