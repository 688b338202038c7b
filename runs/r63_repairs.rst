r62 and r63: release 1.3 repairs
================================

Release 1.3 (run r61) failed four cases of the RTL and made two claims wider
than their checks. The RTL was mended in one round so that the block is laid
out once, and r63 is ``make signoff`` from a clean checkout of the result.

Cases and mends
---------------

Each new case was run on the RTL of commit ``06bab16`` with the locked
testbench and the case folder copied in, and fails there. All 16 cases pass
on the RTL of r63 (simulator, seed 1), and ``make vectors`` rewrites none of
the twelve cases that were there before.

==============  ============================================  ==========================================
case            on the RTL of ``06bab16``                     mend
==============  ============================================  ==========================================
shortened       the pre-decoder's start assertion             an own start within 1,440 cycles of the
                (``bf_decoder.sv:289``) fires at five own     last decoded last beat is blank: no LLR
                starts; the window schedule overflows; the    slot, no pre-decoder start, no number; it
                window of own codeword 0 carries no word      retires flagged in its own window with
                                                              zero words (``96f6dab``, ``9b768d2``)
load_starved    ``port_conflict`` (``ms_engine.sv:827``)      iteration 1 starts only once the loader
                fires as the late load meets the reads        has written its last column; a load held
load_abandoned  ``port_conflict`` and ``reread_conflict``     off past the deadline is abandoned and
                fire; DEADLINE_STOPS reads 0                  counted in DEADLINE_STOPS (``dac5b32``)
reset_window    ``chain_out`` carries word 0 of the dropped   the east chain register takes an own
                window in cycle 16,720                        word only outside the core reset
                                                              (``32c1d1e``)
==============  ============================================  ==========================================

The reset check now runs past the window of an engine codeword (21,383 core
and 6,192 fabric cycles) on the RTL and on the synthesized netlist. On the
netlist of ``06bab16`` ``ahb_irq`` is unknown from core cycle 18,208 and
``chain_out_uncorr`` on all 456 words of the window. Two causes were found
by tracing the first unknowns back. The lanes' odd-parity and sign-change
flags had no reset (``b26911e`` clears them at reset and at the take), and in
iteration 1 the old sign comes from a message-store word not yet written,
whose unknown spread through the select of ``q`` although both arms are
equal there (``9f91d90`` masks it). With both, the netlist run passes.

The clock check now holds insertion and skew over every clock sink, the 20
SRAM clock pins included (``a482a8f``). The flow clocks the SRAMs early on
purpose, for their hold, so the skew over every sink exceeds 60 ps at every
corner, while the register pins alone stay within it (table below).

The engine's stop rule was not mended. It stops on a clean iteration, not
on a zero syndrome of its hard decisions. An exact test needs the syndrome
of all 21 layers kept from the sign changes at write-back, 2,688 bits with
up to three 128-bit rotations a write, estimated at 8,000 to 10,000 cells,
and its result comes two cycles before the next iteration's first write. It
would also change the expected flag of own codeword 1 in the locked case
``burst``, which ``scripts/engine_flags.py`` finds flagged with a zero
syndrome (1 of the 30 engine results of the 16 cases).

Runs
----

=====  ===========================================  =========  =======  =======  ========
run    RTL                                          placed     flow     flow     first GR
                                                    slack      setup    hold     overflow
=====  ===========================================  =========  =======  =======  ========
r61    release 1.3 (rebuilt, same layout)           -163.8 ps  +65.0    +7.5     289
t94    engine mends only                            +14.1 ps   +31.5    +7.1     .
t95    engine mends and the pre-decoder hold        -56.1 ps   +35.4    +7.6     .
r62    and the chain output under reset             -187.7 ps  +43.9    +6.5     473
r63    and the old-sign mask                        -88.0 ps   +46.0    +6.7     362
=====  ===========================================  =========  =======  =======  ========

Each ran ``make flow NUM_CORES=8`` (r62 and r63 inside ``make signoff``),
with detailed routing clean. r62's sign-off run had passed 19 checks,
``slack`` among them, when the old-sign mask was ready; it was stopped, and
r63 started from a clean checkout of commit ``0a303df``.

