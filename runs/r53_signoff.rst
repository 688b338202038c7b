r53: the layout and its whole sign-off run
==========================================

r53 is commit ``960df2f`` built through GDS (the RTL of
``runs/r35_r53_placed_slack.rst``, with the transfer's landing register and
the slot manager held at the start of global placement); the bench's
``core_reset`` case was strengthened afterwards (commit ``56e3177``), which
changes no file that the layout reads. ``signoff run signoff/baguio_ldpc.toml
-j 10 --record`` (signoff 1.6d) ran on it at commit ``93b8474`` and
finished after about 5,600 s with SIGNOFF OPEN: 26 checks pass and the two
that do not are those that ``signoff/pending`` lists::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  placement    4 of 4 items passed
  PASS  structure    7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       11 of 11 items passed
  PASS  crossings    6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        42 of 42 items passed
  PASS  corners      11 of 11 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  OPEN  rtl          5 of 6 items passed
          fail registers: 140 of 33846 registers' next states differ from the RTL:
          u_bf_decoder.flip_at[0][1], ... and 135 more [open: tool: ...]
  OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
          equivalent) [open: ...]
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  goals        3 of 3 items passed
  SIGNOFF OPEN baguio_ldpc (not signed off): 26 passed; open: mutants, rtl

The ``rtl`` item is the check's own reading of the pre-decoder's
``flip_at`` range, declared ``[4:1]`` (``runs/r33_signoff.rst``). A run of
that check alone on r53 before the whole run read the same 140 registers, so
the row stays, with the project's equivalence proofs of r53 (both pass) and
sign-off's ``equiv`` standing in.

The mutant check drew its mutants from r53's RTL: 25 of 30 over all modules
are caught, one fewer than 85% needs, and 19 of 20 in control logic. The five
survivors were each read against the RTL, and none was found to change an
output that the block can be driven to show; the reasoning, and the one
that it rests on reading alone, are in the mutant row of
``signoff/pending``. The ``core_reset`` case was strengthened for one of them
(``doc/verification.rst``); an earlier run of the check alone with the
stronger case (``signoff run --only mutants``, 615 s) gave the same 25 of 30.

Figures of the run, as recorded in ``runs/signoff.csv``:

=================  =======================  ==========
figure             r53                      r33
=================  =======================  ==========
setup slack        +8.3 ps                  +38.5 ps
hold slack         +4.5 ps                  +4.6 ps
power              156.3 mW                 157.6 mW
cells synthesized  124,886                  123,064
                   (without the 20 macros)
cell area          26,314 um2               26,139 um2
wire length        1.83 m                   1.81 m
timed endpoints    141,567                  140,847
=================  =======================  ==========

The worst setup slack is in the functional mode at SS; the worst hold slack
at FF. The flow's own report after the routing ECO (four delay cells at hold
endpoints) reads +4.7 ps setup and +5.6 ps hold, no slew, capacitance,
fanout or router violation; its worst setup path runs from the slot
manager, now held half way across the core, to the write data of a
reorder-buffer bank in the east, behind the SRAM's hold buffers. Global
routing overflowed by 1,699 tracks on its first pass, all cleared by the
router.

The project's checks on r53: placed slack -32.4 ps (``make
placed-timing``), clocks at SS 371.3 ps insertion and 58.2 ps skew (FF 257.9
and 50.0 ps), scan shift through all 16 chains (14 of 2,187, one of 2,174 and
one of 373 flops), the four-state reset check (8,341 core and 2,415 fabric
cycles), both equivalence proofs, abutted timing against the models (181
pins; 1.2 ps at SS and 1.4 ps at FF, limit 10 ps), SLVT at 6.0% of 173,772
cells, utilization 62.3%, 543 of 543 line pipe registers at their places, M7
34.5% free, and the early sign-off run on the placed DEF: all pass. Macro
orientation fails as before (the hard-decision store, logic at x 36.5 um
against its centre at 40.5 um, and LLR bank 1, 66.3 against 52.6 um) and is
listed in ``signoff/pending``.

.. image:: pictures/r53_final.png
   :width: 420
