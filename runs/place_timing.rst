Placement timing
================

Run place-4 is the committed RTL through detailed placement: the scan swap, stitching
of 16 chains, electrical repair and legalization, timed in mode ``func`` at SS with 5%
derates, 30 ps of setup uncertainty, ideal clocks and placement parasitics. The target
at this stage is a worst setup slack of -50 ps or better.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - place-4
   * - WNS (ps)
     - -104.7
   * - TNS (ps)
     - -26,785
   * - Failing endpoints
     - 1,193
   * - Hold WNS at SS, ideal clocks (ps)
     - +24.8
   * - Utilization, core less keep-out
     - 58.5%
   * - Cells, SLVT share
     - 148,834, 22.5%
   * - Buffers added by electrical repair
     - 7,686

The misses lie inside four units. Every failing path starts and ends in the same unit,
apart from eight from the requantizer into the inverse transform and four from
control into the predictor and unpack.

.. list-table::
   :header-rows: 1
   :widths: 14 8 39 39

   * - Unit
     - Ends
     - Worst start point
     - Worst end point
   * - ``u_inv``
     - 326
     - ``u_engine.g_pair[0].g_lane[1].group_sum[1][2]``
     - ``u_engine.g_pair[0].g_lane[1].lane_sum[28]``, -104.7 ps
   * - ``u_pred``
     - 496
     - ``ref_q[72][1]``
     - ``s2_dc[8]``, -86.1 ps
   * - ``u_fwd``
     - 285
     - ``v1_odd[9][9]``
     - ``u_engine.g_pair[1].g_lane[1].g_tap[9].value[17]``, -76.4 ps
   * - ``u_requant``
     - 69
     - ``coef[0][0][7]``
     - ``part_high[0][21]``, -52.4 ps
   * - ``u_ctrl``
     - 17
     - ``load_ctu4[0]``
     - ``pending[158]``, -13.7 ps

The worst path is one carry chain. Between ``group_sum`` and ``lane_sum`` the engine's
sum of four groups is built as 25 full adders in a row (``FAx1`` carry outputs, 897 ps
of logic on a 932 ps budget)::

  u_inv.u_engine.g_pair[0].g_lane[1].group_sum[1][2]$_DFF_P_/QN   139.2  139.2 ^
  _148744_/SN (FAx1_ASAP7_75t_L)                                  127.1  266.3 v
  _189512_/CON (FAx1_ASAP7_75t_SL)                                 55.8  322.1 ^
  ...
  _203673_/Y (INVx2_ASAP7_75t_SL)                                  35.3 1028.9 ^
  u_inv.u_engine.g_pair[0].g_lane[1].lane_sum[28]$_DFF_P_/D         7.8 1036.7 ^
  slack (VIOLATED)                                                          -104.7

Run place-5, on the RTL with the transforms' queues held inverted, moved the misses
further into the inverse transform:

.. list-table::
   :header-rows: 1
   :widths: 14 8 39 39

   * - Unit
     - Ends
     - Worst start point
     - Worst end point
   * - ``u_pred``
     - 576
     - ``ref_q[57][2]``
     - ``s2_dc[8]``, -128.5 ps
   * - ``u_inv``
     - 831
     - ``u_engine.g_pair[0].g_lane[0].lane_sum[1]``
     - ``high_word[5]``, -124.4 ps
   * - ``u_fwd``
     - 307
     - ``g_table[1].coef_even[6][2]``
     - ``u_engine.g_pair[1].g_lane[0].group_sum[1][19]``, -96.2 ps
   * - ``u_requant``
     - 26
     - ``offset_sign[1][0]``
     - ``quant_sum[1][30]``, -61.5 ps

Its WNS is -128.5 ps and TNS -48,322 ps over 1,741 endpoints, with 25.8% SLVT cells
after repair and hold at +19.2 ps under ideal clocks.

These are fixed in the RTL: a sum written as one ``+`` of the four groups, or one more
register stage in the lane, in the transform engine; the DC sum in the predictor's
second stage; and the product split in the requantizer. No setting of placement or
repair was changed to chase them.

Not run: the clock tree, routing and hold at FF, so the hold figure above says little
yet. The figures rest on the SRAMs' typical-only views, derated by 10%, and are
estimates.

Power-grid estimate
-------------------

The first power-grid pitch was set from the power of these placements, with a default
activity of 0.1 at TT, before the workload's activity was applied. The drop was
computed by hand as three parts in series (M8 between M9 straps, the via stacks, and
the cell rails between stacks), with the grid fed every 50 µm along each M9 strap.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - logic power at TT, default activity 0.1
     - 226 mW (place-4), 424 mW (place-5)
   * - macro power, the specification's figures
     - 20 mW, 28.6 mA
   * - cell rails (M1 and M2 in parallel), via stack V2 to V8
     - 0.0279 ohm/µm, 0.081 ohm
   * - M9 straps
     - 1.6 µm, VDD and VSS pairs at a 20.48 µm pitch, one pair over each SRAM
   * - computed drop
     - 11.2 mV at 226 mW, 22.3 mV at 424 mW

The pitch of 20.48 µm was kept once the workload's power was known (67.7 mW at TT in
signoff-8), and sign-off measured 1.19% (VDD) and 1.16% (VSS) on it.
