Verification
============

The reference model in ``model/`` is written in Python 3.11 with NumPy. It
decides from a test scenario every own codeword, its LLRs, the cycle of each
window, the payload it carries, its flag and the counters at the end, and the
testbench compares the RTL against these files at the ports.

Model
-----

=========================  ===================================================================
file                       contents
=========================  ===================================================================
``make_matrix.py``         seeded generator of the matrix, its checks and the three outputs
``schedule.py``            engine read and write schedule, stalls, layer allowance, ITER_SPAN
``ldpc.py``                encoder, syndrome, pre-decoder, min-sum engine, codeword maker
``timing.py``              timing constants, read from ``rtl/baguio_pkg.sv``
``block.py``               whole-block model of one instance for one scenario
``make_vectors.py``        writes the expected files of every case
``spill_random.py``        queue model with randomly placed spills
=========================  ===================================================================

``timing.py`` takes BF_T0, BF_ITER, CAP_LAST_DELAY and the other constants
from the RTL package and stops with an error when a constant that the model
depends on (such as RETIRE_DELAY or LOAD_CYCLES) has another value. The
pre-decoder and the engine are bit-exact with the specification. The engine
runs the layers one after another, which gives the same numbers as the
pipelined RTL because the pending-write mask lets no read overtake a write.

The commands are::

  python3 model/make_matrix.py
  python3 model/make_vectors.py [tests/cases/NAME ...]
  python3 model/block.py tests/cases/NAME/scenario.txt
  python3 model/spill_random.py [--lanes 32]
  python3 -m pytest tests/test_model.py

``block.py`` prints one line per own codeword (decision, engine take,
iterations, last write, window, flag and path) and the counters.

Checks of the model
-------------------

``make_matrix.py`` stops when the matrix breaks a rule of the Code section.
``schedule.py`` asserts on every schedule that no read hits a pending
column, that no read shares a cycle with a write and no two writes share a
cycle, and that no layer stalls more than its allowance after its first
read. ``tests/test_model.py`` checks that encoded codewords have a zero
syndrome, that the pre-decoder corrects a single weak error, that the engine
corrects a codeword that the pre-decoder cannot, and that the committed
matrix files equal a fresh generation. At 64 and 32 lanes it checks that the
schedule never reads a pending column, that every write issues DQ cycles
after its read, and that no layer stalls beyond its allowance. An order that
reads parity column 114 last in layer 0 and second in layer 1 must fail the
allowance, both in the routine and in the generator's check. The syndrome
test was seen to fail on a codeword with one bit flipped.

Test cases
----------

Each case is a folder ``tests/cases/NAME/`` with a hand-written
``scenario.txt`` and five files that ``make_vectors.py`` writes next to it.
Times are core cycles from cycle 0, the first rising edge of ``core_clk``.
Numbers are decimal unless written with ``0x``, and ``#`` starts a comment.

=====================================  ===============================================================
command                                meaning
=====================================  ===============================================================
``seed N``                             seed of the line filler and the noise
``lanes N``                            LANES of the build under test, read back from CAPABILITY
``phase P``                            PHASE of the instance
``line START COUNT GAP``               COUNT codewords of 480 beats from START, GAP idle cycles between;
                                       a later command drives the cycles it covers, so its start
                                       cuts short a codeword of an earlier one
``noise spill_every N``                every N-th own codeword is kind ``e``, the others kind ``b``
``noise pattern S``                    one kind letter per own codeword, repeated
``at T write ADDR DATA``               AHB write at the first fabric edge at or after T
``at T read ADDR DATA``                AHB read, DATA is compared (``x`` for any)
``at T core_reset N``                  ``core_rst_n`` low for N cycles from T
``at T fabric_reset N``                ``fabric_rst_n`` low for N cycles from T
``at T collide N``                     a valid ``chain_in`` word N cycles into the next own window
``end T``                              end of the run
=====================================  ===============================================================

A start that a later ``line`` command places inside a codeword of an earlier
one abandons that codeword, as on the line. A start inside a codeword of a
later command is refused by the model, because the testbench would not drive
it.

The kinds of own codeword are ``c`` (clean), ``b`` (the pre-decoder corrects
it with flips), ``e`` (the pre-decoder fails and the engine corrects it),
``h`` (the pre-decoder fails and the engine does not converge in eight
iterations) and ``l`` (the pre-decoder fails, and the engine's syndrome is
first zero after exactly the ITER_LIMIT in force, in an iteration that still
changes a sign). Codewords on the line are numbered from 0 after the last SYNC.

