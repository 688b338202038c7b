Floorplan, clocks and power
===========================

Baguio-LDPC is one ASAP7 block that the ONU abuts four times in a row, west to
east. The line bus and the output chain enter on the west edge and leave on the
east edge at the same heights and layers, so that neighbouring instances join
by abutment. The floorplan follows the data flow: capture and the LLR store in
the west, the pre-decoder in the south-west, the min-sum engine in the centre,
and the reorder buffer and chain insertion in the east.

The flow is OpenROAD-flow-scripts with the settings in ``flow/config.mk`` and
the scripts in ``flow/``. The tools that run each step are listed in
``tools/README.rst``.

Outline
-------

The die is a rectangle 1.3 times as wide as tall. Its width is a whole number
of 12.288 um periods of the M7 reservation, and the core is inset by 2.16 um
(8 rows) on every side. ``flow/floorplan.tcl`` sizes it from the netlist:
cell area, counted with every flop at the area of its scan twin, plus the
macro area, over 62% gives the core area.

====================================  =============================
quantity                              value
====================================  =============================
macros, 4 x 20.33 x 166.6 um          13,548 um2
macros, 16 x 16.72 x 84 um            22,472 um2
cells, 124,886 synthesized            21,805 um2 (with scan flops)
core area at 62%                      about 93,300 um2
core width, 1.3 x height              about 348.2 um
die width (29 periods)                356.352 um
die height                            274.050 um
core                                  352.026 x 269.730 um
====================================  =============================

The figures are those of runs r56 and r58, which share the floorplan. The
outline was first planned for 85,000 cells (about 19,000 um2 of cells, 28
periods, 344.064 x 264.600 um). The synthesized size, given in the Size
section of the specification, takes it to 29 periods.

The height has a floor of its own. Three posterior macros are stacked in one
column, which needs 3 x 84 um plus four 2 um halos, 260 um of core or 264.32 um
of die, and so a die width of at least 343.6 um. Both limits give 28 periods,
so the outline stays at 344.064 x 264.600 um until the cell area passes about
21,000 um2, where it grows to 29 periods.

Macro placement
---------------

Macros are found by name (the wrapper instance above ``u_macro``) and placed
with ``FIRM`` status on the M4 track grid in y, so that their pins meet the
tracks. The fakeram views have every signal pin on the left edge (M4) and
block M1 to M4 over the whole macro. A macro whose logic lies to its east is
therefore mirrored (``MY``), and one whose logic lies to its west stays
``R0``.

=================================  ======  ======  =============================
macros                             x (um)  orient  y (um)
=================================  ======  ======  =============================
``u_llr_store/u_bank0``            2.16    MY      105.26 (top at the north edge)
``u_llr_store/u_bank1``            42.48   MY      105.26
``u_llr_store/u_bank2``            70.80   MY      105.26
``u_llr_store/u_bank3``            111.12  R0      105.26
``u_bf_decoder/u_hd_store``        32.16   R0      2.16
``u_bf_decoder/u_weak_store``      76.85   R0      2.16
``u_ms_engine/.../u_post0..2``     135.46  MY      2.16, 94.99, 187.87
``u_ms_engine/.../u_post3..5``     214.56  R0      2.16, 90.14, 187.87
``u_ms_engine/.../u_msg0..1``      235.30  MY      2.16, 90.14
``u_ms_engine/.../u_msg2..3``      276.00  R0      2.16, 90.14
``u_rob/u_bank0..1``               296.74  MY      187.87, 99.89
``u_rob/u_bank2..3``               337.44  R0      187.87, 99.89
=================================  ======  ======  =============================

The coordinates are those of the 356.352 x 274.050 um outline (29 periods).
Bank 0 of the LLR store faces east into the west channel, which holds
capture, and bank 3 faces west into the east channel, which holds the
loader. Bank 1 and bank 2 both face east, because the loader that reads them lies
east, while capture's write data reaches them over the macros on M5 and M6.
Bank 1's pins face an 8 um gap before bank 2, which carries routing only.
With bank 1 facing the west channel, its read registers were pulled 50 um
east of its pins, and holding them at the pins left the loader's parity
check 134 ps short (runs r50 to r52). The hard-decision and weak-flag stores
both face west, where the pre-decoder's read registers and capture's column
words lie. The posterior columns face the lane array, which takes the
channel between them. The west column has three even gaps of 8.8 um. The east
column keeps ``u_post3`` and ``u_post4`` back to back and leaves one 13.7 um
gap under ``u_post5``, level with the top of the message store's west column.
Many lanes lie east of this column, beside the message store and up to the
reorder buffer, and their nets cross it there and on M6 over the macros,
which block M1 to M4. The message and reorder-buffer macros form facing
pairs with 24 um channels, laid out from the east edge, and the lane channel
takes what remains. The script stops if the lane channel falls below 30 um.

