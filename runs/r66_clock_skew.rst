Run r66: clock skew over every sink within 60 ps at the frozen outline
======================================================================

Cause
-----

Requirement 9 allows 60 ps of clock skew over every clock sink, the 20 SRAM
clock pins included, at SS, TT and FF. Run r65 measured 73.0, 62.3 and
56.7 ps (``make check-clocks``), all of it in the register tree: at the 29 M7
periods of the RTL freeze the tree builder left the registers behind two
clock gates 29 ps later on average than those behind none (339.7 against
310.3 ps at SS after routing, from a dump of every register's arrival on the
routed database of r65). Within each such class the arrivals spread over
another 40 ps. The builder balances gated against free branches only
coarsely, and the r64 outline, one period wider, had met the limit with the
same scripts (56.1 ps at SS).

Fix
---

Three changes, each seen in the trials below:

* ``flow/clock_trim.tcl``, right after the trunk sizing and before any timing
  repair: every ``core_clk`` leaf (a clock buffer or clock gate that drives
  registers alone) is judged by its registers' late arrival at the slow
  corner with the placement's parasitics. Leaves more than 35 ps before the
  latest register are delayed by a smaller leaf buffer or one or two
  ``BUFx4f`` ahead of it, registers on a clock gate's own output first get a
  leaf buffer, and leaves within 8 ps of the latest take a ``BUFx16f`` where
  that helps.
* The SRAM clock floor moves from 15 ps to 3 ps before the registers' median
  estimated arrival (``BAGUIO_SRAM_EARLY``).
* ``flow/clock_eco.tcl``, after detailed routing and before the hold ECO:
  with the routed parasitics, every sink group (one SRAM, or the registers of
  one leaf) whose late arrival lies more than 52 ps before the latest
  register's gets LVT buffers on its path, one at a time from the leaf up to
  the first clock gate, never past the latest register. Footprints and wires
  stay as routed.

Placement-time estimates against routing
----------------------------------------

On trial t08 every ``core_clk`` sink's arrival (midpoint of early and late,
SS) was dumped twice: from ``4_cts.odb`` with the placement's parasitics and
from ``6_final.odb`` with extracted ones. For the registers the routed
arrival was 1.8 ps later on average, with a standard deviation of 3.9 ps and
single leaves up to 15.9 ps later. The 35 registers on a clock gate's own
output, which t08 did not trim, were the earliest (291.1 ps). The SRAM chains
came 15 to 23 ps earlier than estimated, and in t09 LLR banks 0 and 1 about
28 and 19 ps earlier. Read from ``6_final.def``, as the clock check does, the
same layout gave arrivals 5.1 to 10.5 ps later than from ``6_final.odb``
(7.7 ps on average); the check was left as it is.

Trials
------

Each ran ``make flow NUM_CORES=8`` in a copy of the checkout, from the
floorplan of r65 with its synthesized netlist (the placement repeats r65's,
database hash ``8c652a2c`` after detailed placement). Skew is over every
``core_clk`` sink from ``make check-clocks``. t10 ran the first version of the
clock ECO, which stopped a group at its first refused swap and swapped only
buffers that served the group alone; it was stopped at the clock tree stage
once that version, run alone on the routed database of t09, left 16 groups
early. Going on to the next buffer after a swap refused for slew left 11
(six of them SRAMs, held by a 50 ps slew cap). The version kept also swaps
shared buffers ahead, checking every register against the latest, with a
60 ps cap, and left none on the same database.

===  ==============================================  =====  =====================  =================  ======  =======
run  change                                          flow   skew SS / TT / FF      registers alone,   hold    routed
                                                     setup  (ps)                   SRAMs at SS (ps)   cells   cells
===  ==============================================  =====  =====================  =================  ======  =======
r65  before                                          +42.0  73.0 / 62.3 / 56.7     73.0; 299.6-319.8  10,408  167,455
t08  trim at 40 ps, gates' own registers left out    +38.8  71.6 / 62.2 / 57.5     71.6; 299.3-333.4  .       166,930
t09  trim at 35 ps with them, SRAM floor 3 ps        +27.5  71.2 / 58.5 / 52.6     56.6; 299.7-343.6  11,347  168,240
t11  t09 and the clock ECO                           +27.5  50.2 / 48.4 / 48.0     50.2; 324.6-343.6  11,347  168,240
===  ==============================================  =====  =====================  =================  ======  =======