Sign-off of r63
---------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a clone of commit
``0a303df`` with an empty ``build/`` (synthesis, the flow to GDS, signoff
1.6d with ``-j 10``, 91 minutes in all, then the own checks)::

  PASS  bench        16 of 16 items passed, 149 s
  PASS  coverage     3 of 3 items passed, 154 s
  PASS  equiv        6 of 6 items passed, 537 s
  PASS  slack        42 of 42 items passed, 1676 s
  PASS  rtl          6 of 6 items passed, 1750 s
  PASS  gatesim      24 of 24 items passed, 2157 s
  PASS  ir           2 of 2 items passed, 3276 s
  PASS  routing      6 of 6 items passed, 3755 s
  PASS  drc          3 of 3 items passed, 4152 s
  FAIL  mutants      2 of 3 items passed, 4174 s
  SIGNOFF FAIL baguio_ldpc (not signed off): 26 passed; failed: mutants
  own checks: 7 passed, 1 failed

Every other check passed as well (design, size, placement, structure, grid,
crossings, lvs, macros, electrical, parasitics, corners, power, exceptions,
constrained, clocks, sdc, goals). The mutant check caught 26 of 30 over all
modules (86.7%, by the design's own bench alone) and 18 of 20 in control
logic, so both bars pass; it failed only on its third item, "nothing fails
under the pending row baguio_ldpc:mutants:all: remove the row". The own
check that failed is the clock check, on the skew over every sink. Commit
``6956658`` removes the mutant row and lists the clock check and the stop
rule, and changes no build input. Run r63b is ``signoff run
signoff/baguio_ldpc.toml -j 10 --record`` on the build of r63 with that
commit's configuration (``runs/signoff.csv`` is its record)::

  PASS  mutants      2 of 2 items passed, 4086 s
  PASS  drc          3 of 3 items passed, 4041 s
  SIGNOFF PASS baguio_ldpc: 27 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults, record

The own checks were not run again for r63b; the clock check stays open as
listed, so the block is not signed off.

==========================================  ==============  ==============
figure                                      r61             r63
==========================================  ==============  ==============
setup, func, SS (sign-off)                  +73.7 ps        +52.6 ps
hold, FF (sign-off)                         +7.3 ps         +7.0 ps
standard cells synthesized                  124,886         126,266
standard cells routed, spares included      148,892         149,153
hold cells                                  6,948           6,664
  on register data inputs alone             3,821           3,471
clock insertion, SS / TT / FF (ps)          320.4 / 256.0   337.7 / 271.2
                                            / 222.1         / 241.0
skew over register pins, SS / TT / FF (ps)  57.3 / 47.9 /   58.7 / 47.2 /
                                            43.5            42.3
skew over every sink, SS / TT / FF (ps)     89.6 / 67.5 /   91.3 / 70.4 /
                                            55.7            64.3
global-route overflow, first pass           289             362
placed slack, SS                            -163.8 ps       -88.0 ps
IR drop, VDD / VSS                          1.05 / 1.19%    1.63 / 1.49%
power, sign-off, TT                         152.0 mW        152.4 mW
SLVT share                                  4.49%           3.08%
mutants, all modules                        25 of 30        26 of 30
coverage, lines / branches                  .               99.6 / 99.4%
models against flat, largest                0.8 ps          0.8 ps
==========================================  ==============  ==============

The r61 skew over every sink was measured on a rebuild of ``06bab16``, whose
register figures equal r61's. ``make power``, sign-off's power at SS and FF,
the hand-off views and the pin table were not made for r63.

The placed paths (``make placed-timing``, -88.0 ps, 25 endpoints below zero)
end at the pre-decoder's ``state`` and ``selected_a``, the read rotator's
``data_out`` and ``second_out``, and the loader's new ``active`` flag. The
repair after the tree closes them. The first global route overflows by 362
tracks, 282 of them in the east posterior column and its 10 um pin channel
(``scripts/congestion_regions.py``), and detailed routing clears them.

.. image:: pictures/r63_final.png
   :width: 420

.. image:: pictures/r63_congestion.png
   :width: 420
