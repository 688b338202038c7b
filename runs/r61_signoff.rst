r61: make signoff, hand-off and release from a clean checkout
==============================================================

r61 is commit ``92a1b20``: r60 with one gap in the east posterior column,
M6 straps 16.2 um apart, hold delay cells in the repair after the tree and
1,416 spare cells (``runs/r61_room_hold_spares.rst``). ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a clone of that commit with an
empty ``build/``. It synthesized, ran the flow to GDS, ran ``signoff run
signoff/baguio_ldpc.toml -j 10 --record`` (signoff 1.6d, 4,104 s) and then
the project's own checks. The layout's ``6_final.def`` equals that of trial
t93 byte for byte::

  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 91 s
  PASS  placement    4 of 4 items passed, 124 s
  PASS  bench        16 of 16 items passed, 133 s
  PASS  structure    7 of 7 items passed, 135 s
  PASS  design       14 of 14 items passed, 171 s
  PASS  grid         7 of 7 items passed, 183 s
  PASS  coverage     3 of 3 items passed, 199 s
  PASS  crossings    6 of 6 items passed, 450 s
  PASS  equiv        6 of 6 items passed, 476 s
  PASS  macros       11 of 11 items passed, 970 s
  PASS  lvs          7 of 7 items passed, 1135 s
  PASS  rtl          6 of 6 items passed, 1404 s
  PASS  electrical   13 of 13 items passed, 1551 s
  PASS  parasitics   3 of 3 items passed, 1564 s
  PASS  corners      11 of 11 items passed, 1577 s
  PASS  slack        42 of 42 items passed, 1579 s
  PASS  gatesim      24 of 24 items passed, 2364 s
  PASS  power        4 of 4 items passed, 2719 s
  PASS  ir           2 of 2 items passed, 3249 s
  PASS  exceptions   3 of 3 items passed, 3409 s
  PASS  constrained  19 of 19 items passed, 3410 s
  PASS  clocks       16 of 16 items passed, 3410 s
  PASS  sdc          23 of 23 items passed, 3411 s
  PASS  routing      6 of 6 items passed, 3565 s
  OPEN  mutants      1 of 2 items passed, 3826 s
  PASS  drc          3 of 3 items passed, 4104 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN baguio_ldpc (not signed off): 26 passed; open: mutants; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  own checks: 7 passed, 1 failed (scan_shift)

The clone holds no locked limits, so its run compared none. In the working
copy ``signoff lock`` gives LOCK PASS. The one open item of sign-off is the
mutant row, 25 of 30 as before.

The scan shift check failed without simulating: repair had put a
``CKINVDCx20`` on the hop after ``u_bf_decoder.ctl[2][13]`` in chain 1, and
the chain search took only cells named ``INV`` as inverters. Commit
``93bf4dc`` takes the clock inverters too and changes no build input. With
it, ``make scan-shift`` on the same build shifts all 16 chains with no wrong
bit (SHIFT PASS). The other seven own checks were not run again.

=====================================  ==============  ==============
figure                                 r60             r61
=====================================  ==============  ==============
setup, func, SS (ps)                   +43.7           +73.7
hold, FF (ps)                          +5.7            +7.3
hold endpoints below 8 / 10 / 15 ps    1 / 33 / 1,281  2 / 34 / 1,363
IR drop, VDD                           0.99%           1.05%
IR drop, VSS                           0.83%           1.19% (8.3 mV)
latest register, SS / TT / FF (ps)     348.6 / 275.8   320.4 / 256.0
                                       / 241.2         / 222.1
register skew, SS / TT / FF (ps)       52.7 / 41.8 /   57.3 / 47.9 /
                                       39.7            43.5
standard cells after layout            148,704         148,892 (1,416
                                                       spare)
hold cells                             8,646           6,948
  register data inputs alone           4,460           3,821
  scan inputs alone                    1,776           1,664
  SRAM inputs alone                    2,062           1,373
SLVT share                             4.24%           4.49%
global-route overflow, first pass      707             289
placed slack (ps)                      -42.5           -163.8
wire length (um)                       1,650,680       1,634,640
power, make power, SS / TT / FF (mW)   127.5 / 133.5   125.1 / 130.8
                                       / 150.9         / 147.4
power, sign-off, SS / TT / FF (mW)     149.9 / 154.5   147.6 / 152.0
                                       / 169.4         / 166.1
models against flat, SS / TT / FF      1.1 / 1.1 /     0.7 / 0.8 /
(ps)                                   1.0             0.7
=====================================  ==============  ==============

Sign-off's power at SS and FF comes from ``make signoff-power`` on the same
build, which writes a configuration for each corner into ``build/`` and runs
``--only power`` on it; TT is the whole run's figure. Hold endpoints are
counted by ``scripts/hold_endpoints.tcl`` with sign-off's FF parasitics.

The register skew at SS, 57.3 ps, keeps 2.7 ps of the 60 ps limit, less than
the 3.7 ps of release 1.1 that release 1.3 was to keep. The latest register
came 28 ps earlier than in r60 and the earliest 33 ps earlier (263.1 ps at
SS). The skew was not worked on in this release.

Hand-off and release
--------------------

``make handoff HANDOFF_RUN=r61`` in the same clone wrote the 12 views and
the manifest, and every check of the hand-off passed: the abstract has 2,413
M7 obstructions and 58 M7 pin shapes, none in one of the 30 reserved stripes;
both SDC files load on the netlist without a warning (2 clocks, 255 inputs,
232 outputs); the manifest finds the clock latency in every model (tree
213.3 to 376.4 ps at SS, 172.4 to 304.7 ps at TT, 151.5 to 263.6 ps at FF).
``make pin-table HANDOFF_RUN=r61`` changed only the run named in
``doc/pins.rst``: the same 487 signal and 2 supply pins at the same places.

``signoff run signoff/baguio_ldpc.toml --release -j 8 --out
build/signoff_release`` on the same build gave SIGNOFF FAIL: 27 checks
pass (``record`` among them, which the release bars judge), and ``mutants``
fails, 25 of 30 caught, since the release bars let no open item stand
(5,539 s, beside the hand-off and the power run at FF).
