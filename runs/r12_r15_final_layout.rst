r12 to r15: the final layout and its routing ECO
================================================

r12 is the first full run with the line's tap valid and start held at the
west edge, the configuration agreement reset on a core reset (review row
G1) and the answers to r11t's three placed endpoints. r13 added copies of
capture's busy flag and a 25 ps bound on the clock tree. r14 answered r13's
placed endpoints, went back to the 35 ps bound, and is the first run with
the hold ECO after detailed routing (``tools/eco_hold.tcl``). r15 is r14's
database from global routing on, with the routed clock tree evened out in
the same ECO step before the hold cells; it is the layout that the whole
sign-off run judges (``runs/r15_signoff.rst``). A clean checkout of commit
0dda3f6, built by ``.ci/run`` with an empty build folder, reproduced r15
exactly: the same placed database and the same final DEF, byte for byte.

.. image:: pictures/r15_final.png

=======================================  ============  ============  ============  ============
figure                                   r12           r13           r14           r15
=======================================  ============  ============  ============  ============
commit                                   57661b9       5544a4b       b5eef6c       dedb18a
cells synthesized                        120,291       .             120,105       120,105
placed WNS (functional view)             -283.2 ps     -88.4 ps      -39.9 ps      as r14
placed TNS                               -10.07 ns     -0.42 ns      -0.56 ns      as r14
endpoints below -36 ps at placement      many          6             1             as r14
routed setup slack (flow)                +34.4 ps      +19.9 ps      +31.2 ps      +38.6 ps
hold violations (flow)                   1 (-0.31 ps)  6             0             0
slew, capacitance, router violations     0             0             0             0
global-route overflow (first pass)       1,192         .             1,737         as r14
core_clk insertion / skew, SS (ps)       364.6 / 69.3  409.6 / 78.6  361.4 / 63.2  369.5 / 58.4
core_clk insertion / skew, FF (ps)       254.5 / 56.5  284.8 / 57.2  248.1 / 48.4  253.2 / 49.5
delay cells of the hold ECO              (3, r12eco)   .             1             6
abutment, models against flat            1.1 ps        .             1.1 ps        see below
=======================================  ============  ============  ============  ============

r12 placed capture's busy flag away from the beat logic that it also feeds,
and the LLR write enable and beat counter ended at -283 ps; the paths were
long wires from one register to three far users. r13 gave each far user its
own copy and placed at -88.4 ps, with the slot offer behind the pre-decoder's
decision and the read rotator behind its amount registers as the worst
endpoints. r14 answered those two (commit 00c9dc8) and placed at -39.9 ps
with a single endpoint below -36 ps (``u_capture.beat[7]``), and -31.7 ps on
the next.

The 25 ps bound on the tree (r13) made the tree later and wider, 409.6 ps of
insertion and 78.6 ps of skew at SS, so r14 went back to 35 ps. r14's tree
measured 63.2 ps of skew at SS, 3.2 ps over the 60 ps target: the capture
registers came at 298 ps, 99.9% of the registers within 52 ps of them, and
a few leaf clusters of lanes 0, 1, 6, 10, 27 and 28 up to 361 ps. r15 has the
router even out the routed tree before the hold cells.
Its own report (registers and macros alike) went from 78.4 to 67.5 ps in
two kept rounds, with setup from +31.3 to +38.6 ps; the project's check,
which takes registers only, reads 58.4 ps at SS and 49.5 ps at FF.

r12's one hold miss sat at a data pin of an LLR bank whose clock arrives
53 ps after the registers that launch into it (the parity trees after the
LLR register left a short path). The router's own repair took its rounds
back on it. The ECO step, tried on r12's routed database (r12eco), put
three HB1xp67 cells before the pins within 5 ps of a miss: hold +6.9 ps at
the routed parasitics, setup unchanged at +34.4 ps, no router violation. In
r14 it placed one cell and left hold at +5.7 ps; in r15, after the tree
repair, six cells and +5.2 ps.

r12's sign-off slack check passed 42 of 42 items (setup +42.9 ps, hold
+1.3 ps, SS, TT and FF, both modes).

The congestion map of the first global route of r14 and r15 (overflowing gcell edges in
red; all cleared by the router):

.. image:: pictures/r14_congestion.png
   :width: 420

The project's own checks on r14 (r15 shares its placement): scan shift through all 16 chains (exact
length and parity, 15 chains of 2,116 and one of 373), the four-state reset
check (8,341 core and 2,415 fabric cycles with no unknown control output),
SLVT at 7.9% of 174,036 cells, utilization 61.4%, 543 of 543 line pipe
registers at their places, M7 34.5% free. The floorplan check fails macro
orientation for ``u_llr_store.u_bank1`` (logic at x 60.4 um, centre
52.6 um) and ``u_bf_decoder.u_weak_store`` (94.1 against 85.2).

After r15, one more RTL change was tried at placement only (r16p): capture's
beat counter counted from its register with the start beat choosing last,
answering ``u_capture.beat[7]``. The new placement ended at -40.5 ps on a
single endpoint (the slot offer, behind a weakly driven ``capture_slot``
net) with -0.04 ns TNS, against r15's -39.9 ps and -0.56 ns. The worst
endpoint did not improve, so the change was not kept and r15 stays the
layout of record.
