r16 to r34: placed slack after r15
==================================

r15 met every routed target, but its placed worst slack was -39.9 ps on one
endpoint (capture's beat counter) against the target of about 5% of the
period (-36 ps). From r16 on, each run answered the worst placed families of
the run before with a change to the RTL or the floorplan script, and was
judged at placement with ``make placed-timing`` (functional view, SS, scan
and test mode held at 0), or at global routing once routability was in
doubt. r33 is the layout that was routed and put through the whole sign-off run
(``runs/r33_signoff.rst``). The target was not reached: r33 places at
-52.8 ps, and the best placement of the series, r32b, did not route.

The placement of this block moves a great deal with small changes to the
netlist. A change that mended one family often left the placer free to
spread another: most runs below had one to four families of endpoints more
than 36 ps short, and they were different families almost every time. What
the families have in common is a register whose output crosses 150 to
300 um of the core, a wide fanout at the far end, or both, with the long
wires driven through small inverters at placement. The changes therefore
moved decisions next to their users, made copies of wide selects for each
part of their fanout, and registered paths that had a cycle to spare.

=====  ========  ==========  ==========  ======  =======================================
run    commit    WNS (ps)    TNS (ns)    ends    worst family, and the answer in the next
                                         < -36   commit
=====  ========  ==========  ==========  ======  =======================================
r15    dedb18a   -39.9       -0.56       1       capture's beat counter (1632731)
r16    1632731   -105.5      -11.01      136     schedule's pending mask behind the read
                                                 position (5d4ce9d)
r16b   5d4ce9d   -86.0       -0.27       4       transfer FIFO spread west of the reorder
                                                 buffer (002eb8e)
r16c   5d4ce9d   -69.0       -1.45       18      capture's start decision 250 um east of
                                                 the tap (3e8794d, 002eb8e)
r17    002eb8e   -258.8      -0.99       5       slot offer behind the decision held at
                                                 the tap (17aecfd)
r17b   17aecfd   -440.8      -5.38       21      as r17, through three offer options
                                                 (9fc24ab)
r17c   9fc24ab   -117.4      -6.42       72      column offset fanout (ab4b6cd)
r18    ab4b6cd   -160.7      -14.84      138     capture pulled east by the FIFO hold
r18b   ab4b6cd   -61.0       -1.49       16      the same RTL without the hold: row
                                                 selects, lane copies (d0b6040)
r19    d0b6040   -327.3      -5.08       32      slot offer options, pending mask
                                                 (d5ddeaa)
r20    d5ddeaa   -139.4      -6.35       70      FIFO spread again, row selects
r20b   d5ddeaa   -202.8      -1.00       9       with the FIFO hold: store write data
                                                 (402e6f1)
r21    402e6f1   -129.5      -0.59       5       capturing flag's own loop (eaa7607)
r21b   402e6f1   -138.3      -4.22       57      without the FIFO hold: slot offer
r22    eaa7607   -45.9       -0.64       2       next read's mask bit, column count
                                                 (5c3877b)
r23    5c3877b   -136.2      -9.09       87      start decision fanout (acab63a)
r24    acab63a   -73.0       -0.43       4       read rotator after its register,
                                                 lanes' launch bank (2fbf3a2)
r25    2fbf3a2   -92.9       -10.36      82      per-lane launch copies (630f7b2)
r26    630f7b2   -90.1       -2.52       11      next-position, scatter shifts, LLR
                                                 parities (8923dd7)
r27    8923dd7   -85.0       -0.62       6       re-read sign wire; row selects and
                                                 the chain (9703c09, 91fd1dc)
r28    91fd1dc   -43.9       -0.21       1       one bit of the line's middle-to-east
                                                 wire; routed with 563 violations
r29    97644b9   -69.4       -1.17       12      engine unload's read decision
r30    f6117ad   -106.0      -5.17       68      lanes' select-first fanout
r31    df0a83c   -134.4      -0.83       9       pre-decoder store control
r32a   536a806   -82.6       -1.62       6       r28 without the FIFO hold
r32b   d6dae7b   -11.6       -0.04       0       r28 without the scatter shift copies;
                                                 global route overflow 13,776
r32c   d6dae7b   -116.7      -6.27       81      neither
r33    77ca128   -52.8       -0.35       3       the lanes' launch bank; global route
                                                 overflow 1,997; routed, whole sign-off run
r34    (trial)   -75.0       -0.85       7       r33 with a launch bank for each lane
=====  ========  ==========  ==========  ======  =======================================

r29 to r31 tried three more changes after r28 (the line's middle registers
holding the words inverted, so that no inverter lies on those wires; the
unload's read decision registered; select-first copies for each lane group).
Each placed worse, and commit 536a806 took them back. r32a to r32c and r34
were placement trials from a working copy; r32c and r34 are not kept, and
r32b's RTL is commit d6dae7b.

Every run from r21 on, and r18 and r20b, holds the transfer FIFO's entries
in the reorder buffer's channel at the start of global placement
(``flow/edge_registers.tcl``). On the same RTL the hold left fewer short
endpoints: 9 against 70 (r20b and r20) and 5 against 57 (r21 and r21b).

r28 and r32b were the best placements, but both put the pre-decoder between
the posterior columns, across the left column from its two stores, and the
256-bit store buses and the transfer crossed that column on M6. Global
routing overflowed by 15,316 and 13,776 tracks, almost all on M6 over the
posterior macros; r28's detailed routing ended with 563 violations (216
shorts and 148 end-of-line keep-outs on M6 among them) at ``(144.3, 36.0)``
and along the same column edge. Commit d6dae7b also took out the scatter
shift copies of 8923dd7, which had added 3,900 cells.

.. image:: pictures/r28_congestion.png
   :width: 420

r33 holds the 2,688 syndrome registers beside the pre-decoder's stores at
the start of global placement (commit 77ca128). The pre-decoder then lies
between its stores and the left posterior column, as in r15, and global
routing overflowed by 1,997 tracks. Its placed worst is one family, the
lanes' update of the old magnitude from the launch bank, which a copy for
each group of four lanes feeds::

    -52.8  u_ms_engine.g_lane[*].u_lane.update_magnitude[*][*]  (15 ends below 0,
                                                                3 below -36 ps)
    -8.0   u_slot_manager.slot_fits[*]                          (2 ends below 0)

A launch-bank copy for each lane (r34) placed at -75.0 ps with other
families short, so it was not kept.

.. image:: pictures/r33_place.png
   :width: 420

Every RTL change in the table keeps the chain output of every bench run word
for word and cycle for cycle with the model; the event reports of eaa7607
reach the counters one core cycle later. The assertions that hold the copies
and the registered decisions equal to what they replace were each seen to
fail on a broken copy of their module.
