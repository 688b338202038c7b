r59: clock trunks as the builder sized them (trial, not kept)
=============================================================

On r58 the skew at SS, 56.3 ps of 60, became the smallest clock margin
(3.7 ps), while insertion had 28.0 ps to spare. The tree builder reports
26.7 ps of skew for the tree it balanced, and r56's change that follows it
in ``flow/post_cts.tcl`` makes every trunk buffer a ``BUFx16f`` after the
balance, which was needed when the latest register of r55 was 3.6 ps over
the insertion limit. With the clock gates shared out by place, that need is
less, so r59 is r58 with the trunk buffers left as the builder sized them
(the swap switched off in a trial copy of the hook; commit ``da3a50a``
otherwise). It starts from r58's placement and ran the flow to GDS.

=====================================  ===============  ===============
figure                                 r58              r59
=====================================  ===============  ===============
latest register, SS / TT / FF          352.0 / 278.6 /  369.0 / 290.8 /
                                       241.7 ps         249.7 ps
skew, SS / TT / FF                     56.3 / 44.8 /    50.9 / 40.7 /
                                       40.4 ps          37.6 ps
smallest clock margin at SS            3.7 ps (skew)    9.1 ps (skew)
hold cells from the tree stage         23,000           23,091
setup, hold in the flow                +18.5, +6.9 ps   +21.4, +5.7 ps
global-route overflow, first pass      1,298            1,189
=====================================  ===============  ===============

A whole sign-off run on the trial build (``signoff run
signoff/baguio_ldpc.toml -j 10``, 4,423 s, the hook changed in the working
copy only) ended as r58's did::

  PASS  slack        42 of 42 items passed, 1630 s
  PASS  ir           2 of 2 items passed, 3144 s
  PASS  clocks       16 of 16 items passed, 3890 s
  PASS  routing      6 of 6 items passed, 4179 s
  OPEN  mutants      1 of 2 items passed, 4309 s
  PASS  drc          3 of 3 items passed, 4423 s
  SIGNOFF OPEN baguio_ldpc (not signed off): 27 passed; open: mutants; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults

=====================================  ===============  ===============
sign-off figure                        r58              r59
=====================================  ===============  ===============
setup, func, SS                        +19.6 ps         +28.4 ps
hold, FF                               +7.8 ps          +3.8 ps
IR drop, VDD / VSS                     1.07% / 0.96%    0.95% / 1.07%
power, workload at TT                  156.5 mW         154.2 mW
=====================================  ===============  ===============

The project's own checks other than the clock check were not run on r59.

r59 evens out the two clock margins, at 11.0 ps of insertion and 9.1 ps of
skew, and gains 8.8 ps of setup, but gives up 4.0 ps of hold at FF, where
3.8 ps remain. It was not kept as the layout of record: the trade is not
clearly better, the change was run only in a working copy, and neither
``make signoff`` from a clean checkout nor the release run was made on it.
The release stays r58's (``runs/r58_signoff.rst``).
