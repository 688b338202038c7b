r56: make signoff from a clean checkout
=======================================

r56 is commit ``71b1d14``: the RTL with the flip thresholds declared from bit
0 (``2b4f594``), the bench that compares every AHB output in every cycle
(``1c0b17f``), the floorplan of r55 and the clock trunks of r56
(``runs/r54_r57_orientation_clock.rst``). ``make signoff SIGNOFF_FLAGS=--record``
ran in a fresh clone of that commit with an empty ``build/``. It synthesized,
ran the flow to GDS (its ``6_final.def`` is byte for byte that of the working
r56), ran ``signoff run signoff/baguio_ldpc.toml -j 10 --record`` (signoff
1.6d, about 4,600 s) and then the project's own checks, and exited 0::

  N/A   lock         (no locked limits in the clone, nothing compared)
  PASS  size         2 of 2 items passed
  PASS  bench        16 of 16 items passed
  PASS  design       14 of 14 items passed
  PASS  placement    4 of 4 items passed
  PASS  coverage     3 of 3 items passed
  PASS  structure    7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  crossings    6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  macros       11 of 11 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  rtl          6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
          equivalent) [open: ...]
  PASS  drc          3 of 3 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
  PASS  routing      6 of 6 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF OPEN baguio_ldpc (not signed off): 26 passed; open: mutants; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  own checks: 8 passed, 0 failed

The lock is compared where the locked limits are on hand; in the clone they
were not, and a run from the working copy compares them (the outline goal of
at most 98,000 um2 is met at 97,658 um2 in the ``goals`` check either way).

The ``rtl`` check passes for the first time: with ``flip_at`` declared
``[3:0]`` its reading of the RTL pairs every register with the netlist, so the
'tool:' row is gone. The mutant check draws the same 30 mutants as on r53 and
catches 25, one fewer than 85% needs; the bench's stronger AHB and interrupt
checks catch none of the five survivors, and each survivor was simulated or
read as the mutant row of ``signoff/pending`` says. A first attempt at this
run, beside a ``--release`` run, was stopped by the machine running out of
memory in the sign-off command, so the two were run one after the other.

=====================================  ==========  ==========
figure                                 r53         r56
=====================================  ==========  ==========
setup, func, SS (ps)                   +8.3        +6.9
hold, worst corner (ps)                +4.5        +1.8 (FF)
IR drop, VDD                           1.38%       1.82% (12.7 mV)
power, workload at TT (mW)             156.3       156.7
clock insertion, SS (ps)               371.3       379.5
clock skew, SS (ps)                    58.2        56.4
SLVT share                             6.0%        4.35%
cells after layout                     173,772     174,462
models against flat, largest           1.4 ps      1.0 ps
mutants, all modules                   25 of 30    25 of 30
verdict                                OPEN (2)    OPEN (1)
=====================================  ==========  ==========

The worst setup path at SS runs from the schedule's lane position to a
lane's recompute magnitude, and the worst hold endpoint is a lane register's
scan input at FF. The own checks on the same build: placed slack -42.5 ps,
floorplan check pass (every macro faces its logic, utilization 62.4%, M7
34.5% free, 16 chains of 14 x 2,187, 2,174 and 373 flops), clocks within 380
and 60 ps at SS, TT and FF, SLVT 4.35%, both equivalence proofs, the reset
check (8,341 core and 2,415 fabric cycles), scan shift through every chain,
and the abutted pair within 1.0 ps of flat timing at every corner.

Global routing of r56 ended its first pass 1,215 tracks over capacity, all
cleared by the router. The overflow lies along the pin edge of the east
posterior column (``u_post3`` to ``u_post5``, x 214.6 um), where the lane
array's words enter 256 pins per macro; the west column shows none. It was
not worked on.

Release run
-----------

After ``make signoff``, ``make handoff HANDOFF_RUN=r56`` wrote the 12 views
and the manifest from the same build, with every check of the hand-off
passing (no M7 shape of the abstract in a stripe, both constraint files
loading on the netlist without a warning, the latency found in every
model). Then ``signoff run signoff/baguio_ldpc.toml --release -j 10`` ran on
the same build (about 4,400 s)::

  FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
          equivalent) [open: ...]
  PASS  record       21 of 21 items passed
  SIGNOFF FAIL baguio_ldpc (not signed off): 27 passed; failed: mutants; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed as in the run above. Under the release bars an
open item fails, so the mutant row that leaves ``make signoff`` OPEN makes
the release run FAIL. This is the verdict of release 1.0.

CI
--

``.ci/run`` ran on commit ``32b3606`` in a fresh clone with an empty
``HOME``, with the function sign-off and the early run beside the flow and
the layout checks beside the project's checks. It took 34 minutes (20:20 to
20:54 by the machine's clock), against about 60 to 70 before. The flow
reached GDS 8 minutes in and the project's checks ended at 12 minutes; the
sign-off layout checks then set the end, with the routing check alone at
1,549 s, because it runs its tiles one after another. 14 steps passed
(``early`` and ``layout_checks`` among them). ``signoff_function`` failed
with SIGNOFF ERROR ("holds files that signoff did not write"): a first
launch of the replica, with the machine's environment cleared by mistake,
had been stopped, and its simulator processes, still running, wrote into
the new clone's folder. That step alone, run again in the same clone with
its own ``--out``, gave lock N/A, design, bench and coverage PASS and the
listed mutant row OPEN, exit 0, which CI counts as a pass. The 30-minute aim
is not met, by the routing check's length.

.. image:: pictures/r56_final.png
