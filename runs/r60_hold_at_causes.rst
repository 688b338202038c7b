r60: hold repair at its causes
==============================

Release 1.1 (r58) routed 29,450 hold cells, 16,921 of them on scan inputs
alone and 7,797 on SRAM inputs alone (``runs/r58_hold_causes.rst``). This
record gives the trials that removed most of them at their causes, each kept
or not, and run r60, the flow from a clean checkout of commit ``18e3ebb``.
The RTL, the constraints, the floorplan and the placement are r58's: the
flow starts again at the clock tree stage, and r60's placed database equals
r58's.

Changes
-------

* ``flow/scan_order.tcl`` (new, sourced by ``flow/post_cts.tcl``): once the
  tree is built, before any repair, the scan chains are ordered again. The
  registers of one leaf clock net follow one another, and the leaf groups go
  by clock arrival, so that no hop's capture clock comes more than 15 ps
  (SS) after its launch clock. The 16 chains keep their ports and lengths
  (15 of 2,187 or 2,174 core flops, 373 fabric flops).
* ``flow/sram_clock.tcl`` (new): after a setup-only repair, each SRAM's
  clock is moved earlier by the smaller of what its inputs' hold asks and
  what their setup allows, by feeding its buffer from a higher net of the
  tree through a chain of buffers. Hold repair follows.
* ``tools/eco_hold.tcl``: the routing ECO no longer evens out the routed
  tree. It counted the early SRAM clocks as skew and delayed the registers'
  tree towards them.

``doc/floorplan.rst`` (Clock, Scan) gives the rules and each SRAM's choice.

Trials
------

Each trial restarted the flow at the clock tree stage from r58's placement,
at 8 threads unless noted. Hold cells and standard cells are routed counts;
setup and hold are the flow's final figures at SS and FF; overflow is the
global router's first pass (r58: 1,298).

=====  ===========================================  ======  =======  ======  =====  ========  =========  ========
run    change                                       hold    std      setup   hold   overflow  SS clock   kept
                                                    cells   cells    (ps)    (ps)             (ps)
=====  ===========================================  ======  =======  ======  =====  ========  =========  ========
r58    release 1.1                                  29,450  169,737  +18.5   +6.9   1,298     352.0 /    .
                                                                                              56.3
t70    scan chains ordered after the tree           15,192  155,220  -8.2    +5.8   826       369.9 /    in r60
                                                                                              51.9
t71    t70 and SRAM clocks moved before any         14,191  154,244  +14.7   +6.1   891       369.5 /    no
       repair, one buffer, 5 taps measured                                                    51.1
t72    setup repaired first, then the SRAM          11,997  150,856  +31.3   +6.4   791       376.7 /    no
       clocks, an early arrival penalised                                                     55.4
t73    t72 with the routing ECO's tree repair       11,997  150,856  +43.5   +7.1   791       351.3 /    in r60
       left out                                                                               56.0
t74    t73, taps ranked by 0.3 ps/um of wire,       13,015  not      +9.5    +5.6   .         .          no
       8 measured                                   (log)   counted
t75    t73, buffer chains of 50 um segments,        12,095  152,220  +22.5   +5.4   749       .          no
       ranked at 22 ps a buffer
t76    t75 at 6 threads, each candidate printed     .       .        .       .      .         .          estimate
                                                                                                         only
t77    t75 ranked at 25 + 32 ps a buffer, 8         8,646   148,704  +35.7   +7.4   707       348.6 /    r60
       measured, no setup reserve                                                             52.7
t78    t77 with a scan window of 5 ps in place      8,727   148,834  +38.2   +8.1   829       .          no
       of 15
=====  ===========================================  ======  =======  ======  =====  ========  =========  ========

SS clock is the latest register and the skew from ``make check-clocks``
(registers only). Notes:

* t70: the routing ECO's ``repair_clock_tree`` kept two rounds that raised
  the tree's mean arrival by 20 ps (r58's rounds had all been undone), so
  insertion rose to 369.9 ps and setup fell to -8.2 ps. The worst path was
  r58's, the pre-decoder's FIFO count into ``u_rob.u_bank2``'s write data
  behind hold cells.
* t71: with slack from before any repair, the setup side of most SRAMs read
  0 to 4 ps and allowed no move; the taps were ranked by the present
  buffer's delay, and several SRAMs kept their first feed.
