Runs r67 and r68: sign-off on expected files of the stop at zero syndrome
=========================================================================

Cause
-----

Run r66 gave SIGNOFF OPEN with bench, gatesim, coverage and mutants open,
all on the cases ``burst``, ``hazard`` and ``sign_change``. The expected
files held fixed for sign-off of nine cases followed the engine's earlier
stop rule: stop after an iteration that reads even parity everywhere and
changes no sign, and flag the result unless that iteration came. Requirement
3 rules that out, and since b1f7fc2 the RTL stops after the first iteration
whose syndrome is zero and flags a result exactly when its syndrome is not
zero. On the earlier files, own codeword 1 of ``burst`` was flagged where the
RTL corrects it, and own codewords 0 of ``hazard`` and 8 of ``sign_change``
ran a fourth iteration that the RTL no longer runs, which moved the take and
the payload of the codeword after each. In ``config``, ``core_reset``,
``deadline``, ``fabric_reset``, ``recompute`` and ``workload`` only the event
cycles of CORRECTED and DEADLINE_STOPS differed, which the bench does not
compare exactly, so those runs passed.

Fix
---

The fixed copies now follow the stop at zero syndrome, and commit
``a8fab3a`` takes their ``counters.txt``, ``events.txt``, ``expect.txt`` and
``payload.hex`` into ``tests/cases/`` (14 files; ``scenario.txt`` and
``stim.hex`` unchanged). They equal what ``model/make_vectors.py`` writes,
and ``scripts/vectors_current.sh`` reports all 17 scenarios and the matrix
files matching. The pending rows that the earlier files caused (bench and
gatesim of the three cases, coverage, mutants, and the CI step
``vectors_current``) were taken out. No RTL, constraint or flow file changed.

=========================  ============================  ============================
``burst`` counter          earlier expected files        stop at zero syndrome
=========================  ============================  ============================
SPILLED                    5                             6
CORRECTED                  1                             3
FLAGGED                    7                             5
SLOT_OVERFLOWS             3                             2
DEADLINE_STOPS             4                             3
=========================  ============================  ============================

In ``recompute`` the engine's codeword is now reported CORRECTED in cycle
14,608, four cycles after the last write of iteration 3, where the earlier
file had 16,516, one iteration of 1,912 cycles later.

Run r67
-------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of
``a8fab3a``, with an empty ``build/``. Every stage's database hash equals
r66's, from ``1_2_yosys`` (``a0a53b51``) to ``6_1_fill`` (``a07c5099``), so
every physical figure is r66's, and ``runs/signoff.csv`` came out unchanged.
The verdict::

  PASS  bench        16 of 16 items passed, 130 s
  PASS  coverage     3 of 3 items passed, 242 s
  PASS  gatesim      24 of 24 items passed, 3649 s
  FAIL  mutants      1 of 2 items passed, 5570 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  SIGNOFF FAIL baguio_ldpc (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
  own checks: 8 passed, 0 failed

Coverage is 99.6% of lines (1,651 of 1,657) and 99.4% of branches (667 of
671), and control logic catches 18 of 20 mutants (90%). With every bench run
passing, the mutant check ran for the first time since the syndrome stop.
Survivors 0, 7, 11, 25 and 26 are mutants that run r07's record describes,
and survivor 10 lies in the syndrome logic that b1f7fc2 added. The
survivors over all modules:

======  =========================================================  ==========================================
number  mutant                                                     cause
======  =========================================================  ==========================================
0       event report timer, bit 1 inverted                         changes a port only below 230 MHz
7       slot state bit 2 stuck at 0 in the waiting compare         read at r07: a code that no slot takes
10      bit 40 of layer 1's syndrome inverted at its register      right after every odd number of updates,
                                                                   and layer 1 takes 83 an iteration
11      unload active set at a core reset                          read at r07: codeword 0's transfer
                                                                   overwrites the slot before readout
25      bit 54 of the pending-write clear inverted                 no read of column 54 waits in the schedule
26      lane 12's recompute magnitude, bit 3 stuck at 0            no case reaches the recompute of an old
                                                                   message of 8 or more
======  =========================================================  ==========================================

Survivor 26 is the mutant that the case ``recompute`` was added to catch. Its
engine codeword now stops after iteration 3, before the iteration whose
recompute removes an old message of -9. Survivors 10 and 25 were applied by
hand to copies of the RTL and passed the cases ``last_iteration``, ``burst``,
``hazard``, ``sign_change``, ``workload``, ``recompute`` and ``deadline``.
The same syndrome bit inverted only where the stop decision reads it failed
``last_iteration`` (CORRECTED read 0 where 1 was expected), which shows that
the syndrome is seen at the ports. A case that reaches the recompute would
give at most 25 of 30 (83.3%). No test was added in this change, and the
check is listed open in ``signoff/pending``.

Run r68
-------

``make signoff`` in a clean clone of ``cced541``, which lists the mutant
check open and changes nothing else that the run reads.

Its stage hashes and ``runs/signoff.csv`` equal r67's, the lock check
passes, and the same 24 of 30 mutants are caught, now as an open item::

  OPEN  mutants      1 of 2 items passed, 4604 s
  SIGNOFF OPEN baguio_ldpc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
  own checks: 8 passed, 0 failed

Figures
-------

=====================================  ==========  ==========
figure                                 r66         r67, r68
=====================================  ==========  ==========
setup, func, SS (sign-off)             +31.7 ps    +31.7 ps
hold, FF (sign-off)                    +3.7 ps     +3.7 ps
standard cells after layout            168,240     168,240
clock skew over every sink, SS         50.2 ps     50.2 ps
power, workload at TT (sign-off)       150.8 mW    150.8 mW
bench runs passing (sign-off)          9 of 12     12 of 12
coverage                               not run     pass
mutants, all modules                   not run     24 of 30
verdict                                OPEN        FAIL, OPEN
=====================================  ==========  ==========

The layout is r66's (``pictures/r66_final.png``):

.. image:: pictures/r66_final.png
   :width: 420

Not run on r67 or r68: ``make handoff``, ``make pin-table``, ``make power``
and ``make signoff-power``, whose inputs are r66's databases, unchanged.
