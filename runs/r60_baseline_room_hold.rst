r60 rebuilt: routing room and hold on register data
===================================================

Release 1.2 (commit ``6fa6c0b``, run r60) was built again from a clean
checkout with ``make flow NUM_CORES=8`` before any change for release 1.3.
Its ``6_final.def`` is the one of r60, and the figures below are read off
that build. The scripts that produced them are committed with this record:
``scripts/congestion_regions.py``, ``scripts/channel_nets.py``,
``scripts/register_hold.tcl`` and ``scripts/hold_endpoints.tcl``, with
``make placed-timing`` and ``scripts/congestion_map.py`` from before.

Global-route overflow
---------------------

The first global route ends with 707 tracks over capacity on 690 gcell
edges, and detailed routing clears them. By layer, from the router's
final congestion report:

=====  ========  ========
layer  usage     overflow
=====  ========  ========
M2     17.7%     41
M3     35.6%     8
M4     31.9%     74
M5     24.6%     10
M6     33.0%     573
M7     25.8%     1
=====  ========  ========

By region (``scripts/congestion_regions.py``, a gcell edge counts where its
centre lies):

=====================================================  ==============  ======
region                                                 x (um)          tracks
=====================================================  ==============  ======
west of the posteriors                                 0 to 135.5      15
west posterior column                                  135.5 to 152.2  0
lane channel                                           152.2 to 204.6  3
east posterior column and 10 um of its pin channel     204.6 to 231.3  663
east of the column to the message store's east edge    231.3 to 292.7  25
reorder buffer and chain output                        292.7 to 356.4  1
=====================================================  ==============  ======

In the east posterior column, 520 of the 663 tracks lie between y 150 and
210 um, around the 8.8 um gap between ``u_post4`` and ``u_post5``.

.. image:: pictures/r60_congestion.png

Over a macro only M6 runs east to west, since the macros block M1 to M4.
Its straps take a 0.672 um pair every 5.4 um, about 14% of its tracks.

Nets across the east posterior column
-------------------------------------

``scripts/channel_nets.py`` counts the signal nets with pins west of the
column's pin edge (x 214.56 um) and east of its back (231.28 um). Synthesis
leaves most gates unnamed, so a net goes to the unit of the nearest named
cell.

===================================  ====
owner                                nets
===================================  ====
lanes                                682
other units                          441
read rotator                         425
posterior read registers             196
message store                        94
all                                  1,838
===================================  ====

No net of the write rotator or the loader crosses. The cause is where the
lanes lie: 51.4% of their named cells and 37.7% of the read rotator's are
east of the column, beside the message store and up to the reorder buffer,
while the lane channel is filled to 52% of its area (8,790 um2 of cells in
16,830 um2). The lanes follow their paths to the message store and to the
unload queue, which lie east. Release 1.1's record counted 2,048 nets by a
different rule (any pin on each side).

Placed slack
------------

``make placed-timing`` gives -42.5 ps and a total of -93.4 ps over four
endpoints:

======  ==================================================================
slack   path
======  ==================================================================
-42.5   ``u_slot_manager.predecode_sequence[1]`` to ``rob_uncorr[5]``,
        about 370 ps of repeaters across the core
-33.9   ``u_ms_engine.u_schedule.read_layer[2]`` to ``read_at_layer0``,
        two gates loaded with 23 fF
-11.0   ``u_ms_engine.u_schedule`` to ``read_pos[0]``
-5.9    into ``u_bf_decoder.state[0]``
======  ==================================================================

Hold cells on register data
---------------------------

Of the 8,646 hold cells, 4,460 delay register data inputs alone, at 2,491
endpoints. ``scripts/register_hold.tcl`` takes each such endpoint's worst
hold path at FF with the routed parasitics and groups the cells by the
launching and capturing registers. The arrival difference is the capture
clock's arrival less the launch clock's, both late. The slack is the
endpoint's, with its cells in place.

=====  =====  ==============  ========  ==========================================================
cells  ends   arrival diff.   slack     launch to capture
              mean (range)    mean
=====  =====  ==============  ========  ==========================================================
401    322    1.9 (-10..16)   22.6      lane ``retired_message`` to ``write_message``
361    288    4.4 (-11..19)   24.5      lane ``old_message`` to ``retired_message``
328    196    8.1 (-4..16)    33.6      read rotator ``second_out`` to lane ``write_q``
316    272    4.1 (-3..19)    22.9      lane ``write_message`` to ``recompute_magnitude``
226    120    -1.5 (-17..9)   27.7      lane ``new_sign`` to ``message_sign``
182    77     0.7 (-17..15)   36.8      lane ``plane_bits`` to ``message_plane``
132    69     5.0 (-5..18)    32.3      read rotator ``data_out`` to ``data_out``
128    75     4.9 (-7..22)    30.6      lane ``running_idx`` to ``running_idx``
117    72     6.2 (-9..18)    31.1      read rotator ``second_out`` to lane ``write_hd``
48     18     11.5 (1..18)    .         message store ``min_word`` to lane ``prefetch_message``
=====  =====  ==============  ========  ==========================================================

The line pipe's ``tap_data`` and ``chain_west_data`` take 6 or 7 cells each
from the input ports (744 in all). Of the 4,460 cells, 3,814 sit at
endpoints that keep 20 ps of hold slack or more, and 2,386 at 30 ps or more,
against the flow's margin of 10 ps.

Most of these are direct paths from one lane register to the next, a
flip-flop and an inverter, about 36 ps at FF. Launch and capture clocks
differ by only 2 to 8 ps on average, but behind different inferred clock
gates and their buffers, 25 to 30 ps of each clock path lies after the
common point, where the 5% early and late derates add about 3 ps. With
8 ps of hold uncertainty, the flip-flop's 5 ps hold time and the flow's
10 ps margin, such a path needs a cell once the tails differ by 5 ps or
more, and one buffer then gives 12 to 15 ps. The placement's estimate and
the extracted parasitics agree on these paths within 0.3 ps (lane 5's
``write_message``, ``retired_message`` and ``write_q``: 20.9 ps against
21.2 ps on average), so the cells are not an estimate's error. The rotator's
``second_out`` into the lanes' ``write_q`` differs in place: a leaf at 198
ps against 227 ps at FF.

Hold slack in sign-off at FF
----------------------------

From sign-off's extracted FF parasitics of r60, with its 5% derates
(``scripts/hold_endpoints.tcl``; sign-off's own figure is +5.66 ps):

===========================  =========
hold slack below             endpoints
===========================  =========
5 ps                         0
8 ps                         1
10 ps                        33
15 ps                        1,281
===========================  =========

The worst is ``u_ms_engine.u_post5``'s write data (+5.6 ps). Of the 33
endpoints below 10 ps, 24 are scan inputs of the line pipe's output
registers.