==================  =========================================================================
file                contents
==================  =========================================================================
``stim.hex``        beats of the own codewords in line order, 480 lines a codeword, each
                    ``line_in_data[143:0]`` as 36 hex digits, most significant first
``expect.txt``      per own codeword: own index, line index, first and last beat cycle
                    (-1 when abandoned), window cycle (L + 15,360, or -1 when no window is
                    inserted) and flag
``payload.hex``     per codeword with a window, in ``expect.txt`` order, 456 lines of
                    ``chain_out_data`` as 8 hex digits
``counters.txt``    the nine counters at the end, then ``spill_pct`` and ``codeword_cycles``
``events.txt``      every event up to the end, in cycle order: its cycle, counter and own index
==================  =========================================================================

Beats of codewords that are not own are filler made by the testbench. The
figure ``codeword_cycles`` is the mean distance between the first and last
own window, and ``spill_pct`` is SPILLED over CAPTURED in percent.

Testbench checks
~~~~~~~~~~~~~~~~

The testbench compares the outputs below in every cycle, the core outputs
from the fourth core cycle and the AHB outputs once the power-up reset has
reached the slave. ``scan_out`` is not compared, because the same testbench
runs on the netlist, where it carries the scan chains.

====================================  ==========================================================
output                                compared with
====================================  ==========================================================
``line_out_*``                        ``line_in_*`` of three cycles earlier
``chain_out_*`` in a window           the words of ``payload.hex`` and the flag, or all low in
                                      the idle tail; all low also in the 480 cycles from
                                      L + 15,360 of a dropped codeword, for which no window
                                      is inserted, so ``chain_out`` repeats ``chain_in``,
                                      which the testbench holds low there
``chain_out_*`` otherwise             ``chain_in_*`` of three cycles earlier
``ahb_hrdata``                        the value that the scenario gives for a read, and zero
                                      outside the data phase of a word read
``ahb_hreadyout``, ``ahb_hresp``      the response that the slave owes to the transfers so far
``ahb_irq``                           IRQ_STATUS and IRQ_ENABLE as the testbench follows them
====================================  ==========================================================

The testbench follows IRQ_ENABLE from the writes of the scenario and
IRQ_STATUS from the writes, the fabric resets and ``events.txt``. An event may
set its bit from its cycle in the model to 110 core cycles later, and
``ahb_irq`` is not compared while an enabled bit that is clear may be set so.
A write that clears a bit in that span, or a bit still in it at the end, fails
the case. At the end IRQ_STATUS is read and compared with the bits so
followed. Each of these checks was seen to fail on the simulator, on copies of
the RTL with ``ahb_hrdata`` not gated by the read, with HRESP high or
HREADYOUT low during a fabric reset, with ``ahb_irq`` set by FLAGGED without
its enable or a fabric cycle late, and with the chain's insert flag set by
the core reset. The reading of ``events.txt`` failed on a missing file, an
unknown counter name and a short line, and the interrupt check failed with a
chain collision of ``events.txt`` moved 161 cycles later or 139 earlier.

The case ``recompute`` runs one engine codeword at 32 lanes among
pre-decoder codewords, and the engine corrects it after three iterations. A
fourth iteration would need the second Q at 32 lanes to remove an old message
of 8 or more in full (check 108 of layer 19 reads a posterior of -8 against an
old message of -9), but the engine stops before it, so that recompute is
not exercised by any case.

The case ``deadline`` ends with two codewords at BF_THRESHOLD 2 and BF_LIMIT 7,
where almost every bit is weak. The second is refused at the deadline, so its
window carries the hard decisions of four failed pre-decoder iterations, and
one wrong count anywhere in the gather changes them.

The case ``core_reset`` resets the core domain 440 beats into an own
capture, where the column offset is 24, and the first own codeword after the
release is of kind ``h``, so that its output after the iteration limit
depends on the LLRs that capture stores for it. A copy of capture whose
quarter-0 or quarter-1 offset copy misses the reset fails the case (seen
once for each on the simulator). For quarters 2 and 3 it passes, also with a
codeword of kind ``b`` after the reset: the stale copy places only the first
beat, which belongs to quarters 0 and 1, and each bit that it misplaces in
quarters 2 and 3 is written again by beats 1 to 3 of the same column. With the
reset 9, 15 and 442 cycles into the capture, the column words that capture
passed to the pre-decoder were the same as with the RTL unchanged, for either
quarter (simulator, scenarios outside the cases). The case also has a chain collision in the first window after the reset, with
``ahb_irq`` enabled for it and for the deadline stop before it. IRQ_STATUS is
read and cleared after the deadline stop and after that window, and
CHAIN_COLLISIONS is read after the window.