A fakeram_256x128 has 267 signal pins (128 + 128 + 8 + 3) on its 84 um edge.
A facing pair puts 534 pins into one 24 um channel, against about 500 M5 and
660 M3 tracks across it. Rows under 14 um beside a macro get no tap, so a
channel must be at least 14 um plus two 2 um halos (18 um). Macros that stand
back to back are 4 um apart, which leaves no row between them.

Pins
----

=========================================  ======  =================================
ports                                      edge    layer and place
=========================================  ======  =================================
``line_in_*``, ``chain_in_*``              west    M4 and M6 in turn, one band
``line_out_*``, ``chain_out_*``            east    the partner's y and layer
``core_clk``, ``core_rst_n``               south   M5, under the lane channel
``scan_en``, ``test_mode``, ``scan_*``     south   M5, under the lane channel
``fabric_clk``, ``fabric_rst_n``, AHB      south   M5, south-east
=========================================  ======  =================================

The 181 west pins are 0.24 um apart in the order data, valid, start (line) and
data, valid, start, uncorr (chain), so pins on one layer are 0.48 um apart.
The band is 43.4 um tall and centred between the south edge and the lowest
LLR and reorder-buffer macro, where the edge registers can sit. Bit i of
``line_out_*`` is placed at exactly the y and layer of bit i of ``line_in_*``.
The crossing runs on M6 over the macros, and M4 serves only the stubs beside
the edge registers.

Line pipe registers
-------------------

The line pipe (``u_line_pipe``) has three flat register stages of 181 bits,
one register for each west pin in each stage. Left to global placement, the
registers drift towards their other loads (in r04 the output register of
``line_out_data[72]`` drove 600 ps of buffered wire to the east edge), so all
543 are placed by ``flow/edge_registers.tcl`` before global placement.

===========  ==================================  ===============================
stage        registers                           place
===========  ==================================  ===============================
west         ``tap_data``, ``chain_west_*``      first free site from the west
                                                 core edge
middle       ``line_mid_*``                      first free site from the core
                                                 centre, towards the east
middle       ``chain_mid_*``                     first free site from a
                                                 fifteenth of the width east of
                                                 the centre, towards the east
east         ``line_out_*``, ``chain_out_*``     first free site from the east
                                                 core edge
===========  ==================================  ===============================

Each register goes into the row that holds the centre of its own pin (bit i
of the line and the chain takes the pin of bit i in every stage), clear of the
tap cells. The registers are ``FIRM`` during global placement, so that the
placer builds the capture and insertion logic around them, and are set back
to ``PLACED`` before the scan stitch, so that legalization and repair can
move them by a few sites.

``tap_valid`` and ``tap_start`` are held at the west edge too. Until the RTL
changes after run r07 they reached about 3,400 capture and decoder registers
in the same cycle, and held at the edge they left 151 endpoints below -36 ps
at placement. The start and abort now reach the pre-decoder through
registers, and the slot manager chooses between two next states by the start
beat, so the held registers placed better than free ones (r11t against r11)
and make the abutted timing of the two inputs agree with the models.
Capture's framing takes the line's valid and start bits from three further
pairs of registers (``frame_valid``, ``frame_start``), which are not held, so
that each copy of the start decision lies beside its users.

Other held registers
--------------------

Four more groups start at fixed places in global placement and are released
with the line pipe registers.

============================  ======  ==================================================
registers                     count   place
============================  ======  ==================================================
``u_bf_decoder.fifo``         512     the channel between the reorder buffer's banks,
                                      whose pins face it; entry by x, bit by y
``u_bf_decoder.landed_word``  128     half way from the hard-decision store's read pin
                                      of each bit to that bit's FIFO entries
``u_bf_decoder.syndrome``     2,688   the free width from the west pre-decoder store's
                                      pins to the posterior column east of the stores,
                                      four bits to a place, rows stacked up the height
