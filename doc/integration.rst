Integration
===========

Baguio-LDPC is delivered as one hard macro, ``baguio_ldpc``, that the ONU
places four times in a row, west to east, with abutting edges. Every instance
is the same GDS, and each one is told its place in the row only by
CTRL.PHASE. The layout of record is run r66 (commit ``f58de8f``), and every
figure in this document is of r66 unless another run is named.

Block and abutment
------------------

The die is 356.352 x 274.050 um, 29 periods of the M7 reservation wide. Every
east pin lies at the same offset and on the same layer as its west partner,
so ``line_out_*`` and ``chain_out_*`` of one instance meet ``line_in_*`` and
``chain_in_*`` of the next without routing. The line and the chain cross an
instance in exactly three core cycles.

============  ======================================================================
instance      connection
============  ======================================================================
westmost      ``line_in_*`` from the ONU's line, ``chain_in_*`` (all 35 bits) tied low
inner         ``line_in_*`` and ``chain_in_*`` from the western neighbour by abutment
eastmost      ``chain_out_*`` is the decoded stream, ``line_out_*`` may be left open
============  ======================================================================

The line reaches instance k (0 in the west) 3k cycles after the westmost
instance, and the chain leaves it 3(3 - k) cycles before the east end of the
row. Every window therefore appears on the eastmost ``chain_out_*`` exactly
15,369 core cycles after the last beat of its codeword on the westmost
``line_in_data``, whichever instance decoded it.

The port budgets of ``constraints/func.sdc`` assume the neighbouring
instance. Delays count from the mean clock arrival at the block's registers,
so they hold at every corner as the tree scales.

================================  =========================================================
ports                             constraint
================================  =========================================================
``line_in_*``, ``chain_in_*``     arrival at most 289 ps after the clock, hold 0 ps
``line_out_*``, ``chain_out_*``   289 ps outside to the capturing register, hold 0 ps, 5 fF
AHB inputs                        arrival at most 1,250 ps after ``fabric_clk``, hold 0 ps
AHB outputs                       1,250 ps outside, hold 0 ps, 10 fF
``core_rst_n``, ``fabric_rst_n``  at most 723 ps from the pin to the registers, no hold
``scan_in``, ``scan_out``         untimed in functional mode (see Test)
================================  =========================================================

Every input is timed with a ``BUFx4`` LVT driver. The abutted pair meets
these budgets with room to spare (see Models against flat).

Clocks
------

``core_clk`` runs at 1.3824 GHz (723 ps) and ``fabric_clk`` at 400 MHz
(2.5 ns). The two are asynchronous, and every crossing inside the block
passes a two-flop synchronizer or a handshake, so the ONU need not relate
them. ``fabric_clk`` may run slower, down to 346 MHz. Below that, an event
report of the core can hold a single fabric clock edge, and a metastable
sample at that edge would lose it (:doc:`specification`, Status counters and
interrupts). Timing is signed off at 400 MHz. Both trees enter at the south
edge.

The insertion delay below runs from the clock pin to every clock sink, the
clock pins of the registers and of the 20 SRAMs. Each arrival is taken
midway between the early and the late arrival, so the OCV derates of the
constraints count neither as insertion nor as skew. The figures come from
``make check-clocks``, which reads the routed DEF and its own extraction, one
corner in each session. The limits are 380 ps of insertion and 60 ps of skew
over every sink at every corner.

======  ==========  ======  =========  ========  ========  =========  ======
corner  clock       sinks   mean (ps)  min (ps)  max (ps)  skew (ps)  result
======  ==========  ======  =========  ========  ========  =========  ======
SS      core_clk    36,388  334.8      320.7     370.9     50.2       pass
TT      core_clk    36,388  267.9      253.7     302.1     48.4       pass
FF      core_clk    36,388  233.3      218.9     266.9     48.0       pass
SS      fabric_clk  385     68.3       63.4      76.4      13.0       pass
TT      fabric_clk  385     52.1       48.0      57.9      9.9        pass
FF      fabric_clk  385     43.2       39.7      47.8      8.0        pass
======  ==========  ======  =========  ========  ========  =========  ======

