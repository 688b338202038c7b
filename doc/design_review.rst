Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each row gives the case that failed, its
severity, the fix now in the specification, and the test or run that covers
it. Rows R1 to R10 come from the first review, rows S1 to S3 from a second
reading of the plan, and rows A1 to A4 from the review of three later
changes: LANES set to 32, the engine's fixed write delay, and the second
posterior read that replaces the lane FIFO at 32 lanes. Row G1 is a fault
that the sign-off's gate-level simulation from random start states found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - 64 lanes, layers of 23 circulants, write-back 7 cycles after the last
       read. A column that ends layer L, is absent from L+1 and starts L+2 is
       read at cycle 92, before layer L writes it at 95, so L+2 reads a stale
       posterior and its write-back erases L's update.
     - high
     - A 135-bit pending-write mask, set at a column's read and cleared at
       its write. Any read of a pending column stalls. The generator and the
       model count stalls with the same routine.
     - RTL assertion that no read hits a pending column; bench run
       ``hazard``, bit-exact against the model.
   * - R2
     - A core reset of one instance restarts its codeword count, so three
       times in four it takes another instance's codewords, and the bus stops
       downstream while its pass-through is in reset.
     - high
     - The pass-through registers and the codeword counter have no core
       reset. The counter is cleared only by CTRL.SYNC.
     - Bench run ``core_reset``: pass-through unchanged throughout, capture
       resumes at the instance's own phase.
   * - R3
     - A PHASE or BF_LIMIT write just before a start takes effect in the
       middle of a codeword, so two instances decode the same codewords or one
       codeword mixes two limits.
     - high
     - The core keeps its own configuration, taken through a handshake only
       while capture is outside an own codeword. PHASE is taken only while
       capture is disabled.
     - Bench run ``config``.
   * - R4
     - Codewords 0 to 5 all fail pre-decoding. Codeword 4 overflows and
       retires flagged but its slot stays held, so codeword 5 finds no slot.
     - high
     - A slot is freed in the same cycle as any decision to retire its
       codeword without the engine.
     - Bench run ``burst``; the ownership model checks for a leaked slot.
   * - R5
     - At 32 lanes the deadline caps a codeword at six iterations, and a third
       consecutive spill is loaded with no iteration left, so its raw channel
       decisions replace the pre-decoder's result.
     - medium
     - The engine takes a codeword only if its load and one iteration end by
       the deadline. The deadline-limited iteration count is in the budget.
     - Model schedule over consecutive spills; bench run ``deadline``.
   * - R6
     - HRESETn is released on a clock edge and the master starts a transfer
       in the next cycle, while a synchronized reset still holds the slave,
       so the write is answered OKAY and lost.
     - medium
     - ``fabric_rst_n`` is the fabric domain's synchronous reset, used
       directly.
     - Bench run ``fabric_reset``: a write and a read in the first cycle
       after the release.
   * - R7
     - Five spills in a row at 64 lanes: the fifth fails with three waiting
       and overflows. A random 20% spill stream overflows 1.5% of its spills.
     - medium
     - The sustained workload spills every fifth codeword; random placement
       is reported as a separate figure.
     - Bench run ``workload`` and its figures; the random-placement figure in
       :doc:`verification`.
   * - R8
     - Reorder slots 0 and 1 share one single-port macro. A transfer and an
       engine unload fall in the same cycles, so the unload time that the
       deadline assumes is wrong.
     - medium
     - A fixed port order (readout, transfer, unload) and an unload
       reservation of 320 cycles in the deadline, above the worst case.
     - Bench run ``port_order``; an assertion that every unload ends before
       its readout starts.
   * - R9
     - The fakeram views block M1 to M4 over the whole macro, so an M4 band
       for half of the 181 crossing bits does not fit between the macros.
     - medium
     - The crossing runs on M6 over the macros. M4 serves only the pin stubs
       beside the edge registers.
     - Global-route overflow in the crossing band and the crossing's slack,
       recorded in ``runs/``.
   * - R10
     - With a 340 um core and M7 stripes that start with a free group, only
       32.5% of the tracks stay free for the ONU's buses, against the third
       required.
     - medium
     - A core width that is a whole number of 12.288 um stripe periods.
     - The floorplan check measures the free M7 share.
   * - S1
     - The line carries codewords encoded with the 50G-PON standard's own
       matrix. The project's matrix gives about half of the checks
       unsatisfied on an error-free line codeword, so every codeword would
       retire flagged or altered, while every project test passes.
     - high
     - None yet. The standard's matrix is not on hand, so the project keeps
       its own matrix of the same length and rate. The decoders read the
       matrix from one generated package, but a different lifting size or
       layer count changes both decoders, the memories and the budgets.
     - Open, listed in ``signoff/pending``.
   * - S2
     - A zero-syndrome stop that uses each layer's parity as read is stale:
       a later layer can change a sign after its check read even parity, so
       the engine stops on a wrong word and leaves it unflagged.
     - high
     - The engine keeps the syndrome of its hard decisions: each layer's
       parity as read, with the sign changes of every later write to its
       columns. It stops when that syndrome is zero after an iteration's last
       write, and flags a result exactly when it is not zero.
     - Model and RTL share the rule; bench runs ``workload``, ``hazard`` and
       ``last_iteration``.
   * - S3
     - Software stops the line, disables an instance and writes a new phase.
       No codeword start occurs while the line is idle, so the disable never
       takes effect, the new phase is ignored, and two instances take the
       same codewords.
     - high
     - The core takes a configuration in any cycle outside an own codeword,
       so a disable applies at once while the line is idle.
       STATUS.CAPTURE_ENABLED shows the ENABLE in force, which software reads
       as 0 before writing PHASE.
     - Bench run ``config``.
   * - A1
     - At 32 lanes the first synthesis gave 150,793 cells, 1.8 times the plan
       and above the 110,000 that one sign-off level fits on this machine.
       Halving the lanes saved only 2.2%, so the lanes do not set the size.
     - high
     - The fixed write delay turned the lane FIFO into a shift register and
       the second posterior read removed it at 32 lanes: 117,488 cells. The
       rest is mostly the pre-decoder (about 28,000) and the rotators.
     - Open: the count is above the plan, listed in ``signoff/pending``;
       runs r01 and r04.
   * - A2
     - At 32 lanes a codeword taken at L + 1,326, as late as the pre-decoder
       allows, ends iteration 6 at L + 13,901, and iteration 7 would end at
       L + 15,813, after the deadline at L + 15,040. ITER_LIMIT 7 and 8 act as
       6, and the specification did not say so.
     - medium
     - The cap, its derivation and the spill share of one in ten are in the
       specification. CAPABILITY[11:8] is defined as the largest ITER_LIMIT.
     - Bench runs ``deadline`` and ``workload``.
   * - A3
     - After a clean stop the reads already made for the next iteration never
       write, so their pending-write bits stay set, and the next codeword's
       first read would wait for ever.
     - medium
     - The take of the next codeword clears the mask and the lanes; the
       specification now says so. The RTL already did.
     - Bench runs ``workload`` and ``hazard`` (clean stops followed by
       further engine codewords).
   * - A4
     - The cycle of the stop was not defined. A discarded write of the next
       iteration, issued after the stop, would change a column before the
       unload.
     - low
     - The stop takes effect four cycles after the last write (two at 64
       lanes), once the syndrome has that write's sign changes. The next
       iteration's first write, due in that cycle, is held back, and from
       then on no read, second read or write of the codeword issues.
     - Unit bench of the engine; bench run ``hazard``.
   * - G1
     - The agreement flag of the configuration handshake had no reset. From
       a power-up state with the flag set and a held set that enables
       capture, the core enabled capture at the release of its reset, before
       any handshake, and STATUS read 1 where the bench expected 0 (run
       ``ahb``, random start 2, on the synthesized netlist of run r07).
     - high
     - A core reset clears the flag, so a set is taken only after two
       handshakes that follow the reset agree, as the specification
       requires (commit 3675eab).
     - The sign-off's gate-level simulation of every bench run from three
       random starts and from all ones.
