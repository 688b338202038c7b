Baguio-LDPC specification
=========================

Baguio-LDPC decodes the downstream (17280,14592) quasi-cyclic LDPC code of a
50G-PON ONU. It is hardened in ASAP7 as one macro, ``baguio_ldpc``, and the
ONU abuts four instances in a row, west to east. The line bus and the output
chain pass through every instance. Each instance captures every fourth
codeword into one of four LLR slots and pre-decodes it with a bit-flipping
decoder. A codeword that the pre-decoder cannot correct waits in its slot for
a layered normalized min-sum engine. Results complete out of order and are
written into a reorder buffer, which puts each codeword on the output chain
exactly 15,360 core cycles after its last beat.

The reference model in ``model/`` implements every rule of this document, and
the testbench compares the RTL against it word for word and cycle for cycle
at the ports. Ports and registers are in :doc:`interface`.

Code
----

The lifting size is Z = 128 and the base matrix has 21 rows and 135 columns,
so n = 17,280 and n - k = 2,688, with no punctured or shortened bit. Columns
0 to 113 carry the 14,592 payload bits (114 words of 128 bits, or 456 words
of 32 bits). Columns 114 to 134 are parity. Parity column 114 + r holds an
identity circulant in rows r and r + 1 (r < 20), and column 134 holds one in
row 20 alone, so the parity part is lower bidiagonal and the encoder is an
accumulator over the rows.

A circulant of row r and column j with shift s connects check i of row r to
bit (i + s) mod 128 of column j. Bit b of the codeword is bit b mod 128 of
column b / 128.

The matrix is the project's own and is written by ``model/make_matrix.py``
from a fixed seed. The generator holds it to these rules and fails otherwise:

* no 4-cycle (girth at least 6);
* at most 24 circulants in a row and at most 4 in a column;
* at most 480 circulants in all;
* a row order and an in-row column order for which the engine's schedule
  (below) stalls at most 40 cycles an iteration at 64 lanes, and no layer
  stalls beyond its allowance after its first read, at 64 and at 32 lanes.

Each row is one layer of 128 checks, processed in the table's row order, and
each layer's circulants in the table's column order. The table is in
:doc:`matrix`, generated with the RTL package ``rtl/ldpc_matrix_pkg.sv`` and
the model's ``model/matrix.json``. The generator also places one payload
column last in a layer, absent from the next layer and first in the layer
after that, so that the pending-write mask below is exercised by every
codeword. That column costs a few stall cycles an iteration, and
:doc:`matrix` gives it with the stall figures.

Number formats
--------------

========================  =========================================================
quantity                  format
========================  =========================================================
channel LLR               4-bit two's complement, -8 to +7; negative means bit 1
LLR magnitude             \|x\|, 0 to 8 (-8 gives 8)
hard decision             1 when the value is negative
posterior P               6-bit two's complement, saturated to -31 to +31
message magnitude         4 bits, 0 to 15
normalization             m - (m >> 2) on a magnitude, so 15 gives 12
========================  =========================================================

Line capture
------------

A codeword is 480 valid beats of 36 LLRs. The beat with ``line_in_start`` is
beat 0. LLR k of beat t sits on ``line_in_data[4k+3:4k]`` and is codeword bit
36t + k. Idle cycles (valid low) may fall between beats. A start that arrives
before beat 479 abandons the codeword in capture, whose slot is freed. No
window is inserted for it, and ``chain_out`` repeats ``chain_in``.

Every start on the line advances a two-bit codeword counter, which
CTRL.SYNC clears, so the first start after SYNC is codeword 0. A codeword is
the instance's own when capture is enabled and its counter value equals
PHASE, both as in force at the start beat. The counter and the line and chain
pass-through registers are not reset by ``core_rst_n``.

The cycle of a beat is the cycle in which it is on ``line_in_data``. L is the
cycle of an own codeword's last beat, and every later time of that codeword
is counted from L.

An own codeword whose start beat falls in cycles L + 1 to L + 1,440
(PREDECODE_HOLD) of the last decoded own codeword since the core reset, or
finds no free LLR slot, is blank. Capture takes no slot for a blank codeword
and writes neither the LLR store nor the pre-decoder, so the pre-decoder
keeps the codeword before it through its decision and transfer. A blank
codeword that is complete retires in its own window, flagged, with every
payload word zero. CAPTURED and FLAGGED count it, and no other counter does.
Every other own codeword is decoded. Blank and abandoned codewords do not
start a hold, so decoded last beats are at least 1,920 cycles apart, as at
full rate. A start after the hold always finds a free slot, because at most
three slots wait or load and the pre-decoder's slot is free by then.

Capture writes beat t of a decoded codeword into LLR slot s at address 512 s + t, one word across
the four LLR macros. Macro m holds LLRs 9m to 9m + 8 in bits 0 to 35 and three
even-parity bits in bits 36 to 38, each over three LLRs in order. Capture
also assembles the 128-bit column words. When column j is complete it writes
the hard decisions to the hard-decision store and the weak flags (LLR
magnitude at most BF_LIMIT) to the weak-flag store, both at address j, and
applies the column to the pre-decoder's syndrome.

