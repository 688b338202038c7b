module sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;
  logic         read_pending;

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (macro_rdata)
  );

  // output register, loaded only after a read so that idle cycles keep the word
  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
