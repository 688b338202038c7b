r15: the whole sign-off run
===========================

``signoff run signoff/baguio_ldpc.toml -j 6 --record`` ran on run r15's
layout (commit ``dedb18a``) and finished in 6,607 s. Every check passed but
the mutant check, which is open and listed in ``signoff/pending``::

  PASS  size         2 of 2 items passed
  PASS  bench        16 of 16 items passed
  PASS  placement    4 of 4 items passed
  PASS  design       14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  structure    7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  crossings    6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        42 of 42 items passed
  PASS  corners      11 of 11 items passed
  PASS  macros       11 of 11 items passed
  PASS  rtl          6 of 6 items passed
  PASS  power        4 of 4 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  OPEN  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  PASS  drc          3 of 3 items passed
          note: the deck ran on 202 of the die's 1008 windows; --seed draws others
          note: 108924 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  goals        3 of 3 items passed
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN baguio_ldpc (not signed off): 27 passed; open: mutants;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run, as recorded in ``runs/signoff.csv``:

===========================  ===============
figure                       value
===========================  ===============
setup slack                  +45.1 ps
hold slack                   +3.7 ps
power                        152.8 mW
cells synthesized            120,085 (without the 20 macros)
die area                     97,658 um2
cell area                    25,764 um2
wire length                  1.77 m
timed endpoints              137,171
bench, codeword cycles       1,920
bench, spill share           10% at 32 lanes
bench, slot overflows        0
===========================  ===============

Gatesim passes from every start, the synthesized netlist's run ``ahb`` from
random start 2 included, which failed on r07 (review row G1). DRC passes on
the 202 windows that the check drew; its markers all lie in rules that stock
blocks break too. The IR drop check fed the grid at its 29 M7 pin shapes on
each rail, not at the chip's bumps, which the ONU's integration decides.

The mutant check caught 24 of 30 mutants over all modules (26 needed) and
passed its control-logic draw. The lane recompute mutant left by r07 is
caught now (bench run ``recompute``). Of the six survivors, five are those
that r07's record found to change no output. The sixth is new, as the
pre-decoder's row select is new: bit 35 of the b-side row word stuck to row
17. After this run the bench run ``deadline`` was extended with a codeword
refused at its deadline after a low threshold and a wide limit, which fails
with that mutant applied by hand; the whole run was not repeated on that
bench. The mutant check alone, run on the extended bench (commit 0dda3f6, as
CI runs it), caught 25 of 30::

  OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