``u_slot_manager`` registers  391     a block of eight to a row half way from the core's
                                      west edge to the reorder buffer's channel, at 40%
                                      of the core's height
============================  ======  ==================================================

The transfer FIFO's head entry writes all four banks; left free, the FIFO
spread between the pre-decoder and the reorder buffer (r16b, r20). Without
the syndrome hold the pre-decoder settled across the left posterior column
from its stores, and global routing overflowed on M6 over that column (r28,
r32b). Both are recorded in ``runs/r16_r34_placed_slack.rst``. With the FIFO
held and its landing register free, the landing register stayed beside the
store, and its load of the FIFO crossed most of the core's width in one
cycle: 54 to 68 ps short at placement in runs r37 and r39. Held half way,
the register shares the crossing with the store's read register, whose path
to it had 338 ps and more to spare (``runs/r35_r53_placed_slack.rst``).

The slot manager serves capture's start decision at the west edge, the
pre-decoder, the engine's loader and the reorder buffer and chain insertion
in the east. Left free it was placed beside the reorder buffer, in the north
or in the north-east from one run to the next (r37 to r50), and its free flag
or the configuration's copies for it then crossed the core. Held at the
loader's height half way across, it is within about 160 um of each partner.

The port budget is 289 ps of the 723 ps period on each side. Less 22 ps of
uncertainty and about 50 ps of setup, 360 ps remain inside the block for a
port path, which the pin stub, one port buffer and the register use. The
middle stage sits near the core centre in x but at the height of the band, not
at the centre of the core in y, so each half of the crossing is a straight run
of about 176 um along the band; the chain's middle stage is 18 um east of the
line's, because its last stage also takes the insertion multiplexer. It passes over the south macros on M6, with
repeaters in the channels between them, and has a whole period less setup and
uncertainty. ``chain_out`` also passes the insertion multiplexer just ahead of
its register, which makes the middle-to-east chain bits the tightest of the
crossing.

M7 reservation
--------------

The ONU routes north-south buses over the row on M7, and a third of the M7
tracks must stay free of the block. M7 (0.064 um pitch) is blocked for the
block's own signals in stripes of 64 tracks (4.096 um) every 192 tracks
(12.288 um), the first starting at the west die edge, with one more stripe
ending at the east die edge. At 28 periods this reserves 1,856 of 5,376
tracks (34.5%). The blockages are written by ``flow/m7_stripes.tcl`` before
the power grid.

Power grid
----------

==========  ===============================  ==========================
layer       strap                            pitch
==========  ===============================  ==========================
M1, M2      0.018 um rails on every row      0.54 um
M5          0.12 um, 0.072 um apart          5.4 um
M6          0.288 um, 0.096 um apart         16.2 um
M7          0.544 um, 1.5 um apart           12.288 um, block pins
==========  ===============================  ==========================

The M7 pair sits 5.0 um to 7.6 um from the start of each period, clear of the
reserved stripe and of the east-edge stripe. M6 is the only layer that runs
east to west over a macro, so its straps stand three times as far apart as
those of M5. At the M5 pitch they took about 14% of its tracks, where the
lanes' nets cross the east posterior column. The M6 to M7 vias use a cut pitch
of 0.34 x 0.08 um, because the default arrays break the V6 spacing rule. The
SRAMs join the grid through M5 vias onto their M4 supply pins. Static IR drop
must stay within 3% of the supply on each rail, with 2.5 mW for each
fakeram7_2048x39 and 1.2 mW for each fakeram_256x128.

Clock tree
----------

Both trees enter from the south edge. Before the tree is built, the SRAM clock
pins are disconnected, so that the SRAMs are not placed on a macro tree of
their own. Afterwards each SRAM gets a ``BUFx12`` SLVT buffer
(``clkbuf_sram_<n>``) placed beside the leaf buffer nearest to its clock pin
and fed from the net above that leaf buffer, which clocks it at about the
latency of the registers around it. The distance is taken from the clock pin,
which is the topmost pin of the pin edge, and never from the macro origin.

