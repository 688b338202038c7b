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
     - 1d7d1bc
     - synthesis
     - .
     - .
     - .
     - .
     - .
     - 154,115 cells (64 lanes), 150,793 (32 lanes)
     - LANES set to 32, nearest the planned 85,000; both far above it
