Ownership model
===============

The Murphi model ``model/murphi/slots.m`` describes how one instance hands
LLR slots, the engine queue and reorder-buffer slots from one owner to the
next. It follows the rules of :doc:`specification` ("Slots and deadlines" and
"Reorder buffer and retirement") step by step, with time reduced to the order
of events. ``model/murphi/run.sh`` builds and runs it with rumur and exits 1
on any error. ``make model`` runs it outside CI.

Model
-----

Each step of the protocol is one rule. A rule fires only in the state that
the specification allows for it, and every rule that takes something over
asserts that the thing is free or is its own. An event that arrives in a
state that does not expect it is therefore an error. A blank codeword owns
nothing but its window, which reads no reorder slot, so the model leaves it
out.

================================  ============================================
rule                              effect
================================  ============================================
capture start                     lowest free LLR slot, next number q
capture abandoned                 slot freed, window of q stays idle
capture end                       slot handed to the pre-decoder
pre-decoder succeeds              slot freed
pre-decoder fails                 slot waits if fewer than QUEUE_LIMIT slots
                                  wait or load, otherwise freed (overflow)
pre-decoder transfer              reorder slot q mod ROB_SLOTS written, only
                                  once its previous result has been read out
engine takes the oldest           oldest waiting codeword, before its take
                                  limit
engine refuses the oldest         same, after the take limit: slot freed
load ends                         slot freed
engine stops                      zero syndrome, limit or deadline stop
engine unload                     the engine result replaces the pre-decoder
                                  result of the same codeword
take limit passes, iteration      the two deadlines of a codeword, in
limit passes                      codeword order
window                            readout of the oldest numbered codeword
core reset                        everything empty, q restarts at 0
================================  ============================================

Deadlines are two events of each codeword. The first is the last cycle in
which the engine may take it (t + 1,000 + ITER_SPAN <= DL), and the second
is the last start of an iteration. The window follows the second.

The model is run at LLR_SLOTS = 3, QUEUE_LIMIT = 2 and ROB_SLOTS = 3, with
codeword numbers kept modulo ROB_SLOTS + 2. This is the smallest size at
which a capture, a pre-decoder transfer, an engine unload and a readout can
all contend for slots at once. Each start state is run with and without one
core reset. A second core reset adds no new state because a reset empties
everything.

Checks
------

=============  ===============================================================
kind           check
=============  ===============================================================
ownership      no two LLR slots hold the same codeword, every held slot
               belongs to a codeword in flight, the engine loads from a slot
               of its own codeword, a queued codeword holds a waiting slot,
               and no more than QUEUE_LIMIT slots wait or load
leak           from every state, a state with all LLR slots free and the
               pre-decoder and engine idle can be reached (liveness)
data           a window reads a result of its own codeword, and it is the
               engine result whenever the engine unloaded before the window
order          windows come in number order, and a reorder slot is written
               only after its previous result has been read out
deadlock       rumur's default check, so every state has a successor that
               changes it
=============  ===============================================================

Timing facts
------------

Some orderings come from the cycle counts of the specification and not from
any handshake. The model takes them as given, so each is a condition of the
rule that it affects:

* a capture starts only when the pre-decoder has finished the previous
  codeword, because the decision and transfer end within 1,440 cycles of L
  and an own start within those cycles is blank;
* at most ROB_SLOTS + 1 codewords are numbered at once, because decoded last
  beats are at least 1,920 cycles apart, so codeword q + 9 starts after the
  window of q has ended;
* the engine unloads a codeword only after its pre-decoder transfer, because
  a load and one iteration take 1,960 cycles;
* a load that has not ended when the iteration limit of its codeword passes
  is abandoned, because capture can hold the loader off for any time: the
  LLR slot is freed and the engine is idle with no unload;
* a window waits until the engine has finished with its codeword and the
  codeword has left the queue, because the engine stops at the deadline and
  unloads within the 320 cycles reserved before the window.

A bench run that breaks one of these facts is a timing fault, not a protocol
fault, and the bench should assert them.

Decisions
---------

The RTL numbers a codeword q at its last beat, so an abandoned or blank
codeword takes no number and no reorder slot. The model numbers a codeword
at its capture start and lets an abandoned one keep its number, with an idle
window and reorder slot q mod 8 still holding the result of q - 8, already
read out. The model therefore covers a numbering that the RTL no longer
uses, and the RTL's numbering at the last beat is not model-checked. The RTL
marks a reorder slot as read out when its result has been read, not by
counting windows.

The engine chooses among waiting codewords by age, measured from the oldest
codeword whose window has not yet come.

Results
-------

===========================  ===========  ============  ==========
size (LLR, queue, reorder)   states       rules fired   run time
===========================  ===========  ============  ==========
3, 2, 2                      102,584      365,292       1 s
3, 2, 3 (run by make)        1,406,346    5,642,559     20 s
3, 2, 4                      16,694,406   71,182,763    297 s
===========================  ===========  ============  ==========

No error was found at any size. The run at four reorder slots takes about
five minutes on 4 threads and is left out of ``make model``. It differs from
the run at three only in the spacing of slot reuse.

Two broken copies were checked to show that the checks fire. With the LLR
slot left held after a load, the invariant that a held slot belongs to a
codeword in flight fails. With the pre-decoder transfer allowed before the
previous result is read out, the engine unload finds another codeword in its
reorder slot.

Bench cases
-----------

The model found no counterexample in the protocol. Two scenarios that it
needed to pass are worth running on the RTL:

* Abandoned capture followed by reuse. Capture an own codeword, abandon it
  with an early start, then send eight more own codewords. No window may be
  inserted for the abandoned one, so ``chain_out`` repeats ``chain_in``, and
  the codeword eight later must retire in its window with its own data.
* Refusal while the engine is busy. Make three codewords in a row fail
  pre-decoding, with the first running to ITER_LIMIT so that the third passes
  its take limit while waiting. The third must retire flagged, with the
  pre-decoder result, and its LLR slot must be free before the next own
  start.

Limits
------

The model holds one instance and one pre-decoder, and it has no cycle
counts. It does not check the port order of a reorder-buffer macro, the
engine schedule, the counters or the configuration handshake. Failures,
successes and engine stops are free choices, so every combination of
outcomes is covered, but their rates are not.
