r08 to r11t: the placed paths after the freeze
==============================================

Run r07 met timing after routing but left -89.9 ps at placement, against
the -36 ps target. These runs changed the RTL where the placed reports of
the run before pointed, each change keeping every output cycle for cycle
(twelve bench runs pass after each). Placed slack is now reported by
``make placed-timing`` in the functional view (scan and test mode held at 0,
as in sign-off); r07 reads -89.9 ps there as well, with -3.44 ns TNS.

======  ========  =========================================  ============  ===========  ==========================
run     commit    change                                      placed WNS    placed TNS   routed (flow)
======  ========  =========================================  ============  ===========  ==========================
r07     e772bf2   frozen RTL                                  -89.9 ps      -3.44 ns     +10.0 ps, 927 GR overflow
r08     e22dd73   start and abort registered into the         -146.7 ps     -4.78 ns     -4.8 ps (4 endpoints),
                  pre-decoder, offer chosen by the start,                                691 GR overflow
                  row selects per quarter, weak lookup,
                  launch position per four lanes
r08b    e22dd73   r08 with the LLR data registers held in     -79.1 ps      -4.79 ns     placement only
                  their channels
r09     cd98522   copies of start and abort per register      -149.7 ps     -1.42 ns     -141.5 ps, 499 slew
                  group, half turn in the select cycle,                                  violations, 5,057 GR
                  write rotator split 3 + 4, early write                                 overflow
                  addresses, LLR channels
r10     9dd8e15   offer chosen by the start beat, parity      -1,552 ps     -12.2 ns     stopped
                  after the LLR register, rotator load
                  copies
r11     ca3b4ad   r10 without the LLR channels                -104.0 ps     -2.26 ns     stopped
r11t    ca3b4ad   r11 with tap valid and start held at        -59.5 ps      -0.36 ns     placement only
                  the west edge
======  ========  =========================================  ============  ===========  ==========================

r08 removed the slot offer's fan-out into the pre-decoder, but the
registered start and abort then drove the same resets from one register
each, and the pre-decoder's control pipeline fell to -147 ps. r08b, the same
netlist with the LLR data registers held in the channels their pins face,
placed at -79 ps and passed every floorplan check item; its worst paths were
the write rotator's first stage (-71 ps, with +130 ps after it) and the
gather's count (-62 ps, with +61 ps before it).

r09 took the rotator and gather steps across their registers and gave each
register group its own copy of the start and abort. Its placement improved
the TNS to -1.42 ns, but it routed with 5,057 global-route overflows in the
south-west, beside the hard-decision stores, and ended at -141.5 ps with 499
slew violations. The picture shows why: the placer kept every other cell out
of the two LLR channels, where capture had spread in r08, and capture and the
pre-decoder were packed into the south-west.

.. image:: pictures/r09_place.png
   :width: 420

r10 formed the parity of each twelve LLRs after the LLR write register; with
the channels still held, the last gate of each parity tree was put in a
channel away from its inputs (-1,552 ps). The channel regions were dropped
(r11). r11 then showed the line's start beat as the head of the worst paths
(-104 ps through the slot offer), since tap valid and start were left to the
placer. r11t holds them at their pins like the other tap registers: -59.5 ps,
three endpoints below -36 ps (the pre-decoder's issue counter from the core
reset tree, and one message store address), and every floorplan check item
passes, bank 1 of the LLR store included.

.. image:: pictures/r11t_place.png
   :width: 420

The three endpoints of r11t were answered in commit 57661b9, which r12 takes
through the flow.