Each SRAM's arrival is then chosen from its own paths
(``flow/sram_clock.tcl``). The fakeram views ask 50 ps of hold on every input
at every corner, and in r58 every SRAM was clocked inside or after the range
of the registers that launch into it, up to 28 ps after the latest at FF, so
that 7,797 hold cells delayed SRAM inputs alone
(``runs/r58_hold_causes.rst``). An earlier SRAM clock moves margin from the
write side's setup to its hold and to the read side's setup, which had 286 ps
or more at SS. Once the tree is built, the flow repairs setup alone, and then
for each SRAM, from the slack of its inputs with the placement's parasitics:

* hold advance: the largest shortfall of an input's hold slack (FF) against
  the flow's 10 ps hold margin, divided by 0.69, the ratio of the tree's
  insertion at FF to that at SS in r58, to give slow-corner time;
* setup advance: the smallest setup slack (SS) of an input, after setup
  repair;
* target: the present arrival less the smaller of the two, held from 3 ps
  before to 25 ps after the median clock arrival of the registers, as
  estimated at that point (``BAGUIO_SRAM_EARLY`` and ``BAGUIO_SRAM_LATE``),
  so that the skew over every clock sink, the SRAMs included, stays within
  60 ps. After routing, the SRAM chains came 10 to 28 ps earlier than this
  estimate, the LLR banks most (trial t09, ``runs/r66_clock_skew.rst``); with
  the floor 15 ps before the median, the earliest SRAM set the skew over
  every sink at SS (trial t08). The clock ECO after routing (below) delays an
  SRAM that still comes too early.

Where the target lies 5 ps or more from the present arrival, the SRAM's
buffer is fed from another net of the ungated tree, at the input of one of
that net's buffers within 300 um of the clock pin whose straight line to the
pin crosses no macro, through one buffer every 50 um or less on that line
(``clkbuf_sram_<n>_r<k>`` before the SRAM's own buffer). A long wire driven by
a single buffer had come up to 90 ps later in the placement's estimate than
after routing, so that hold repair before routing delayed inputs for nothing;
the chains are estimated within about 10 ps of their routed delay except in
the LLR banks (trial t75). The eight taps whose estimate (the tap's arrival,
25 ps and 32 ps a buffer at SS) lies nearest the target are measured one at a
time, and the one nearest the target is kept, an arrival before the target
counting three times its distance. The remaining hold misses then get cells
from the flow's hold repair. In r66 (ps of late arrival at SS with the
placement's parasitics; before and after are the arrivals with the first feed
and with the one kept):

==================================  =========  ==========  ======  ======  =====  =======================  =======
SRAM                                hold adv.  setup adv.  target  before  after  fed from                 buffers
==================================  =========  ==========  ======  ======  =====  =======================  =======
u_bf_decoder.u_hd_store                  47.6        45.1   346.7   354.0  347.2  clknet_leaf_78_core_clk        1
u_bf_decoder.u_weak_store                52.8       190.1   346.7   353.2  348.6  clknet_leaf_69_core_clk        2
u_llr_store.u_bank0                     171.5       261.4   346.7   421.4  343.9  clknet_5_2_0_core_clk          3
u_llr_store.u_bank1                     116.6       236.0   346.7   382.3  348.8  clknet_6_4__f_core_clk         3
u_llr_store.u_bank2                      84.1       231.4   346.7   359.5  349.4  clknet_leaf_62_core_clk        2
u_llr_store.u_bank3                      66.7       210.2   346.7   352.0  347.8  clknet_leaf_62_core_clk        2
u_ms_engine.u_message_store.u_msg0       41.1        82.1   346.7   356.6  347.4  clknet_leaf_5_core_clk         2
u_ms_engine.u_message_store.u_msg1       54.0        48.3   346.7   361.5  348.5  clknet_leaf_72_core_clk        2
u_ms_engine.u_message_store.u_msg2       37.1        42.2   346.7   355.0  351.6  clknet_7_19__f_core_clk        1
u_ms_engine.u_message_store.u_msg3       50.6        56.1   346.7   360.1  348.1  clknet_leaf_72_core_clk        2
u_ms_engine.u_post0                      10.4        51.1   351.5   361.9  355.7  clknet_7_11__f_core_clk        1
u_ms_engine.u_post1                      76.7        97.3   346.7   357.8  348.1  clknet_7_26__f_core_clk        2
u_ms_engine.u_post2                      75.2        71.0   346.7   375.0  346.5  clknet_6_17__f_core_clk        3
u_ms_engine.u_post3                       5.7        52.6   346.7   351.3  351.3  clknet_trim_115                1
u_ms_engine.u_post4                      97.0        36.8   346.7   382.9  346.2  clknet_leaf_70_core_clk        2
u_ms_engine.u_post5                      41.1        10.0   355.2   365.3  353.4  clknet_8_16__f_core_clk        1
u_rob.u_bank0                            64.4        48.9   346.7   371.0  341.7  clknet_4_6__f_core_clk         3
u_rob.u_bank1                            65.5        39.8   346.7   357.9  346.3  clknet_7_26__f_core_clk        2
u_rob.u_bank2                            88.3        55.2   346.7   387.4  348.8  clknet_4_6__f_core_clk         3
u_rob.u_bank3                            78.4        41.3   346.7   361.5  348.1  clknet_6_14__f_core_clk        2
==================================  =========  ==========  ======  ======  =====  =======================  =======