The cases ``load_starved`` and ``load_abandoned`` hold an engine load that
capture delays with abandoned own codewords. In ``load_starved`` capture
writes in 680 cycles of the first 1,000 of the load, so iteration 1 starts
266 cycles late, and the codeword is corrected in its window. In
``load_abandoned`` capture leaves the loader three cycles of every 480, the
engine abandons the load at the deadline, and the window carries the
pre-decoder's result, flagged. Both fail if iteration 1 starts after 1,000
cycles whatever the loader has written.

The case ``shortened`` cuts line codewords short. Own codeword 0 fails the
pre-decoder, and own codeword 1 starts 1,011 cycles after its last beat,
after a codeword cut short at 50 beats, so it is blank. A clean own codeword
is followed by three one-beat codewords and an own start that the next start
abandons after one beat. Then own codewords come every 483 cycles, each after
three one-beat codewords, so that one in four is decoded and sixteen windows
wait at once. Last, an own start falls in the last cycle of a hold and is
blank. With a hold of 1,439 cycles the case fails in the window of the last
blank codeword, and with 1,441 cycles the case ``workload`` fails.

The case ``last_iteration`` runs an own codeword of kind ``l`` under
ITER_LIMIT 2, which the engine corrects in its last allowed iteration, and an
own codeword of kind ``e`` under ITER_LIMIT 8, whose syndrome is zero after
iteration 2. CORRECTED is read after each stop, and the first window must
carry no ``chain_out_uncorr``.

The case ``collision`` has a chain collision in each of its four own
windows, one after another, with ``ahb_irq`` enabled for CHAIN_COLLISION.
IRQ_STATUS is read and cleared after each of the first three reports, so
``ahb_irq`` rises and falls with each, and CHAIN_COLLISIONS is read after
each. The case ``burst`` enables every interrupt, so that ``ahb_irq`` is
compared low until its first event and high after it.

The case ``reset_window`` asserts a core reset in the cycle before the window
of an own codeword that is not flagged, so that the whole window repeats the
idle ``chain_in``, and another with the last payload word of a flagged window,
which comes out whole and keeps its FLAGGED count and interrupt. The first
reset fails the case if word 0 of the dropped window reaches ``chain_out``.

Making codewords
~~~~~~~~~~~~~~~~

Each own codeword is drawn from a generator seeded with the scenario seed,
its own index and an attempt number. The payload is random and encoded, the
channel LLRs have the right sign and a magnitude above BF_LIMIT, and errors
are added by kind. Kind ``b`` flips 2 to 12 bits of payload columns of weight
at least BF_THRESHOLD to a weak magnitude, kinds ``e`` and ``l`` flip 40 to
119 bits at a magnitude just above BF_LIMIT, and kind ``h`` flips 1,800 bits
at magnitude 4 to 7. Kinds ``e`` and ``h`` are chosen by the first settled
iteration, one that reads even parity everywhere and changes no sign, which
comes with the sent codeword for kind ``e`` and does not come within the
ITER_LIMIT in force for kind ``h``.
Attempts go on until the pre-decoder and the engine,
with the configuration in force at the start beat, give the kind, so the
cases are reproducible.

Rules the model fixes
~~~~~~~~~~~~~~~~~~~~~

Some cycles are left open by the specification, such as when the core takes a
configuration set or when an event reaches a counter. The model stops with an
error when a scenario depends on them:

* a configuration write or a fabric reset that changes whether a start is own,
  or the BF_THRESHOLD or BF_LIMIT of an own codeword, or the ITER_LIMIT of an
  engine take, less than 200 cycles before that start or take;
* a write that falls inside an own capture is counted from the cycle after
  its last beat;
* a line start less than 200 cycles after a SYNC, or capture enabled before
  any SYNC;
* after a core reset, a start that would be own less than 200 cycles after
  the release;
* a core reset asserted from the first cycle of a window to the cycle before
  its last payload word, since the testbench compares only whole windows, or
  all-low cycles where no window is inserted, or in the cycle before the
  window of a flagged codeword, which cuts its FLAGGED report short;
