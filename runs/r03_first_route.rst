r03: first run to GDS
=====================

The netlist with the fixed-delay FIFO, the library-cell reset bypass and the
balanced column table (123,327 cells, the synthesizer's estimate meeting
723 ps) went through the whole flow to GDS on 8 threads in about 12 minutes:
scan swap and stitch, clock trees, repair at the slow corner for setup and
the fast corner for hold, global and detailed routing, fill and the GDS
merge.

.. image:: pictures/r03_final.png

=============================  =================================
figure (flow's final report)   value
=============================  =================================
worst setup slack              -66.9 ps
total negative slack           -29.2 ns
worst hold slack               -2.2 ps
router DRC violations          0
antenna violations             0
clock insertion, core_clk      up to 404 ps at a register
=============================  =================================

The worst setup path runs inside a lane, from the write tag to the updated
posterior::

  Startpoint: u_ms_engine.write_tag[1][6]
  Endpoint: u_ms_engine.g_lane[6].u_lane.new_value[6]
                                  -66.90   slack (VIOLATED)

At placement the worst paths were the lanes' Q computation (-331 ps at
``magnitude_reg``), which the repair after the clock tree closed to the
figure above. The clock tree put 404 ps of insertion on engine registers,
above the 380 ps target.

The netlist of this run was superseded before sign-off: the engine now reads
the posterior again instead of keeping the FIFO (r04). The slacks here are
the flow's own, not sign-off's.

Not run: sign-off, the project's clock and IR checks.
