`timescale 1ns/1ps

module baguio_ldpc_tb;

  import baguio_pkg::*;

  localparam int MAX_OWN       = 64;
  localparam int MAX_WORDS     = 8;
  localparam int RESET_CYCLES  = 16;
  localparam int PASS_LATENCY  = 3;
  localparam int QUIET_GUARD   = 4;
  localparam int ERROR_LIMIT   = 10;
  localparam int IRQ_SETTLE    = 4;
  localparam int IRQ_BITS      = 5;
  localparam int MAX_EVENTS    = 64;
  localparam int REPORT_LATENCY = 110;
  localparam int WATCHDOG_SLACK = 20000;

  // register map
  localparam logic [11:0] REG_CTRL         = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_BF_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_BF_LIMIT     = 12'h00C;
  localparam logic [11:0] REG_ITER_LIMIT   = 12'h010;
  localparam logic [11:0] REG_CAPABILITY   = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h01C;
  localparam logic [11:0] REG_COUNTERS     = 12'h040;

  localparam int COUNTERS = 9;
  localparam string COUNTER_NAME [COUNTERS] = '{
    "CAPTURED", "PREDECODED", "SPILLED", "CORRECTED", "FLAGGED",
    "SLOT_OVERFLOWS", "DEADLINE_STOPS", "CHAIN_COLLISIONS", "PARITY_ERRORS"
  };

  // IRQ_STATUS bit of each counter, -1 where none
  localparam int COUNTER_IRQ_BIT [COUNTERS] = '{-1, -1, -1, -1, 0, 1, 2, 3, 4};

  typedef struct packed {
    logic [31:0] due;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] data;
    logic        check;
  } transfer_t;

  // ports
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

  // single slave, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  baguio_ldpc dut (.*);

  // clocks
  real period_ns = 0.723;
  int  core_high_ps;
  int  core_low_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    forever begin
      #(core_low_ps / 1000.0) core_clk = 1'b1;
      #(core_high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  // the offset keeps the two clock edges from lining up at the start
  initial begin
    #0.417;
    forever begin
      #1.25 fabric_clk = ~fabric_clk;
    end
  end

  // errors
  int errors = 0;
  int cycle = -1;

  task automatic finish_fail(string reason);
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  function automatic void fail(string text);
    $display("ERROR at core cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $error("stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // scenario
  string case_name;
  string case_folder;
  int    seed = 1;
  int    lanes_expected = 64;
  int    end_cycle = -1;
  bit    loaded = 1'b0;

  int    line_start [$];
  int    line_codewords [$];
  int    line_gap [$];
  int    core_reset_at [$];
  int    core_reset_length [$];
  int    fabric_reset_at [$];
  int    fabric_reset_length [$];
  int    collide_at [$];
  int    collide_offset [$];
  int    collide_cycle [$];

  transfer_t pending [$];

  string words [MAX_WORDS];

  function automatic int split(string text);
    int count = 0;
    int first = -1;
    for (int i = 0; i <= text.len(); i++) begin
      byte character = (i < text.len()) ? text.getc(i) : 8'd32;
      bit  blank = character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13 || character == "#";
      if (blank && first >= 0) begin
        if (count < MAX_WORDS) begin
          words[count] = text.substr(first, i - 1);
        end
        count++;
        first = -1;
      end else if (!blank && first < 0) begin
        first = i;
      end
      if (character == "#") begin
        break;
      end
    end
    return count;
  endfunction

  function automatic logic [31:0] number(string text);
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
      return text.substr(2, text.len() - 1).atohex();
    end
    return text.atoi();
  endfunction

  function automatic void schedule(transfer_t transfer);
    int place = pending.size();
    while (place > 0 && pending[place - 1].due > transfer.due) begin
      place--;
    end
    pending.insert(place, transfer);
  endfunction

  // expected results
  int         own_total = 0;
  int         own_first_beat [MAX_OWN];
  int         own_last_beat [MAX_OWN];
  int         own_window [MAX_OWN];
  bit         own_flag [MAX_OWN];
  int         window_total = 0;
  int         window_start [MAX_OWN];
  int         window_payload [MAX_OWN];
  bit         window_flag [MAX_OWN];
  int         payload_total = 0;
  logic [143:0] stim [MAX_OWN * BEATS];
  logic [31:0]  payload [MAX_OWN * PAYLOAD_WORDS];
  logic [31:0]  counter_expected [COUNTERS];
  bit           counter_given [COUNTERS];
  int           irq_event [IRQ_BITS][MAX_EVENTS];
  int           irq_event_total [IRQ_BITS];
  real          model_codeword_cycles = -1.0;
  real          model_spill_pct = -1.0;

  task automatic read_scenario();
    int    file;
    string text;
    int    count;
    file = $fopen({case_folder, "/scenario.txt"}, "r");
    if (file == 0) begin
      finish_fail({"cannot open ", case_folder, "/scenario.txt"});
    end
    while ($fgets(text, file) != 0) begin
      count = split(text);
      if (count == 0) begin
        continue;
      end
      if (words[0] == "seed") begin
        seed = number(words[1]);
      end else if (words[0] == "lanes" && count >= 2) begin
        lanes_expected = number(words[1]);
      end else if (words[0] == "line" && count >= 4) begin
        line_start.push_back(number(words[1]));
        line_codewords.push_back(number(words[2]));
        line_gap.push_back(number(words[3]));
      end else if (words[0] == "end") begin
        end_cycle = number(words[1]);
      end else if (words[0] == "at" && count >= 4) begin
        int time_cycle = number(words[1]);
        if (words[2] == "write" && count >= 5) begin
          schedule('{due: time_cycle, write: 1'b1, size: 3'd2, addr: number(words[3]), data: number(words[4]), check: 1'b0});
        end else if (words[2] == "read" && count >= 5) begin
          bit any = words[4] == "x" || words[4] == "X";
          schedule('{due: time_cycle, write: 1'b0, size: 3'd2, addr: number(words[3]), data: any ? '0 : number(words[4]), check: !any});
        end else if (words[2] == "core_reset") begin
          core_reset_at.push_back(time_cycle);
          core_reset_length.push_back(number(words[3]));
        end else if (words[2] == "fabric_reset") begin
          fabric_reset_at.push_back(time_cycle);
          fabric_reset_length.push_back(number(words[3]));
        end else if (words[2] == "collide") begin
          collide_at.push_back(time_cycle);
          collide_offset.push_back(number(words[3]));
        end else begin
          finish_fail({"scenario line not understood: ", text});
        end
      end else if (words[0] != "phase" && words[0] != "noise") begin
        finish_fail({"scenario line not understood: ", text});
      end
    end
    $fclose(file);
    if (end_cycle < 0) begin
      finish_fail("scenario has no end");
    end
  endtask

  task automatic read_expected();
    int    file;
    int    own_index, line_index, first_beat, last_beat, window, flag;
    int    event_at;
    string name, value;

    file = $fopen({case_folder, "/expect.txt"}, "r");
    if (file == 0) begin
      finish_fail({"cannot open ", case_folder, "/expect.txt; run the model first"});
    end
    while ($fscanf(file, "%d %d %d %d %d %d", own_index, line_index, first_beat, last_beat, window, flag) == 6) begin
      if (own_total >= MAX_OWN) begin
        finish_fail("too many own codewords for the bench");
      end
      own_first_beat[own_total] = first_beat;
      own_last_beat[own_total] = last_beat;
      own_window[own_total] = window;
      own_flag[own_total] = flag != 0;
      own_total++;
    end
    $fclose(file);

    // a dropped codeword keeps its slot on the chain, which must stay idle
    for (int i = 0; i < own_total; i++) begin
      if (own_window[i] >= 0) begin
        window_start[window_total] = own_window[i];
        window_payload[window_total] = payload_total;
        window_flag[window_total] = own_flag[i];
        payload_total++;
        window_total++;
      end else if (own_last_beat[i] >= 0) begin
        window_start[window_total] = own_last_beat[i] + RETIRE_DELAY;
        window_payload[window_total] = -1;
        window_flag[window_total] = 1'b0;
        window_total++;
      end
    end
    for (int i = 1; i < window_total; i++) begin
      if (window_start[i] < window_start[i - 1] + WINDOW_CYCLES) begin
        finish_fail($sformatf("windows at %0d and %0d overlap", window_start[i - 1], window_start[i]));
      end
    end

    if (own_total > 0) begin
      $readmemh({case_folder, "/stim.hex"}, stim, 0, own_total * BEATS - 1);
    end
    if (payload_total > 0) begin
      $readmemh({case_folder, "/payload.hex"}, payload, 0, payload_total * PAYLOAD_WORDS - 1);
    end

    file = $fopen({case_folder, "/counters.txt"}, "r");
    if (file == 0) begin
      finish_fail({"cannot open ", case_folder, "/counters.txt"});
    end
    while ($fscanf(file, "%s %s", name, value) == 2) begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (name == COUNTER_NAME[i]) begin
          counter_expected[i] = value.atoi();
          counter_given[i] = 1'b1;
        end
      end
      if (name == "codeword_cycles") begin
        model_codeword_cycles = value.atoreal();
      end
      if (name == "spill_pct") begin
        model_spill_pct = value.atoreal();
      end
    end
    $fclose(file);
    for (int i = 0; i < COUNTERS; i++) begin
      if (!counter_given[i]) begin
        finish_fail({"counters.txt has no ", COUNTER_NAME[i]});
      end
    end

    // events that set an IRQ_STATUS bit, in cycle order
    file = $fopen({case_folder, "/events.txt"}, "r");
    if (file == 0) begin
      finish_fail({"cannot open ", case_folder, "/events.txt; run the model first"});
    end
    while ($fscanf(file, "%d %s %d", event_at, name, own_index) == 3) begin
      int kind = -1;
      for (int i = 0; i < COUNTERS; i++) begin
        if (name == COUNTER_NAME[i]) begin
          kind = i;
        end
      end
      if (kind < 0) begin
        finish_fail({"events.txt names no counter: ", name});
      end
      if (COUNTER_IRQ_BIT[kind] >= 0) begin
        int bit_index = COUNTER_IRQ_BIT[kind];
        if (irq_event_total[bit_index] >= MAX_EVENTS) begin
          finish_fail("too many interrupt events for the bench");
        end
        irq_event[bit_index][irq_event_total[bit_index]] = event_at;
        irq_event_total[bit_index]++;
      end
    end
    if (!$feof(file)) begin
      finish_fail({"events.txt has a line the bench cannot read in ", case_folder});
    end
    $fclose(file);
  endtask

  // chain_in words that land in an own window, counted from the start of the next one
  task automatic place_collisions();
    for (int i = 0; i < collide_at.size(); i++) begin
      int target = -1;
      for (int j = 0; j < window_total; j++) begin
        if (target < 0 && window_payload[j] >= 0 && window_start[j] >= collide_at[i]) begin
          target = j;
        end
      end
      if (target < 0) begin
        finish_fail($sformatf("collide at %0d has no window after it", collide_at[i]));
      end
      collide_cycle.push_back(window_start[target] + collide_offset[i] - PASS_LATENCY);
    end
    collide_cycle.sort();
  endtask

  function automatic bit in_reset(int at[$], int length[$], int now);
    if (now < RESET_CYCLES) begin
      return 1'b1;
    end
    for (int i = 0; i < at.size(); i++) begin
      if (now >= at[i] && now < at[i] + length[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // core side
  int own_next = 0;
  int own_driven = 0;
  int own_current = -1;
  int check_window = 0;
  int drive_window = 0;
  int collide_next = 0;
  logic [145:0] line_history [8];
  logic [34:0]  chain_history [8];
  int window_seen [$];
  int words_checked = 0;

  function automatic int own_at(int start_cycle);
    while (own_next < own_total && own_first_beat[own_next] < start_cycle) begin
      fail($sformatf("own codeword %0d expected to start at %0d, where the line has no start", own_next, own_first_beat[own_next]));
      own_next++;
    end
    if (own_next < own_total && own_first_beat[own_next] == start_cycle) begin
      own_driven++;
      own_next++;
      return own_next - 1;
    end
    return -1;
  endfunction

  task automatic drive_core(int now);
    logic [143:0] data;
    logic         valid = 1'b0;
    logic         start = 1'b0;
    int           beat = 0;
    logic [34:0]  chain;
    bit           quiet;

    core_rst_n <= !in_reset(core_reset_at, core_reset_length, now);

    // line
    data = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
    for (int i = 0; i < line_start.size(); i++) begin
      int period = BEATS + line_gap[i];
      int offset = now - line_start[i];
      if (offset >= 0 && offset < line_codewords[i] * period && offset % period < BEATS) begin
        valid = 1'b1;
        beat = offset % period;
      end
    end
    if (valid && beat == 0) begin
      start = 1'b1;
      own_current = own_at(now);
    end
    if (valid && own_current >= 0) begin
      data = stim[own_current * BEATS + beat];
    end
    line_in_data <= data;
    line_in_valid <= valid;
    line_in_start <= start;
    line_history[now & 7] = {data, valid, start};

    // chain: random words, idle around own windows
    while (drive_window < window_total && now + PASS_LATENCY >= window_start[drive_window] + WINDOW_CYCLES + QUIET_GUARD) begin
      drive_window++;
    end
    quiet = drive_window < window_total && now + PASS_LATENCY >= window_start[drive_window] - QUIET_GUARD;
    chain = quiet ? '0 : {$urandom, 3'($urandom)};
    while (collide_next < collide_cycle.size() && collide_cycle[collide_next] <= now) begin
      if (collide_cycle[collide_next] == now) begin
        chain = {$urandom, 1'b1, 2'($urandom)};
      end
      collide_next++;
    end
    {chain_in_data, chain_in_valid, chain_in_start, chain_in_uncorr} <= chain;
    chain_history[now & 7] = chain;
  endtask

  task automatic check_core(int out);
    logic [145:0] line_expected;
    logic [34:0]  chain_expected;
    logic [34:0]  chain_seen;
    string        where;

    if (out >= PASS_LATENCY + 1) begin
      line_expected = line_history[(out - PASS_LATENCY) & 7];
      if ({line_out_data, line_out_valid, line_out_start} !== line_expected) begin
        fail($sformatf("line_out valid %b start %b data %h, expected valid %b start %b data %h",
                       line_out_valid, line_out_start, line_out_data, line_expected[1], line_expected[0], line_expected[145:2]));
      end
    end
    if (out < PASS_LATENCY + 1) begin
      return;
    end

    if ($isunknown({line_out_valid, line_out_start, chain_out_valid, chain_out_start, chain_out_uncorr})) begin
      fail("unknown value on a line or chain control output");
    end

    while (check_window < window_total && out >= window_start[check_window] + WINDOW_CYCLES) begin
      check_window++;
    end
    chain_seen = {chain_out_data, chain_out_valid, chain_out_start, chain_out_uncorr};
    if (check_window < window_total && out >= window_start[check_window]) begin
      int word = out - window_start[check_window];
      int index = window_payload[check_window];
      if (index >= 0 && word < PAYLOAD_WORDS) begin
        chain_expected = {payload[index * PAYLOAD_WORDS + word], 1'b1, word == 0, window_flag[check_window]};
        where = $sformatf("word %0d of the window at %0d", word, window_start[check_window]);
        words_checked++;
      end else begin
        chain_expected = '0;
        where = $sformatf("idle cycle %0d of the window at %0d", word, window_start[check_window]);
      end
      if (index >= 0 && word == 0 && chain_out_valid === 1'b1 && chain_out_start === 1'b1) begin
        window_seen.push_back(out);
      end
    end else begin
      chain_expected = chain_history[(out - PASS_LATENCY) & 7];
      where = "pass-through";
    end
    if (chain_seen !== chain_expected) begin
      fail($sformatf("chain_out %s: data %h valid %b start %b uncorr %b, expected data %h valid %b start %b uncorr %b",
                     where, chain_seen[34:3], chain_seen[2], chain_seen[1], chain_seen[0],
                     chain_expected[34:3], chain_expected[2], chain_expected[1], chain_expected[0]));
    end
  endtask

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (loaded) begin
      check_core(cycle - 1);
      drive_core(cycle);
    end
  end

  // AHB master, one transfer after another with no idle cycle between them
  transfer_t address_phase;
  transfer_t data_phase;
  bit        address_busy = 1'b0;
  bit        data_busy = 1'b0;
  bit        error_held = 1'b0;
  logic [31:0] last_read;
  int        fabric_cycle = 0;

  // slave state as the registers hold it after the last fabric edge
  bit                 slave_known = 1'b0;
  bit                 slave_read = 1'b0;
  bit                 slave_error = 1'b0;
  bit                 slave_error_late = 1'b0;
  logic [IRQ_BITS-1:0] enable_model = '0;
  logic [IRQ_BITS-1:0] status_model = '0;
  logic [IRQ_BITS-1:0] status_open = '0;
  int                 irq_next [IRQ_BITS];

  // An event may set its IRQ_STATUS bit from the model's cycle of it to REPORT_LATENCY cycles
  // later, and the bit is left open over that span.
  function automatic void advance_status(int now);
    for (int b = 0; b < IRQ_BITS; b++) begin
      while (irq_next[b] < irq_event_total[b] && now >= irq_event[b][irq_next[b]] + REPORT_LATENCY) begin
        status_model[b] = 1'b1;
        irq_next[b]++;
      end
      status_open[b] = irq_next[b] < irq_event_total[b] && now >= irq_event[b][irq_next[b]];
    end
  endfunction

  // AHB outputs in every cycle
  task automatic check_slave();
    logic [IRQ_BITS-1:0] enabled_set;
    logic [IRQ_BITS-1:0] enabled_open;
    if (!slave_known) begin
      return;
    end
    if (ahb_hreadyout !== !slave_error) begin
      fail($sformatf("HREADYOUT %b, expected %b", ahb_hreadyout, !slave_error));
    end
    if (ahb_hresp !== (slave_error || slave_error_late)) begin
      fail($sformatf("HRESP %b, expected %b", ahb_hresp, slave_error || slave_error_late));
    end
    if (!slave_read && ahb_hrdata !== '0) begin
      fail($sformatf("HRDATA 0x%08h outside the data phase of a read", ahb_hrdata));
    end

    enabled_set = status_model & enable_model;
    enabled_open = status_open & enable_model & ~status_model;
    if ((enabled_set != '0 || enabled_open == '0) && ahb_irq !== |enabled_set) begin
      fail($sformatf("ahb_irq %b with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", ahb_irq, status_model, enable_model));
    end
  endtask

  // register effects at the end of a write's data phase
  task automatic write_slave(transfer_t transfer);
    logic [IRQ_BITS-1:0] bits = transfer.data[IRQ_BITS-1:0];
    if (transfer.addr[11:2] == REG_IRQ_ENABLE[11:2]) begin
      enable_model = bits;
    end
    if (transfer.addr[11:2] == REG_IRQ_STATUS[11:2]) begin
      if ((bits & status_open) != '0) begin
        fail($sformatf("IRQ_STATUS bits 0x%02h cleared while an event of them is reported", bits & status_open));
      end
      status_model = status_model & ~bits;
    end
  endtask

  task automatic update_slave();
    bit taken = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1;
    if (fabric_rst_n !== 1'b1) begin
      slave_known = 1'b1;
      slave_read = 1'b0;
      slave_error = 1'b0;
      slave_error_late = 1'b0;
      enable_model = '0;
      status_model = '0;
      return;
    end
    slave_error_late = slave_error;
    slave_read = taken && !ahb_hwrite && ahb_hsize == 3'd2;
    slave_error = taken && ahb_hsize != 3'd2;
  endtask

  task automatic complete(transfer_t transfer);
    bit error_expected = transfer.size != 3'd2;
    if (ahb_hresp !== error_expected) begin
      fail($sformatf("%s of 0x%03h with size %0d answered HRESP %b", transfer.write ? "write" : "read",
                     transfer.addr, transfer.size, ahb_hresp));
    end
    if (!transfer.write && transfer.check && !error_expected && ahb_hrdata !== transfer.data) begin
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", transfer.addr, ahb_hrdata, transfer.data));
    end

    if (transfer.write && !error_expected) begin
      write_slave(transfer);
    end
    last_read = ahb_hrdata;
  endtask

  always @(posedge fabric_clk) begin
    bit resetting;
    bit advance;

    fabric_cycle++;
    resetting = in_reset(fabric_reset_at, fabric_reset_length, cycle);
    fabric_rst_n <= !resetting;

    if (fabric_rst_n === 1'b1 && fabric_cycle > 2 && $isunknown({ahb_hreadyout, ahb_hresp, ahb_irq})) begin
      fail("unknown value on an AHB control output");
    end
    advance_status(cycle);
    check_slave();

    // a transfer in the data phase completes when HREADYOUT is high
    advance = fabric_rst_n !== 1'b1 || ahb_hreadyout === 1'b1;
    if (!advance && data_busy && data_phase.size == 3'd2) begin
      fail($sformatf("wait state on a word transfer to 0x%03h", data_phase.addr));
    end
    if (!advance && data_busy && data_phase.size != 3'd2 && ahb_hresp !== 1'b1) begin
      fail("first cycle of an ERROR response without HRESP");
    end

    // ERROR takes exactly two cycles, HREADYOUT low in the first
    if (data_busy && fabric_rst_n === 1'b1 && data_phase.size != 3'd2) begin
      if (!error_held && advance) begin
        fail($sformatf("ERROR response to 0x%03h ended in its first cycle", data_phase.addr));
      end
      if (error_held && !advance) begin
        fail($sformatf("ERROR response to 0x%03h held beyond its second cycle", data_phase.addr));
      end
      error_held = !advance;
    end else begin
      error_held = 1'b0;
    end

    if (advance) begin
      if (data_busy && fabric_rst_n === 1'b1) begin
        complete(data_phase);
      end
      data_busy = address_busy && !resetting;
      data_phase = address_phase;
      address_busy = 1'b0;
      if (!resetting && pending.size() > 0 && pending[0].due <= cycle) begin
        address_phase = pending.pop_front();
        address_busy = 1'b1;
      end
      ahb_hsel <= address_busy;
      ahb_htrans <= address_busy ? 2'b10 : 2'b00;
      ahb_haddr <= address_busy ? address_phase.addr : 12'($urandom);
      ahb_hwrite <= address_busy && address_phase.write;
      ahb_hsize <= address_busy ? address_phase.size : 3'd2;
      ahb_hwdata <= data_busy && data_phase.write ? data_phase.data : $urandom;
    end
    update_slave();
  end

  task automatic ahb_drain();
    while (pending.size() > 0 || address_busy || data_busy) begin
      @(posedge fabric_clk);
    end
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2);
    schedule('{due: 0, write: 1'b1, size: size, addr: addr, data: data, check: 1'b0});
    ahb_drain();
  endtask

  task automatic ahb_read(logic [11:0] addr, logic [31:0] expected, bit check = 1'b1, logic [2:0] size = 3'd2);
    schedule('{due: 0, write: 1'b0, size: size, addr: addr, data: expected, check: check});
    ahb_drain();
  endtask

  task automatic fabric_wait(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic check_irq(logic expected, string step);
    fabric_wait(IRQ_SETTLE);
    @(negedge fabric_clk);
    if (ahb_irq !== expected) begin
      fail($sformatf("ahb_irq %b after %s, expected %b", ahb_irq, step, expected));
    end
  endtask

  // counters and figures at the end
  logic [31:0] counter_read [COUNTERS];
  logic [31:0] capability;
  logic [4:0]  irq_expected;

  task automatic read_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      ahb_read(REG_COUNTERS + 12'(4 * i), counter_expected[i]);
      counter_read[i] = last_read;
    end
    if ((status_open & ~status_model) != '0) begin
      fail($sformatf("IRQ_STATUS bits 0x%02h still open at the end", status_open & ~status_model));
    end
    irq_expected = status_model;
    ahb_read(REG_IRQ_STATUS, 32'(irq_expected));
    ahb_read(REG_CAPABILITY, 32'h0000_0800 | 32'(8'(lanes_expected)));
    capability = last_read;
    $display("counters: %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d",
             COUNTER_NAME[0], counter_read[0], COUNTER_NAME[1], counter_read[1], COUNTER_NAME[2], counter_read[2],
             COUNTER_NAME[3], counter_read[3], COUNTER_NAME[4], counter_read[4], COUNTER_NAME[5], counter_read[5],
             COUNTER_NAME[6], counter_read[6], COUNTER_NAME[7], counter_read[7], COUNTER_NAME[8], counter_read[8]);
  endtask

  task automatic print_figures();
    $display("FIGURE cycles %0d", end_cycle);
    if (case_name != "workload") begin
      return;
    end
    if (window_seen.size() >= 2) begin
      $display("FIGURE codeword_cycles %0.1f", real'(window_seen[$] - window_seen[0]) / real'(window_seen.size() - 1));
    end else begin
      fail("fewer than two own windows seen, so no codeword_cycles");
    end
    if (model_codeword_cycles >= 0.0) begin
      $display("model codeword_cycles %0.1f", model_codeword_cycles);
    end
    if (counter_read[0] != 0) begin
      $display("FIGURE spill_pct %0.2f", 100.0 * real'(counter_read[2]) / real'(counter_read[0]));
    end else begin
      fail("no codeword captured, so no spill_pct");
    end
    $display("FIGURE lanes %0d", capability[7:0]);
    $display("FIGURE slot_overflows %0d", counter_read[5]);
  endtask

  // registers beyond what the scenario reads, once traffic has ended
  task automatic register_test();
    logic [31:0] status = 32'(irq_expected);

    if (status == 0) begin
      fail("the ahb case needs at least one interrupt event");
    end

    // interrupt and W1C
    check_irq(1'b0, "reset of IRQ_ENABLE");
    ahb_write(REG_IRQ_ENABLE, status);
    check_irq(1'b1, "enabling the pending events");
    ahb_write(REG_IRQ_STATUS, 32'h0);
    ahb_read(REG_IRQ_STATUS, status);
    ahb_write(REG_IRQ_STATUS, ~status & 32'h1F);
    ahb_read(REG_IRQ_STATUS, status);
    ahb_write(REG_IRQ_STATUS, status);
    ahb_read(REG_IRQ_STATUS, 32'h0);
    check_irq(1'b0, "clearing IRQ_STATUS");
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    ahb_read(REG_IRQ_ENABLE, 32'h1F);
    check_irq(1'b0, "enabling with nothing pending");
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    ahb_read(REG_IRQ_ENABLE, 32'h0);

    // read-write fields, with the other bits reading zero
    ahb_write(REG_BF_THRESHOLD, 32'hFFFF_FFFA);
    ahb_read(REG_BF_THRESHOLD, 32'h2);
    ahb_write(REG_BF_THRESHOLD, 32'h0);
    ahb_read(REG_BF_THRESHOLD, 32'h0);
    ahb_write(REG_BF_LIMIT, 32'hFFFF_FFF5);
    ahb_read(REG_BF_LIMIT, 32'h5);
    ahb_write(REG_ITER_LIMIT, 32'hFFFF_FFF3);
    ahb_read(REG_ITER_LIMIT, 32'h3);
    ahb_write(REG_CTRL, 32'h0000_0007);
    ahb_read(REG_CTRL, 32'h0000_0007);
    ahb_write(REG_CTRL, 32'h0000_0000);
    ahb_read(REG_CTRL, 32'h0000_0000);

    // address bits 1 and 0 are ignored
    ahb_read(REG_BF_LIMIT | 12'h3, 32'h5);
    ahb_write(REG_ITER_LIMIT | 12'h2, 32'h6);
    ahb_read(REG_ITER_LIMIT, 32'h6);

    // read-only registers keep their value
    ahb_write(REG_CAPABILITY, 32'h0);
    ahb_read(REG_CAPABILITY, capability);
    ahb_write(REG_COUNTERS, 32'h0);
    ahb_read(REG_COUNTERS, counter_read[0]);

    // unmapped addresses read zero and ignore writes
    ahb_write(12'h100, 32'hFFFF_FFFF);
    ahb_read(12'h100, 32'h0);
    ahb_read(12'h020, 32'h0);
    ahb_read(12'h03C, 32'h0);
    ahb_read(12'h064, 32'h0);
    ahb_read(12'hFFC, 32'h0);

    // byte and halfword transfers get ERROR and change nothing
    ahb_write(REG_BF_LIMIT, 32'h0707_0707, 3'd0);
    ahb_write(REG_BF_LIMIT, 32'h0707_0707, 3'd1);
    ahb_read(REG_BF_LIMIT, 32'h0, 1'b0, 3'd0);
    ahb_read(REG_BF_LIMIT, 32'h5);
    ahb_write(REG_IRQ_ENABLE, 32'h1F, 3'd0);
    ahb_read(REG_IRQ_ENABLE, 32'h0);

    // CLEAR empties every counter and reads back zero
    ahb_write(REG_CTRL, 32'h0000_0200);
    ahb_read(REG_CTRL, 32'h0);
    for (int i = 0; i < COUNTERS; i++) begin
      ahb_read(REG_COUNTERS + 12'(4 * i), 32'h0);
    end
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      finish_fail("no +case=NAME given");
    end
    case_folder = {"tests/cases/", case_name};
    read_scenario();
    read_expected();
    place_collisions();
    void'($urandom(seed));
    $display("case %s: %0d own codewords, %0d windows, end at cycle %0d", case_name, own_total, window_total, end_cycle);
    loaded = 1'b1;

    wait (cycle >= end_cycle);
    ahb_drain();
    if (own_driven != own_total) begin
      fail($sformatf("the line carried %0d of the %0d own codewords in expect.txt", own_driven, own_total));
    end
    $display("%0d own windows seen, %0d payload words compared", window_seen.size(), words_checked);
    read_counters();
    if (case_name == "ahb") begin
      register_test();
    end
    print_figures();

    if (errors > 0) begin
      finish_fail($sformatf("%0d errors", errors));
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait (loaded);
    #((end_cycle + WATCHDOG_SLACK) * period_ns);
    finish_fail($sformatf("watchdog: no end after %0d core cycles", end_cycle + WATCHDOG_SLACK));
  end

endmodule
