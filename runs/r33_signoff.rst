r33: the layout and its whole sign-off run
==========================================

r33 is commit ``77ca128`` built from an empty folder through GDS: the RTL of
the placement series in ``runs/r16_r34_placed_slack.rst``, with the transfer
FIFO and the pre-decoder's syndrome registers held at the start of global
placement. ``signoff run signoff/baguio_ldpc.toml -j 10 --record`` ran on
it and finished after about 4,950 s with 27 checks passing and one failing,
``rtl``, whose failure is the check's own (see below)::

  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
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
  PASS  corners      11 of 11 items passed
  PASS  slack        42 of 42 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  FAIL  rtl          5 of 6 items passed
          fail registers: 140 of 33667 registers' next states differ from the RTL:
          u_bf_decoder.flip_at[0][1], u_bf_decoder.flip_at[0][2], ... and 135 more
          note: 4 registers of the final netlist have no partner:
          u_bf_decoder.flip_at[0][4], ..., u_bf_decoder.flip_at[3][4]
  PASS  routing      6 of 6 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        3 of 3 items passed
  SIGNOFF FAIL baguio_ldpc (not signed off): 27 passed; failed: rtl

The mutant check passes for the first time: 26 of 30 caught over all
modules (one drawn mutant set aside by the check's rule and redrawn, one
proved equivalent) and 19 of 20 in control logic. The four survivors of the
first draw are those that r07's record found to change no output (the
collision report timer, a slot-state compare on an unused code, the unload
after a core reset, an unused pending-mask bit).

The ``rtl`` failure is in how the check reads the RTL. The pre-decoder keeps
its flip thresholds as ``logic [4:1] flip_at [4]``. Read through read_slang
and flattened, the RTL names those bits [0] to [3], without the range's
offset, while synthesis keeps the declared indices [1] to [4] in the
netlist; a four-line module with such a register, read the same way, shows
the offset dropped. The check pairs registers by name, so it pairs each
threshold bit with its neighbour and reports them and the 128 flip-word
registers behind them. The project's equivalence proof of the routed netlist
against the RTL (``make equivalence``, registers not paired by name) passed
on r33, as did the sign-off's own ``equiv`` check, and they stand in. The
item is listed in ``signoff/pending`` with a reason that starts with
``tool:``; the pending list is read at the start of a run, so the row was
added after this run had started, and ``signoff run --only rtl`` was run
again with it on the same layout (1,813 s), which reads the item as open::

  OPEN  rtl          5 of 6 items passed
          fail registers: 140 of 33667 registers' next states differ from the RTL:
          u_bf_decoder.flip_at[0][1], ... and 135 more [open: tool: the check reads ...]
  SIGNOFF PARTIAL baguio_ldpc (not signed off): 0 passed; open: rtl

The whole run was not repeated with the row. Declaring the range [3:0] in the
RTL would avoid the naming, at the cost of a new layout, which was not made.

Figures of the run, as recorded in ``runs/signoff.csv``:

=================  =======================  ==========
figure             r33                      r15
=================  =======================  ==========
setup slack        +38.5 ps                 +45.1 ps
hold slack         +4.6 ps                  +3.7 ps
power              157.6 mW                 152.8 mW
cells synthesized  123,064                  120,085
                   (without the 20 macros)
cell area          26,139 um2               25,764 um2
wire length        1.81 m                   1.77 m
timed endpoints    140,847                  137,171
=================  =======================  ==========

The flow's own report after the routing ECO (four delay cells at hold
endpoints) reads +37.1 ps setup, +5.2 ps hold and no slew, capacitance,
fanout or router violation. Global routing overflowed by 1,997 tracks on its
first pass, all cleared by the router.

The project's checks on r33: scan shift through all 16 chains (14 of 2,175,
one of 2,162 and one of 373 flops), the four-state reset check (8,341 core
and 2,415 fabric cycles), both equivalence proofs, abutted timing against
the models (181 pins; 1.6 ps at SS and 1.7 ps at FF, limit 10 ps), SLVT at
5.6% of 171,584 cells, utilization 62.0%, 543 of 543 line pipe registers at
their places, M7 34.5% free: all pass. Two fail and are listed in
``signoff/pending``:

* the clocks at SS: core_clk insertion 388.7 ps and skew 60.8 ps, over the
  380 and 60 ps targets (FF: 266.9 and 52.0 ps); the routing ECO's repair of
  the routed tree took the router's own skew measure from 77.8 to 74.2 ps;
* macro orientation: the pre-decoder's hard-decision store (logic at x
  38.4 um, centre 40.5 um) and LLR bank 1 (67.0 against 52.6 um).

.. image:: pictures/r33_final.png
