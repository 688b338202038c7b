module rob (
  input  logic         clk,
  input  logic         rst_n,

  // readout has the first claim on a macro, then transfer, then unload
  input  logic         read_req,
  input  logic         read_blank,
  input  logic [2:0]   read_slot,
  input  logic [6:0]   read_word,
  output logic [127:0] read_data,

  input  logic         xfer_req,
  input  logic [2:0]   xfer_slot,
  input  logic [6:0]   xfer_word,
  input  logic [127:0] xfer_data,
  output logic         xfer_free,

  input  logic         unload_req,
  input  logic [2:0]   unload_slot,
  input  logic [6:0]   unload_word,
  input  logic [127:0] unload_data,
  output logic         unload_grant
);

  logic [3:0]   read_hit;
  logic [3:0]   xfer_hit;
  logic [3:0]   xfer_bank;
  logic [3:0]   unload_hit;
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [7:0]   bank_addr  [4];
  logic [127:0] bank_wdata [4];
  logic [127:0] bank_rdata [4];
  logic [1:0]   read_bank_d1;
  logic [1:0]   read_bank_d2;

  // macro selects
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_hit[m]   = read_req   && !read_blank && (read_slot[2:1] == 2'(m));
      xfer_bank[m]  = (xfer_slot[2:1] == 2'(m));
      xfer_hit[m]   = xfer_req && xfer_bank[m];
      unload_hit[m] = unload_req && (unload_slot[2:1] == 2'(m));
    end
  end

  // fixed port order
  // The transfer is told whether its bank is free of the readout, whatever its request, and takes
  // the grant itself: its request comes from the far side of the core and would otherwise make a
  // round trip in one cycle.
  assign xfer_free    = ((xfer_bank & read_hit) == 4'b0);
  assign unload_grant = unload_req && ((unload_hit & (read_hit | xfer_hit)) == 4'b0);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      bank_ce[m] = read_hit[m] || xfer_hit[m] || unload_hit[m];
      bank_we[m] = !read_hit[m];
      if (read_hit[m]) begin
        bank_addr[m]  = {read_slot[0], read_word};
        bank_wdata[m] = unload_data;
      end else if (xfer_hit[m]) begin
        bank_addr[m]  = {xfer_slot[0], xfer_word};
        bank_wdata[m] = xfer_data;
      end else begin
        bank_addr[m]  = {unload_slot[0], unload_word};
        bank_wdata[m] = unload_data;
      end
    end
  end

  sram_256x128 u_bank0 (
    .clk  (clk),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  sram_256x128 u_bank1 (
    .clk  (clk),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  sram_256x128 u_bank2 (
    .clk  (clk),
    .ce   (bank_ce[2]),
    .we   (bank_we[2]),
    .addr (bank_addr[2]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[2])
  );

  sram_256x128 u_bank3 (
    .clk  (clk),
    .ce   (bank_ce[3]),
    .we   (bank_we[3]),
    .addr (bank_addr[3]),
    .wdata(bank_wdata[3]),
    .rdata(bank_rdata[3])
  );

  // readout data follows the wrapper's output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank_d1 <= '0;
      read_bank_d2 <= '0;
    end else begin
      read_bank_d1 <= read_slot[2:1];
      read_bank_d2 <= read_bank_d1;
    end
  end

  assign read_data = read_blank ? '0 : bank_rdata[read_bank_d2];

endmodule
