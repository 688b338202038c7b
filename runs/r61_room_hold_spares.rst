r61: routing room, hold cells and spare cells
=============================================

Release 1.2 (r60) left three physical items open: the first global route
overflowed by 707 tracks, 663 of them at the pin edge of the east posterior
column; 4,460 hold cells delayed register data inputs alone; and placed
slack was -42.5 ps. Release 1.3 also places spare cells for metal-only
changes. The baseline is ``runs/r60_baseline_room_hold.rst``. This record
gives every trial, kept or not, and run r61, the flow of the closing commit
from a clean checkout.

Changes kept
------------

* ``flow/floorplan.tcl``: the east posterior column keeps ``u_post3`` and
  ``u_post4`` back to back and leaves one 13.7 um gap under ``u_post5``, at
  y 174.1 to 187.9 um, level with the top of the message store's west column.
  Outline, pins, the M7 reservation, the macro count and every macro's
  orientation are r60's.
* ``flow/pdn.tcl``: M6 straps 16.2 um apart instead of 5.4 um.
* ``flow/post_cts.tcl``: hold repair after the tree may use the kit's hold
  delay cells ``HB1xp67`` to ``HB4xp67``.
* ``flow/spare_cells.tcl``: 1,416 spare cells in 59 clusters
  (``doc/floorplan.rst``, Spare cells).

Trials
------

Each trial was judged at placement and global route and most were routed.
Hold cells and standard cells are routed counts; setup and hold are the
flow's final figures at SS and FF; overflow is the first global route; placed
slack is ``make placed-timing``. Trials t80 to t91 ran at 4 threads unless
noted, and placement came out the same at 4 and 8 threads where both were
run (t89 and t92).

=====  ==============================================  ========  ======  ======  ========  =======  ======  ========
run    change                                          overflow  placed  hold    std       setup    hold    kept
                                                                 (ps)    cells   cells     (ps)     (ps)
=====  ==============================================  ========  ======  ======  ========  =======  ======  ========
r60    release 1.2, rebuilt                            707       -42.5   8,646   148,704   +35.7    +7.4    .
t80    LLR channels 12 um, pin gap 6 um (lane          .         .       .       .         .        .       no
       channel 80.4 um): stopped in placement
t81    t80 with the lanes in a region of the lane      .         .       .       .         .        .       no
       channel: stopped in placement
t84    LLR channels 16 um, pin gap 6 um, region:       .         .       .       .         .        .       no
       stopped in placement
t83    lanes and rotators in an inclusive region of    .         .       .       .         .        .       no
       the lane channel, r60's geometry
t86    the same region exclusive                       .         .       .       .         .        .       no
t82    hold repair after the tree setup only, so       769       -42.5   8,644   .         +37.2    .       no
       that global routing's repair takes hold