At SS the latest register is reached 9.1 ps inside the 380 ps limit. The
SRAM clock pins lie inside the registers' range at every corner, from 324.6
to 343.6 ps at SS and 222.5 to 247.4 ps at FF. The registers' leaves are
trimmed to a common window after the tree is built, the SRAM clocks are held
from 3 ps before to 25 ps after the registers' median, and a clock ECO on the
routed design gives the buffers of the earliest sink groups their LVT
flavour (:doc:`floorplan`, Clock tree; ``runs/r66_clock_skew.rst``). Before
these steps, r65 measured 73.0, 62.3 and 56.7 ps over every sink.

The routed block of r66 holds 11,347 hold cells in its 168,240 standard
cells, 1,416 of them spare cells: 2,435 delay scan inputs alone, 3,794 SRAM
inputs alone, 4,914 register data inputs alone and 203 inputs of several
kinds, and the hold ECO after routing added one (``runs/r66_clock_skew.rst``).

Balancing core_clk across the row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock pins of the Liberty models carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, the earliest and the latest insertion of the
block's own tree as a function of the transition at the pin. They are there
for the ONU's clock tree builder and are not an extra latency.

======  ==============================  ==============================
corner  min_clock_tree_path, rise (ps)  max_clock_tree_path, rise (ps)
======  ==============================  ==============================
SS      297.8 to 321.6                  362.9 to 386.5
TT      236.1 to 252.5                  293.9 to 310.2
FF      203.3 to 215.6                  258.4 to 270.6
======  ==============================  ==============================

The ranges run from an ideal transition to 316 ps at the pin, with the OCV
derates of the constraints. The ONU builds
its tree to the four ``core_clk`` pins as balanced sinks with this insertion,
and drives each pin with the same transition, so that the registers of all
four instances see the same mean arrival. The skew between neighbouring
``core_clk`` pins must stay within the hold uncertainty of the constraints
(8 ps), so that the port budgets, which each instance meets on its own, also
hold between instances. The abutted pair leaves 75.9 ps of hold slack at FF
and 301.5 ps of setup slack at SS at zero skew between the pins. The
earliest insertion is that of a register; the SRAM clock pins lie inside
the registers' range.

The ONU times its own tree only up to the ``core_clk`` pin and adds nothing
for the block's tree, which the model arcs already contain.

``fabric_clk`` serves the AHB-Lite port of each instance and needs no
balancing between instances beyond what the AHB interconnect asks. Its port
budgets also count from the mean arrival at the registers.

Power
-----

The block's supply enters through 29 VDD and 29 VSS straps on M7 (0.544 um
wide, 12.288 um pitch). Static IR drop inside the block must stay within 3%
of the supply on each rail (21 mV of the 0.7 V that sign-off's analysis
takes), measured from ideal supplies at the M7 straps,
with each fakeram7_2048x39 drawing 2.5 mW and each fakeram_256x128 1.2 mW.
The ONU's grid must therefore deliver the supply at the straps, and the drop
of its own grid comes on top of the block's.

=====  =====================  ============================================
rail   sign-off run on r66    worst place
=====  =====================  ============================================
VDD    1.39% (9.74 mV)        ``clkbuf_8_3_0_core_clk`` at (96.3, 60.8) um
VSS    1.36% (9.50 mV)        ``clkbuf_8_3_0_core_clk`` at (96.3, 61.0) um
=====  =====================  ============================================

The block thus takes 46% of the 3% that the limit allows inside it (40% on
r61, 33% on r60, whose M6 straps stood three times as close).

Power at each corner
~~~~~~~~~~~~~~~~~~~~

``make power`` reads the routed database of r66 with its SPEF and the
functional constraints, one corner in each session, and annotates the
switching activity of an RTL simulation of the bench case ``workload`` (full
line rate, 30 own codewords of 120, one in ten spilled to the engine). Each
register of the layout takes the toggle rate and duty of its RTL bit by
name, and the SRAM pins and the input ports take those of the simulation
likewise. The activity of every other pin is propagated through the logic.
36,753 of the 36,871 registers (all but the 118 spare flops), all 4,620
SRAM signal pins and all 253 inputs other than the clocks are annotated. The
script fails below 95% in any of the three groups. It was run on the routed
database of trial t11, whose database hashes at every stage equal those of
r66 (``runs/r66_clock_skew.rst``).

