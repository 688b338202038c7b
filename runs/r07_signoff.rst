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
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        42 of 42 items passed
  PASS  corners      11 of 11 items passed

Setup and hold pass in both modes at SS, TT and FF with the extracted
parasitics, 5% OCV and the 10% derate on the SRAMs, whose views are typical
only, so paths through them are estimates.

Mutants
-------

``signoff run --only mutants`` on the frozen RTL caught 24 of the 30 mutants
drawn over all modules (26 needed) and 19 of 20 in control logic (14
needed)::

  fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Four survivors of the first draw were answered with new checks in the bench
(the ERROR response's two cycles, ITER_LIMIT written during traffic, a
transfer that meets a readout on one macro, and the ``sign_change`` case of
a sign that changes after every layer read even parity). The survivors left
were examined against the RTL and the schedule, without a simulation of
each mutant:

* ``event_cdc`` timer of the collision counter: the report pulse becomes six
  cycles high instead of eight, still longer than a fabric period; a second
  pending event within 16 cycles would need two own windows that close, which
  only abandoned starts give.
* ``ms_engine`` prefetch written again in part 2: the second write repeats
  the same bits.
* ``slot_manager`` state bit 2 in the waiting compare: the compare then also
  matches a code that no slot takes.
* ``ms_unload`` active after a core reset: the unload writes reorder slot 0,
  which codeword 0's transfer overwrites before any readout.
* bit 54 of the pending-write mask: the schedule never reads column 54 within
  the write delay of its previous read, so the bit never decides a read.
* ``ms_lane`` bit 7 of the stored message in the recompute: not yet
  analysed. It needs an engine codeword whose second minimum reaches 8 or
  more at a write; this is the next test to write.
* ``capture`` ``beat_valid`` reset to 1 (control): after release it only moves
  the column offset, and the next own start clears it.

State at landing
----------------

The whole run had been going for 1 h 45 min on two jobs when the session
landed, and had passed, besides the groups above::

  PASS  rtl          6 of 6 items passed
  PASS  bench        15 of 15 items passed

Still running or queued then: drc (the deck over 36 windows), routing (the
router's checker in tiles), power and ir, gatesim (both netlists compiled),
clocks, sdc, constrained and exceptions (the audit of the functional
constraints at SS was running), goals, record, faults and levels. Their
verdicts are the first thing to read in the next session, from
``build/r07/signoff/report.json``, or from a new whole run with more jobs.
The mutants group, run on its own, is open as listed above.

Later in the same run ``power`` passed (4 of 4 items), and ``macros``, run
on its own, passed (11 of 11). The router's checker, run afresh in tiles,
had reported markers in two tiles (about 350: Min Width on M3, end-of-line
keep-out and spacing) where the flow's router had reported none. The flow
writes its final DEF after parasitic extraction, which drops the router's
patches, so the next run writes the sign-off DEF from the routed database
before extraction. The item is listed in ``signoff/pending``.

The early check on r07's placed DEF passed every group it runs::

  PASS  lock         2 of 2 items passed
  PASS  placement    2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed

By 21:36 the whole run had also passed::

  PASS  power        4 of 4 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
  PASS  ir           2 of 2 items passed

drc (16 of its 36 windows done), routing, gatesim, mutants, goals, record,
faults and levels were still running or queued when the session landed.
