r05: pipelined units, edge registers and an SLVT clock tree
===========================================================

The netlist with the pipelined lanes, pre-decoder, capture and slot manager
(118,591 cells synthesized, 31,644 registers, 1.5% SLVT) went through the
whole flow with the new layout settings: the line pipe's registers fixed in
their pins' rows at the west edge, the centre and the east edge during global
placement, an SLVT clock tree, one clock buffer for each SRAM beside its
nearest leaf, port buffers on the scan pins, and the constraints read with
scan free so that repair also fixes the shift paths. The flow took about five
minutes of stage time on 8 threads and is the ``base`` run that sign-off
reads.

.. image:: pictures/r05_final.png

===============================  =========  ==========
figure                           r04        r05
===============================  =========  ==========
placed worst setup slack         -308 ps    -223 ps
placed endpoints below -36 ps    1,681      34
final setup slack (flow)         -58.5 ps   +24.6 ps
final setup violations (flow)    1,052      0
final hold violations (flow)     158        0
router DRC violations            0          0
global-route overflow (tracks)   .          698, none short
standard cells after layout      .          167,446 (41,738 buffers)
SLVT share after layout          .          7.3%
core_clk insertion, SS (max)     451 (r03)  381.2 ps
core_clk skew, SS                83 (r03)   71.1 ps
core_clk insertion / skew, FF    279 / 58   262.0 / 49.2 ps
===============================  =========  ==========

The 34 endpoints still worse than -36 ps at placement are long wires between
units that lie far apart, not deep logic::

  u_bf_decoder.read_pending/D                    -223 ps
  u_ahb_regs.u_config_cdc.cfg_phase[1]/D         -164 ps
  u_bf_decoder.u_hd_store.u_macro/addr_in[6]     -101 ps
  u_bf_decoder.fifo[2][53]/D                      -86 ps
  u_slot_manager.free_slot_valid/D                -61 ps

The pre-decoder's state register drives the hard-decision store's address
through the transfer's read issue across the whole unit, capture's busy flag
crosses the die to the register block, and the slot manager, placed in the
east, takes capture's last-beat pulse from the west. The repair after the
clock tree closed them, but they are the next RTL work.

The clock tree misses its targets at SS by small margins: 381.2 ps of
insertion against 380 ps and 71.1 ps of skew against 60 ps (the project's
clock check, midway between early and late arrivals, SRAM pins left out).
At FF both are met.

Not run on this run: the Liberty views and the abutment check.
