r35 to r53: placed slack after r33
==================================

r33 was routed and signed off at function and timing, but placed at -52.8 ps
against the target of about 5% of the period (-36 ps). From r35 on, each run
answered the worst placed families of the runs before it with a change to the
RTL or to the floorplan script and was judged with ``make placed-timing``
(functional view, SS, scan and test mode held at 0) on a machine where the
flow was rebuilt from the committed files: the rebuilt r33 placed at exactly
-52.8 ps again, and one placement (r37) gave the same slack to the last digit
with six threads as with eight.

As in r16 to r34, a small change to the netlist moves the whole placement, so
that most runs had one family short and a different one each time. Two kinds
of change helped more than one run: selects that reach a stage late (the
launch bank, select_first, the old sign of r) now pick between results formed
for both of their values at the end of the stage, and the registers that
several far units read (the free flag, ENABLE and PHASE, the launch flags) are
kept once for each user or as flags beside their counters. The landing
register of the transfer and the slot manager's registers now start at held
places (``doc/floorplan.rst``).

r53 (commit 960df2f) is the first placement within the target: -32.4 ps,
nine endpoints below zero, none below -36 ps.

=====  ========  ==========  ==========  ======  =======================================
run    commit    WNS (ps)    TNS (ns)    ends    worst family, and the answer
                                         < -36
=====  ========  ==========  ==========  ======  =======================================
r33    77ca128   -52.8       -0.35       3       lanes' r' from the launch bank copy:
                                                 both banks formed, picked at the
                                                 register (r35)
r35    (trial)   -67.4       -0.57       8       lane groups' copies behind the layer
                                                 weight lookup: launch flags (r36)
r36    (trial)   -226.5      -5.56       30      the bank copy of one group reaching
                                                 lanes spread over the array through
                                                 x1 inverters; plane bits of both
                                                 banks registered (r37)
r37    (trial)   -67.7       -0.90       10      FIFO load from the landing register;
                                                 capture behind the free flag
r38    (trial)   -217.6      -14.09      90      r37 with free-flag copies and the
                                                 landing hold: capture behind PHASE
r39    (trial)   -53.7       -0.68       11      r37 with free-flag copies: FIFO load
r40    (trial)   -186.8      -11.16      101     r39 with PHASE and ENABLE copies:
                                                 select_first into every lane
r41    (trial)   -95.0       -1.45       2       r40 with the landing hold: capture's
                                                 last-beat flag behind the free flag
r42    (trial)   -54.1       -0.24       2       r41 with select_first at the end:
                                                 clean flags behind the lanes' sign
                                                 changes
r43    (trial)   -77.7       -0.54       3       r42 with the slot manager held:
                                                 prefetch planes behind next_part
r44    (trial)   -136.6      -0.30       2       r42 with the clean flags gathered per
                                                 group: transfer grant round trip
r45    (trial)   -185.6      -34.17      502     r43 with the same: lanes' re-read
                                                 magnitudes, FIFO count fanout
r46    (trial)   -80.0       -0.08       1       r44 with the transfer told of a free
                                                 bank: one lane's q magnitude
r47    (trial)   -141.4      -19.14      261     r46 without the landing hold
r48    (trial)   -56.3       -0.13       1       r46 with both signs of r_old: one
                                                 lane's sign-change flag
r49    (trial)   -123.4      -2.87       35      r48 with both signs of r': loader
                                                 behind the reset, capture
r50    (trial)   -182.0      -1.00       7       r48 with the store read registers held
                                                 at their pins
r51    (trial)   -95.7       -0.68       9       r49 with the same
r52    (trial)   -134.6      -0.53       2       r51 with the slot manager held and
                                                 the unload's column flag: loader
                                                 behind bank 1's held read register
r53    960df2f   -32.4       -0.07       0       r52 without the store hold: target met
=====  ========  ==========  ==========  ======  =======================================

The figures come from the SS functional view of each run's ``3_place.odb``;
TNS counts the endpoints within 30 ps of failing or worse. "(trial)" runs
were made from working copies; their RTL is that of the commit named in the
next row that keeps the change, and the changes that no run kept (the store
read registers held at their pins, r50 to r52) were not committed.

r50 to r52 held the read registers of the LLR store's banks and of the
hard-decision store beside their pins, and turned the hard-decision store to
face west, to answer the floorplan check's macro orientation (its write data
comes from capture, in the west). Held in the channel, bank 1's read register
left the loader's parity check 134 ps short (r52), so the hold was dropped
and the orientation stays open in ``signoff/pending``.

r53's placed worst paths::

    -32.4  u_bf_decoder.state[*]            <- u_slot_manager.predecode_sequence[*]  (2)
    -9.3   u_ms_engine.u_post0.u_macro/ce_in <- u_ms_engine.u_schedule.read_iteration[*]
    -7.4   u_bf_decoder.spread_a[*]          <- u_bf_decoder.ctl[*][*]               (5)
    -4.1   u_slot_manager.slot_fits[*]       <- u_slot_manager.now[*]                (4)

.. image:: pictures/r53_place.png
   :width: 420

The slot manager is the light green block at the loader's height, half way
across; capture is orange in the west, the pre-decoder red in the south-west,
the engine blue.

Every RTL change keeps the chain output of every bench run word for word and
cycle for cycle with the model. The new assertions (a_launch_flags,
a_free_copies, a_side_copies, a_columns_left) were each seen to fail on a
broken copy of their module.
