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

Views
-----

The block is handed over as one LEF abstract and one Liberty model for each
of the SS, TT and FF corners, written from the routed layout by
``make views`` into ``build/views/``. The LEF holds the outline, the pins
with their layers, and the metal of every layer as obstructions, so that the
free M7 stripes stay visible.

Each model is written in a session that has loaded only its own corner,
because with several corners loaded the fast model takes the slow
clock-to-output delays. The constraints are those of
``constraints/func.sdc`` without the ``set_driving_cell`` lines, since the
driver of the clock port would otherwise be added to every arc. Clocks are
propagated, so the models include the clock tree: a clock-to-output arc
includes the insertion delay of the launching register, and a setup or hold
arc the insertion delay of the capturing register. The ONU must drive
``core_clk`` of every instance as an ideal clock pin, without adding the
block's insertion delay again. The SRAM views are typical only, so every
figure that passes through an SRAM is an estimate.

The block is timed with an OCV derate of 0.95 early and 1.05 late. The setup
and hold arcs of the models include it, the clock-to-output arcs do not, so
the top must apply the same derate to the ``baguio_ldpc`` cell as to its
standard cells (``tests/cases/abut/abut.sdc``).

``make abut-timing`` builds a top of two instances, ``u_west`` and
``u_east``, whose ``line_out_*`` and ``chain_out_*`` meet the other's
``line_in_*`` and ``chain_in_*`` with no wire between them, and times every
boundary pin once flat (routed netlists with each instance's parasitics)
and once with the models, at SS and at FF. The rule is that the two agree
within 10 ps on every pin. On run r06 they agree on 178 of the 181 pins.
``line_in_start`` and ``line_in_valid`` differ by up to 27.5 ps at SS and
25.2 ps at FF, because their first registers fan out to the capture and
pre-decoder logic and are placed inside the block rather than at the west
edge. Until that is mended, those two inputs must be timed flat at the ONU.
The worst boundary slack of r06, flat, is 330.9 ps in setup and 140.4 ps in
hold at SS, and 505.5 ps and 60.4 ps at FF.
