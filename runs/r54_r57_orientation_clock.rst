r54 to r57: the rtl check's range, the macro orientation and the clock trunks
=============================================================================

r54 is r53 with one RTL change (commit 2b4f594): the pre-decoder's flip
thresholds ``flip_at`` are declared ``[3:0]`` and indexed by count - 1, where
they were declared ``[4:1]``. The sign-off rtl check pairs the bits of a packed
range by position and had paired the ``[4:1]`` range with the wrong bits of the
netlist. The netlist has the same 124,906 cells, the bench passes in 12 runs,
and r54 placed at -32.38 ps and routed at +4.74 ps in the flow, the figures of
r53 to the last digit.

The floorplan check failed on two macros whose pins faced away from the mean
x of their data logic (r53): the hard-decision store (``MY``, logic at x 36.5
um, centre 40.5 um) and LLR bank 1 (``R0``, logic at 66.3 um, centre 52.6 um).
The first attempt, r50 to r52, held the stores' read registers at their pins
and turned the hard-decision store west, and left the loader's parity check
134 ps short behind bank 1's held read register. A read of r54's placement
showed the causes:

* The hard-decision store's read registers (``u_hd_store.rdata``) and its
  write-data gates lie at x 28 to 30 um, west of the macro, beside the
  pre-decoder's other registers, although its pins faced east.
* Bank 1's read registers lie at x 93 um, in the east LLR channel beside the
  loader that reads them, 50 um east of its pins, while capture's write-data
  gates lie at 39 um in the west channel.

Three placements from r54's netlist judged the answers, each at placement
(``make placed-timing``) and with ``make check-floorplan``:

=====  ==============================================  ========  ========  ==========================
run    floorplan                                       WNS (ps)  TNS (ns)  orientation
=====  ==============================================  ========  ========  ==========================
r54    as r53                                          -32.4     -0.07     two macros fail
r55a   hard-decision and weak-flag stores swapped      -110.9    -0.46     weak-flag store fails
       (hard-decision store R0 in the east place)                          (logic 26.9, centre 40.5);
                                                                           bank 1 fails
r55b   bank 1 turned east (``MY``) across an 8 um      -22.3     -0.05     hard-decision store fails
       routing gap before bank 2
r55    r55b with the hard-decision store turned west   -42.5     -0.09     pass
       (``R0``) in its place
=====  ==============================================  ========  ========  ==========================

The swap (r55a) is the second attempt: both stores take their write data from
capture in the west, so the weak-flag store's logic followed capture, and the
pre-decoder's state register and the transfer's read word fell up to 111 ps
short. r55b
turned bank 1 to face its reader. Capture's write data now crosses the macro
on M5 and M6, and the read registers sit by the loader as before, so the
placement improved to -22.3 ps. r55 adds the hard-decision store turned
west, towards the registers that already lay there, without holding any read
register: the floorplan check passes for every macro. Its worst placed paths
run from the slot manager to the reorder buffer's flag register::

    -42.5  u_slot_manager.rob_uncorr[5]       <- u_slot_manager.predecode_sequence[1]
    -33.9  u_ms_engine.u_schedule.read_at_layer0 <- u_ms_engine.u_schedule.read_layer[2]
    -11.0  u_ms_engine.u_schedule.read_pos[0]
    -5.9   u_bf_decoder.state[0]

The first path is wire (an x1 inverter drives 124.6 ps of it), which the
repairs after the clock tree fix: r55 routed with the flow's setup slack at
+35.6 ps, hold met, no router violation, and the first global route ending
at 996 tracks of overflow where r53 ended at 1,699 (commit 8a11a4c).

=============================  ==========  ==========
figure                         r53         r55
=============================  ==========  ==========
placed WNS (ps)                -32.4       -42.5
flow setup slack (ps)          +4.7        +35.6
flow hold violations           0           0
router violations              0           0
first global route overflow    1,699       996
floorplan check                2 macros    pass
=============================  ==========  ==========

The project's own checks on r55 passed but for the clock check: the latest
register at SS was clocked at 383.6 ps, over the 380 ps target (skew 58.0
ps). The 93 registers above 370 ps are all lane registers behind a clock gate
that synthesis inferred inside the lane gate's tree (``clockgate$_1103``, at x
256 um, y 85 um), so they sit two gates deep. The tree builder sized the
gated tree behind it for its load alone: x8 buffers drive 89 um and then 71
um to the leaves, 126 ps from the gate to the register. Two trials redid the
flow from the clock tree:

=====  ===============================================  =======  =======  ======  =========
run    trunk buffers made BUFx16f after the tree is     SS max   SS skew  FF max  flow setup
       built                                            (ps)     (ps)     (ps)    (ps)
=====  ===============================================  =======  =======  ======  =========
r55    none                                             383.6    58.0     260.9   +35.6
r56    every buffer that drives a clock buffer or gate  379.5    56.4     263.4   +5.9
       (686)
r57    only those behind a clock gate (515)             387.4    59.7     267.2   +9.6
=====  ===============================================  =======  =======  ======  =========

r56 meets both targets at SS and FF and routes with hold met and no router
violation; it is the layout of record (commit 71b1d14), although its margin
on insertion is 0.5 ps. r57 shows that the trees above the gates must be
made faster as well: left as built, they put the nested gates later again.
The larger trunks cost setup margin in the flow, +5.9 ps against +35.6 ps,
because the mean insertion rose from 343.4 to 349.0 ps while the launch of
the worst paths did not move. A trunk planned on the upper layers was
not tried.

.. image:: pictures/r56_final.png

Not run on r55a, r55b and r57: routing (r55a, r55b) and the other own
checks (r57). The whole sign-off run on r56 is recorded in
``r56_signoff.rst``.