In t08 the trim delayed 640 leaves with 646 buffers and brought the
estimated spread from 63.7 to 40.2 ps; in t09, 816 leaves with 950 buffers
and four clock gates given a leaf buffer, 63.7 to 35.5 ps. In t09 LLR bank 0
still came at 299.7 ps, 71.2 ps before the latest register. In t11 the clock
ECO made 36 buffers LVT in 29 groups and brought the sinks from 311.5 to
389.3 ps of late arrival (77.8 ps) to 337.5 to 389.3 ps (51.9 ps); the hold
ECO then added one delay cell, with +5.6 ps of hold in the flow. The tighter
trim and the later SRAM floor cost the flow 11 ps of setup (t08 against t09).

Run r66
-------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clone of commit
``f58de8f`` with an empty ``build/``. Every database hash of its flow equals
that of t11. The clone had no lock beside it, so the run's lock check was
not applicable; ``signoff lock`` run afterwards in the same clone, with the
lock beside it, gave LOCK PASS (81 files, 0 changed).

::

  PASS  slack        42 of 42 items passed, 2202 s
  PASS  power        4 of 4 items passed, 2730 s
  OPEN  gatesim      18 of 24 items passed, 2850 s
  PASS  ir           2 of 2 items passed, 3304 s
  PASS  routing      6 of 6 items passed, 4225 s
  PASS  drc          3 of 3 items passed, 4348 s
  PASS  clocks       16 of 16 items passed, 4358 s
  SIGNOFF OPEN baguio_ldpc (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS clock_check
  own checks: 8 passed, 0 failed

  SS     core_clk    all          36388     334.8     320.7     370.9      50.2
  TT     core_clk    all          36388     267.9     253.7     302.1      48.4
  FF     core_clk    all          36388     233.3     218.9     266.9      48.0

The open items are those of r65: the bench runs ``burst``, ``hazard`` and
``sign_change`` fail on their fixed expected files, which follow the
engine's earlier stop rule, and coverage and the mutant check cannot run
while they do (``signoff/pending``).

==========================================  ==============  ==============
figure                                      r65             r66
==========================================  ==============  ==============
setup, SS (sign-off)                        +49.8 ps        +31.7 ps
hold, FF (sign-off)                         +4.8 ps         +3.7 ps
flow setup                                  +42.0 ps        +27.6 ps
placed slack, SS                            -33.1 ps        -33.1 ps
global-route overflow, first pass           353             277
  in the east posterior column and channel  207             145
standard cells routed, spares included      167,455         168,240
clock tree buffers                          3,821           4,777
hold cells                                  10,408          11,347
  on register data inputs alone             5,171           4,914
  on SRAM inputs alone                      3,216           3,794
  on scan inputs alone                      1,880           2,435
clock insertion, SS / TT / FF (ps)          368.9 / 298.1   370.9 / 302.1
                                            / 261.4         / 266.9
skew over every sink, SS / TT / FF (ps)     73.0 / 62.3 /   50.2 / 48.4 /
                                            56.7            48.0
SRAM clock arrivals, SS (ps)                299.6 to 319.8  324.6 to 343.6
utilization, placed / sign-off              65.4 / 67.2%    65.4 / 67.2%
IR drop, VDD / VSS                          1.38 / 1.45%    1.39 / 1.36%
power, sign-off, TT                         150.3 mW        150.8 mW
SLVT share                                  4.11%           4.50%
==========================================  ==============  ==============

The worst setup path at SS runs from ``u_slot_manager.readout_blank`` into
``u_rob.u_bank3``. Sign-off hold at FF stays positive but lower than in r65.
The overflow is that of ``congestion.rpt`` by ``scripts/congestion_regions.py``.

``make power`` was run on the routed database of t11, whose hashes equal
r66's: 123.5, 128.1 and 143.9 mW at SS, TT and FF (r61: 125.1, 130.8 and
147.4 mW). The hand-off views, the pin table and sign-off's power at SS and
FF (``make signoff-power``: 147.3 and 164.6 mW; r61: 147.6 and 166.1 mW)
were made on r66 itself (``doc/integration.rst``). ``make model`` passed
with no error in 1,406,346 states.

.. image:: pictures/r66_final.png
   :width: 420

.. image:: pictures/r66_congestion.png
   :width: 420
