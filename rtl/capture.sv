module capture (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [143:0] tap_data,
  input  logic         tap_valid,
  input  logic         tap_start,

  // configuration in force, and the counter clear from CTRL.SYNC
  input  logic         cfg_enable,
  input  logic [1:0]   cfg_phase,
  input  logic [3:0]   cfg_limit,
  input  logic [2:0]   cfg_threshold,
  input  logic         sync_clear,
  output logic         capture_busy,

  // slot handed out by the slot manager
  input  logic         free_slot_valid,
  input  logic [1:0]   free_slot,

  // codeword framing: begin at beat 0, last CAP_LAST_DELAY cycles after L, abort
  output logic         cap_begin,
  output logic [1:0]   cap_slot,
  output logic         cap_last,
  output logic         cap_abort,
  output logic [2:0]   cap_threshold,

  // LLR store write, which has priority over the loader
  output logic         llr_we,
  output logic [10:0]  llr_addr,
  output logic [155:0] llr_wdata,

  // finished column words for the pre-decoder
  output logic         col_valid,
  output logic [7:0]   col_index,
  output logic [127:0] col_hd,
  output logic [127:0] col_weak
);

endmodule
