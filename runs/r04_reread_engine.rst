r04: engine without a FIFO at 32 lanes, placement and route
===========================================================

The engine that reads the posterior again before each write (117,488 cells
synthesized, 29,630 registers, the synthesizer's estimate meeting 723 ps by
14 ps) went through the whole flow to GDS in about 13 minutes on 8 threads.

.. image:: pictures/r04_final.png

After detailed placement, with placement parasitics and ideal clocks, 1,681
endpoints were worse than -36 ps. They fell into a few groups::

  541  u_ms_engine.g_lane[].u_lane.new_value[]     -170 ps
  487  u_ms_engine.g_lane[].u_lane.write_q[]       -246 ps
  128  u_ms_engine.g_lane[].u_lane.magnitude_reg[] -308 ps
  345  u_bf_decoder.flip_early[], first_a[], first_b[]  -137 ps
   36  u_capture.beat_weak[]                        -190 ps
   11  line_out_data[] (output port)                -197 ps

The lanes broadcast a global part select to every lane and then formed
R_old, Q, its saturation and the 4-bit magnitude in one cycle. The
pre-decoder had lost its rotator registers in the area work. Capture's weak
flags hung on the slot manager's free-slot choice through a 35-way enable.
The line pipe's output registers were placed far from the east edge, with
600 ps of buffered wire to their pins.

=====================  ===============  ===============
figure                 placement        final (flow)
=====================  ===============  ===============
worst setup slack      -308 ps          -58.5 ps
setup violations       1,681 (<-36 ps)  1,052
hold violations        .                158
router DRC violations  .                0
cell area              .                61,663 um2, 65%
=====================  ===============  ===============

Fixes that followed, each keeping every cycle the specification states: the
lanes turn their parts in place and compute the old magnitudes a cycle
ahead; the pre-decoder registers its row flags, gathered words and flips,
and precomputes the scatter's rotation; the slot manager offers the free
slot from a register; the line pipe's registers are placed at their edges
by script.

Not run: sign-off, the clock and abutment checks on this run.