* t72: the tree repair counted the early SRAMs as skew (133.9 ps with them)
  and kept rounds that delayed the registers: insertion 376.7 ps, 3.3 ps
  under the limit.
* t73: without the tree repair, insertion 351.3 ps and skew 56.0 ps at SS.
  The SRAMs fed over one long wire were up to 89 ps earlier after routing
  than the placement's estimate had them (``u_llr_store.u_bank2``: 325.8 ps
  estimated, 237.1 ps routed), so hold repair before routing had delayed
  their inputs for nothing: 3,770 hold cells on SRAM inputs alone.
* t74: a linear wire delay ranked the taps no better; setup fell to +9.5 ps.
  Its build was removed to free disk space before its cells were counted;
  the hold figure is the sum of the hold buffers in its flow log.
* t75: with a buffer every 50 um the estimate came within about 10 ps of the
  routed arrival but for the LLR banks, and 3,206 hold cells delayed the
  inputs of one SRAM alone; but most SRAMs stayed 14 to 52 ps after their
  targets at the tree stage (the LLR banks more), because the ranking took
  22 ps a buffer.
* t76: the candidates' measured arrivals were 25 ps plus about 32 ps a
  buffer after the tap's arrival. Used only to set t77's estimate.
* t77: 13 of the 20 SRAMs within 3 ps of their targets at the tree stage;
  the LLR banks and ``u_rob.u_bank0`` stayed 16 to 95 ps after theirs.
* t78 (after r60): the narrower window left 1,298 hops with a later capture
  clock at the tree stage against t77's 1,333, and 81 more hold cells.

Results of r60
--------------

r60 is the clean checkout's flow; its ``6_final.def`` equals t77's byte for
byte.

=====================================  ===============  ===============
figure                                 r58              r60
=====================================  ===============  ===============
hold cells, routed                     29,450           8,646
  scan inputs alone                    16,921           1,776
  SRAM inputs alone                    7,797            2,062
  register data inputs alone           3,268            4,460
  output ports alone                   162              206
  shared by several kinds              1,302            142
standard cells: synthesized, placed    124,886,         124,886,
                                       136,852          136,852
standard cells: CTS, routed            163,280,         145,562,
                                       169,737          148,704
clock tree buffers                     3,441            3,463
latest register SS / TT / FF (ps)      352.0 / 278.6 /  348.6 / 275.8 /
                                       241.7            241.2
skew SS / TT / FF (ps)                 56.3 / 44.8 /    52.7 / 41.8 /
                                       40.4             39.7
setup, hold in the flow                +18.5, +6.9 ps   +35.7, +7.4 ps
global-route overflow, first pass      1,298            707
power, make power, SS / TT / FF (mW)   129.8 / 136.0 /  127.5 / 133.5 /
                                       154.3            150.9
=====================================  ===============  ===============

The 22 more clock tree buffers are the SRAM clock chains. The skew margin at
SS is 7.3 ps against r58's 3.7 ps. Power falls by 2.3, 2.5 and 3.4 mW at SS,
TT and FF; the SRAM macros' 77.5 mW, the same in both, are most of each
total. By the power report's groups (mW, r58 to r60):

======  ===========  =============  ===========
corner  sequential   combinational  clock
======  ===========  =============  ===========
SS      17.5 / 17.3  17.5 / 15.3    17.3 / 17.5
TT      20.4 / 20.0  19.7 / 17.2    18.5 / 18.7
FF      26.3 / 25.9  25.7 / 22.4    24.8 / 25.2
======  ===========  =============  ===========

The hold cells count as combinational; the SRAM clock chains add 0.2 to
0.4 mW to the clock.

Scan hops at FF in shift mode (``scripts/hold_causes.tcl``):

=================================================  ======  ==========
hops (QN of one register to SI of the next)        hops    hold cells
=================================================  ======  ==========
both registers on one leaf clock net               30,512         141
registers on different leaf clock nets              2,637       1,744
=================================================  ======  ==========

