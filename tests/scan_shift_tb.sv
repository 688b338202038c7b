`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int RESET_CYCLES = 4;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;

  logic [143:0] line_in_data = '0;
  logic         line_in_valid = 1'b0;
  logic         line_in_start = 1'b0;
  logic [143:0] line_out_data;
  logic         line_out_valid;
  logic         line_out_start;

  logic [31:0]  chain_in_data = '0;
  logic         chain_in_valid = 1'b0;
  logic         chain_in_start = 1'b0;
  logic         chain_in_uncorr = 1'b0;
  logic [31:0]  chain_out_data;
  logic         chain_out_valid;
  logic         chain_out_start;
  logic         chain_out_uncorr;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;

  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;

  baguio_ldpc dut (.*);

  // both clocks at 100 MHz, in phase
  always #5 core_clk = ~core_clk;
  always #5 fabric_clk = ~fabric_clk;

  int length [CHAINS];
  bit parity [CHAINS];
  bit pattern [CHAINS][];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("parity_%0d=%%d", chain), parity[chain])) begin
        $display("SHIFT FAIL: no length or parity for chain %0d", chain);
        $error("missing plusargs");
        $finish;
      end
      pattern[chain] = new[length[chain] + MARGIN];
      for (int position = 0; position < pattern[chain].size(); position++) begin
        pattern[chain][position] = 1'($urandom);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
  end

  int errors [CHAINS];
  int checked [CHAINS];

  // In shift the reset ports reach the flops directly, so both are released before the
  // first bit and stay high.
  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // bit k is driven in cycle k and is due at scan_out in cycle k + length
    for (int cycle = 0; cycle < 2 * longest + MARGIN; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int due = cycle - length[chain];
        logic expected;

        if (due < 0) begin
          expected = 1'bx;
        end else if (due < pattern[chain].size()) begin
          expected = pattern[chain][due] ^ parity[chain];
        end else begin
          continue;
        end

        // One cycle before the first bit is due, the last flop still holds its unknown start value.
        if (due < 0 ? (due == -1 && scan_out[chain] !== 1'bx) : scan_out[chain] !== expected) begin
          if (errors[chain] < 4) begin
            $display("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          errors[chain]++;
        end
        checked[chain] += due >= 0;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] <= cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'($urandom);
      end

      // Unknown clocks make the simulation slow, so stop once every chain has failed or passed.
      begin
        automatic int settled = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          settled += errors[chain] > 0 || checked[chain] == pattern[chain].size();
        end
        if (settled == CHAINS) begin
          break;
        end
      end
    end

    begin
      automatic int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d: length %5d, parity %0d, %5d bits out, %0d wrong", chain, length[chain],
                 parity[chain], checked[chain], errors[chain]);
        failed += errors[chain] > 0 || checked[chain] != pattern[chain].size();
      end
      if (failed > 0) begin
        $display("SHIFT FAIL: %0d chains", failed);
        $error("%0d chains failed", failed);
      end else begin
        $display("SHIFT PASS");
      end
    end
    $finish;
  end

endmodule