The targets of 346.7 ps are the earliest that the registers' median allows
(349.7 ps less 3 ps); the small hold advance of ``u_ms_engine.u_post0`` and
``u_post5`` leaves their targets later. Every SRAM comes within 5.0 ps of its
target (``u_rob.u_bank0`` 5.0 ps before it). After routing, without the clock
ECO, LLR banks 0 and 1 came about 28 and 19 ps earlier than this estimate
(trial t09, whose layout up to routing is that of r66); the clock ECO then
delays every SRAM that comes more than 52 ps before the latest register
(``runs/r66_clock_skew.rst``). The arrivals after routing of r60 are in
``runs/r60_hold_at_causes.rst``.

Synthesis splits the registers of one enable among clock gates of about 15
registers each, without regard to place, so that one gate clocked registers
up to 150 um apart, and the trees behind such gates held the latest
registers of the block. Before the tree is built, gates that share their
clock, their enable and their test enable (traced back through buffers) are
taken as interchangeable. Their registers are split in halves across the
longer side of their extent until each gate has its own share, and each gate
moves to the middle of its share. In r58 this touched 295 groups and cut the
summed extent of the gated registers from 75,333 um to 49,596 um. The latest
register at SS came from 379.5 ps to 352.0 ps, and the tree step inserted
23,000 hold buffers instead of 26,154.

Right after the tree is built, every clock buffer that drives another clock
buffer or a clock gate becomes a ``BUFx16f`` (686 of them in r56, 671 in r58).
The builder sizes each gated tree for its own load, and the trees behind the
engine's nested clock gates came out with ``BUFx8`` trunks across 90 um spans,
whose registers were the latest of the block (383.6 ps at SS in r55). Only the
gated trees were tried as well (r57), which left the gates later and the
latest register at 387.4 ps (``runs/r54_r57_orientation_clock.rst``).

The registers' leaves are then trimmed (``flow/clock_trim.tcl``). The tree
builder balances the trees behind clock gates against the free ones only
coarsely: in r65 the registers behind two gates were clocked 29 ps later on
average than those behind none (339.7 against 310.3 ps at SS after routing),
and the registers alone spread over 73.0 ps at SS. Each leaf, a clock buffer
or a clock gate that drives ``core_clk`` registers alone, is judged by its
registers' late arrival at the slow corner with the placement's parasitics:

* a leaf within 8 ps of the latest register becomes a ``BUFx16f`` where that
  makes it earlier;
* registers on a clock gate's own output get a leaf buffer of their own;
* a leaf whose earliest register lies more than 35 ps
  (``BAGUIO_TRIM_WINDOW``) before the latest is delayed by a smaller leaf
  buffer, or by one or two ``BUFx4f`` ahead of it, whichever first brings it
  inside; no option may make a register later than the latest, or raise its
  clock slew above 50 ps at SS.

Only clock buffers change. In trial t09 the trim delayed 816 leaves with 950
buffers and gave 4 clock gates a leaf buffer, and brought the estimate from
63.7 to 35.5 ps; after routing the registers spread over 56.6 ps at SS.

After the tree the SDC is read again with ``::clock_tree_built`` set to 1, so
that the port budgets count from the mean arrival, and timing is repaired.
Hold repair at this stage may use the kit's hold delay cells (``HB1xp67`` to
``HB4xp67``), which the platform bars with the other weak cells. Most hold
misses here are direct paths of one flip-flop and one gate between lane
registers behind different clock gates, and one delay cell then replaces two
or three buffers. Hold repair after global routing keeps the platform's cells.