Pre-decoder
-----------

The pre-decoder keeps the 2,688-bit syndrome S of the current hard decisions.
It starts after the capture's last column has reached S. If S is zero the
codeword succeeds with no iteration. Otherwise it runs iterations of 135
columns in column order 0 to 134. For column j with circulants
(r1, s1) to (rm, sm), bit b has the count

    c(b) = sum over k of S[rk][(b - sk) mod 128]

and is flipped when c(b) >= BF_THRESHOLD and its weak flag is set. The flips
are written to the hard-decision store and applied to S at the same places.

The counts of column j see the flips of every column j - D and earlier of
the same iteration, and none of columns j - D + 1 to j - 1, with D = 4. The
pipeline drains between iterations, so an iteration's first column sees every
flip of the one before. After each iteration S is tested: zero ends the
codeword as a success, and after four iterations a nonzero S ends it as a
failure. BF_THRESHOLD and BF_LIMIT are those in force at the codeword's start
beat. A threshold of 0 acts as 1, and a threshold above 4 never flips a bit.

Then the pre-decoder transfers payload columns 0 to 113 of the hard-decision
store into the codeword's reorder-buffer slot, with the flag set on a
failure. The transfer starts once the slot manager allows it, moves one word
in each cycle in which the reorder buffer grants it, and its end is signalled
one cycle after the last grant. An abandoned capture ends the pre-decoder's
work on that codeword with no decision. Once the last beat has been captured
no start changes the pre-decoder's state, and the decision and the transfer
end within PREDECODE_HOLD cycles of L.

Min-sum engine
--------------

The engine takes one codeword at a time. It loads the 17,280 LLRs, sign
extended, into the posterior store, runs iterations of 21 layers and unloads
the hard decisions of columns 0 to 113 into the reorder buffer.

For each circulant k of layer l, with the old message R_k of that edge
(zero in the first iteration)::

    Q_k    = sat31(P - R_k)             for each of the 128 checks
    min1, min2, idx, sign product over the layer's Q_k:
             |Q_k| limited to 15; |Q_k| < min1 takes min2 = min1,
             min1 = |Q_k|, idx = k; otherwise |Q_k| < min2 takes min2 = |Q_k|;
             min1 and min2 start at 15 and idx at 0
    R'_k   = (product xor sign Q_k) ? -norm(m) : +norm(m),
             m = min2 when k = idx, else min1
    P'     = sat31(Q_k + R'_k)

The sign of Q_k is its two's-complement sign bit, so zero counts as positive.

Stop rule. The engine keeps the 2,688-bit syndrome of the hard decisions of
the posterior store. While it reads a layer, each check takes the parity of
the hard decisions as read, and that parity replaces the layer's 128 syndrome
bits. Every later write then applies its sign changes to the syndrome of each
layer of its column. No write to a column of a layer falls between the
layer's read of it and the layer's parity, so after the last write of an
iteration the syndrome is that of the hard decisions of the result. After
each iteration the engine stops when the syndrome is zero (the codeword is
corrected), when it was the ITER_LIMIT-th iteration, or when the next
iteration would not end by the deadline. Its result carries the flag exactly
when the syndrome is not zero.

The result is the hard decisions of the posteriors after the last iteration
run. ITER_LIMIT is clamped to 1 to 8 when the engine takes the codeword.
When the deadline and ITER_LIMIT end the same iteration, the stop is counted
as the iteration limit and DEADLINE_STOPS does not count it.

Engine schedule
~~~~~~~~~~~~~~~

Engine timing depends on the data only through the number of iterations,
and on the line only through the load (below). At LANES = 64 each posterior
word feeds two lane cycles and CPC (cycles per circulant) is 2; at 32 lanes
CPC is 4. Reads of the posterior store issue
only in read slots, the cycles that are 0 modulo CPC counted from the first
read of iteration 1. One circulant is read in each slot, in layer order and
in-layer order, with no gap between layers or iterations except stalls.

The write of every circulant issues exactly DQ cycles after its read:

    DQ = CPC x (MAX_ROW_WEIGHT - 1) + LAT

LAT is 11 at 64 lanes and 15 at 32, so DQ is 57 and 107 cycles. Because DQ
is not a multiple of CPC, a write never shares a cycle with a read, and two
writes never share a cycle because their reads do not.

A 135-bit pending-write mask has a bit set when a column is read and cleared
when its write issues. A read of a column whose bit is set waits for the
first read slot after the cycle of that write, and every later read waits
with it, so a stall skips whole read slots. A layer of w circulants may stall
at most MAX_ROW_WEIGHT - w read slots after its first read. Its last read
then falls within CPC x (MAX_ROW_WEIGHT - 1) cycles of its first, and the
layer's minima are complete before its first write. A stall before a layer's
first read is not limited. The generator orders the matrix to keep this rule
and the RTL asserts it.