The window is the steady part of the workload, core cycles 17,280 to 55,680
(38,400 cycles, 27.8 us), in which capture, the pre-decoder, the engine and
the chain output all run. It captures 20 own codewords, two of which spill
to the engine, and sends 20 windows down the chain. Glitches are not counted,
because the simulation has no cell delays.

======  =========  ========  =========  =======  ===============  ==============
corner  total      internal  switching  leakage  SRAM macros      standard cells
======  =========  ========  =========  =======  ===============  ==============
SS      123.5 (e)  100.8     16.3       6.42     77.3 (e), 62.6%  46.2
TT      128.1 (e)  104.4     20.7       3.05     77.3 (e), 60.3%  50.8
FF      143.9 (e)  114.8     26.3       2.85     77.3 (e), 53.7%  66.6
======  =========  ========  =========  =======  ===============  ==============

The figures are in mW, and those marked (e) are estimates. The fakeram views
exist at the typical corner only (0.7 V), and their power is mostly the
energy of the clock pin (1.345 pJ on each edge), which is drawn in every core
cycle whether the macro is selected or not. The SRAM figure is therefore the
same at every corner, and each of the 20 macros takes about 3.9 mW. On r61
the totals were 125.1, 130.8 and 147.4 mW. The
internal figure includes it.
Leakage is highest at SS, whose libraries are characterized at 100 C.

Sign-off's power check works on the same case at TT. Two differences
separate its figure from that of ``make power``. Sign-off adds the supply
figures of the drop analysis (29.2 mW for the 20 macros) to the macros'
Liberty power. It also averages the activity over the whole case (53.0 us),
whose first 16,719 cycles carry no chain output and whose last 15,200 cycles
no line traffic, where ``make power`` takes the steady window. Run over the
whole case (core cycles 0 to 73,200) on r55, ``make power`` came within
1 mW of sign-off's standard-cell figure of r53.

================  ==============  ==============  ====================
TT (mW)           steady window   whole case      sign-off run
                  (r66)           (r55)           (r66)
================  ==============  ==============  ====================
standard cells    50.8            50.6            44.4
SRAM macros       77.3 (e)        77.4 (e)        106.4 (e)
total             128.1 (e)       128.0 (e)       150.8 (e)
================  ==============  ==============  ====================

The first two columns are ``make power``. With the 29.2 mW of the drop
analysis added, the whole case of r55 gives 157.2 mW. The whole case was not
run on r61 or r66. On r61 the three columns read 53.4, 50.6 and 45.4 mW for
the standard cells and 130.8, 128.0 and 152.0 mW in all.

Sign-off's power check was also run at SS and FF on r66 by ``make
signoff-power``, which changes only its corner. It gives 147.3 mW at SS,
150.8 mW at TT and 164.6 mW at FF, against 147.6, 152.0 and 166.1 mW on r61
and 149.9, 154.5 and 169.4 mW on release 1.2 (r60).

Reset and bring-up
------------------

``core_rst_n`` is asserted asynchronously and released through the block's
two-stage synchronizer, so ``core_clk`` must run at its release.
``fabric_rst_n`` is the AHB-Lite HRESETn and is released on a
``fabric_clk`` edge. A core reset leaves the line and the chain passing
through, and neither reset clears the codeword counter, which only CTRL.SYNC
does.

1. Start both clocks and release ``fabric_rst_n`` and ``core_rst_n``. The
   core's registers take the reset at ``core_clk`` edges, so ``core_clk``
   must run while ``core_rst_n`` is asserted, and STATUS shows the reset
   value only after that.
2. With the line idle, write BF_THRESHOLD, BF_LIMIT and ITER_LIMIT if the
   reset values do not suit.
3. Write CTRL in instance i with ENABLE = 1, PHASE = i and SYNC = 1, in all
   four instances while the line is still idle. A CTRL write sets every
   field, so SYNC goes with ENABLE and PHASE in one write.
4. Wait until STATUS.CAPTURE_ENABLED reads 1 in every instance. The
   configuration then is in force in the core, and the SYNC of the same
   write, which crosses on a shorter path, has arrived.
5. Start the line. The first codeword after SYNC is codeword 0, and instance
   i captures codewords i, i + 4 and so on.