Insertion delay must stay within 380 ps and skew within 60 ps over every
clock sink, the SRAM clock pins included, at SS, TT and FF. After detailed
routing, two ECOs run on the routed design (``flow/post_route.tcl``). The
clock ECO (``flow/clock_eco.tcl``) extracts the routed parasitics and takes
each ``core_clk`` sink group, one SRAM behind its chain or the registers of
one leaf, whose earliest late arrival at the slow corner lies more than 52 ps
(``BAGUIO_CLOCK_ECO_WINDOW``) before the latest register's. It gives the
buffers on the group's path the LVT flavour of the same cell, one at a time
from the leaf up to the first clock gate, until the group lies inside. A swap
that makes any register later than the latest is undone, and one that raises
the group's clock slew above 60 ps at SS is undone and the next buffer ahead
tried. Footprints, pins and wires stay as routed. In trial t11 it swapped 36
buffers in 29 groups and brought the sinks from 311.5 to 389.3 ps of late
arrival (77.8 ps) to 337.5 to 389.3 ps (51.9 ps). The hold ECO then puts a
delay cell before every hold endpoint within 5 ps of a miss
(``tools/eco_hold.tcl``). It no longer evens out the routed tree: the tree
repair counted the early SRAM clocks as skew and delayed the registers' tree
towards them (trial t72, SS insertion 376.7 ps against 351.3 ps without it in
t73). The tree is built from SLVT buffers (``BUFx16f``,
``BUFx12`` and ``BUFx8``) and clock wires are estimated on M5 (19 ohm/um
against the platform's 51). The inferred clock gates (``ICGx2``, about 1,800
of them) stay LVT, and each adds one level. The 3,295 clock buffers of r61
(40 of them in the SRAM clock chains) are about half of its 6,680 SLVT
cells, and 2.2% of all cells. The rest of the
SLVT share comes from the timing repair after the tree.

Scan
----

Every ``DFFHQN`` flop is swapped for the ``SDFH`` of the same drive and Vt
right after the floorplan, with SE on ``scan_en``. The reset synchronizer
(``u_core_reset_sync``) and the first stage of every two-flop synchronizer
(``stage1`` of a ``*sync*`` instance) keep their plain flops and are never
stitched. After the first global placement the scan flops are stitched by
location into 16 chains, in vertical strips of equal count, so that the
placer sees the chains' wires (``flow/scan_stitch.tcl``).

Once the clock tree is built, and before any timing repair, the chains are
ordered again (``flow/scan_order.tcl``). A hop whose two registers hang on
one leaf clock net meets shift-mode hold at FF with no cell (clock to QN
against the SI hold time and the uncertainty, about 10 ps of slack), while a
hop between leaves takes the skew between them. The same 16 chains keep
their ports and their lengths:

========  ==============  =====================================================
chain     clock           flops
========  ==============  =====================================================
0 to 14   ``core_clk``    equal counts, dealt out west to east by the x of the
                          centre of each register's leaf clock net
15        ``fabric_clk``  every fabric flop
========  ==============  =====================================================

