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

  logic [10:0] addr;

  assign rd_grant = rd_en & ~wr_en;
  assign addr     = wr_en ? wr_addr : rd_addr;

  sram_2048x39 u_bank0 (
    .clk  (clk),
    .ce   (wr_en | rd_en),
    .we   (wr_en),
    .addr (addr),
    .wdata(wr_data[38:0]),
    .rdata(rd_data[38:0])
  );

  sram_2048x39 u_bank1 (
    .clk  (clk),
    .ce   (wr_en | rd_en),
    .we   (wr_en),
    .addr (addr),
    .wdata(wr_data[77:39]),
    .rdata(rd_data[77:39])
  );

  sram_2048x39 u_bank2 (
    .clk  (clk),
    .ce   (wr_en | rd_en),
    .we   (wr_en),
    .addr (addr),
    .wdata(wr_data[116:78]),
    .rdata(rd_data[116:78])
  );

  sram_2048x39 u_bank3 (
    .clk  (clk),
    .ce   (wr_en | rd_en),
    .we   (wr_en),
    .addr (addr),
    .wdata(wr_data[155:117]),
    .rdata(rd_data[155:117])
  );

endmodule
