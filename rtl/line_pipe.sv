module line_pipe (
  input  logic         clk,

  input  logic [143:0] line_in_data,
  input  logic         line_in_valid,
  input  logic         line_in_start,
  input  logic [31:0]  chain_in_data,
  input  logic         chain_in_valid,
  input  logic         chain_in_start,
  input  logic         chain_in_uncorr,

  output logic [143:0] line_out_data,
  output logic         line_out_valid,
  output logic         line_out_start,
  output logic [31:0]  chain_out_data,
  output logic         chain_out_valid,
  output logic         chain_out_start,
  output logic         chain_out_uncorr,

  // west register outputs: the beat of cycle n appears here in cycle n + 1
  output logic [143:0] tap_data,
  output logic         tap_valid,
  output logic         tap_start,

  // middle chain register valid: the word that chain_out would carry next cycle
  output logic         chain_mid_valid,

  // own word for chain_out in the next cycle, replacing the middle register
  input  logic         insert_active,
  input  logic [31:0]  insert_data,
  input  logic         insert_valid,
  input  logic         insert_start,
  input  logic         insert_uncorr
);

endmodule
