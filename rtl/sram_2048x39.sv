module sram_2048x39 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  logic [38:0] macro_rdata;
  logic        read_pending;

  fakeram7_2048x39 u_macro (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (macro_rdata)
  );

  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
