module bf_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cap_begin,
  input  logic         cap_last,
  input  logic         cap_abort,
  input  logic [2:0]   cap_threshold,
  input  logic         col_valid,
  input  logic [7:0]   col_index,
  input  logic [127:0] col_hd,
  input  logic [127:0] col_weak,

  // decision cycle, L + BF_T0 + n * BF_ITER
  output logic         bf_done,
  output logic         bf_success,
  output logic [2:0]   bf_iterations,

  // transfer to the reorder buffer, once the slot manager allows it
  input  logic         xfer_allowed,
  output logic         xfer_req,
  output logic [6:0]   xfer_word,
  output logic [127:0] xfer_data,
  input  logic         xfer_grant,
  output logic         xfer_done
);

endmodule
