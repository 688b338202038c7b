Runs
====

Each row is a run that decided something. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
     - note
   * - r01_first_synthesis
     - fee428d
     - synthesis
     - .
     - .
     - .
     - .
     - .
     - 154,115 cells (64 lanes), 150,793 (32 lanes)
     - LANES set to 32, nearest the planned 85,000; both far above it
   * - r02_first_placement
     - 3a9e36d
     - placement
     - -1,039
     - -298.8
     - .
     - .
     - .
     - 150,793 cells, 393 x 302 um
     - pre-decoder column lookup and lane write-back
   * - r03_first_route
     - cc6d782
     - GDS
     - -66.9
     - -29.2
     - -2.2
     - .
     - 0
     - 123,327 cells synthesized
     - flow's own figures; lane write-back limits
   * - r04_reread_engine
     - 31e8af5
     - GDS
     - -58.5 (-308 placed)
     - .
     - 158 violations
     - .
     - 0
     - 117,488 cells synthesized, 61,663 um2
     - lanes, pre-decoder and edge registers set the placed slack
   * - r05_timing_closed_in_flow
     - a843d27
     - GDS
     - +24.6 (-223 placed)
     - 0
     - 0 violations
     - 698, none short
     - 0
     - 118,591 cells synthesized, 167,446 after layout
     - flow's figures; sign-off in its own row
   * - r06_skew_bound
     - a843d27 + skew bound
     - GDS
     - +13.1
     - 0
     - 0 violations
     - .
     - 0
     - as r05
     - clock targets met at SS and FF
   * - r07_signoff
     - e772bf2
     - GDS, sign-off
     - +10.0 (-89.9 placed)
     - 0
     - 0 violations
     - .
     - 0
     - 118,878 cells synthesized, 174,251 after layout
     - clocks met; placed slack, one macro's orientation and two abutment pins open
