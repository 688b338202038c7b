r58: hold repair by cause, the baseline
=======================================

Release 1.1 (run r58, commit ``ba6ec0b``) routes 169,737 standard cells, of
which 29,450 are hold repair. This record reads the causes on r58's routed
database as rebuilt from a clean checkout of the release commit, before any
change of the flow. Every figure below comes from that build.

What was run
------------

* ``make cell-report``: hold cells by the pins at the end of their buffer
  chains.
* ``scripts/hold_causes.tcl`` at FF with ``constraints/shift.sdc`` (scan
  shift, the mode whose hold the chain hops must meet), and at SS and FF with
  ``constraints/func.sdc`` (the SRAM paths), each corner in a session of its
  own, with the flow's ``6_final.spef``. It writes one line a chain hop (the
  two registers, whether they share a leaf clock net, the cells between QN
  and SI, both clock pin arrivals and the SI hold slack) and one line an
  SRAM (its clock pin arrival, the arrivals of the registers in the fan-in of
  its inputs, the hold cells that delay only that SRAM's inputs, and its
  worst input hold, input setup and read setup slack). Arrivals are the late
  rising arrivals with the 5% derate of the constraints.
* ``make power``: the workload's power at SS, TT and FF.

Hold cells by cause
-------------------

From ``make cell-report``, routed:

===========================================================  ======
pins that the cells delay                                    cells
===========================================================  ======
scan inputs                                                  16,921
SRAM inputs                                                   7,797
register data inputs                                          3,268
register data inputs and scan inputs                            922
SRAM inputs and register data inputs                            192
SRAM inputs and scan inputs                                     164
output ports                                                    162
SRAM inputs and register data inputs and scan inputs             10
SRAM inputs and output ports                                      8
SRAM inputs and clock-gate enables and register data inputs       6
total                                                        29,450
===========================================================  ======

Scan chain hops
---------------

``flow/scan_stitch.tcl`` links the 16 chains after global placement, in
strips of equal count, north to south and back, before any clock tree
exists. At FF in shift mode:

=================================================  ======  ==========
hops (QN of one register to SI of the next)        hops    hold cells
=================================================  ======  ==========
both registers on one leaf clock net                8,023          63
registers on different leaf clock nets             25,126      17,936
all                                                33,149      17,999
=================================================  ======  ==========

Of the 25,126 hops between leaves, the capture register's clock arrives
after the launch register's by:

========  ======
later by  hops
========  ======
<= 0 ps   12,554
0-10 ps   11,202
10-20 ps   1,294
20-30 ps      76
> 30 ps        0
========  ======

Most hops between leaves got cells even where the capture clock came no
later than the launch clock: the flow repairs hold once the tree is built
and again after global routing, with the placement's and then the global
route's parasitics and a 10 ps margin, and the arrivals of those stages
differ from the routed ones by more than the hop's margin.

A hop between two registers of one leaf needs no cell. The tightest such hop
without a cell (``u_line_pipe.line_out_data[133]`` to ``[134]``) reads, at
FF in shift mode::

    198.9  launch clock at CLK (early)
     25.2  CLK to QN, SDFHx1 (SLVT)          224.1
      0.1  wire to SI                        224.3  data arrival
    229.6  capture clock at CLK (late)
      8.0  clock uncertainty
    -30.5  clock reconvergence pessimism     (the shared tree up to the leaf)
      7.2  library hold time of SI           214.4  data required
      9.9  slack

The two arrivals differ by the 5% derate of the tree's own delay, which the
reconvergence credit gives back but for the last leaf wire, so a hop within
one leaf meets hold by clock to QN less the hold time and the uncertainty,
about 10 ps. The flow's hold margin is also 10 ps, so such a hop sits on its
edge: 63 of the 8,023 took a cell.

SRAM clocks
-----------

``flow/post_cts.tcl`` gives each SRAM a clock buffer of its own fed from the
net above the leaf buffer nearest its clock pin and placed beside that leaf
buffer. The fakeram views ask 50 ps of hold on every input. Arrivals in ps
at the clock pin (clk) and the range over the registers in the fan-in of the
SRAM's inputs (launch); hold cells that delay this SRAM's inputs alone
(forward from each cell: every pin reached through cells that are not
registers is an input of this SRAM, 5,148 in all; the cell report's 7,797
also counts cells shared by several SRAMs); the worst FF hold slack of an
input, and the worst SS setup slack of an input and of a path from the
SRAM's clock (read):

