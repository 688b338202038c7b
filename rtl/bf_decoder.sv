module bf_decoder
  import baguio_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cap_begin,
  input  logic         cap_last,
  input  logic         cap_abort,
  input  logic [2:0]   cap_threshold,
  input  logic         col_valid,
  input  logic         col_store,
  input  logic [7:0]   col_index,
  input  logic [127:0] col_hd,
  input  logic [127:0] col_weak,

  // decision cycle, L + BF_T0 + n * BF_ITER
  output logic         bf_done,
  output logic         bf_success,
  output logic [2:0]   bf_iterations,

  // transfer to the reorder buffer, once the slot manager allows it
  input  logic         xfer_allowed,
  output logic         xfer_req,
  output logic [6:0]   xfer_word,
  output logic [127:0] xfer_data,
  input  logic         xfer_free,
  output logic         xfer_done
);

  typedef enum logic [1:0] {
    IDLE,
    FEED,
    RUN,
    XFER
  } state_t;

  typedef struct packed {
    logic       issue;
    logic       phase;
    logic [7:0] column;
    logic       valid_a;
    logic [4:0] row_a;
    logic [6:0] shift_a;
    logic       valid_b;
    logic [4:0] row_b;
    logic [6:0] shift_b;
  } pair_t;

  localparam int PAIRS       = 2 * COLS;
  localparam int DECIDE_STEP = BF_ITER - 1;
  localparam int STAGES      = 6;
  localparam int QUARTERS    = 4;
  localparam int QUARTER     = Z / QUARTERS;
  // the row selects are kept for each sixteenth of the word, since each selects among 21 rows of
  // registers spread over the pre-decoder
  localparam int GROUPS      = 4 * QUARTERS;
  localparam int GROUP       = Z / GROUPS;

  // rows that ever take a circulant on the given scatter lane (0 for a, 1 for b)
  function automatic logic [ROWS-1:0] lane_rows(int lane);
    logic [ROWS-1:0] rows;
    rows = '0;
    for (int j = 0; j < COLS; j++) begin
      for (int place = lane; place < 4; place += 2) begin
        if (ldpc_matrix_pkg::COL_WEIGHT[j] > place) begin
          rows[ldpc_matrix_pkg::COL_ROW[j][place]] = 1'b1;
        end
      end
    end
    return rows;
  endfunction

  localparam logic [ROWS-1:0] LANE_A_ROWS = lane_rows(0);
  localparam logic [ROWS-1:0] LANE_B_ROWS = lane_rows(1);

  state_t       state;
  logic         begin_seen;
  logic         abort_seen;
  logic [5:0]   restart_seen;
  logic [5:0]   restart;
  logic         reset_seen;
  logic [ROWS-1:0] clear_seen;
  logic         gclk;
  logic         gate_enable;
  logic [2:0]   threshold_seen;
  logic [2:0]   threshold_min;
  logic [3:0]   flip_at [QUARTERS];
  logic [8:0]   timer;
  logic [2:0]   iteration;
  logic         decision;
  logic         syndrome_zero;
  logic         start_iteration;
  logic         issue_active;
  logic [8:0]   issue_index;
  logic         issue_now;
  logic         issue_read;
  logic         feed_column;
  logic         feed_first;
  logic         feed_second;
  logic         feed_lookup;
  logic         feed_select;

  pair_t        lookup;
  pair_t        feed_lookup_pair;
  pair_t        ctl [1:STAGES];
  pair_t        scatter;
  pair_t        held;

  logic [127:0] syndrome [ROWS];
  logic         any_syndrome;
  logic         any_nonzero;
  logic         syndrome_nonzero;
  logic         done_ahead;
  logic         success_copy;

  logic [127:0] row_a_word;
  logic [127:0] row_b_word;
  logic [127:0] selected_a;
  logic [127:0] selected_b;
  logic [127:0] rotated_a;
  logic [127:0] rotated_b;
  logic [127:0] gathered_a;
  logic [127:0] gathered_b;
  logic [127:0] first_a;
  logic [127:0] first_b;
  logic [127:0] flip;
  logic [127:0] flip_word;
  logic [127:0] hd_word;
  logic [127:0] scatter_bits;

  logic [127:0] rotated_scatter_a;
  logic [127:0] rotated_scatter_b;
  logic [127:0] spread_a;
  logic [127:0] spread_b;
  logic [127:0] hold_a;
  logic [127:0] hold_b;
  logic [ROWS-1:0] row_select_a [GROUPS];
  logic [ROWS-1:0] row_select_b [GROUPS];
  logic [QUARTERS-1:0] undo_a_into_a;
  logic [QUARTERS-1:0] undo_b_into_a;
  logic [QUARTERS-1:0] undo_a_into_b;
  logic [QUARTERS-1:0] undo_b_into_b;
  logic [4:0]   next_row_a;
  logic [4:0]   next_row_b;
  logic [ROWS-1:0] mask_a;
  logic [ROWS-1:0] mask_b;

  logic         hd_ce;
  logic         hd_we;
  logic [7:0]   hd_addr;
  logic [127:0] hd_wdata;
  logic [127:0] hd_rdata;
  logic         weak_ce;
  logic         weak_we;
  logic [7:0]   weak_addr;
  logic [127:0] weak_rdata;

  logic         transfer_open;
  logic         allowed_seen;
  logic [3:0]   in_flight;
  logic         read_request;
  logic [6:0]   read_word;
  logic [6:0]   read_address;
  logic         read_issue;
  logic         read_pending;
  logic         read_arrive;
  logic         read_landed;
  logic [127:0] landed_word;
  logic [2:0]   fifo_count;
  logic [127:0] fifo [4];
  logic         xfer_take;

  // Start and abort come late in the cycle from the slot offer and the line, and reset most of
  // the pre-decoder, so they are registered first. No column word arrives in the cycle after
  // either, since the first word of a codeword comes at least four cycles after its start and
  // capture drops the word after an abort. A word that arrives with the abort itself is fed to
  // the abandoned codeword, whose state the registered abort then clears.
  // Each group of registers that a start or an abort resets has its own copy of the event, and
  // each syndrome row its own copy of the start.
  // The issue and feed counters take the core reset a cycle late as well, from a register of
  // their own. They are idle while the state register is reset, and then until a start.
  always_ff @(posedge clk) begin
    reset_seen <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begin_seen   <= 1'b0;
      abort_seen   <= 1'b0;
      restart_seen <= '0;
      clear_seen   <= '0;
    end else begin
      begin_seen   <= cap_begin;
      abort_seen   <= cap_abort;
      restart_seen <= {6{cap_begin | cap_abort}};
      clear_seen   <= {ROWS{cap_begin}};
    end
  end

  assign restart = {{5{~rst_n}}, reset_seen} | restart_seen;

  // pre-decoder clock
  assign gate_enable = ~rst_n | begin_seen | (state != IDLE);

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // codeword control
  assign syndrome_zero   = ~syndrome_nonzero;
  assign start_iteration = decision & ~syndrome_zero & (iteration != 3'(BF_MAX_ITER));
  assign bf_done         = done_ahead;
  assign bf_success      = success_copy;
  assign bf_iterations   = iteration;
  assign threshold_min   = (threshold_seen == 3'd0) ? 3'd1 : threshold_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      timer     <= '0;
      iteration <= '0;
    end else if (begin_seen) begin
      state     <= FEED;
    end else if (abort_seen) begin
      state     <= IDLE;
    end else begin
      case (state)
        FEED: begin
          // cap_last comes CAP_LAST_DELAY cycles after L and the first decision falls at L + BF_T0
          if (cap_last) begin
            state     <= RUN;
            timer     <= 9'(DECIDE_STEP - BF_T0 + CAP_LAST_DELAY + 1);
            iteration <= '0;
          end
        end
        RUN: begin
          timer <= timer + 9'd1;
          if (start_iteration) begin
            timer     <= '0;
            iteration <= iteration + 3'd1;
          end else if (decision) begin
            state <= XFER;
          end
        end
        XFER: begin
          if (xfer_take & (xfer_word == 7'(PAYLOAD_COLS - 1))) begin
            state <= IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // decision flag registered a cycle ahead to keep bf_done short
  always_ff @(posedge clk) begin
    if (!rst_n || restart_seen[0]) begin
      decision <= 1'b0;
    end else begin
      decision <= (state == RUN) & (timer == 9'(DECIDE_STEP - 1));
    end
  end

  // The threshold is held as the unsatisfied-check counts that flip a weak bit, one copy for each
  // quarter of the word, since the 128 comparisons lie across the pre-decoder. They load a cycle
  // after the start, from the threshold registered with it, and are first read in RUN. Bit
  // count - 1 of a copy flips a weak bit that has count unsatisfied checks (count 1 to 4).
  always_ff @(posedge clk) begin
    threshold_seen <= cap_threshold;
  end

  always_ff @(posedge clk) begin
    if (begin_seen) begin
      for (int q = 0; q < QUARTERS; q++) begin
        for (int count = 1; count <= 4; count++) begin
          flip_at[q][count-1] <= 3'(count) >= threshold_min;
        end
      end
    end
  end

  // a new codeword may begin only once the last result has left
  assert property (@(posedge clk) disable iff (!rst_n) cap_begin |-> (state == IDLE) || cap_abort);
  assert property (@(posedge clk) disable iff (!rst_n) (cap_begin | cap_abort) |=> !col_valid);

  // column issue, one circulant pair a cycle
  assign issue_now = issue_active | start_iteration;

  always_ff @(posedge clk) begin
    if (restart[0]) begin
      issue_active <= 1'b0;
      issue_index  <= '0;
    end else if (issue_now) begin
      issue_active <= issue_index != 9'(PAIRS - 1);
      issue_index  <= (issue_index == 9'(PAIRS - 1)) ? 9'd0 : issue_index + 9'd1;
    end
  end

  // column tables, one for the iterations and one for the capture feed
  assign feed_column = col_valid;
  assign feed_lookup = feed_first | feed_second;
  assign feed_select = col_valid | feed_first;

  always_ff @(posedge clk) begin
    if (restart[0]) begin
      feed_first  <= 1'b0;
      feed_second <= 1'b0;
    end else begin
      feed_first  <= feed_column;
      feed_second <= feed_first;
    end
  end

  bf_column_table u_column_table (
    .column (issue_index[8:1]),
    .phase  (issue_index[0]),
    .valid_a(lookup.valid_a),
    .row_a  (lookup.row_a),
    .shift_a(lookup.shift_a),
    .valid_b(lookup.valid_b),
    .row_b  (lookup.row_b),
    .shift_b(lookup.shift_b)
  );

  assign lookup.issue  = issue_now;
  assign lookup.phase  = issue_index[0];
  assign lookup.column = issue_index[8:1];

  // The feed looks up its pairs a cycle before they reach the scatter, while col_index still holds
  // the column, because the next column word comes three cycles later at the earliest.
  bf_column_table u_feed_table (
    .column (col_index),
    .phase  (feed_first),
    .valid_a(feed_lookup_pair.valid_a),
    .row_a  (feed_lookup_pair.row_a),
    .shift_a(feed_lookup_pair.shift_a),
    .valid_b(feed_lookup_pair.valid_b),
    .row_b  (feed_lookup_pair.row_b),
    .shift_b(feed_lookup_pair.shift_b)
  );

  assign feed_lookup_pair.issue  = 1'b1;
  assign feed_lookup_pair.phase  = feed_first;
  assign feed_lookup_pair.column = col_index;

  // control pipeline, with the feed joining at the last stage, which leads the scatter by a cycle
  always_ff @(posedge clk) begin
    if (restart[1]) begin
      ctl     <= '{default: '0};
      scatter <= '0;
    end else begin
      ctl[1] <= lookup;
      for (int s = 2; s < STAGES; s++) begin
        ctl[s] <= ctl[s-1];
      end
      ctl[STAGES] <= feed_select ? feed_lookup_pair : ctl[STAGES-1];
      scatter     <= ctl[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    if (restart[2]) begin
      row_select_a <= '{default: '0};
      row_select_b <= '{default: '0};
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int r = 0; r < ROWS; r++) begin
          row_select_a[g][r] <= lookup.row_a == 5'(r);
          row_select_b[g][r] <= lookup.row_b == 5'(r);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    held <= scatter;
  end

  // gather: row select, then rotation by -shift a cycle later.
  // The first pair of column j - 3 is written in the cycle before the second select of column j,
  // so that write is taken back out of the selected row to keep the lag at four columns. The
  // row compares for that are made a cycle early, from the pairs that become held and ctl[1].
  assign next_row_a = restart[3] ? 5'd0 : lookup.row_a;
  assign next_row_b = restart[3] ? 5'd0 : lookup.row_b;

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUARTERS; q++) begin
      undo_a_into_a[q] <= scatter.issue & ~scatter.phase & scatter.valid_a & (scatter.row_a == next_row_a);
      undo_b_into_a[q] <= scatter.issue & ~scatter.phase & scatter.valid_b & (scatter.row_b == next_row_a);
      undo_a_into_b[q] <= scatter.issue & ~scatter.phase & scatter.valid_a & (scatter.row_a == next_row_b);
      undo_b_into_b[q] <= scatter.issue & ~scatter.phase & scatter.valid_b & (scatter.row_b == next_row_b);
    end
  end

  always_comb begin
    for (int q = 0; q < QUARTERS; q++) begin
      logic [QUARTER-1:0] word_a;
      logic [QUARTER-1:0] word_b;
      word_a = '0;
      word_b = '0;
      for (int r = 0; r < ROWS; r++) begin
        for (int h = 0; h < 4; h++) begin
          word_a[h*GROUP +: GROUP] = word_a[h*GROUP +: GROUP]
                                   | (syndrome[r][q*QUARTER + h*GROUP +: GROUP] & {GROUP{row_select_a[4*q + h][r]}});
          word_b[h*GROUP +: GROUP] = word_b[h*GROUP +: GROUP]
                                   | (syndrome[r][q*QUARTER + h*GROUP +: GROUP] & {GROUP{row_select_b[4*q + h][r]}});
        end
      end
      word_a = word_a ^ (hold_a[q*QUARTER +: QUARTER] & {QUARTER{undo_a_into_a[q]}})
                      ^ (hold_b[q*QUARTER +: QUARTER] & {QUARTER{undo_b_into_a[q]}});
      word_b = word_b ^ (hold_a[q*QUARTER +: QUARTER] & {QUARTER{undo_a_into_b[q]}})
                      ^ (hold_b[q*QUARTER +: QUARTER] & {QUARTER{undo_b_into_b[q]}});
      row_a_word[q*QUARTER +: QUARTER] = word_a;
      row_b_word[q*QUARTER +: QUARTER] = word_b;
    end
  end

  // The half turn of the gather is made here, with the pair that moves to ctl[2] at this edge,
  // because the count after the rotator fills the next cycle.
  always_ff @(posedge gclk) begin
    selected_a <= ctl[1].shift_a[6] ? {row_a_word[63:0], row_a_word[127:64]} : row_a_word;
    selected_b <= ctl[1].shift_b[6] ? {row_b_word[63:0], row_b_word[127:64]} : row_b_word;
  end

  bf_rotator #(.BACKWARD(1'b1)) u_gather_a (
    .data   (selected_a),
    .amount ({1'b0, ctl[2].shift_a[5:0]}),
    .rotated(rotated_a)
  );

  bf_rotator #(.BACKWARD(1'b1)) u_gather_b (
    .data   (selected_b),
    .amount ({1'b0, ctl[2].shift_b[5:0]}),
    .rotated(rotated_b)
  );

  assign gathered_a = rotated_a & {Z{ctl[2].valid_a}};
  assign gathered_b = rotated_b & {Z{ctl[2].valid_b}};

  // the first pair waits a cycle for the second, whose cycle completes the count
  always_ff @(posedge gclk) begin
    first_a <= gathered_a;
    first_b <= gathered_b;
  end

  always_comb begin
    for (int b = 0; b < Z; b++) begin
      logic [2:0] count;
      logic [4:0] flips;
      count   = {2'd0, first_a[b]} + {2'd0, first_b[b]} + {2'd0, gathered_a[b]} + {2'd0, gathered_b[b]};
      flips   = {flip_at[b / QUARTER], 1'b0};
      flip[b] = weak_rdata[b] & flips[count];
    end
  end

  // flips and the column's hard decisions wait for the write-back, moving on once a column
  always_ff @(posedge gclk) begin
    if (ctl[2].issue & ctl[2].phase) begin
      flip_word <= flip;
      hd_word   <= hd_rdata;
    end
    if (feed_column) begin
      scatter_bits <= col_hd;
    end else if (ctl[4].issue & ctl[4].phase) begin
      scatter_bits <= flip_word;
    end
  end

  // scatter: rotation by +shift a cycle ahead of the syndrome update, one pair a cycle
  bf_rotator u_scatter_a (
    .data   (scatter_bits),
    .amount (ctl[STAGES].shift_a),
    .rotated(rotated_scatter_a)
  );

  bf_rotator u_scatter_b (
    .data   (scatter_bits),
    .amount (ctl[STAGES].shift_b),
    .rotated(rotated_scatter_b)
  );

  always_ff @(posedge gclk) begin
    spread_a <= rotated_scatter_a;
    spread_b <= rotated_scatter_b;
  end

  always_ff @(posedge clk) begin
    if (restart[4]) begin
      mask_a <= '0;
      mask_b <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        mask_a[r] <= LANE_A_ROWS[r] & ctl[STAGES].issue & ctl[STAGES].valid_a & (ctl[STAGES].row_a == 5'(r));
        mask_b[r] <= LANE_B_ROWS[r] & ctl[STAGES].issue & ctl[STAGES].valid_b & (ctl[STAGES].row_b == 5'(r));
      end
    end
  end

  // last first-pair write, kept for the gather
  always_ff @(posedge gclk) begin
    hold_a <= spread_a;
    hold_b <= spread_b;
  end

  // syndrome register. The first pair of a column is written six cycles after its first select and
  // the second pair a cycle later, which the lag of four columns leaves no room to delay. A column never holds two circulants of one row, so the two masks
  // never meet in a row.
  always_ff @(posedge gclk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (clear_seen[r]) begin
        syndrome[r] <= '0;
      end else begin
        syndrome[r] <= syndrome[r] ^ ((spread_a & {Z{mask_a[r]}}) | (spread_b & {Z{mask_b[r]}}));
      end
    end
  end

  // zero test, delayed a cycle to line up with the decision
  always_comb begin
    any_syndrome = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      any_syndrome = any_syndrome | (|syndrome[r]);
    end
  end

  always_ff @(posedge gclk) begin
    syndrome_nonzero <= any_nonzero;
    any_nonzero      <= any_syndrome;
  end

  // The decision and its outcome reach the slot manager from registers of their own, loaded
  // with what decision, syndrome_nonzero and iteration become at the same edge. The iteration
  // count never changes in the cycle before a decision.
  always_ff @(posedge clk) begin
    if (!rst_n || restart_seen[0]) begin
      done_ahead <= 1'b0;
    end else begin
      done_ahead <= (state == RUN) & (timer == 9'(DECIDE_STEP - 1))
                  & (~any_nonzero | (iteration == 3'(BF_MAX_ITER)));
    end
  end

  always_ff @(posedge gclk) begin
    success_copy <= ~any_nonzero;
  end

  assert property (@(posedge clk) disable iff (!rst_n) done_ahead == (decision & ~start_iteration));
  assert property (@(posedge clk) disable iff (!rst_n) decision |-> (success_copy == syndrome_zero));

  // hard-decision and weak-flag stores, read as a column issues and written back five cycles later,
  // in the even cycles that the reads leave free
  assign issue_read = issue_now & ~issue_index[0] & ~feed_lookup;

  always_comb begin
    hd_ce    = 1'b0;
    hd_we    = 1'b0;
    hd_addr  = ctl[4].column;
    weak_ce  = 1'b0;
    weak_we  = 1'b0;
    if (feed_column) begin
      hd_ce    = 1'b1;
      hd_we    = 1'b1;
      hd_addr  = col_index;
      weak_ce  = 1'b1;
      weak_we  = 1'b1;
    end else if (issue_read) begin
      hd_ce   = 1'b1;
      hd_addr = issue_index[8:1];
      weak_ce = 1'b1;
    end else if (ctl[4].issue & ctl[4].phase) begin
      hd_ce   = 1'b1;
      hd_we   = 1'b1;
    end else if (read_issue) begin
      hd_ce   = 1'b1;
      hd_addr = {1'b0, read_address};
    end
  end

  // the column's words are written as they arrive, else the write-back's
  assign hd_wdata = col_store ? col_hd : (hd_word ^ flip_word);

  // the weak-flag store is never read by the transfer, so its address leaves that path out
  assign weak_addr = feed_column ? col_index : issue_index[8:1];

  sram_256x128 u_hd_store (
    .clk  (clk),
    .ce   (hd_ce),
    .we   (hd_we),
    .addr (hd_addr),
    .wdata(hd_wdata),
    .rdata(hd_rdata)
  );

  sram_256x128 u_weak_store (
    .clk  (clk),
    .ce   (weak_ce),
    .we   (weak_we),
    .addr (weak_addr),
    .wdata(col_weak),
    .rdata(weak_rdata)
  );

  // transfer
  // The state and the slot manager's permission are registered beside the read logic, a request
  // reaches the store a cycle later from registers, and a returned word is registered once more
  // before it enters the FIFO, because the stores, the FIFO and the reorder buffer are placed far
  // apart. The transfer therefore starts a few cycles after the decision.
  always_ff @(posedge clk) begin
    if (restart[5]) begin
      transfer_open <= 1'b0;
      allowed_seen  <= 1'b0;
    end else begin
      transfer_open <= state == XFER;
      allowed_seen  <= xfer_allowed;
    end
  end

  // up to four words between request and grant, so the FIFO never overflows
  assign in_flight    = {1'b0, fifo_count} + {3'd0, read_issue} + {3'd0, read_pending}
                      + {3'd0, read_arrive} + {3'd0, read_landed};
  assign read_request = transfer_open & allowed_seen & (read_word != 7'(PAYLOAD_COLS)) & (in_flight < 4'd4);
  assign xfer_req     = fifo_count != 3'd0;
  assign xfer_take    = xfer_req & xfer_free;
  assign xfer_data    = fifo[0];

  always_ff @(posedge clk) begin
    if (restart[5]) begin
      read_word    <= '0;
      read_issue   <= 1'b0;
      read_pending <= 1'b0;
      read_arrive  <= 1'b0;
      read_landed  <= 1'b0;
      fifo_count   <= '0;
      xfer_word    <= '0;
      xfer_done    <= 1'b0;
    end else begin
      read_issue   <= read_request;
      read_pending <= read_issue;
      read_arrive  <= read_pending;
      read_landed  <= read_arrive;
      if (read_request) begin
        read_word <= read_word + 7'd1;
      end
      if (xfer_take) begin
        xfer_word <= xfer_word + 7'd1;
      end
      fifo_count <= fifo_count + {2'd0, read_landed} - {2'd0, xfer_take};
      xfer_done  <= xfer_take & (xfer_word == 7'(PAYLOAD_COLS - 1));
      if (xfer_done) begin
        read_word <= '0;
        xfer_word <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_address <= read_word;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_arrive) begin
      landed_word <= hd_rdata;
    end
  end

  // the head entry drives xfer_data straight from a register
  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      if (xfer_take) begin
        if (read_landed && (fifo_count == 3'(i + 1))) begin
          fifo[i] <= landed_word;
        end else if (i < 3) begin
          fifo[i] <= fifo[(i + 1) % 4];
        end
      end else if (read_landed && (fifo_count == 3'(i))) begin
        fifo[i] <= landed_word;
      end
    end
  end

endmodule
