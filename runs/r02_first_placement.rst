r02: first placement of the full-size netlist
=============================================

The 32-lane netlist of r01 (150,793 cells, with clock gating) was placed on
the designed floorplan with the functional constraints at the slow corner.
The flow swapped 55,482 flops to scan flops after the floorplan and stitched
them by location after global placement into 16 chains (15 of 3,673 or 3,674
on ``core_clk`` and one of 373 on ``fabric_clk``).

The outline came to 393.2 x 302.4 um (32 M7 periods) for 31,652 um2 of
cells, counted at their scan size, and 36,020 um2 of macros. The placed
utilization was 60.4%.

.. image:: pictures/r02_place.png

Timing after detailed placement, with placement parasitics and ideal clocks:

=====================================  =========
figure                                 value
=====================================  =========
worst setup slack                      -1,039 ps
total negative slack                   -298.8 ns
=====================================  =========

The worst paths fall into three groups::

  u_bf_decoder.ctl_scatter[23]/D   678.80 1718.17 -1039.37 (VIOLATED)
  u_bf_decoder.ctl_select[23]/D    681.27 1686.17 -1004.91 (VIOLATED)
  u_ms_engine.g_lane[31].u_lane.sign_changed/D  677.51 1012.55 -335.03 (VIOLATED)
  u_bf_decoder.fifo_count[0]/D     700.43  728.83  -28.39 (VIOLATED, max delay from core_rst_n)

1. The pre-decoder looks up a column's circulants from the column index
   that capture delivers. Synthesis built the 135-entry table as a chain of
   some 40 AND-OR gates behind the own-codeword decision, in one cycle. The
   lookup needs its own register stage, or a table indexed by a registered
   counter.
2. The lanes' write-back (P' = Q + R', the sign change) misses by 335 ps.
3. The test-mode bypass of the reset synchronizer was merged into the logic
   behind it, so the bounded path from ``core_rst_n`` reaches data inputs.
   It misses by 28 ps and is left to the flow's repair.

The floorplan check passed every item but the two reorder-buffer macros on
the east edge, which ended 10 nm outside the rows: the macro script took the
core edge from the requested outline, while the rows end on whole sites. The
script now takes the edges from the rows.

Not run: clock tree, routing, the early sign-off check.
