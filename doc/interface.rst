Interface
=========

Ports
-----

===================  =====  =====  =========  ==================================================
port                 dir    width  clock      description
===================  =====  =====  =========  ==================================================
core_clk             in     1      .          core clock, 1.3824 GHz
core_rst_n           in     1      async      core reset, active low
fabric_clk           in     1      .          AHB-Lite clock, 346 to 400 MHz
fabric_rst_n         in     1      fabric     HRESETn, active low, released on a fabric_clk edge
line_in_data         in     144    core       36 LLRs, LLR k in bits 4k+3 to 4k
line_in_valid        in     1      core       beat valid
line_in_start        in     1      core       beat 0 of a codeword
line_out_data        out    144    core       line_in_data of three cycles earlier
line_out_valid       out    1      core       line_in_valid of three cycles earlier
line_out_start       out    1      core       line_in_start of three cycles earlier
chain_in_data        in     32     core       payload word from the instance to the west
chain_in_valid       in     1      core       word valid
chain_in_start       in     1      core       first word of a codeword
chain_in_uncorr      in     1      core       word of a flagged codeword
chain_out_data       out    32     core       chain_in_data three cycles later, or an own word
chain_out_valid      out    1      core       as above
chain_out_start      out    1      core       as above
chain_out_uncorr     out    1      core       as above
ahb_hsel             in     1      fabric     AHB-Lite HSEL
ahb_haddr            in     12     fabric     HADDR
ahb_htrans           in     2      fabric     HTRANS
ahb_hwrite           in     1      fabric     HWRITE
ahb_hsize            in     3      fabric     HSIZE
ahb_hwdata           in     32     fabric     HWDATA
ahb_hready           in     1      fabric     HREADY
ahb_hreadyout        out    1      fabric     HREADYOUT
ahb_hresp            out    1      fabric     HRESP
ahb_hrdata           out    32     fabric     HRDATA
ahb_irq              out    1      fabric     interrupt, active high, level
test_mode            in     1      static     scan test mode
scan_en              in     1      static     scan shift enable
scan_in              in     16     .          scan chain inputs (chain 15 on fabric_clk)
scan_out             out    16     .          scan chain outputs
===================  =====  =====  =========  ==================================================

Line and chain
--------------

A beat is taken in every core cycle with ``line_in_valid`` high. Codewords
are 480 beats, the first marked by ``line_in_start``. At full rate the line
carries one codeword every 480 cycles with no idle cycle, so each instance
captures one every 1,920 cycles. Software sends CTRL.SYNC to all four
instances while the line is idle, so that all count codewords from the same
start.

An own codeword whose last beat is on ``line_in_data`` in cycle L is put on
``chain_out`` from cycle L + 15,360, one 32-bit payload word a cycle for 456
cycles, followed by 24 idle cycles. Outside these windows ``chain_out``
repeats ``chain_in`` three cycles later. The timing is independent of the
data and of the decoder that produced the result.

AHB-Lite
--------

The slave takes a transfer when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. It never inserts wait states. Only word transfers
(HSIZE = 2) are defined. A transfer of another size gets the two-cycle ERROR
response and changes nothing. Address bits 1 and 0 are ignored. An address
that is not in the map reads as zero and ignores writes, with an OKAY
response. A read returns the register's value in the data phase. A write
takes effect at the end of its data phase, so a read of the same register in
the next transfer returns the new value.

Registers
---------

=======  ==================  ======  ===========  ===============================================
offset   name                access  reset        fields
=======  ==================  ======  ===========  ===============================================
0x000    CTRL                RW      0x0000_0000  [0] ENABLE; [2:1] PHASE; [8] SYNC (reads 0);
                                                  [9] CLEAR counters (reads 0)
0x004    STATUS              RO      0x0000_0000  [0] CAPTURE_ENABLED, the ENABLE in force in the core
0x008    BF_THRESHOLD        RW      0x0000_0003  [2:0] count threshold, 1 to 4 (0 reads back as 0 and acts as 1)
0x00C    BF_LIMIT            RW      0x0000_0002  [3:0] weak-flag magnitude limit, 0 to 8
0x010    ITER_LIMIT          RW      0x0000_0008  [3:0] engine iterations, 1 to 8 (0 acts as 1, above 8 as 8)
0x014    CAPABILITY          RO      LANES        [7:0] LANES; [11:8] 8, the largest ITER_LIMIT
0x018    IRQ_STATUS          RW1C    0x0000_0000  [0] FLAGGED; [1] SLOT_OVERFLOW; [2] DEADLINE_STOP;
                                                  [3] CHAIN_COLLISION; [4] PARITY_ERROR
0x01C    IRQ_ENABLE          RW      0x0000_0000  same bits; ahb_irq is the OR of the bits set in both
                                                  IRQ_STATUS and IRQ_ENABLE
0x040    CAPTURED            RO      0            own codewords whose capture began
0x044    PREDECODED          RO      0            codewords that the pre-decoder passed, with or without flips
0x048    SPILLED             RO      0            codewords that joined the engine queue
0x04C    CORRECTED           RO      0            codewords that the engine stopped with a zero syndrome
0x050    FLAGGED             RO      0            windows that carried a flagged codeword, counted at
                                                  L + 15,355 as the readout starts (a core reset after
                                                  that may leave it counted for a window that the reset ends)
0x054    SLOT_OVERFLOWS      RO      0            failures retired for want of a slot
0x058    DEADLINE_STOPS      RO      0            engine codewords stopped or refused at the deadline
0x05C    CHAIN_COLLISIONS    RO      0            own windows in which chain_in carried a valid word
0x060    PARITY_ERRORS       RO      0            loads that found an LLR parity error
=======  ==================  ======  ===========  ===============================================

Bits outside the fields read 0 and ignore writes. A write to an RO register
is ignored, with an OKAY response.

Counters wrap at 2^32. CTRL.CLEAR and a fabric reset set them to zero. A
counter reaches the fabric domain within 30 fabric cycles of its event.

Where requests meet
-------------------

=========================================  ==========================================================
case                                       outcome
=========================================  ==========================================================
IRQ_STATUS write of 1 and an event of the  the event wins; the bit stays set
same bit in one cycle
CTRL.CLEAR and an event in one cycle       the counter is cleared and the event is lost
capture and the loader on the LLR store    capture writes; the loader waits that cycle
readout, transfer and unload on one        readout, then transfer, then unload
reorder-buffer macro
CTRL write while a capture is running      taken by the core after that capture's last beat
PHASE written while ENABLE is in force     ignored by the core; CTRL reads back the written value
two failures in one cycle                  cannot happen: one pre-decoder decides at a time
engine queue entry and a take in one       the take considers the queue as it was before the entry
cycle
=========================================  ==========================================================