=========================  ======  ===========  ======  ===========  ==========  =======  ===========  =======
SRAM                       SS clk  SS launch    FF clk  FF launch    hold cells  FF hold  SS setup in  SS read
=========================  ======  ===========  ======  ===========  ==========  =======  ===========  =======
u_bf_decoder.u_hd_store     336.1  313.8-348.9   239.0  220.1-243.7         692     23.3         84.0    397.4
u_bf_decoder.u_weak_store   332.4  314.8-338.4   235.8  220.6-233.1         159     17.9        229.1    377.3
u_llr_store.u_bank0         371.9  317.0-348.8   271.4  222.4-243.6         503     17.5        125.0    317.0
u_llr_store.u_bank1         358.4  317.9-348.3   258.0  223.3-243.1         291     28.3        166.4    351.1
u_llr_store.u_bank2         349.9  319.9-348.7   249.5  225.1-243.5         244     32.3        163.5    370.1
u_llr_store.u_bank3         344.4  319.6-348.9   243.9  225.1-243.8         233     26.5        161.5    379.6
u_msg0                      357.8  319.6-350.7   252.2  218.6-247.4         222     21.7         70.6    350.4
u_msg1                      348.6  319.6-350.7   243.9  218.6-247.4          62     18.8         64.1    399.2
u_msg2                      331.3  319.6-350.7   227.8  218.6-247.4          51     15.2        101.4    404.4
u_msg3                      349.8  319.6-350.7   245.2  218.6-247.4          83     19.7         56.4    396.5
u_post0                     341.4  319.4-350.4   241.7  220.8-247.1         435     17.8         73.7    294.7
u_post1                     332.2  319.4-350.4   231.8  220.8-247.1         542     24.2         89.2    378.1
u_post2                     335.6  319.4-350.4   234.7  220.8-247.1         108      9.8         70.9    404.2
u_post3                     348.2  319.4-350.4   242.0  220.8-247.1         368     14.9         73.1    286.2
u_post4                     338.2  319.4-350.4   235.2  220.8-247.1         576     20.6         71.0    390.7
u_post5                     336.6  319.4-350.4   236.9  220.8-247.1         127     10.2         82.0    352.5
u_rob.u_bank0               353.2  321.6-344.5   256.2  219.8-241.8          36     27.4         93.4    360.1
u_rob.u_bank1               349.7  321.6-344.5   244.9  219.8-241.8          22     22.5         62.8    381.5
u_rob.u_bank2               358.5  321.6-344.5   261.1  219.8-241.8         352     59.3         18.5    362.9
u_rob.u_bank3               352.7  321.6-344.5   247.7  219.8-241.8          42     28.1         83.4    395.2
=========================  ======  ===========  ======  ===========  ==========  =======  ===========  =======

(``u_msg*`` are ``u_ms_engine.u_message_store.u_msg*``, ``u_post*`` are
``u_ms_engine.u_post*``.) Every SRAM is clocked inside or after the range of
its launch registers, up to 28 ps after the latest of them at FF
(``u_llr_store.u_bank0``). An input fed straight from a register then needs
the 50 ps of hold, the 8 ps of uncertainty and the flow's 10 ps margin, less
the register's clock to Q (about 25 ps at FF) and less any lead of its clock
over the SRAM's, in delay cells. The read side has 286 ps of
setup slack or more at SS, and the write side 56 ps or more but for
``u_rob.u_bank2`` (18.5 ps, through seven hold cells). An SRAM clocked
earlier moves that write-side setup margin to its hold and to the read side.

Power
-----

``make power`` on the same build (workload, window of 38,400 core cycles):

======  ==========  ========  =========  =======
corner  total (mW)  internal  switching  leakage
======  ==========  ========  =========  =======
SS      129.8       104.9     18.8       6.09
TT      136.0       109.1     23.9       3.00
FF      154.3       121.2     30.2       2.82
======  ==========  ========  =========  =======

The SRAM macros' 77.5 mW are in every total. Sign-off's ``power`` check gave
156.5 mW at TT on r58 (``runs/r58_signoff.rst``).
