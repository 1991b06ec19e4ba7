Scan chain split
================

The first placement of the whole design (place-1) stitched 16 chains by location after
global placement and shared them out by flop count. The in_clk domain holds 1,060 of
28,358 scan flops, a 3.7% share, which rounds to one chain of the sixteen. The
constraints still gave two chains (14 and 15) to in_clk, so chain 14, a clk chain, was
timed against in_clk at both of its ends.

The worst paths of place-1 were those ports and the scan enable, all on in_clk::

  scan_out[14] (output)                                 720.0 1308.4 -588.4 (VIOLATED)
  u_in_fifo.u_rd_gray_sync.stage_meta[3]$_DFF_P_/SE    1168.9 1665.8 -496.9 (VIOLATED)
  u_fwd.u_engine.g_pair[0].g_lane[1].g_tap[7].value[19]$_DFF_P_/SI
                                                       3929.9 4356.5 -426.6 (VIOLATED)

Two faults lay behind them. The constraints put the wrong chain on in_clk, and the
report left ``scan_en`` free, as the layout flow does so that repair sees the shift
paths' hold. An unbuffered ``scan_en`` that reaches 28,000 flops then sets the slack.

The constraints now give in_clk the last chain alone, and the placement report holds
``scan_en`` low by case analysis, as the functional mode does at sign-off. The layout
check counts the chains of each domain against the flop-count share, so a change of
the split shows there first.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place-1
     - place-2
   * - WNS (ps)
     - -588.4
     - -129.3
   * - TNS (ps)
     - -535,092
     - -33,999
   * - Chains, clk and in_clk
     - 15 and 1
     - 15 and 1

The buffer tree on ``scan_en`` is left to the clock-tree stage, which has not run.