The generator and the model compute this schedule with one shared routine
(``model/schedule.py``), which also gives ITER_SPAN, the longest span of any
iteration from its first read to its last write. The span is taken over eight
iterations run back to back, the first starting with an empty mask, and the
values for 64 and 32 lanes are ``ITER_SPAN_64`` and ``ITER_SPAN_32`` in
``rtl/ldpc_matrix_pkg.sv``. The schedule is the same for every codeword:
iteration i issues its first read at F + S(i), F being the first read of
iteration 1 and S(i) the routine's offset of iteration i, and ends with its
last write at F + E(i). Reads of the next iteration that issue before the
engine decides to stop are discarded.

The syndrome takes the sign changes of a write one layer at a time, through
one rotator at 32 lanes and two at 64, and has the last write's changes
D = 4 cycles after it at 32 lanes (2 at 64 lanes). The stop is decided in
cycle E + D - 1 and takes effect in cycle E + D, E being the cycle of the
iteration's last write. The next iteration's first write comes CPC cycles
after E and is held back in cycle E + D. From that cycle on no read, second
read or write of the codeword issues, and the reads already made for the next
iteration are dropped without a write. Their pending-write bits stay set
until the engine takes its next codeword, whose take clears the whole mask
and the lanes before the load.

Between the read of a circulant and its write, the lanes need Q and the hard
decision of P for every check of the circulant. The number of circulants in
flight (read and not yet written) is given in :doc:`matrix`.

At 32 lanes these values are not stored. A circulant holds the posterior
store for four cycles, with its read in phase 0 and its write in phase 3, so
phases 1 and 2 are free. The engine reads the column a second time in phase 1,
DQ - 10 cycles after the first read, and reads the sign word of the edge a
second time from the message store in phase 0, DQ - 7 cycles after the first
read. The lanes recompute Q = sat31(P - R_k) from these words and from the old
minima of the layer, which they keep in two banks from the layer's last read
to its last write, and take the hard decision from the same P. Because the
pending-write mask holds off every other write to the column, the second read
returns the P of the first, and the results are those of a stored Q. The
second reads follow the writes: none issues in or after the cycle of the stop,
and none is made for a write that the stop discards.

=================================  =========  =======  =====
access                             store      cycle    phase
=================================  =========  =======  =====
read of the column                 posterior  R        0
sign word and minima plane, read   message    R + 1    1
second read of the column          posterior  R + 97   1
second read of the sign word       message    R + 100  0
sign word and minima plane, write  message    R + 106  2
write of the column                posterior  R + 107  3
=================================  =========  =======  =====

The message store has four single-port macros. Its reads, second reads and
writes fall in different phases, and the RTL asserts that no macro has two
accesses in one cycle.

At 64 lanes the read (phase 0) and the write (phase 1) take every cycle of the
posterior store, so the lanes keep Q and the hard decision in a FIFO. It is a
fixed delay, a shift register that advances once in every read slot, whether
or not a read issued, and a skipped slot carries an empty entry, so it needs
no read multiplexer and no write decoder. Its length is set by DQ and the
pipeline around it.

The lanes take one part of the circulant in each lane cycle, part p being the
checks l + LANES x p of lane l. The rotated posterior word and the sign word
turn by one part after every lane cycle, so a lane always finds its current
part in the same place. The old messages are normalized as they load, and the
old magnitude of a part (norm(min2) when k is the edge's idx, else
norm(min1)) is selected one cycle before its Q is formed. The write side
works the same way: the old magnitude for the second Q is selected in the
cycle before the launch, and R' comes from the final minima at the launch,
one cycle before P' is formed. The cycles below count from the read of the
circulant in R.

==============================================  ===============================
lane step                                       cycle
==============================================  ===============================
old magnitude of part p selected                R + 3 + p
Q of part p, and its magnitude                  R + 4 + p
compare-select of part p                        R + 5 + p
old messages of the next layer loaded           R + CPC + 2, last read of layer
old minima passed to the write side (32 lanes)  R + DQ - 6, first read of layer
old magnitude for the second Q (32 lanes)       R + DQ - 5
launch: Q at 32 lanes, R' at both               R + DQ - 4
P' = sat31(Q + R')                              R + DQ - 3
==============================================  ===============================

The final minima of a layer must be complete at its first launch. With the
last read at most CPC x (MAX_ROW_WEIGHT - 1) cycles after the first, this
needs CPC + 9 <= LAT, which holds with 13 <= 15 at 32 lanes and 11 <= 11 at
64 lanes, so LAT cannot shrink at 64 lanes. The plane of position 12 must be
fetched before the old messages load, so every layer needs at least 13
circulants at 32 lanes and 14 at 64. The RTL checks both rules when it is
elaborated.

