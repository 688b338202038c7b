r07: the frozen RTL through the flow and the whole sign-off run
===============================================================

r07 is the RTL frozen at ``e772bf2`` (118,878 cells synthesized, 31,790
registers, 1.3% SLVT), with the cross-die signals between capture, the
pre-decoder, the slot manager and the register block registered on entry,
through the whole flow with the skew bound of r06. It is the ``base`` run
that ``make flow`` builds from the committed files.

.. image:: pictures/r07_final.png

Flow and the project's own checks
---------------------------------

===================================  ==============================
figure                               r07
===================================  ==============================
placed worst setup slack             -89.9 ps, 25 endpoints below -36 ps
final setup slack (flow)             +10.0 ps, no violation
hold, slew, capacitance (flow)       no violation
router DRC violations                0
standard cells after layout          174,251, of them 10.7% SLVT
outline                              356.4 x 274.1 um, 61.2% placed
core_clk insertion / skew, SS        352.7 / 57.7 ps
core_clk insertion / skew, FF        240.8 / 39.4 ps
fabric_clk insertion / skew, SS      76.5 / 9.2 ps
M7 tracks free                       34.5%
east pins at their partners          181 of 181
scan shift                           16 chains, exact length and parity
reset check (four-state)             no unknown control output
equivalence, synthesis and layout    proved, 72 s each
abutment, models against flat        177 of 181 pins within 10 ps
===================================  ==============================

The placed slack misses the -36 ps target. The registered crossings took it
from -223 ps (r05) to -90 ps. What remains is the loop between the slot
manager's free-slot offer and capture's start, the pre-decoder's row select,
and the transfer's grant round trip with the reorder buffer. The repair after
the clock tree closes all of them.

The floorplan check fails one item: ``u_llr_store.u_bank1`` faces the
channel of its pair, as planned, but the placer puts the capture logic that
reads it to its east. The abutment check fails on ``line_in_start``
(30.5 ps at SS, 28.8 ps at FF) and ``line_in_valid`` (15.8 ps and 15.0 ps):
their first registers feed capture and are left inside the block, where the
model's input arcs do not follow the flat timing closely enough.

::

  SS: largest difference 30.5 ps (u_east/line_in_start setup), limit 10 ps
  flat SS: 181 boundary pins, worst setup 252.8 ps, worst hold 166.1 ps
  flat FF: 181 boundary pins, worst setup 469.9 ps, worst hold 78.4 ps

Sign-off
--------

``signoff run signoff/baguio_ldpc.toml -j 2`` on this layout::

  PASS  lock         2 of 2 items passed
  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  structure    7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  crossings    6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  coverage     3 of 3 items passed