* a ``collide`` later in a window than a core reset inside it;
* an event less than 110 cycles from a CTRL.CLEAR, from a fabric reset or
  from the end of the run, and a window that runs past the end.

A core reset drops every own codeword that has started and whose window has
not, and the events those codewords would have made after the reset. A reset
asserted with the last payload word of a window or later leaves the window and
its FLAGGED count as they are. A ``collide`` hits the first own window that is
inserted and starts at or after T, and an offset of 480 or more hits nothing.
PARITY_ERRORS is always zero, because the model drives no corrupted LLR word. The reorder-buffer port
order is not modeled, since it changes no output that the testbench sees.

A known miss of the model: with a core reset four cycles after an own
start, the model counts CAPTURED as 8 where the RTL counts 7, because the
reset ends the capture report before it reaches the fabric side, which the
specification allows (a core reset drops the events it ends). It was found by
a scenario outside the cases. No case holds a reset that close to a start.

Mutants
-------

The sign-off command draws 30 mutants from all modules and 20 from control
logic, and a mutant counts as caught when some output differs from the
unchanged RTL in some cycle of the bench. In run r67 it catches 24 of 30
over all modules (80%, by the first bench alone), below the 85% required,
and 18 of 20 in control logic. The survivors over all modules are 0, 7, 10,
11, 25 and 26, and in control logic 103 and 107.

Survivor 26 holds bit 3 of lane 12's recompute magnitude at 0, which matters
only when the second Q at 32 lanes removes an old message of 8 or more, and
no case reaches that recompute (see the case ``recompute``). Survivor 10
inverts bit 40 of layer 1's syndrome at its register output, where the
register's own update also reads it. The bit is then wrong after an even
number of updates since the layer's parity and right after an odd number,
and layer 1 takes 83 updates in every iteration of the 32-lane schedule, so
the stop decision always reads the right value. Survivor 25 inverts bit 54
of the pending-write mask's clear, which can change only whether a read of
column 54 waits, and no read of column 54 waits for its write in that
schedule (only column 36 does). The schedule is the same for every codeword,
so neither changes an output on any input at 32 lanes. Both were applied by
hand to copies of the RTL and passed the cases ``last_iteration``,
``burst``, ``hazard``, ``sign_change``, ``workload``, ``recompute`` and
``deadline``, while the same syndrome bit inverted only where the stop
decision reads it fails ``last_iteration``. Survivor 7 makes the waiting
compare of the slot manager also match a state code that no slot takes, and
survivor 11 sets the unload active at a core reset, which writes a reorder
slot that codeword 0's transfer overwrites before any readout. These two
were read against the RTL of run r07 and have been neither simulated nor
read again since.

The bench does not model a metastable sample in a synchronizer, so the rule
that each event report holds two fabric clock edges is not tested. Survivor
0 shortens the report to six core cycles (4.34 ns), which is longer than a
fabric period by 1.84 ns at 400 MHz and by 1.45 ns at 346 MHz. With edges
at *d* and *d* + *T* after the report rises, either the first edge lies at
least the whole excess from both transitions, or both lie inside and one of
them lies at least half the excess (0.92 ns at 400 MHz, 0.72 ns at 346 MHz)
from both. That edge samples a settled level, so a metastable sample at the
other cannot lose the report, and survivor 0 would not show through one. It
changes a port only with a fabric clock below 230 MHz, outside the specified
346 to 400 MHz.

Random spill placement
----------------------

The sustained workload spills every tenth own codeword at 32 lanes (every
fifth at 64). With the same share placed at random, a burst can fill the
queue. ``spill_random.py`` runs the
queue and deadline rules alone on 100,000 codewords at full line rate, with
every spill failing the pre-decoder after four iterations and running as
many engine iterations as the deadline allows, up to eight.

=====  =====  ======  ==============  =================  ===============
lanes  share  spills  slot overflows  deadline refusals  mean iterations
=====  =====  ======  ==============  =================  ===============
64     20%    19,955  311 (1.56%)     543 (2.72%)        6.26
32     10%    9,987   13 (0.13%)      698 (6.99%)        4.68
=====  =====  ======  ==============  =================  ===============

These figures were taken with BF_T0 = 9 and BF_ITER = 279 and seed 1
(``python3 model/spill_random.py`` and ``--lanes 32``).