To move an instance to another phase, write ENABLE = 0, wait until
STATUS.CAPTURE_ENABLED reads 0, and write the new PHASE together with
ENABLE = 1. After a fabric reset alone capture is disabled and the
registers hold their reset values. Software writes them again, and CTRL with
ENABLE and PHASE but without SYNC, because the codeword counter kept
counting. After a core reset alone capture resumes by itself at the next
own codeword, since the configuration returns from the fabric within 40 core
cycles of the release.

Test
----

=============  =====  ==================================================================
port           width  use
=============  =====  ==================================================================
``test_mode``  1      1 for the whole scan test, bypasses both reset synchronizers
``scan_en``    1      1 to shift, 0 to capture
``scan_in``    16     chain inputs, chain i on ``scan_in[i]``
``scan_out``   16     chain outputs, chain i on ``scan_out[i]``
=============  =====  ==================================================================

In functional operation ``test_mode`` and ``scan_en`` are tied low and
``scan_in`` to any constant. Sign-off and the project's checks time the
functional mode with both held at 0.

Every flop but the reset synchronizer and the first stage of each two-flop
synchronizer is a scan flop (``SDFH``). The chains are stitched after
placement and ordered again once the clock tree is built (:doc:`floorplan`,
Scan). The chains below are those of the scan shift simulation of r66's
routed layout, which passes. ``SDFH`` has only an inverting output, so a chain with an odd
count of inversions (parity 1) returns its input inverted.

=======  ==============  ======  ======
chain    clock           flops   parity
=======  ==============  ======  ======
0 to 13  ``core_clk``    2,425   1
14       ``core_clk``    2,414   0
15       ``fabric_clk``  373     1
=======  ==============  ======  ======

The 36,737 scan flops are all on a chain; the 118 flops of the spare cells
are kept off the chains. No chain crosses between the
clocks.

Shift follows ``constraints/shift.sdc``. Both clocks run at up to 100 MHz
(10 ns) and need not be aligned with each other. ``test_mode`` and
``scan_en`` are held at 1 for the whole shift, and ``scan_in`` and
``scan_out`` have 4 ns of budget each way against the mean arrival of their
chain's clock. Both resets are released before the first shift cycle and
stay released, because in test mode the reset ports reach the flops directly.
A reset may change only while the clocks are stopped. A capture cycle is a
pulse of the chain's clock with ``scan_en`` at 0 and ``test_mode`` at 1.
There is no capture mode in the constraints. The layout flow times the
functional paths at 723 ps with ``test_mode`` and ``scan_en`` free, which
includes the reset bypass of test mode.

Reserved metal and keep-outs
----------------------------

M7 is kept free for the ONU's north-south buses in stripes of 64 tracks
(4.096 um) at a pitch of 192 tracks (12.288 um). One stripe starts at the
west die edge in every period and one more ends at the east die edge, 30
stripes and 1,920 of the 5,568 M7 tracks (34.5%) at 29 periods. The block's
M7 supply straps lie between the stripes, centred 5.0 um (VSS) and
7.044 um (VDD) from the start of each period. The block has no metal above
M7.

The LEF abstract gives the block's metal on every layer from M1 to M7 as
obstructions, and ``scripts/check_abstract.py`` confirms that none of its M7
shapes lies in a reserved stripe. The ONU's buses cross the block in those
stripes and above M7. The block's rows end 2.16 um (8 rows) inside the die
on every side, and its macros keep a 2 um halo inside the core, so abutted
instances need no placement halo between them.

===========================  ======  ======  ===================================
pins                         edge    layer   band (um from the south-west corner)
===========================  ======  ======  ===================================
``line_*``, ``chain_*``      west    M4, M6  y 29.292 to 72.492
``line_*``, ``chain_*``      east    M4, M6  y 29.292 to 72.492
scan, test, ``core_*``       south   M5      x 155.772 to 210.972
AHB, ``fabric_*``            south   M5      x 295.404 to 353.532
===========================  ======  ======  ===================================

The ONU must leave the two south bands reachable on M5. The offset of every
pin is in :doc:`pins`.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the routed
layout and the views of ``make views``:

================================  ===================================================================
file                              contents
================================  ===================================================================
``baguio_ldpc.gds``               the flow's merged final GDS
``baguio_ldpc.lef``               abstract with outline, pins and obstructions, M7 stripes free,
                                  checked by ``scripts/check_abstract.py``
