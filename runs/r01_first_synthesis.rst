r01: first full-size synthesis
==============================

The whole block was synthesized at full size, with clock gating, at both
lane counts that the requirements accept, to set LANES. The run used the
team's synthesis script with the LVT and SLVT libraries of the slow corner
and the functional constraints, and a private copy that added clock gating
(``set_clock_gating -cells ICGx2_ASAP7_75t_L``) and the LANES parameter.

=========  ========  =========  ====================  ==========
LANES      cells     registers  clock gates (engine)  SLVT share
=========  ========  =========  ====================  ==========
64         154,115   55,912     about 3,400           7.6%
32         150,793   55,498     about 3,400           6.6%
=========  ========  =========  ====================  ==========

Without clock gating the counts were 252,755 (64 lanes) and 237,965 (32
lanes), because every FIFO register then carried its own enable multiplexer.

Both counts lie far above the planned 85,000. The lane count changes little,
because most of the engine does not scale with it. The lane FIFOs hold the
variable-to-check messages of a whole layer (32 entries of 128 checks of
7 bits, 28,672 flops), and their write decoders and read multiplexers add
some 15,000 to 20,000 cells. The pre-decoder takes about 32,000 cells, half
of them in the 2,688-bit syndrome and its update.

Decision: LANES = 32, the count nearest 85,000. The workload then spills
every tenth codeword, the share that 32 lanes sustain.

Follow-up: the FIFO becomes a fixed-delay shift register without
multiplexers, which needs a fixed write delay in the engine schedule, and
the pre-decoder's syndrome update is rebuilt for area. Both keep the
decoder's results bit-exact.

Not run: placement. Cell counts are from the synthesizer's own report.
