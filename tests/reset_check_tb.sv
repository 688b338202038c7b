`timescale 1ns/1ps

module reset_check_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 3000;
  localparam int BEATS = 480;
  localparam int SHORT_BEATS = 12;
  localparam int TIMEOUT = 16;
  localparam int RETIRE_DELAY = 15360;
  localparam int WINDOW_CYCLES = 480;
  localparam int TAIL_CYCLES = 200;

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
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  baguio_ldpc dut (.*);

  // clocks
  always #0.3615 core_clk = ~core_clk;

  initial begin
    #0.417;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // unknown outputs, the core's first
  localparam int OUTPUTS = 11;
  localparam int CORE_OUTPUTS = 7;
  localparam string OUTPUT_NAME [OUTPUTS] = '{
    "chain_out_valid", "chain_out_start", "chain_out_uncorr", "line_out_valid", "line_out_start",
    "chain_out_data", "line_out_data", "ahb_hreadyout", "ahb_hresp", "ahb_irq", "ahb_hrdata"
  };

  bit checking = 1'b0;
  int core_cycle = 0;
  int fabric_cycle = 0;
  int last_beat = -1;
  int first_unknown [OUTPUTS];
  int unknowns [OUTPUTS];

  wire [OUTPUTS-1:0] unknown = {
    $isunknown(ahb_hrdata), $isunknown(ahb_irq), $isunknown(ahb_hresp), $isunknown(ahb_hreadyout),
    $isunknown(line_out_data), $isunknown(chain_out_data), $isunknown(line_out_start),
    $isunknown(line_out_valid), $isunknown(chain_out_uncorr), $isunknown(chain_out_start),
    $isunknown(chain_out_valid)
  };

  function automatic void note_unknowns(int first, int last);
    for (int i = first; i <= last; i++) begin
      if (unknown[i]) begin
        if (unknowns[i] == 0) begin
          first_unknown[i] = core_cycle;
        end
        unknowns[i]++;
      end
    end
  endfunction

  // both domains note the core cycle
  always @(negedge core_clk) begin
    core_cycle++;
    if (checking) begin
      note_unknowns(0, CORE_OUTPUTS - 1);
    end
  end

  always @(negedge fabric_clk) begin
    fabric_cycle++;
    if (checking) begin
      note_unknowns(CORE_OUTPUTS, OUTPUTS - 1);
    end
  end

  // AHB
  logic [31:0] read_data;

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    int waited = 0;

    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;

    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1 && waited < TIMEOUT) begin
      @(posedge fabric_clk);
      waited++;
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? data : $urandom;

    // data phase
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1 && waited < TIMEOUT) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (waited >= TIMEOUT) begin
      $display("RESET CHECK FAIL: no HREADYOUT for the transfer to 0x%03h", address);
      $error("AHB transfer stalled");
      $finish;
    end
    read_data = ahb_hrdata;
  endtask

  // line
  task automatic send_beats(int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(posedge core_clk);
      line_in_valid <= 1'b1;
      line_in_start <= beat == 0;
      line_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
    end
    @(posedge core_clk);
    line_in_valid <= 1'b0;
    line_in_start <= 1'b0;
  endtask

  task automatic send_chain_words(int words);
    for (int word = 0; word < words; word++) begin
      @(posedge core_clk);
      chain_in_valid <= 1'b1;
      chain_in_start <= word == 0;
      chain_in_uncorr <= 1'b1;
      chain_in_data <= $urandom;
    end
    @(posedge core_clk);
    chain_in_valid <= 1'b0;
    chain_in_start <= 1'b0;
    chain_in_uncorr <= 1'b0;
  endtask

  // The fabric reset is released on a fabric edge and the core reset between core edges,
  // as the ports require.
  initial begin
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1'b1;

    // idle line
    repeat (IDLE_CYCLES) @(posedge core_clk);
    ahb_transfer(1'b0, 12'h004, '0);
    ahb_transfer(1'b0, 12'h018, '0);

    // configuration and a rejected transfer
    ahb_transfer(1'b1, 12'h01C, 32'h1F);
    ahb_transfer(1'b1, 12'h000, 32'h100);
    ahb_transfer(1'b1, 12'h000, 32'h1);
    ahb_transfer(1'b1, 12'h008, 32'h2, 3'd1);
    ahb_transfer(1'b0, 12'h004, '0);

    // A short burst, then one codeword for each phase. The LLRs are random, so the last own
    // codeword fails the pre-decoder and the engine runs it up to the deadline.
    send_beats(SHORT_BEATS);
    repeat (100) @(posedge core_clk);
    repeat (4) send_beats(BEATS);
    last_beat = core_cycle;
    send_chain_words(6);

    // past its window
    wait (core_cycle >= last_beat + RETIRE_DELAY + WINDOW_CYCLES + TAIL_CYCLES);
    for (int address = 'h040; address <= 'h060; address += 4) begin
      ahb_transfer(1'b0, 12'(address), '0);
      $display("counter 0x%03h: %0d", address, read_data);
    end
    ahb_transfer(1'b0, 12'h018, '0);
    $display("IRQ_STATUS: 0x%02h", read_data);
    ahb_transfer(1'b1, 12'h018, 32'h1F);
    repeat (20) @(posedge fabric_clk);

    $display("last beat of the own codeword near core cycle %0d, its window from %0d", last_beat,
             last_beat + RETIRE_DELAY);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknowns[i] > 0) begin
        $display("unknown %s from core cycle %0d, in %0d samples", OUTPUT_NAME[i], first_unknown[i],
                 unknowns[i]);
      end
    end
    if (unknowns.sum() > 0) begin
      $display("RESET CHECK FAIL: unknown outputs after reset over %0d core and %0d fabric cycles",
               core_cycle, fabric_cycle);
      $error("unknown outputs after reset");
    end else begin
      $display("RESET CHECK PASS: %0d core and %0d fabric cycles without an unknown output",
               core_cycle, fabric_cycle);
    end
    $finish;
  end

endmodule