t90    hold delay cells in the repair after the tree   .         -42.5   6,881   145,716   +47.2    +6.6    yes
       (r60's placement)
t87    spare cells on r60's floorplan, 8 threads       818       -42.2   10,494  151,616   +72.8    +6.1    yes
t88    t87 with M6 straps 10.8 um apart                594       -66.1   .       .         .        .       no
t89    t88 with one gap in the east column             337       -167.9  10,322  151,809   +66.4    +8.3    in t92
t91    t89 with cells capped at 20% north-east of      .         .       .       .         .        .       no
       the message store: stopped in placement
t92    t89 and t90, 8 threads                          322       -167.9  8,131   148,878   +36.2    +5.7    no
t93    t92 with M6 straps 16.2 um apart, 6 threads     289       -163.8  6,948   148,893   +65.2    +7.5    r61
=====  ==============================================  ========  ======  ======  ========  =======  ======  ========

Notes:

* t80, t81, t84: narrower LLR channels move the west posterior column
  west, and the pre-decoder's syndrome registers, which start between its
  stores and that column, found no free site (``flow/edge_registers.tcl``,
  FLW-0041). The LLR channels are mostly empty, but the column is full
  height, so their width came out of the pre-decoder's area in the south.
* t83, t86: the placer kept every member of the region out of its box, as
  inclusive and as exclusive. With an inclusive region, 76.9% of the lanes'
  named cells lay east of the column (r60: 51.4%) and 2,668 nets crossed it.
  A region filled with ``dbRegion addInst`` alone was not written to the
  database, and that placement equalled r60's.
* t82: without hold repair after the tree, repair after global routing
  inserted 8,184 hold cells, the same total as r60. The estimate at either
  stage matches the extracted parasitics on these paths
  (``runs/r60_baseline_room_hold.rst``).
* t90: 4,349 delay cells take the place of about 6,100 buffers. This is a
  cheaper cell for the same delay, not a smaller arrival difference.
* t87: the spare cells, held at their grid points from global placement on,
  changed detailed placement and the tree. Hold cells rose by 1,848, 2,174
  of them on register data inputs, and setup gained 37 ps. The cause of the
  rise was not isolated.
* t88, t89: M6 carries every net that crosses a macro east to west. Halving
  its straps cut M6's overflow from 573 (t87) to 473; the one gap in the east
  column cut it to 245 and the column's share from 663 tracks to 242. The
  overflow moved to y 60 to 120 um, where ``u_post3`` and ``u_post4`` now
  stand back to back.
* t91: a placement blockage with a density cap is a hard blockage to the
  detailed placer's check, which then failed on the taps and spare cells
  under it (DPL-0033).
* t89 to t93: placed slack fell to about -165 ps, on the slot manager's
  ``predecode_sequence`` into ``u_bf_decoder.state``, ``u_chain_out.read_slot``
  and ``u_bf_decoder.xfer_done`` (the same start point as r60's worst path).
  Its output drove 16 fF at 160 ps of slew at placement. The repair after the
  tree closes it: the flow ended at +65.2 ps in t93.
* t93: ``signoff --only ir,grid`` passed both on its layout, with a static
  drop of 1.19% on VSS (8.3 mV; r60 0.83%) against the limit of 3%. Its nets
  across the east column: 1,812 (lanes 732, other units 458, read rotator
  420, message store 102, posterior read registers 99, write rotator 1).
  Its layout is r61's, whose first global route is drawn below.

.. image:: pictures/r61_congestion.png

Spare cells and the structure check
-----------------------------------

Sign-off's ``structure`` check passes with the spare cells and no entry for
them. An ``[[allow]]`` entry (``constant_output``, ``spare_*``) was tried on
t93 and fails the check as a name that matches no finding, so the
configuration has none.

Results of r61 against the targets
----------------------------------

r61's layout is t93's (``runs/r61_signoff.rst``).

=====================================  ===============  ==========  ========
target                                 r61              r60         met
=====================================  ===============  ==========  ========
first-pass overflow, at most 141       289              707         no
overflow in the east pin channel, 0    208              663         no
placed slack, within -36 ps            -163.8 ps        -42.5 ps    no
hold cells on register data alone,     3,821            4,460       no
at most 1,500
hold cells in all, at most 6,000       6,948            8,646       no
hold at FF in sign-off, not below      +7.3 ps          +5.7 ps     yes
+5.7 ps (aim +10 ps)
standard cells, at most 155,000        148,892          148,704     yes
spare cells, about 1%, within about    1,416 (0.95%),   none        yes
30 um                                  30.6 um
=====================================  ===============  ==========  ========

The overflow target was missed after three different attempts: the lanes
held in the lane channel by a region (t81, t83, t86), a wider lane channel
from narrower LLR channels (t80, t84), and more M6 room with one gap in the
east column (t88, t89, t93). The overflow left lies at the east column's
pin edge, on M6 over ``u_post3`` and ``u_post4`` and in the new gap, where
1,812 nets still cross: the lanes lie half east of the column, beside the
message store, as in r60.

Placed slack was not worked on, and the new floorplan made it worse. The
slot manager's registers start in the lane channel (``flow/edge_registers.tcl``)
and its ``predecode_sequence`` reaches the pre-decoder in the south-west and
the chain output in the east.

The register-data hold cells were attempted twice at their causes, by
hold repair after global routing alone (t82) and by delay cells (t90, kept),
and no third attempt was made. By ``scripts/register_hold.tcl`` on r61, the
largest group is now the read rotator's ``second_out`` into the lanes'
``write_q`` and ``write_hd`` (774 and 238 cells), where the capture clock
comes 11 ps later than the launch clock on average and up to 32 ps later.
The lane-internal paths follow (363 and 333 cells, 1 to 2 ps apart on
average), which the flow's 10 ps hold margin with the 8 ps hold uncertainty
asks for.