===============================  ======  ====================================
step                             cycles  rule
===============================  ======  ====================================
load                             1,000   at least; the LLR slot is freed at its end
iteration                        ~1,900  476 read slots plus stalls, at 32 lanes
unload reservation               320     the engine is busy this long after the last write
===============================  ======  ====================================

The loader reads one LLR word in each cycle from t + 1 on, for a take in
cycle t, in which capture does not write, and writes the last column to the
posterior store three cycles after the read of word 479. Iteration 1 issues
its first read in cycle F = max(t + 1,000, g + 6), g being the cycle of that
last read, and the load ends in cycle F - 1, which frees the LLR slot. The
engine never reads the posterior store before the load has ended. While no
codeword on the line is abandoned, own codewords start at least 1,920
cycles apart and capture writes in at most 480 of any 1,000 cycles, so g is
at most t + 960 and F is t + 1,000. Abandoned codewords can hold the load
off for any time, and the deadline rule below then applies to F. The unload
begins with the stop in cycle E + D and ends within 280 cycles of it, however
the reorder-buffer port is shared. The engine is idle again in cycle E + 320,
E being the cycle of the last write, and can take its next codeword in that
cycle.

Slots and deadlines
-------------------

An LLR slot is free, capturing, pre-decoding, waiting or loading. Capture
takes the lowest free slot at a decoded codeword's start beat. A slot is freed
when pre-decoding succeeds, when the load ends, in the same cycle as any
decision to retire its codeword without the engine, and when its capture is
abandoned.

When pre-decoding fails, the codeword joins the engine queue if fewer than
three slots are waiting or loading. Otherwise it retires with the
pre-decoder's result, flagged, and SLOT_OVERFLOWS counts it.

For the queue-entry test of a failed codeword in cycle d, a codeword counts
as waiting from the cycle after its own entry, as loading from its take t
to the last cycle of its load (F - 1, or the cycle of its abandonment), and
a refused codeword counts up to and including the cycle of its refusal.

The deadline of a codeword is DL = L + 15,360 - 320 = L + 15,040. The engine,
when idle, takes the oldest waiting codeword in cycle t only if
t + 1,000 + ITER_SPAN <= DL. Otherwise the codeword retires with the
pre-decoder's result, flagged, its slot is freed, DEADLINE_STOPS counts it,
and the next waiting codeword is considered in the next cycle. The engine
starts iteration i + 1 (its first read) in cycle s only if
s + ITER_SPAN <= DL, and otherwise stops after iteration i; DEADLINE_STOPS
counts such a stop when the syndrome after iteration i was not zero. The same test applies to
iteration 1 at F. If F + ITER_SPAN > DL, the engine abandons the load in
cycle DL - ITER_SPAN, with no iteration and no unload: the LLR slot is freed
in that cycle, the codeword keeps the pre-decoder's result, flagged,
DEADLINE_STOPS counts it, and the engine is idle again 320 cycles later.

At 32 lanes the deadline caps the engine at six iterations. Iterations start
every 1,912 cycles (476 read slots of four cycles and 8 stall cycles) and
ITER_SPAN is 2,015. A codeword whose pre-decoder decides as late as the
transfer allows is taken at L + 1,326 at the latest, so iteration 6 starts at
L + 1,326 + 1,000 + 5 x 1,912 = L + 11,886 and ends at L + 13,901, while
iteration 7 would end at L + 15,813, after DL. A seventh iteration needs a
take by L + 553, which no failing codeword reaches, because four pre-decoder
iterations alone take 1,116 cycles. A spill that comes k own codewords after
one that runs six iterations gets k - 1 iterations, so none when it comes
next and four when it comes fifth. ITER_LIMIT values of 7 and 8 therefore
act as 6 at 32 lanes, and a codeword whose syndrome is not zero after six
iterations counts in DEADLINE_STOPS. At 64 lanes eight iterations fit for any take up
to L + 6,305. The engine sustains one spilled codeword in ten at 32 lanes:
with spills 19,200 cycles apart the engine is idle again by L + 15,360,
before the next spill is taken.

Timing constants of the pre-decoder and queue, as the RTL implements them:

=============================  ============================================
event                          cycle
=============================  ============================================
pre-decoder decision           L + BF_T0 + n x BF_ITER, n iterations run
BF_T0                          9
BF_ITER                        279
engine queue entry             the decision cycle; taken from the next cycle
=============================  ============================================

With BF_ITER at most 300, the decision and the 114-word transfer end within
1,440 cycles of L. The transfer also waits for codeword
q - 8 to be read out, whose window begins by L because decoded last beats
are 1,920 cycles apart, so the wait ends within 460 cycles of L.

Reorder buffer and retirement
-----------------------------

