r58: make signoff from a clean checkout
=======================================

r58 is commit ``ba6ec0b``: r56 with the registers of interchangeable clock
gates shared out by place before the tree is built
(``runs/r58_clock_gate_groups.rst``) and the mutant row restated.
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a clone of that
commit with an empty ``build/``. It synthesized, ran the flow to GDS (its
``6_final.def`` is byte for byte that of the trial build), ran
``signoff run signoff/baguio_ldpc.toml -j 10 --record`` (signoff 1.6d,
3,724 s) and then the project's own checks, and exited 0::

  N/A   lock         (no locked limits in the clone, nothing compared)
  PASS  size         2 of 2 items passed, 82 s
  PASS  bench        16 of 16 items passed, 150 s
  PASS  placement    4 of 4 items passed, 175 s
  PASS  structure    7 of 7 items passed, 178 s
  PASS  design       14 of 14 items passed, 180 s
  PASS  coverage     3 of 3 items passed, 228 s
  PASS  grid         7 of 7 items passed, 229 s
  PASS  crossings    6 of 6 items passed, 429 s
  PASS  equiv        6 of 6 items passed, 456 s
  PASS  lvs          7 of 7 items passed, 1086 s
  PASS  macros       11 of 11 items passed, 1216 s
  PASS  rtl          6 of 6 items passed, 1308 s
  PASS  electrical   13 of 13 items passed, 1338 s
  PASS  parasitics   3 of 3 items passed, 1351 s
  PASS  slack        42 of 42 items passed, 1362 s
  PASS  corners      11 of 11 items passed, 1362 s
  PASS  gatesim      24 of 24 items passed, 1828 s
  PASS  power        4 of 4 items passed, 1974 s
  PASS  ir           2 of 2 items passed, 2757 s
  PASS  exceptions   3 of 3 items passed, 3048 s
  PASS  constrained  19 of 19 items passed, 3050 s
  PASS  clocks       16 of 16 items passed, 3051 s
  PASS  sdc          23 of 23 items passed, 3051 s
  PASS  routing      6 of 6 items passed, 3592 s
  OPEN  mutants      1 of 2 items passed, 3661 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
          equivalent) [open: ...]
  PASS  drc          3 of 3 items passed, 3724 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF OPEN baguio_ldpc (not signed off): 26 passed; open: mutants; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  own checks: 8 passed, 0 failed

The clone holds no locked limits, so its run compared none. In the working
copy ``signoff lock`` gives LOCK PASS. The one open item is the mutant row,
the best figure of three attempts on this draw (``doc/verification.rst``).

=====================================  ==========  ==========
figure                                 r56         r58
=====================================  ==========  ==========
setup, func, SS (ps)                   +6.9        +19.6
hold, FF (ps)                          +1.8        +7.8
IR drop, VDD                           1.82%       1.07% (7.49 mV)
power, workload at TT (mW)             156.7       156.5
clock insertion, SS (ps)               379.5       352.0
clock skew, SS (ps)                    56.4        56.3
SLVT share                             4.35%       3.46%
cells after layout                     174,462     169,737
wire length (um)                       1,829,120   1,784,300
models against flat, largest           1.0 ps      1.0 ps
mutants, all modules                   25 of 30    25 of 30
verdict                                OPEN (1)    OPEN (1)
=====================================  ==========  ==========

The own checks on the same build: placed slack -42.5 ps (r56's placement),
floorplan check pass (utilization 62.4%, M7 34.5% free, 16 chains of
14 x 2,187, 2,174 and 373 flops), clocks within 380 and 60 ps at SS, TT and
FF, SLVT 3.46%, both equivalence proofs, the reset check (8,341 core and
2,415 fabric cycles), scan shift through every chain, and the abutted pair
within 0.9, 1.0 and 0.9 ps of flat timing at SS, TT and FF.

Hand-off and release run
------------------------

After ``make signoff``, ``make handoff HANDOFF_RUN=r58`` wrote the 12 views
and the manifest from the same build. Every check of the hand-off passed:
no M7 shape of the abstract in one of the 30 stripes (2,909 M7 obstructions
and 58 M7 pin shapes), both constraint files loading on the netlist without
a warning, and the latency found in every model (tree arcs from 274.7 ps at
SS, 216.7 ps at TT and 186.5 ps at FF). ``make pin-table HANDOFF_RUN=r58``
wrote ``doc/pins.rst`` again, with only its run changed. Then
``signoff run signoff/baguio_ldpc.toml --release -j 10 --out
build/signoff_release`` ran on the same build::

  FAIL  mutants      1 of 2 items passed, 4122 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
          equivalent)
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL baguio_ldpc (not signed off): 27 passed; failed: mutants; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed as in the run above, and ``record`` found the
figures within 2% of those that ``make signoff`` had written (4,152 s in
all). Under the release bars an open item fails, so the mutant row that
leaves ``make signoff`` OPEN makes the release run FAIL. This is the verdict
of release 1.1. Nothing else was changed between the three commands.

.. image:: pictures/r58_final.png
