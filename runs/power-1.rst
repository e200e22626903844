Run power-1: where release 1.2's power goes
=============================================

Run power-1 breaks down the sign-off power figure of release 1.2's final layout before revision
1.3 adds clock gating. The power figures are those of the sign-off command's power check in run
clean-10 (``make signoff`` of commit b691795, the layout of release 1.2). That check takes its
activity from the bench's ``workload`` run on the final netlist, with no window set in the
configuration, so the figure covers the whole sustained run of 1,792,905 ns (three
50,000-cycle sweeps after the stream starts, 179,290 ``clk`` cycles). The register activity
comes from the same ``workload`` run on the RTL of the merged sources (commit 3fe7e0f,
revision 1.2's function with ``ID`` 0xA1C00F03), built with Verilator toggle coverage and a
monitor that counts, for each unit-gated group, the cycles in which any of its registers
changed.

``make power-record POWER_SIGNOFF=... POWER_NETLIST=...`` repeats it on any sign-off output
and its final netlist. ``scripts/power_activity.sh`` makes the activity, and
``scripts/power_units.py`` sums ``power/instances.tsv`` by the instance path's first levels and
by the plan groups of ``scripts/power_plan.tsv``. It fails on a missing file, an unparsed line,
a register of the netlist with no RTL activity or a register that no plan line matches.

Power by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - mW
   * - Total (``power_mw``)
     - 87.305
   * - Internal
     - 63.694
   * - Switching
     - 23.594
   * - Leakage
     - 0.017
   * - Clock network
     - 38.302
   * - Sequential
     - 35.802
   * - Combinational
     - 2.395
   * - Macros
     - 0.299
   * - Pads
     - 10.506

The typical corner (``typ_1p20V_25C``) and the ``func`` mode give these. The activity comes
from a run without cell delays, so glitch power is left out.

Power by unit
-------------

Flops are counted in the final netlist; an unnamed flop takes its unit from its output net. The
last column is the share of the clock cells' power that feeds the unit's flops, split by the
flops below each clock cell. The clock cells themselves are the row "clock tree".

.. list-table::
   :header-rows: 1

   * - Instances
     - Cells
     - Flops
     - Own power (mW)
     - Clock cells feeding it (mW)
   * - Clock tree (buffers, load cells and the 14 macro and capture gates)
     - 2,346
     - 0
     - 38.197
     -
   * - Pads
     - 67
     - 0
     - 10.506
     -
   * - ``u_map_builder``
     - 2,181
     - 2,181
     - 9.656
     - 10.052
   * - ``u_front_end``
     - 1,698
     - 1,698
     - 9.492
     - 7.209
   * - ``u_reg_file``
     - 910
     - 910
     - 3.884
     - 4.079
   * - ``u_cdc_fifo``
     - 646
     - 646
     - 2.679
     - 2.773
   * - ``g_lane[0]``
     - 643
     - 643
     - 2.505
     - 3.068
   * - ``g_lane[1]``
     - 643
     - 643
     - 2.475
     - 3.220
   * - Unnamed logic and buffers
     - 45,726
     - 0
     - 2.437
     -
   * - ``u_timestamper``
     - 319
     - 319
     - 1.168
     - 1.568
   * - ``u_result_fifo`` and ``u_output_framer``
     - 271
     - 271
     - 1.099
     - 1.245
   * - ``u_sweep_ctrl``
     - 119
     - 119
     - 0.472
     - 0.525
   * - Spare cells (84 flops among them)
     - 672
     - 84
     - 0.452
     - 0.489
   * - ``u_fit_dispatch``, ``u_result_merge`` and ``u_dip_merge``
     - 179
     - 179
     - 0.675
     - 0.849
   * - The seven SRAM wrappers with their macros
     - 1,677
     - 452
     - 0.670
     - 0.766
   * - ``u_bist_controller`` and the collars
     - 92
     - 92
     - 0.398
     - 0.429
   * - The rest of ``u_core`` (ADC capture, SPI, reset synchronizers, arbiters, output registers)
     - 245
     - 224
     - 0.540
     - 0.442

Combinational logic is small here because synthesis flattens the design and its cells carry no
hierarchy in their names. What the sum shows is that flops and their clock carry the chip: the
clock tree and the flops' own power are 74 mW of the 87.3 mW.

Where the clock tree's power goes
---------------------------------

Of the 2,346 clock cells, 1,961 are ``sg13g2_buf_16`` and take 37.48 mW, 98% of the clock
tree. The flow sets no buffer list for clock tree synthesis, and the tool chose the X16 buffer
for the leaves (about eight flops each) as well as for the trunk. The 1,537 leaf and load cells
take 23.76 mW. The clock gating plan does not change the buffer choice. A smaller leaf buffer
would save clock power whether gated or not, but it must keep the clock-pin slew and the skew
that the result window and hold at the fast corner depend on, so it is a separate change to be
tried on revision 1.3's layout, and nothing here measures it.

The 84 spare flops sit on the clock tree and take 0.94 mW with their share of it.

The pads and ``res_clk``
------------------------

The pads take 10.506 mW, and ``u_pad_res_clk`` alone 10.253 mW (8.712 mW of it switching).
``res_clk`` runs continuously at 100 MHz into the 8 pF board load at 3.3 V, which is
0.5 x 8 pF x (3.3 V)\ :sup:`2` x 2 x 10\ :sup:`8` transitions per second = 8.71 mW. The eight
``res_data`` pads take 0.18 mW together, because they change only while a frame is sent. No
clock gate inside the chip reaches this power. Only stopping ``res_clk`` between frames would,
and that changes the interface, which revision 1.3 keeps.

Each unit's flops and how often they load
-----------------------------------------

The busy fraction is the share of the 179,291 monitored ``clk`` cycles in which at least one
register of the group changed, which is the least that its gate must be open. The change
fraction is the mean over the group's RTL bits of the share of cycles in which the bit changed,
with the busiest bit's share after it. A register that loads its own value does not change, so
both are lower bounds of the load rate.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Flop and clock power (mW)
     - Busy fraction (stretches)
     - Change fraction, mean and busiest bit
     - Plan
   * - Map builder
     - 2,181
     - 19.708
     - 63.50% (4)
     - 8.55%, 47.4%
     - unit gate ``u_cg_map``
   * - Lane 0
     - 643
     - 5.573
     - 8.96% (1,506)
     - 0.37%, 2.5%
     - unit gate ``g_lane[0].u_cg_lane``
   * - Lane 1
     - 643
     - 5.695
     - 8.74% (1,503)
     - 0.36%, 2.4%
     - unit gate ``g_lane[1].u_cg_lane``
   * - Dispatcher and result merges
     - 179
     - 1.524
     - 1.28% (1,497)
     - 0.13% to 0.01%, 0.9%
     - unit gate ``u_cg_dispatch``
   * - Result FIFO and framer (output registers aside)
     - 271
     - 2.344
     - 1.34% (114)
     - 0.19% and 0.04%, 1.0%
     - unit gate ``u_cg_output``
   * - BIST controller and collars' command registers
     - 88
     - 0.795
     - one cycle, at reset
     - 0
     - unit gate ``u_cg_bist``
   * - Register file configuration
     - 708
     - 6.202
     -
     - 0.00%, 0.01%
     - bank gates by write select
   * - Register file counters
     - 64
     - 0.560
     -
     - 0.00%
     - bank gates by event
   * - Register file read hold and SPI capture
     - 75
     - 0.651
     -
     - 0.00%, 0.02%
     - bank gates by read strobe and toggle
   * - Input FIFO words
     - 512
     - 4.101
     -
     - 0.48%, 1.75% (a word loads in one cycle of 32)
     - bank gate per word
   * - Front-end pending samples ``pend_x_q``
     - 112
     - 0.936
     -
     - 2.10%, 7.0% (a register loads in one cycle of 8)
     - bank gate per slot
   * - Front-end slot ring and record stages
     - 1,586
     - 15.764
     -
     - 29.1%, 100%
     - ungated (L1)
   * - Register file strobes, events, countdown, synchronizers
     - 63
     - 0.549
     -
     - 0.59%, 12.5%
     - ungated (L2)
   * - Input FIFO pointers, flags and synchronizers
     - 134
     - 1.351
     -
     - 13.6%, 100%
     - ungated
   * - Timestamper
     - 319
     - 2.736
     -
     - 1.93%, 23.2%
     - ungated
   * - Sweep control
     - 119
     - 0.997
     -
     - 0.00%
     - ungated
   * - SPI slave (``spi_sclk``)
     - 122
     - 0.015
     -
     - 0.07%
     - ungated
   * - SRAM read registers
     - 384
     - 0.428
     -
     - 0.3% to 0.4%
     - on their capture gates already
   * - Other ungated flops (ADC capture, resets, arbiters, SRAM test points, BIST enable sequence, ``res_data``, ``res_valid``, spares)
     - 258
     - 2.627
     -
     -
     - ungated

The map builder is the exception to the plan's picture of a processing side that idles 86% of
each sweep. Its busy fraction is 63.5% in four stretches, because its fringe matcher
(``u_matcher.count_q``, ``offset_q``, ``distance_q``) follows the etalon fringes through the
whole acquisition, and its seven dividers step their remainder (``rem_q``) in every cycle,
loaded or not (``map_divider.sv`` updates ``rem_q`` outside its ``busy`` condition). Leaving
the remainders out of the count leaves the busy cycles the same, 113,853, since the matcher
covers those cycles. The lanes, the dispatcher and the output side are busy for 1% to 9% of the
run, in short stretches of about ten cycles per job for the lanes.

Revision 1.3 on the same workload
---------------------------------

A gated group keeps its flop power and the power of the clock cells below it only for the
cycles in which its gate is open. The estimate takes, for each unit gate, the busy cycles plus
one cycle per stretch (the enable holds one cycle after idle) as the low open fraction, and at
least the processing windows (the three sweeps' 6,847-cycle latencies, 11.5% of the run) for the
processing units as the high one. The bank gates open at their measured change rate, or at
their load rate by design for the FIFO words (1 in 32) and the pending samples (1 in 8). The
high-power end gates only the leaf clock cells under each group, and the low-power end the whole
share of the tree under it. The 85 planned gates add 85 x 1.58 uW = 0.134 mW, the mean of the 14
``sg13g2_slgcp_1`` gates in the layout.

.. list-table::
   :header-rows: 1

   * - Group
     - Saving, high-power end (mW)
     - Saving, low-power end (mW)
   * - Map builder
     - 5.755
     - 7.192
   * - Lanes 0 and 1
     - 7.784
     - 10.177
   * - Register file configuration, counters, read hold, SPI capture
     - 5.925
     - 7.412
   * - Input FIFO words
     - 3.292
     - 4.030
   * - Result FIFO and framer
     - 1.611
     - 2.311
   * - Dispatcher and result merges
     - 1.060
     - 1.492
   * - Front-end pending samples
     - 0.650
     - 0.870
   * - BIST controller and collars
     - 0.643
     - 0.795
   * - Total, with the gates' own 0.134 mW
     - 26.6
     - 34.1

The estimate for revision 1.3 on this workload is 53.2 to 60.7 mW, against 87.3 mW for
release 1.2. The gated groups hold 48.1 mW with their share of the clock tree, so 39.2 mW
stays outside every gate: the pads (10.5 mW, ``res_clk`` 10.3 mW of it), the front end's slot
ring and record stages with their clock (15.8 mW), the timestamper, sweep control, the input
FIFO's pointers and the other ungated flops (8.3 mW with their clock), the unnamed logic and
buffers (2.4 mW) and the SRAM wrappers. The clock cells above the gates also keep running. The map builder
keeps most of its 19.7 mW, since its matcher works through the acquisition.

What was not measured
---------------------

- The estimate is not a layout. Revision 1.3 builds its clock tree below each gate and adds 85
  gates, their buffers and about ten enable flops, which this estimate counts only as the
  gates' own power. The clock buffer sizes of the new tree can move the figure by more than the
  spread above.
- The activity is from the RTL run. The power check's own activity on the gated netlist will
  differ where a closed gate freezes a register that now changes, such as the map builder's
  divider remainders.
- The frozen testbench adds register reads to the ``workload`` run after its last frame, so its
  run is longer than the 1,792,905 ns here, and revision 1.3's figure comes from that run.
- Glitch power is left out, as the power check notes.
