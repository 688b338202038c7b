module llr_store (
  input  logic         clk,

  input  logic         wr_en,
  input  logic [10:0]  wr_addr,
  input  logic [155:0] wr_data,

  // a read is taken in a cycle without a write; data follows two cycles later
  input  logic         rd_en,
  input  logic [10:0]  rd_addr,
  output logic         rd_grant,
  output logic [155:0] rd_data
);

endmodule