``baguio_ldpc_{ss,tt,ff}.lib``    one timing model for each corner, each from its own session
``baguio_ldpc_{ss,tt,ff}.spef``   parasitics of the routed layout for each corner
``baguio_ldpc.v``                 routed netlist without taps, fillers and decaps
``baguio_ldpc_physical.v``        the same with them and with every cell's VDD and VSS
``baguio_ldpc_func.sdc``          functional constraints with every value resolved
``baguio_ldpc_shift.sdc``         shift constraints with every value resolved
``MANIFEST.txt``                  run, commit, size and SHA-256 of each view, and the notes
================================  ===================================================================

Each model is written in a session that has loaded only its own corner,
because with several corners loaded the fast model takes the slow
clock-to-output delays. The constraints are those of ``constraints/func.sdc``
without the ``set_driving_cell`` lines, since the driver of the clock port
would otherwise be added to every arc. Clocks are propagated, so the models
include the clock tree. A clock-to-output arc includes the insertion delay
of the launching register, and a setup or hold arc that of the capturing
register. The ONU must drive ``core_clk`` of every instance as an ideal clock
pin, without adding the block's insertion delay again. The manifest script
fails when a clock-to-output arc is shorter than the earliest insertion of
the tree, which would show that the latency is missing. The SRAM views are
typical only, so every figure that passes through an SRAM is an estimate.

The kit's extraction rules hold a single RC model, so the three SPEF files
are extracted with the same model, and on r66 they are identical. The resolved SDC files
are read at SS against the routed design with its SS parasitics. Their port
delays count from the clock pin of the one register whose arrival is nearest
the mean arrival of the tree (``-reference_pin``), so they follow the tree at
every corner and need no helper script. Each is loaded once more on the
routed netlist, and any warning fails the hand-off.

``make handoff HANDOFF_RUN=r66`` on r66 passes every one of these checks.
None of the 2,673 M7 obstructions and 58 M7 pin shapes of the abstract lies
in one of the 30 stripes, both SDC files load on the netlist without a
warning (2 clocks, 255 inputs, 232 outputs), and the manifest finds the
latency in every model:

======  ===============================  ===========================
model   clock tree arcs of core_clk      shortest clock-to-output
======  ===============================  ===========================
SS      297.8 to 434.4 ps                398.9 ps
TT      236.1 to 357.4 ps                312.3 ps
FF      203.3 to 314.5 ps                265.8 ps
======  ===============================  ===========================

The manifest names commit ``f58de8f`` as modified: the sign-off run had
rewritten ``runs/signoff.csv`` in that checkout with its ``--record``
figures.

The tree ranges take in both edges and every transition of the tables.

The block is timed with an OCV derate of 0.95 early and 1.05 late. The setup
and hold arcs of the models include it, the clock-to-output arcs do not, so
the top must apply the same derate to the ``baguio_ldpc`` cell as to its
standard cells (``tests/cases/abut/abut.sdc``).

Models against flat
-------------------

``make abut-timing`` builds a top of two instances, ``u_west`` and
``u_east``, whose ``line_out_*`` and ``chain_out_*`` meet the other's
``line_in_*`` and ``chain_in_*`` with no wire between them, and times every
boundary pin once flat (routed netlists with each instance's parasitics) and
once with the models, at SS, TT and FF. The two must agree within 10 ps on
every pin. On r66 they agree on all 181 pins at every corner.

======  ===========  ==========  ===========  ==========  ==================  ======
corner  flat setup   flat hold   model setup  model hold  largest difference  result
======  ===========  ==========  ===========  ==========  ==================  ======
SS      301.5 ps     154.6 ps    300.1 ps     154.4 ps    1.4 ps              pass
TT      415.9 ps     105.8 ps    414.4 ps     105.6 ps    1.5 ps              pass
FF      481.3 ps     75.9 ps     479.8 ps     75.8 ps     1.5 ps              pass
======  ===========  ==========  ===========  ==========  ==================  ======

The slacks are the worst boundary slack of the pair. The largest differences
are in setup, on ``line_in_valid`` of ``u_east``.

Not run
-------

The power figures rest on RTL activity. A simulation of the routed netlist
and glitch power were not run, and no SRAM view exists at SS or FF, so the
SRAM power is that of the typical view at every corner.