Decoded codewords are numbered q = 0, 1, 2 and so on from the core reset at
their last beats, and reorder-buffer slot r = q mod 8 holds codeword q. Slot r is in macro r / 2 at
address 128 (r mod 2) + w, for payload column w. A result is written into
its slot only after codeword q - 8 has been read out. The pre-decoder's
result is written first and the engine's replaces it. The port order of a
macro is readout, then the pre-decoder's transfer, then the engine's unload.

The window of an own codeword is the 480 cycles from L + 15,360. In cycle
L + 15,360 + w, for w = 0 to 455, ``chain_out_data`` carries payload bits
32 w to 32 w + 31 (bit k on line k), with ``chain_out_valid`` set,
``chain_out_start`` set for w = 0, and ``chain_out_uncorr`` set on every word
of a flagged codeword. The last 24 cycles of the window are idle (all chain
outputs low). In every other cycle ``chain_out_*`` equals ``chain_in_*`` of
three cycles earlier. A valid word that arrives on ``chain_in`` for a cycle
of the instance's own window is dropped, and CHAIN_COLLISIONS counts each
window in which that happens.

The payload bits of a blank codeword are zero, and its window leaves the
reorder buffer alone. Up to 32 windows wait at once, the most that the line
allows, since own last beats lie at least 483 cycles apart.

Pass-through
------------

``line_out_*`` equals ``line_in_*`` of three cycles earlier, always. The line
and the chain each pass an input register at the west edge, one in the
middle and an output register at the east edge, so every instance adds the
same latency.

Configuration and resets
------------------------

The fabric side holds the registers and sends ENABLE, PHASE, BF_THRESHOLD,
BF_LIMIT and ITER_LIMIT to the core again and again through a request and
acknowledge handshake. The core takes a received set in any cycle in which
capture is not inside an own codeword, and also in the start beat of one and
the cycle after it. Capture judges every later start beat of that codeword
with its own copy of the set that was in force at the start beat, so a set
taken there never affects the codeword. A change otherwise waits for the end
of a capture in progress, until the second cycle after its last beat, and
applies at once while the line is idle. PHASE is
taken only when the ENABLE in force is 0. A received set is taken only
after two handshakes in a row have brought the same value, so a set torn by a
fabric reset is never used. Outside an own capture, a written set is in force
in the core within 10 fabric cycles and 6 core cycles of the end of the
write's data phase, which is 46 core cycles at 346 MHz.
STATUS.CAPTURE_ENABLED shows the ENABLE in force. To change PHASE, software writes ENABLE = 0, waits for
STATUS.CAPTURE_ENABLED = 0, then writes the new PHASE with ENABLE = 1.
ITER_LIMIT is taken by the engine when it takes a codeword.

``core_rst_n`` is asserted asynchronously and released through a two-stage
reset synchronizer. The core's registers take the reset at ``core_clk``
edges, so ``core_clk`` must run while ``core_rst_n`` is asserted, and STATUS
shows the reset value only after that. A core reset alone drops every
codeword in flight, for which no window is inserted, so ``chain_out`` repeats
``chain_in`` in those cycles. It empties the slots, the queue and the reorder
buffer, and restarts the sequence number q at 0. The configuration in force returns to
its reset value (capture disabled) until the next handshake, which comes
within 40 core cycles of the release, so capture resumes at the next own
codeword. The line and chain pass through unchanged during the reset. A core
reset asserted inside a window ends it. From the first ``core_clk`` edge after
the assertion, ``chain_out`` repeats ``chain_in``, also after the release.

``fabric_rst_n`` is the AHB-Lite HRESETn and acts as the fabric domain's
synchronous reset, so the transfer in the first cycle after its release is
taken. A fabric reset alone clears the registers and counters and then sends
the reset values, which disable capture at the next cycle in which capture is
not inside an own codeword. Codewords in flight still retire.

In scan shift (``test_mode`` = 1) both reset synchronizers are bypassed and
the reset ports drive the resets directly.

Status counters and interrupts
------------------------------

The core reports events to the fabric domain, each counted by a 32-bit
counter and latched in IRQ_STATUS. An event is reported once per codeword or
window. Besides the one being reported, the core holds up to 15 unreported
events of each kind, and it reports one every 16 core cycles. None is lost
while events of a kind come no more often than once in 16 cycles on average.
A faster run of abandoned own captures loses the CAPTURED counts beyond
that. Each
report is a pulse, high for eight core cycles and low for at least eight, and
the fabric side counts its rising edges. Each level lasts 5.79 ns, so that
two fabric clock edges fall within it and a pulse is seen even after a
metastable first sample. ``fabric_clk`` must therefore run at 346 MHz or
faster, up to its 400 MHz. A core reset can only end a pulse, so it never
adds a count, and the events it drops are not reported.

An event sets its IRQ_STATUS bit at the same fabric clock edge at which its
counter counts it, so the bit follows the latency that :doc:`interface` gives
for the counters.

Outputs outside transfers
-------------------------

