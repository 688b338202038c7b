r58: clock gates shared out by place
====================================

r56 met the clock insertion limit at SS by 0.5 ps (379.5 ps against 380),
which leaves nothing for an ECO on the tree. A read of r56's routed tree at
SS (extracted, late arrivals with the 5% derate) found the latest registers
behind inferred clock gates whose registers lay far apart. The latest path
of the block::

    116.6  u_ms_engine.u_lane_gate.u_icg/GCLK     (the engine's gate)
    261.9  clockgate$_1588/GCLK                   (an inferred gate, 1 load)
    297.7  clkbuf_0__036974_                      BUFx8, 4 loads, 40.5 fF
    353.1  clkbuf_2_3__f__036974_                 BUFx8, 55.5 ps for one load
    385.1  g_lane[24].u_lane.magnitude_reg[1]/CLK

``clockgate$_1588`` clocked 15 registers spread over 143 x 174 um. Synthesis
splits the registers of one enable among gates of about 15 registers each
without regard to place, so the tree behind each such gate spans much of
the lane array. Of the 1,805 clock gates, 273 had registers more than 80 um
apart (half perimeter), up to 383 um.

Fix
---

``flow/pre_cts.tcl`` now takes clock gates with the same clock, enable and
test enable, each traced back through buffers, as interchangeable, before
the tree is built. It shares their registers out again by place, in halves
split across the longer side, and moves each gate to the middle of its
share. Nothing else changed: r58 starts from r56's placement (commit
``5f60c32``), and the flow from a clean checkout gave the same
``6_final.def`` byte for byte. The hook logged::

    clock gate groups shared out again: 295, gated register span 75333 um before, 49596 um after

Results
-------

=====================================  ===============  ===============
figure                                 r56              r58
=====================================  ===============  ===============
latest register, SS / TT / FF          379.5 / 303.5 /  352.0 / 278.6 /
                                       263.4 ps         241.7 ps
skew, SS / TT / FF                     56.4 / 47.2 /    56.3 / 44.8 /
                                       41.7 ps          40.4 ps
mean arrival, SS                       349.0 ps         320.2 ps
setup after the tree's repair          +28.9 ps         +18.2 ps
hold cells from the tree stage         26,154           23,000
hold ECO cells after routing           166              2
clock tree buffers                     3,867            3,441
setup, hold in the flow                +5.9, +5.0 ps    +18.5, +6.9 ps
global-route overflow, first pass      1,215            1,298
detailed routing                       352 s            94 s
standard cells routed                  174,462          169,737
=====================================  ===============  ===============

The clock figures are ``make check-clocks``. The insertion margin at SS is
now 28.0 ps. Skew did not move. The earliest registers are lane 4's
``final_idx`` and LLR bank 1's read registers (318 ps late arrival), the
latest are lanes 20 and 21's recompute messages (380 ps). Both sit behind
the engine's gate and then an inferred gate, but the builder hung the
inferred gates at different depths of the engine's tree: three buffers
below the engine's gate for the earliest lane register
(``clockgate$_1490``, reached at 207 ps early) and five for the latest
(``clockgate$_1091``, at 305 ps late). Balancing the inferred gates' clock
pins within the engine's tree was not tried.

Before the whole run, a sign-off run of the checks that the reconnection
could break was made on the trial build (``--only
equiv,structure,crossings,slack,clocks,electrical``)::

  PASS  structure    7 of 7 items passed, 83 s
  PASS  equiv        6 of 6 items passed, 145 s
  PASS  crossings    6 of 6 items passed, 243 s
  PASS  electrical   13 of 13 items passed, 1324 s
  PASS  slack        42 of 42 items passed, 1332 s

Its ``clocks`` check was stopped unfinished, to leave the memory to the
whole run from a clean checkout, which then passed it
(``runs/r58_signoff.rst``). The worst setup path at SS is +19.6 ps (r56:
+6.9 ps), from the pre-decoder's FIFO count into ``u_rob.u_bank2``'s write
data through seven hold buffers (about 260 ps of them) that the SRAM's 50 ps
hold asks. The worst hold at FF is +7.8 ps (r56: +1.8 ps), between two
registers of lane 19.

Global-route overflow
---------------------

The overflow stays, and was read again on r58. Of the 1,179 tracks over
capacity in the congestion report (the router's own total is 1,298), 1,154
are on horizontal edges, and 736 lie between x 210 and 220 um, at the
pin edge of the east posterior column (``u_post3`` to ``u_post5``, x 214.6
to 231.3 um), mostly between y 120 and 230 um around the 8.8 um gap between
``u_post4`` and ``u_post5``. The cause is the lane array's split across that
column: 51% of the lanes' named cells and 37% of the read rotator's lie
east of it, beside the message store, and 2,048 signal nets have pins on
both sides of the column. Over the macro only M6 runs east to west, so these
nets funnel through the two gaps and over M6 next to each macro's M4 pin
escapes. Removing it would move the message store next to the
lanes or widen the lane channel, which changes the floorplan. That was not
tried, and detailed routing clears the overflow with no violation.

Not checked in this run
-----------------------

The placement is r56's, so the placed slack is r56's -42.5 ps.
