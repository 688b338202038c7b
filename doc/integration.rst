Integration notes
=================

Baguio-LDPC is delivered as one hard macro, ``baguio_ldpc``, that the ONU
places four times in a row, west to east, with abutting edges. Every instance
is the same GDS. Each one is told its place in the row only by CTRL.PHASE.

Abutment
--------

Every east pin lies at the same offset and on the same layer as its west
partner, so ``line_out_*`` and ``chain_out_*`` of one instance meet
``line_in_*`` and ``chain_in_*`` of the next without routing. The line and
the chain cross an instance in exactly three core cycles. The westmost
instance's ``chain_in_*`` is tied low and the eastmost instance's
``chain_out_*`` is the decoded stream.

The port budgets assume the neighbouring instance. An input arrives at most
289 ps after the mean clock arrival at the registers, and an output must be
taken within 289 ps. The clock to all four instances must therefore be
balanced at their ``core_clk`` pins, with the skew between neighbours inside
the uncertainty of the block's constraints.

Bring-up
--------

1. Release ``fabric_rst_n`` and ``core_rst_n``.
2. With the line idle, write BF_THRESHOLD, BF_LIMIT and ITER_LIMIT if the
   reset values do not suit, and CTRL with ENABLE = 1 and PHASE = i in
   instance i.
3. Write CTRL.SYNC to all four instances while the line is still idle.
4. Start the line. The first codeword after SYNC is codeword 0.

To move an instance to another phase, write ENABLE = 0, wait until
STATUS.CAPTURE_ENABLED reads 0, and write the new PHASE together with
ENABLE = 1.

Reserved metal
--------------

M7 is kept free for the ONU's north-south buses in stripes of 64 tracks at a
pitch of 192 tracks (12.288 um), one stripe anchored at each edge. The
block's supply straps on M7 stay between the stripes.
