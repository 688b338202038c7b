module baguio_ldpc #(
  parameter int LANES = 64
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic [143:0] line_in_data,
  input  logic         line_in_valid,
  input  logic         line_in_start,
  output logic [143:0] line_out_data,
  output logic         line_out_valid,
  output logic         line_out_start,

  input  logic [31:0]  chain_in_data,
  input  logic         chain_in_valid,
  input  logic         chain_in_start,
  input  logic         chain_in_uncorr,
  output logic [31:0]  chain_out_data,
  output logic         chain_out_valid,
  output logic         chain_out_start,
  output logic         chain_out_uncorr,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