Of the 2,637 hops between leaves, 1,298 have the capture clock no later than
the launch clock, 1,279 up to 10 ps later, 56 10 to 20 ps and 4 20 to 30 ps
later (at FF; the window is set at SS, with the placement's parasitics).
Of the 1,885 hold cells found on hops, 1,744 sit on hops between leaves.

SRAMs after routing (same columns as in ``runs/r58_hold_causes.rst``: clock
pin arrival, range of the launch registers' clocks, hold cells that delay
that SRAM's inputs alone, 1,229 in all against r58's 5,148, worst input
hold at FF, worst input and read setup at SS):

=========================  ======  ===========  ======  ===========  ==========  =======  ===========  =======
SRAM                       SS clk  SS launch    FF clk  FF launch    hold cells  FF hold  SS setup in  SS read
=========================  ======  ===========  ======  ===========  ==========  =======  ===========  =======
u_bf_decoder.u_hd_store     280.5  314.8-343.9   203.3  220.6-237.5         172     20.2        102.5    449.1
u_bf_decoder.u_weak_store   312.9  315.7-338.2   222.8  221.1-234.0          73     12.9        234.0    407.7
u_llr_store.u_bank0         311.6  318.3-347.9   224.6  223.2-244.3         144     22.0        209.7    395.1
u_llr_store.u_bank1         317.1  319.2-347.5   229.7  224.0-243.8         135     13.1        216.7    401.8
u_llr_store.u_bank2         255.1  321.7-347.8   185.0  224.9-244.1          36     27.7        164.6    468.8
u_llr_store.u_bank3         254.3  321.7-348.1   184.1  224.9-244.4          38     25.3        175.7    473.9
u_msg0                      283.1  321.3-346.0   198.1  220.0-243.8          28     32.2         82.5    428.0
u_msg1                      286.1  321.3-346.0   204.9  220.0-243.8          20     25.5         73.4    464.5
u_msg2                      316.2  321.3-346.0   218.3  220.0-243.8          47     16.3        113.3    419.2
u_msg3                      280.7  321.3-346.0   200.0  220.0-243.8          94     29.8         78.3    457.2
u_post0                     277.5  320.7-345.4   197.7  222.1-243.3          24     13.8         93.6    350.4
u_post1                     277.8  320.7-345.4   195.0  222.1-243.3          52     17.4         89.8    436.6
u_post2                     312.1  320.7-345.4   221.0  222.1-243.3          39     16.1         69.2    422.3
u_post3                     295.6  320.7-345.4   209.2  222.1-243.3           2     17.8         86.5    366.4
u_post4                     277.2  318.6-345.4   197.8  220.0-243.3         104     24.0         77.9    451.6
u_post5                     327.3  318.6-345.4   229.9  220.0-243.3          44      7.5         92.3    383.6
u_rob.u_bank0               329.3  323.2-340.7   235.5  219.9-239.3          21     19.3        101.7    384.4
u_rob.u_bank1               297.0  323.2-340.7   210.4  219.9-239.3          31     22.5        100.7    435.3
u_rob.u_bank2               353.2  323.2-340.7   249.6  219.9-239.3         124     21.2         63.9    372.1
u_rob.u_bank3               273.2  323.2-340.7   198.3  219.9-239.3           1     37.0         90.0    474.3
=========================  ======  ===========  ======  ===========  ==========  =======  ===========  =======

Every write side keeps 63.9 ps of setup or more at SS, and every read side
350.4 ps or more. ``u_rob.u_bank2`` stays after its launch registers, held
by its write data's setup (63.9 ps now, 18.5 ps in r58 behind seven hold
cells).

The cause that now leads is register data inputs (4,460 cells, r58:
3,268), 3,734 of them into lane registers (``prefetch_message``,
``write_q``, ``write_message``, ``final_idx``, ``retired_message``) and 744
into the line pipe's ``tap_data``. Those read are short paths between
registers on different leaves of the tree: for instance from the message store's
``min_word[67]`` (clock at 200.0 ps, FF early) to lane 3's
``prefetch_message[2][0]`` (227.8 ps, late), 28 ps apart at FF. The count rose
by 1,192 with t70's scan order; r58 had 922 cells shared between scan inputs
and register data inputs, which are no longer placed there, but the rise was
not traced further. Balancing the lane trees against their sources was not
tried.

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on the same clean
checkout: see ``runs/r60_signoff.rst``.

.. image:: pictures/r60_final.png