Each chain is built backwards from its ``scan_out`` buffer. The registers of
one leaf net follow one another, in nearest-neighbour order from the point
reached. The next leaf group is the nearest of those whose clock arrival (SS,
with the placement's parasitics) lies within 15 ps of the earliest group
left, so that no hop's capture clock arrives more than 15 ps after its
launch clock. Trial t70 (``runs/r60_hold_at_causes.rst``) had 30,512 of the
33,149 hops within one leaf against 8,023 in r58, and the hold cells that
delay scan inputs alone fell from 16,921 to 1,756.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, from QN to SI. SDFH has
only QN, so each flop inverts the shifted data. ``scan_en`` gets its own
buffer tree from the placement repair.

Spare cells
-----------

For metal-only changes after release, ``flow/spare_cells.tcl`` adds clusters
of spare cells right after the scan chains are stitched, in the global
placement stage. The clusters stand on a regular grid over the core, with
the fewest columns and rows whose pitch stays within ``BAGUIO_SPARE_PITCH``
(40 um). On the 352.026 x 269.730 um core that is 9 x 7 points, 39.1 um
apart in x and 38.5 um in y. A point on a macro or its halo moves to the
nearest row segment of 3 um or more. A moved cluster is then dropped where
the others still bring every row point within ``BAGUIO_SPARE_REACH`` (31 um)
of a cluster, the rows being sampled every 2 um.

Each cluster holds the cells of ``BAGUIO_SPARE_CELLS``, all LVT:

==============  ===========  ==================
cell            per cluster  block, 59 clusters
==============  ===========  ==================
``INVx2``       3            177
``BUFx2``       3            177
``NAND2x1``     3            177
``NOR2x1``      3            177
``AOI21x1``     2            118
``OAI21x1``     2            118
``XOR2x1``      1            59
``XNOR2x1``     1            59
``DFFHQNx1``    2            118
``TIELOx1``     3            177
``TIEHIx1``     1            59
all             24           1,416
==============  ===========  ==================

The NAND2 inputs are tied high and every other input low, the flops' D and
CLK included, so that each cluster offers a tie of either value to the change
that uses it. A tie cell drives at most 12 pins
(``BAGUIO_SPARE_TIE_FANOUT``). Outputs are left open. All cells join the
supply rails through ``global_connect``.

Each cell takes the free site nearest to its cluster's point, within 4 um in
x and 3 um in y, and is set ``FIRM``. Detailed placement then legalizes the
logic around the clusters, and no later stage moves them. Gates and tie cells
carry ``dont_touch`` against removal and sizing. The flops do not, because
the clock tree builder stops at a ``dont_touch`` flop. With the clock tied
low they belong to no clock tree, and as they are made after the scan swap
they stay ``DFFHQNx1`` and are never stitched.

All names start with ``spare_``. Instances are
``spare_c<column>_r<row>_<cell>_<index>`` (``spare_c4_r2_nand2x1_0``), tie
cells ``spare_c4_r2_tielow_0`` and ``spare_c4_r2_tiehigh_0``, and tie nets
``spare_c4_r2_low_0`` and ``spare_c4_r2_high_0``.

==============================================  ==============================
run r61                                         value
==============================================  ==============================
grid points                                     63 (9 x 7)
clusters                                        59
spare cells                                     1,416
farthest row point from a cluster               30.6 um
routed standard cells, spare cells among them   148,892, 0.95%
==============================================  ==============================

Sign-off's structure check passes the spare cells with no entry of their
own. An ``[[allow]]`` entry naming them (``constant_output``, ``spare_*``)
fails that check as matching no finding (trial t93,
``runs/r61_room_hold_spares.rst``), so the configuration lists none.

A metal-only change connects the inputs of the spares it takes to its new
logic in place of their tie nets, and their outputs to the loads, on the
routed database. Cells, places and fill stay as they are. That stage is not
part of this flow. Sign-off judges such a change against the base layout
with ``[frozen]`` (``signoff help logic``), keeping ``base_layers``, which
holds the same cells in the same places, fill included. Since the ONU takes
the block as a hardened macro, the changed block must also pass a whole run
at its own level on the new GDS (``signoff help levels``).

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a placed DEF in OpenROAD and fails on
any of these:

======================  =====================================================
item                    rule
======================  =====================================================
aspect_ratio            die width over height is 1.3 within 0.01
die_width_periods       die width is a whole number of 12.288 um
utilization             cells, taps and macros over the core, 55 to 70%
macro_count             20 macros
macros_placed           inside the core, apart, pins towards their logic
macro_halos             no cell within 2 um of a macro
pin_sides               sides and layers as in the pin table
pin_partners            every east pin at its west partner's y and layer
edge_registers          the 541 held line pipe registers within 10 um in x
                        of their stage's place and 5 um in y of their pin
m7_reserved             at least a third of the M7 tracks under blockages
m7_straps               no M7 supply shape in a blockage
routing_layers          the settings route from M1 or above to M7
scan_chains             16 chains from scan_in[i] to scan_out[i], no synchronizer
scan_coverage           every scan flop on one chain
spare_cells             every cluster holds the cells of the settings, each
                        input on a spare tie net, no output loaded and no
                        spare on a chain
spare_reach             every row point within ``BAGUIO_SPARE_REACH`` of a
                        cluster's centre
======================  =====================================================

The logic side of a macro is the mean x of the cells on its own data nets,
which have three terminals or fewer. Routing uses M2 to M7 for signals, and
M1 carries the cell pins and rails.
