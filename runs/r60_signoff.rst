r60: make signoff, hand-off and release from a clean checkout
==============================================================

r60 is commit ``6fa6c0b``: r58 with the hold repair taken to its causes
(``runs/r60_hold_at_causes.rst``) and the scan shift check moved to the
routed layout (commit ``d76052e``; the later commit changes records and
documents only). ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in
a clone of that commit with an empty ``build/``. It synthesized, ran the
flow to GDS, ran ``signoff run signoff/baguio_ldpc.toml -j 10 --record``
(signoff 1.6d, 4,243 s) and then the project's own checks, and exited 0.
The layout has the figures of trial t77 in ``runs/r60_hold_at_causes.rst``
(148,704 cells, the same slacks, clocks and wire length)::

  N/A   lock         (no locked limits in the clone, nothing compared)
  PASS  size         2 of 2 items passed, 123 s
  PASS  bench        16 of 16 items passed, 152 s
  PASS  design       14 of 14 items passed, 167 s
  PASS  placement    4 of 4 items passed, 177 s
  PASS  coverage     3 of 3 items passed, 180 s
  PASS  structure    7 of 7 items passed, 186 s
  PASS  grid         7 of 7 items passed, 268 s
  PASS  crossings    6 of 6 items passed, 519 s
  PASS  equiv        6 of 6 items passed, 637 s
  PASS  lvs          7 of 7 items passed, 2096 s
  PASS  electrical   13 of 13 items passed, 2184 s
  PASS  parasitics   3 of 3 items passed, 2192 s
  PASS  corners      11 of 11 items passed, 2208 s
  PASS  slack        42 of 42 items passed, 2210 s
  PASS  rtl          6 of 6 items passed, 2575 s
  PASS  gatesim      24 of 24 items passed, 2767 s
  PASS  power        4 of 4 items passed, 2794 s
  PASS  macros       11 of 11 items passed, 2812 s
  PASS  ir           2 of 2 items passed, 3489 s
  PASS  exceptions   3 of 3 items passed, 3841 s
  PASS  constrained  19 of 19 items passed, 3845 s
  PASS  clocks       16 of 16 items passed, 3845 s
  PASS  sdc          23 of 23 items passed, 3846 s
  PASS  routing      6 of 6 items passed, 4088 s
  PASS  drc          3 of 3 items passed, 4167 s
  OPEN  mutants      1 of 2 items passed, 4243 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
          equivalent) [open: ...]
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF OPEN baguio_ldpc (not signed off): 26 passed; open: mutants; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  own checks: 8 passed, 0 failed

The clone holds no locked limits, so its run compared none. In the working
copy ``signoff lock`` gives LOCK PASS. The one open item is the mutant row,
the best figure of three attempts on this draw (``doc/verification.rst``);
the survivors are the same five (0, 7, 10, 24 and 29).

=====================================  ==============  ==============
figure                                 r58             r60
=====================================  ==============  ==============
setup, func, SS (ps)                   +19.6           +43.7
hold, FF (ps)                          +7.8            +5.7
IR drop, VDD                           1.07%           0.99% (6.93 mV)
IR drop, VSS                           0.96%           0.83%
power, workload at TT (mW)             156.5           154.5
power, workload at SS / FF (mW)        151.7 / 172.1   149.9 / 169.4
clock insertion, SS (ps)               352.0           348.6
clock skew, SS (ps)                    56.3            52.7
SLVT share                             3.46%           4.24% (6,305)
cells after layout                     169,737         148,704
hold cells                             29,450          8,646
wire length (um)                       1,784,300       1,650,676
models against flat, largest           1.0 ps          1.1 ps
mutants, all modules                   25 of 30        25 of 30
verdict                                OPEN (1)        OPEN (1)
=====================================  ==============  ==============

The worst setup path at SS moved from the pre-decoder FIFO count into
``u_rob.u_bank2`` (r58) to ``u_slot_manager.window_read_pointer`` into
``u_chain_out.head_start``; the worst hold at FF is
``u_write_rotator.data_out[694]`` into an input of the SRAM ``u_post5``
(``wd_in[54]``). Power at SS and FF is sign-off's ``power`` check with
``[power] corner`` set to SS or FF in a configuration outside the
repository that includes ``signoff/baguio_ldpc.toml`` and changes nothing
else, run as ``signoff run CONFIG --only power -j 3`` on this build and on
a rebuild of r58 (commit ``ba6ec0b``, ``make flow NUM_CORES=8`` in a clone
with an empty ``build/``). TT is the figure of each whole run.

The own checks on the same build: placed slack -42.5 ps (r56's placement),
floorplan check pass (M7 34.5% free, 16 chains of 14 x 2,187, 2,174 and 373
flops, 33,165 scan flops), clocks within 380 and 60 ps at SS, TT and FF
(348.6 / 52.7, 275.8 / 41.8 and 241.2 / 39.7 ps), SLVT 4.24%, both
equivalence proofs (exit 0), the reset check (8,341 core and 2,415 fabric
cycles), scan shift through the 16 routed chains (every bit out as
expected), and the abutted pair within 1.1, 1.1 and 1.0 ps of flat timing
at SS, TT and FF.

Hand-off and release run
------------------------

After ``make signoff``, ``make handoff HANDOFF_RUN=r60`` wrote the 12 views
and the manifest from the same build, each corner's model in a session of
its own from constraints without ``set_driving_cell``. Every check of the
hand-off passed: no M7 shape of the abstract in one of the 30 stripes
(2,569 M7 obstructions and 58 M7 pin shapes), both constraint files (2
clocks, 255 inputs and 232 outputs each) loading on the netlist without a
warning, and the latency found in every model. The manifest gives the
tree arcs of the clock pin as 228.3 to 406.2 ps at SS, 188.1 to 326.7 ps at
TT and 166.8 to 284.3 ps at FF, and clock-to-output from 375.4, 297.8 and
254.4 ps. The upper ends are the falling edge at the largest input slew of
the table; at SS the rising edge runs from 228.3 to 342.6 ps at the
smallest input slew. ``make pin-table HANDOFF_RUN=r60`` wrote
``doc/pins.rst`` again (487 signal pins and 2 supply pins), and the file was
unchanged: its run was r60 already, and no pin moved from r58. Then
``signoff run signoff/baguio_ldpc.toml --release -j 10 --out
build/signoff_release`` ran on the same build::

  FAIL  mutants      1 of 2 items passed, 3622 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
          equivalent)
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL baguio_ldpc (not signed off): 27 passed; failed: mutants; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed as in the run above, and ``record`` found the
figures within 2% of those that ``make signoff`` had written (3,712 s in
all). Under the release bars an open item fails, so the mutant row that
leaves ``make signoff`` OPEN makes the release run FAIL. This is the verdict
of release 1.2. Nothing was changed between the four commands.

.. image:: pictures/r60_final.png
