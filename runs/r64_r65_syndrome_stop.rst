Runs r64 and r65: engine stop at zero syndrome, SRAM clocks within the skew limit
=================================================================================

Cause and fix
-------------

Requirement 3 stops the engine at zero syndrome, and a result is flagged
only when it is not a codeword. Up to release 1.3 and run r63 the engine
stopped on a clean iteration instead, one in which every check read even
parity and no write-back changed a sign. A codeword that became correct in
its last allowed iteration therefore went out flagged, and below the limit
the engine ran one more iteration than it needed. The case
``last_iteration`` shows both: on the RTL of commits ``06bab16`` and
``299dcea`` CORRECTED reads 0 where 1 and 2 are expected, and every word of
the first window carries ``chain_out_uncorr`` although its syndrome is zero.

The engine now keeps the syndrome of the posterior store's hard decisions in
``u_syndrome`` (21 layers of 128 bits). A layer takes the parity of its checks
as read, and every later write applies its sign changes to the layers of its
column, through one 128-bit rotator, one layer a cycle. The stop decision
comes four cycles after an iteration's last write (two at 64 lanes). The next
iteration's first write is due in that cycle and is held back at its last
pipeline register. The drain is four cycles shorter, so the engine is idle
again 320 cycles after the last write as before.

Three assertions guard the timing: ``a_parity_alone`` (no sign change reaches
a layer while it takes its read parity), ``a_steps_done`` (a write's changes
are all applied before the next write's) and ``a_no_write_undecided`` and
``a_no_write_at_stop`` (no posterior write between an iteration's last write
and its decision, or at and after the stop). Each fired on a deliberately
broken copy: the decision one cycle late, the parity put into the layer
before, the steps at half rate, and the hold-back removed. Against the
model's expected files of all seventeen scenarios the bench failed the
second and third copies in four runs each (``burst``, ``hazard``,
``last_iteration``, ``shortened``), and passed the first and the fourth in
every run, because the next iteration's first write changed no sign that a
window carries. Only the assertions catch those two; a failed assertion fails
a run of the sign-off bench.

The three locked cases ``burst``, ``hazard`` and ``sign_change`` fail on the
new RTL, because their expected files were written for the earlier rule. With
the files that the model writes for the rule as built, all seventeen
scenarios pass (``make model-cases``). Six more held cases change only in the
cycles of CORRECTED and DEADLINE_STOPS events, which the bench does not
compare exactly, and pass. ``signoff/pending`` lists what changes in each.

The first layouts clocked the SRAMs as before, each as early as its write
side allowed, which left the skew over every sink at 93.0 ps at SS (t04). The
SRAM clock targets are now held from 15 ps before to 25 ps after the
registers' median clock arrival as estimated when the tree is built.

Trials
------

Each ran ``make flow NUM_CORES=8`` in a clone. t05 to t07 restarted from the
clock tree stage of t04 with only ``flow/sram_clock.tcl`` changed. Skew is
over every clock sink, the 20 SRAM clock pins included, from
``make check-clocks``. Overflow is that of the first global route.

===  ===========================================  ========  =====  ========  =====  =====================  =======
run  change                                       placed    flow   GR        hold   skew SS / TT / FF      routed
                                                  slack     setup  overflow  cells  (ps)                   cells
===  ===========================================  ========  =====  ========  =====  =====================  =======
r63  before the syndrome                          -88.0 ps  +46.0  362       6,664  91.3 / 70.4 / 64.3     149,153
t03  syndrome behind its own clock gates          -36.6 ps  +25.1  606       8,621  166.6 / 132.1 / 114.3  164,479
t04  next write held back at its register         -25.8 ps  +51.8  715       6,212  93.0 / 67.3 / 58.1     162,606
t05  SRAMs from 48 ps before the latest register  .         +25.4  .         .      99.5 / 83.7 / 75.7     .
t06  SRAMs within 25 ps of the register median    .         +42.4  729       7,192  64.8 / 46.3 / 36.7     162,479
t07  SRAMs from 15 ps before to 25 ps after it    .         +43.1  778       7,686  56.1 / 40.4 / 36.7     164,285
===  ===========================================  ========  =====  ========  =====  =====================  =======

Synthesis gave 142,621 cells for the first syndrome (``b1f7fc2``), where each
syndrome bit was a flop on the free-running clock behind four gates, 141,062
once the column table was read by index (``a0f8bb8``), and 138,216 to 138,676
with an explicit clock gate for each layer's part (t03, t04), against 126,266
in r63. The flows of the first two were stopped at placement.

In t03 the stop gated the posterior store's write enable, so every posterior
SRAM's address and enables depended on the stop register. The SRAM inputs
took 2,877 hold cells, and the LLR banks were clocked up to 422 ps at SS,
over the 380 ps limit. t04 holds the write back at its pipeline register
instead. In t05 the floor below the latest register left SRAMs that needed no
advance at their first feed, which came late. t06 and t07 hold every SRAM
near the registers' median. The SRAM inputs then need more hold cells
(2,847 in t07 against 2,070 in t04).

The syndrome stop at 64 lanes, where two rotators serve the syndrome and the
decision comes two cycles after the last write, was run with the scenarios
``last_iteration``, ``workload`` and ``hazard`` set to 64 lanes against the
model's expected files for them, on a copy of the RTL whose top defaults to
64 lanes. All three passed with no assertion fired. The sign-off bench runs
at 32 lanes only.

Runs r64 and r65
----------------

Run r64 was ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clone of
commit ``4c39def`` with an empty ``build/``. Its layout repeats t07, and its
own checks passed 8 of 8, the skew over every sink among them. Sign-off
failed on one goal alone: the floorplan had widened the die to 30 M7
periods (368.6 x 283.5 um, 104,510 um2, against 98,000) for the syndrome's
cells at 62% utilization. Commit ``97ab9df`` holds the outline at the 29
periods of the RTL freeze, and run r65, the same command in a clean clone
of that commit, starts at 63.6% and places at 65.4%.

::

  OPEN  coverage     1 of 2 items passed, 64 s
  OPEN  bench        13 of 16 items passed, 166 s
  OPEN  mutants      0 of 1 items passed, 620 s
  PASS  lvs          7 of 7 items passed, 1512 s
  PASS  slack        42 of 42 items passed, 1930 s
  OPEN  gatesim      18 of 24 items passed, 3846 s
  PASS  ir           2 of 2 items passed, 4528 s
  PASS  drc          3 of 3 items passed, 4908 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF OPEN baguio_ldpc (not signed off): 23 passed; open: bench, coverage, mutants, gatesim
  OPEN clock_check (listed in signoff/pending)

Every open item is one of the three cases whose fixed expected files follow
the earlier stop rule. At the smaller outline the register tree spread
wider, and the project's clock check failed at SS and TT; the SRAMs stayed
inside the registers' range.

==========================================  ==============  ==============
figure                                      r63             r65
==========================================  ==============  ==============
setup, SS (sign-off)                        +52.6 ps        +49.8 ps
hold, FF (sign-off)                         +7.0 ps         +4.8 ps
flow setup                                  +46.0 ps        +42.0 ps
placed slack, SS                            -88.0 ps        -33.1 ps
global-route overflow, first pass           362             353
standard cells synthesized                  126,266         138,216
standard cells routed, spares included      149,153         167,455
hold cells                                  6,664           10,408
  on register data inputs alone             3,471           5,171
  on SRAM inputs alone                      1,501           3,216
  on scan inputs alone                      1,620           1,880
clock insertion, SS / TT / FF (ps)          337.7 / 271.2   368.9 / 298.1
                                            / 241.0         / 261.4
skew over every sink, SS / TT / FF (ps)     91.3 / 70.4 /   73.0 / 62.3 /
                                            64.3            56.7
skew over register pins, SS / TT / FF (ps)  58.7 / 47.2 /   73.0 / 62.3 /
                                            42.3            56.7
utilization, placed                         62.9%           65.4%
IR drop, VDD / VSS                          1.63 / 1.49%    1.38 / 1.45%
power, sign-off, TT                         152.4 mW        150.3 mW
SLVT share                                  3.08%           4.11%
==========================================  ==============  ==============

Not run for r65: ``make power``, sign-off's power at SS and FF, the hand-off
views, the pin table and ``make model`` (the ownership model). CI was not
run here.

.. image:: pictures/r65_final.png
   :width: 420

.. image:: pictures/r65_congestion.png
   :width: 420