Every output has a defined value in every cycle. The line and the chain are
defined above in every cycle. Where :doc:`interface` leaves an output open
outside a transfer, the RTL drives the values below. The testbench checks the
AHB outputs in every fabric cycle.

=================  ==============================================================
output             value
=================  ==============================================================
``ahb_hrdata``     zero outside the data phase of a word read, so also in both
                   cycles of an ERROR response and during a fabric reset
``ahb_hreadyout``  high in every cycle except the first cycle of an ERROR response,
                   also during a fabric reset
``ahb_hresp``      high in the two cycles of an ERROR response and low otherwise
``ahb_irq``        high in every cycle in which a bit is set in both IRQ_STATUS and
                   IRQ_ENABLE, and low during a fabric reset
``scan_out``       zero in the RTL, and the ends of the scan chains once they are
                   stitched in the layout
=================  ==============================================================

Floorplan, clocks and power
---------------------------

These are described in :doc:`floorplan`.

Size
----

The block contains 20 SRAM macros and, at LANES = 32, about 138,000 standard
cells as synthesized and about 167,000 as routed. The counts in this section
are of standard cells. The macros are counted apart, and taps, end caps and
fill are not counted. The synthesizer's own total for run r60, 124,906,
includes the 20 macros.

==============  ==============  ==============  =======  =======  =======  =======  =======  =======
standard cells  first estimate  corrected plan  run r58  run r60  run r61  run r63  run r65  run r66
==============  ==============  ==============  =======  =======  =======  =======  =======  =======
synthesized     not estimated   about 125,000   124,886  124,886  124,886  126,266  138,216  138,216
placed          about 85,000    about 137,000   136,852  136,852  137,304  139,130  152,667  152,667
routed          not estimated   about 175,000   169,737  148,704  147,476  147,737  166,039  166,824
spare cells     not planned     about 1,400     none     none     1,416    1,416    1,416    1,416
==============  ==============  ==============  =======  =======  =======  =======  =======  =======

Spare cells are counted apart from the logic and are not part of the placed
and routed figures above. Run r61 places 1,416 of them in 59 clusters from
placement on (:doc:`floorplan`, Spare cells), so that it routes 148,892
standard cells in all, against the limit of 155,000. Its hold repair takes
6,948 cells against r60's 8,646 (``runs/r61_room_hold_spares.rst``). Run
r63, with the repairs after release 1.3, routes 149,153 standard cells with
the spares and takes 6,664 hold cells (``runs/r63_repairs.rst``). Run r65
adds the engine's syndrome (``u_syndrome``, 2,870 registers and 10,899 cells
synthesized, 11,543 routed) and routes 167,455 standard cells with the
spares, over the limit of 155,000, with 10,408 hold cells
(``runs/r64_r65_syndrome_stop.rst``). Run r66 has 956 more clock buffers than
r65, 954 of them from the leaf trimming for the skew limit, and routes
168,240 with the spares, with 11,347
hold cells (``runs/r66_clock_skew.rst``).

The first estimate, about 85,000 standard cells as placed, was made for the
block as a whole and not unit by unit, and it left out most of what layout
adds. Run r60 places 136,852 standard cells and routes 148,704 (r58:
169,737, before the hold repair was taken to its causes). Three parts of the
logic and what layout adds make up most of the difference:

* The engine's lanes, 50,428 cells synthesized (40% of the block) with
  15,904 registers. Each lane keeps, for each of its four checks, four
  register copies of the message (prefetch, old, retired and write), two
  banks of minima and a second Q subtraction for the re-read posterior that
  replaced the lane FIFO, and this state follows the 128 checks of a layer
  rather than the lane count (halving the lanes saved only 2.2% in run r01).
* The engine's read and write rotators, 17,574 cells. Each turns a 768-bit
  word of 128 posteriors by any of 128 places and is split over register
  stages to meet the period, which takes 3,948 registers.
* The pre-decoder, 31,086 cells. Its 2,688 syndrome bits are registers, each
  updated from both scatter lanes (14,467 cells with the masks and the zero
  test). Each gather lane selects one of 21 syndrome rows for all 128 bits
  (4,961 cells), and the four 128-bit rotators of the gather and the scatter
  take 4,516 more.
* What layout adds, 23,818 cells net in r60: 11,738 repair buffers and
  inverters, 8,646 hold cells and 3,463 clock tree buffers. In r58 hold
  repair alone took 29,450 cells, 16,921 on scan inputs alone and 7,797 on
  SRAM inputs alone. The scan chains are now ordered once the clock tree is
  built, so that most hops join two registers of one leaf clock net, and each
  SRAM is clocked ahead of the registers that write it as far as its write
  side's setup allows (:doc:`floorplan`, Clock and Scan). In r60, 1,776 hold
  cells delay scan inputs alone, 2,062 SRAM inputs alone and 4,460 register
  data inputs alone.

The corrected plan was about 125,000 standard cells synthesized at 32 lanes
and about 175,000 after layout; r60 routes 148,704. The macros, the 13,923 taps and end
caps and the fill come in addition.

