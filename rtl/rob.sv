module rob (
  input  logic         clk,
  input  logic         rst_n,

  // readout has the first claim on a macro, then transfer, then unload
  input  logic         read_req,
  input  logic [2:0]   read_slot,
  input  logic [6:0]   read_word,
  output logic [127:0] read_data,

  input  logic         xfer_req,
  input  logic [2:0]   xfer_slot,
  input  logic [6:0]   xfer_word,
  input  logic [127:0] xfer_data,
  output logic         xfer_grant,

  input  logic         unload_req,
  input  logic [2:0]   unload_slot,
  input  logic [6:0]   unload_word,
  input  logic [127:0] unload_data,
  output logic         unload_grant
);

endmodule