Cells by unit
~~~~~~~~~~~~~

Registers and combinational cells that keep the hierarchical names of
synthesis are counted in their own unit. Every other cell (combinational
cells, inferred clock gates and the cells that layout adds) is counted in the
unit of the nearest register or SRAM input that its output reaches through
such cells, with ties going to the unit that has more of those pins, and a
cell that reaches none of them is counted with the nearest register that
drives it. Clock tree buffers are counted apart.

The pre-decoder's syndrome is its syndrome registers with their masks, clears
and zero test. Its row select is the registers of the selected rows
(``selected_a``, ``selected_b``) with their row selects and undo flags, and
its rotators are the registers after the gather and scatter rotators
(``first_*``, ``spread_*``, ``hold_*``). The engine's parts are its instances
``g_lane[*]``, ``u_read_rotator``, ``u_write_rotator``, ``u_message_store``,
``u_post0`` to ``u_post5`` (the posterior store's read registers),
``u_schedule``, ``u_loader``, ``u_unload`` and ``u_syndrome``. The lane FIFO (``ms_fifo``) is
not built at 32 lanes, where the re-read replaces it. The logic in front of
an SRAM counts for the store that holds it. The table gives the counts of run
r60, placed after placement and its repairs, and routed from the final
database.

===================================  =========  ===========  =======  =======
unit                                 registers  synthesized  placed   routed
===================================  =========  ===========  =======  =======
line pass-through (``u_line_pipe``)        549          951    2,029    3,230
capture (``u_capture``)                    835        3,397    4,086    4,137
LLR store (``u_llr_store``)                160          365      400      746
pre-decoder, syndrome                    2,753       14,467   15,047   15,050
pre-decoder, row select                    944        4,961    5,447    5,475
pre-decoder, rotators                      768        4,516    4,993    4,990
pre-decoder, others                      1,584        7,142    7,898    8,500
slot manager (``u_slot_manager``)          391        1,101    1,205    1,218
engine, 32 lanes                        15,904       50,428   52,733   56,234
engine, read rotator                     2,352        9,979   11,081   11,292
engine, write rotator                    1,596        7,595    8,633    8,596
engine, message store                      948        3,023    3,884    4,315
engine, posterior store                    774        3,832    4,767    5,070
engine, schedule                           490        3,741    3,950    3,965
engine, loader                             680        1,577    1,834    1,853
engine, unload                             534        1,571    1,793    1,875
engine, others                             644        1,591    1,825    2,329
reorder buffer (``u_rob``)                 520        1,176    1,541    2,567
chain insertion (``u_chain_out``)          219          996    1,051    1,094
AHB registers (``u_ahb_regs``)             534        2,470    2,643    2,694
core reset synchronizer                      2            7       12       11
clock tree buffers                           0            0        0    3,463
total                                   33,181      124,886  136,852  148,704
===================================  =========  ===========  =======  =======

Cells that layout adds
~~~~~~~~~~~~~~~~~~~~~~

The cells that layout adds are told apart by the names that the flow gives
them, and tie cells by their masters. Every name of the synthesized netlist
counts as synthesized. The table gives the counts of run r60, with a column
taken after the clock tree is built and timing is repaired again. Not counted
are 2,223 taps and 11,700 end caps, placed with the floorplan, and 186,951
fill cells (decaps and fillers), placed after routing.

============================================================  ======  ==========  ======
kind (instance names)                                         placed  clock tree  routed
============================================================  ======  ==========  ======
repair buffers and inverters (``rebuffer*``, ``load_slew*``)  11,873      11,812  11,738
gates rebuilt by timing repair (``remap*``)                        0         211     210
hold cells (``hold*``)                                             0       5,426   8,645
hold ECO delay cells (``eco_hold*``)                               0           0       1
clock tree buffers (``clkbuf_*``)                                  0       3,463   3,463
clock-gate loads (``clkload*``)                                    0           0       0
port buffers (``input*``, ``output*``)                           425         425     425
scan port buffers (``scan_*_buffer_*``)                           32          28      28
tie cells                                                          3           3       3
others                                                             0           0       0
synthesized cells removed                                       -367        -692    -695
added, net                                                    11,966      20,676  23,818
============================================================  ======  ==========  ======

Almost all hold cells are ``BUFx2`` and ``BUFx4`` buffers. The repair of the
clock tree stage inserts 5,426 of them, and the repair after global routing
most of the rest (r58: 23,000 and 29,448 in all). The clock tree buffers
include the 22 buffers of the SRAM clock chains. The synthesized cells removed are mostly buffers and
inverters that placement and the timing repairs take out, and gates of the
cones that timing repair rebuilds.

The tables are written by ``make cell-report`` into ``build/cell_report.txt``
from the synthesized netlist and the placed, clock tree and routed databases
in ``build/``.

Freeze
------

The RTL was frozen at commit ``e772bf2``. After the freeze an RTL change
needs a reason from a report, a review or a failing test, which its commit
message names. The changes since then are:

=========  ==================================================================
commit     reason
=========  ==================================================================
5f8f163    placed paths of run r07 (slot offer, row select, weak test, lanes)
e22dd73    placed paths of run r07 (line start into the pre-decoder)
cd98522    placed paths of runs r08 and r08b
9dd8e15    placed paths of run r09
3675eab    gatesim of the whole sign-off run on r07 (run ahb, random start 2)
57661b9    placed paths of run r11t
01f8641    placed paths of run r12 (capture's busy flag)
00c9dc8    placed paths of run r13 (decision registers, rotator amounts)
1632731    placed paths of run r15 and trial r16p (beat counter, capture slot,
           flip thresholds)
5d4ce9d    placed paths of run r16 (read flags, table copy of read_k)
3e8794d    placed paths of runs r16b and r16c (prefetch enables, thresholds)
17aecfd    placed paths of run r17 (three slot-state options; taken back in
           d5ddeaa)
9fc24ab    placed paths of runs r16c to r17b (framing line registers)
ab4b6cd    placed paths of run r17c (column offset copies)
d0b6040    placed paths of runs r18 and r18b (row selects, lane copies)
d5ddeaa    placed paths of run r19 (pending-mask set, two slot-state options)
402e6f1    placed paths of runs r20 and r20b (column flag copy)
eaa7607    placed paths of run r21 (capture flags, event registers)
5c3877b    placed paths of run r22 (column count, one-hot mask column)
acab63a    placed paths of run r23 (start decision made three times)
2fbf3a2    placed paths of run r24 (read rotator split, per-lane copies)
630f7b2    placed paths of run r25 (per-lane copies taken back)
8923dd7    placed paths of run r26 (scatter shifts, next position, parities)
9703c09    placed paths of run r27 (row selects for each sixteenth)
97644b9    placed paths of run r28 (inverted line registers; taken back)
f6117ad    placed paths of run r29 (unload read decision; taken back)
df0a83c    placed paths of run r30 (select-first copies; taken back)
536a806    runs r29 to r31: back to the RTL of 91fd1dc
d6dae7b    routing of run r28 (scatter shift copies taken out)
5cc1260    placed paths of runs r33 to r48 (lanes' late bank, sign and
           first-part selects, launch flags)
0459fe2    placed paths of runs r37 to r52 (side copies of the free flag,
           ENABLE and PHASE; transfer grant; clean flags; unload flag)
2b4f594    sign-off rtl check of run r53 (the pre-decoder's flip thresholds
           declared from bit 0)
96f6dab    bench case ``shortened`` (an own start while the pre-decoder still
           works on the codeword before); 9b768d2 adds an assertion
b26911e    four-state reset check through an engine codeword (the lanes'
           parity and sign-change flags had no reset)
dac5b32    bench cases ``load_starved`` and ``load_abandoned`` (an engine
           load that capture holds off)
32c1d1e    bench case ``reset_window`` (a core reset just before a window)
9f91d90    four-state reset check on the synthesized netlist (the old sign of
           an unwritten message-store word in iteration 1)
b1f7fc2    requirement 3, bench case ``last_iteration`` (a codeword corrected
           in its last allowed iteration was flagged)
a0f8bb8    requirement 3, synthesis of b1f7fc2 (the syndrome store written
           for clock gating)
73eb82f    requirement 3, synthesis of a0f8bb8 (one clock gate for each
           layer's part of the syndrome store)
44ced50    requirement 3, hold cells of b1f7fc2 (the stop holds back the next
           iteration's first write at its last pipeline register)
=========  ==================================================================

Commit 3675eab makes the take after a core reset wait for the next
handshake, as Configuration and resets requires; before it, a set agreed
before the reset, or at random after power-up, could be taken at the
release. Commit eaa7607 registers the event reports where they reach the
event synchronizer, which delays each count by one core cycle, well within
the 30 fabric cycles that the interface allows. Commit 96f6dab makes an own
codeword that starts within 1,440 cycles of the last decoded one blank (Line
capture), which changes the outputs only on a line with codewords cut short.
Commit dac5b32 starts iteration 1 only once the load has ended, which
changes the outputs only where abandoned codewords hold the load off, and
commit 32c1d1e keeps the chain output passing through from the first edge of
a core reset. Commit b1f7fc2 makes the engine stop after the first iteration
whose syndrome is zero, one iteration earlier than before where ITER_LIMIT
and the deadline allow it, and flags a result exactly when its syndrome is
not zero. CORRECTED and FLAGGED therefore change, and CORRECTED and
DEADLINE_STOPS are reported four cycles after the iteration's last write (two
at 64 lanes). The others change no output in any cycle. Every bench run compares
the chain output word for word and cycle for cycle with the model, before
and after each.
