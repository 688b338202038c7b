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
  input  logic         xfer_grant,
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
    logic       writeback;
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
  localparam int ZERO_GROUPS = ROWS * Z / 16;

  state_t       state;
  logic         gclk;
  logic         gate_enable;
  logic [2:0]   threshold;
  logic [2:0]   threshold_min;
  logic [8:0]   timer;
  logic [2:0]   iteration;
  logic         decision;
  logic         syndrome_zero;
  logic         start_iteration;
  logic         issue_active;
  logic [8:0]   issue_index;
  logic         issue_now;
  logic         feed_column;
  logic         feed_second;

  logic [7:0]   table_column;
  logic         table_phase;
  pair_t        lookup;

  pair_t        ctl_select;
  pair_t        ctl_coarse;
  pair_t        ctl_fine;
  pair_t        ctl_count;
  pair_t        ctl_flip;
  pair_t        ctl_scatter;
  logic         apply_issue;
  logic         apply_phase;
  logic         apply_valid_a;
  logic [4:0]   apply_row_a;
  logic [2:0]   apply_fine_a;
  logic         apply_valid_b;
  logic [4:0]   apply_row_b;
  logic [2:0]   apply_fine_b;

  logic [127:0] syndrome [ROWS];
  logic [ZERO_GROUPS-1:0] zero_part;
  logic         syndrome_nonzero;

  logic [127:0] row_a_word;
  logic [127:0] row_b_word;
  logic [127:0] select_a;
  logic [127:0] select_b;
  logic [127:0] coarse_a;
  logic [127:0] coarse_b;
  logic [127:0] coarse_rotated_a;
  logic [127:0] coarse_rotated_b;
  logic [127:0] fine_rotated_a;
  logic [127:0] fine_rotated_b;
  logic [127:0] gathered_a;
  logic [127:0] gathered_b;
  logic [127:0] partial_low;
  logic [127:0] partial_high;
  logic [127:0] flip;

  logic [127:0] scatter_bits;
  logic [127:0] scatter_coarse_a;
  logic [127:0] scatter_coarse_b;
  logic [127:0] scatter_rotated_a;
  logic [127:0] scatter_rotated_b;
  logic [127:0] spread_a;
  logic [127:0] spread_b;
  logic [127:0] hold_a;
  logic [127:0] hold_b;
  logic [ROWS-1:0] hold_rows_a;
  logic [ROWS-1:0] hold_rows_b;
  logic [ROWS-1:0] rows_c;
  logic [ROWS-1:0] rows_d;
  logic [ROWS-1:0] mask_a;
  logic [ROWS-1:0] mask_b;
  logic [ROWS-1:0] mask_c;
  logic [ROWS-1:0] mask_d;
  logic         apply;

  logic         hd_ce;
  logic         hd_we;
  logic [7:0]   hd_addr;
  logic [127:0] hd_wdata;
  logic [127:0] hd_rdata;
  logic         weak_ce;
  logic         weak_we;
  logic [127:0] weak_rdata;

  logic [6:0]   read_word;
  logic         read_issue;
  logic         read_pending;
  logic         read_arrive;
  logic [2:0]   fifo_count;
  logic [127:0] fifo [4];
  logic         xfer_take;

  // pre-decoder clock
  assign gate_enable = ~rst_n | cap_begin | (state != IDLE);

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // codeword control
  assign syndrome_zero   = ~syndrome_nonzero;
  assign start_iteration = decision & ~syndrome_zero & (iteration != 3'(BF_MAX_ITER));
  assign bf_done         = decision & ~start_iteration;
  assign bf_success      = syndrome_zero;
  assign bf_iterations   = iteration;
  assign threshold_min   = (threshold == 3'd0) ? 3'd1 : threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      timer     <= '0;
      iteration <= '0;
    end else if (cap_begin) begin
      state     <= FEED;
    end else if (cap_abort) begin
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
    if (!rst_n || cap_begin || cap_abort) begin
      decision <= 1'b0;
    end else begin
      decision <= (state == RUN) & (timer == 9'(DECIDE_STEP - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (cap_begin) begin
      threshold <= cap_threshold;
    end
  end

  // a new codeword may begin only once the last result has left
  assert property (@(posedge clk) disable iff (!rst_n) cap_begin |-> (state == IDLE) || cap_abort);

  // column issue, one circulant pair a cycle
  assign issue_now = issue_active | start_iteration;

  always_ff @(posedge clk) begin
    if (!rst_n || cap_begin || cap_abort) begin
      issue_active <= 1'b0;
      issue_index  <= '0;
    end else if (issue_now) begin
      issue_active <= issue_index != 9'(PAIRS - 1);
      issue_index  <= (issue_index == 9'(PAIRS - 1)) ? 9'd0 : issue_index + 9'd1;
    end
  end

  // column table, shared by the capture feed and the iterations
  assign feed_column = col_valid & ~cap_begin & ~cap_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_second <= 1'b0;
    end else begin
      feed_second <= feed_column;
    end
  end

  always_comb begin
    if (feed_column | feed_second) begin
      table_column = col_index;
      table_phase  = feed_second;
    end else begin
      table_column = issue_index[8:1];
      table_phase  = issue_index[0];
    end
  end

  bf_column_table u_column_table (
    .column (table_column),
    .phase  (table_phase),
    .valid_a(lookup.valid_a),
    .row_a  (lookup.row_a),
    .shift_a(lookup.shift_a),
    .valid_b(lookup.valid_b),
    .row_b  (lookup.row_b),
    .shift_b(lookup.shift_b)
  );

  assign lookup.issue     = 1'b1;
  assign lookup.phase     = table_phase;
  assign lookup.writeback = ~(feed_column | feed_second);
  assign lookup.column    = table_column;

  // control pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || cap_begin || cap_abort) begin
      ctl_select  <= '0;
      ctl_coarse  <= '0;
      ctl_fine    <= '0;
      ctl_count   <= '0;
      ctl_flip    <= '0;
      ctl_scatter <= '0;
      apply_issue <= 1'b0;
    end else begin
      ctl_select       <= lookup;
      ctl_select.issue <= issue_now & ~(feed_column | feed_second);
      ctl_coarse       <= ctl_select;
      ctl_fine         <= ctl_coarse;
      ctl_count        <= ctl_fine;
      ctl_flip         <= ctl_count;
      if (feed_column | feed_second) begin
        ctl_scatter <= lookup;
      end else begin
        ctl_scatter <= ctl_flip;
      end
      apply_issue <= ctl_scatter.issue;
    end
  end

  always_ff @(posedge clk) begin
    apply_phase   <= ctl_scatter.phase;
    apply_valid_a <= ctl_scatter.valid_a;
    apply_row_a   <= ctl_scatter.row_a;
    apply_fine_a  <= ctl_scatter.shift_a[2:0];
    apply_valid_b <= ctl_scatter.valid_b;
    apply_row_b   <= ctl_scatter.row_b;
    apply_fine_b  <= ctl_scatter.shift_b[2:0];
  end

  // gather: row select, then rotation by -shift in two steps
  always_comb begin
    row_a_word = '0;
    row_b_word = '0;
    for (int r = 0; r < ROWS; r++) begin
      row_a_word = row_a_word | (syndrome[r] & {Z{ctl_select.row_a == 5'(r)}});
      row_b_word = row_b_word | (syndrome[r] & {Z{ctl_select.row_b == 5'(r)}});
    end
  end

  always_ff @(posedge gclk) begin
    select_a <= row_a_word;
    select_b <= row_b_word;
  end

  bf_rotator u_gather_coarse_a (
    .data   (select_a),
    .amount ((7'd0 - ctl_coarse.shift_a) & 7'h78),
    .rotated(coarse_rotated_a)
  );

  bf_rotator u_gather_coarse_b (
    .data   (select_b),
    .amount ((7'd0 - ctl_coarse.shift_b) & 7'h78),
    .rotated(coarse_rotated_b)
  );

  always_ff @(posedge gclk) begin
    coarse_a <= coarse_rotated_a;
    coarse_b <= coarse_rotated_b;
  end

  bf_rotator u_gather_fine_a (
    .data   (coarse_a),
    .amount ((7'd0 - ctl_fine.shift_a) & 7'h07),
    .rotated(fine_rotated_a)
  );

  bf_rotator u_gather_fine_b (
    .data   (coarse_b),
    .amount ((7'd0 - ctl_fine.shift_b) & 7'h07),
    .rotated(fine_rotated_b)
  );

  always_ff @(posedge gclk) begin
    gathered_a <= fine_rotated_a & {Z{ctl_fine.valid_a}};
    gathered_b <= fine_rotated_b & {Z{ctl_fine.valid_b}};
  end

  // counts: the first pair is summed, the second completes the count
  always_ff @(posedge gclk) begin
    if (ctl_count.issue & ~ctl_count.phase) begin
      partial_low  <= gathered_a ^ gathered_b;
      partial_high <= gathered_a & gathered_b;
    end
  end

  always_comb begin
    for (int b = 0; b < Z; b++) begin
      logic [2:0] count;
      count   = {1'b0, partial_high[b], partial_low[b]} + {2'd0, gathered_a[b]} + {2'd0, gathered_b[b]};
      flip[b] = weak_rdata[b] & (count >= threshold_min);
    end
  end

  always_ff @(posedge gclk) begin
    if (ctl_count.issue & ctl_count.phase) begin
      scatter_bits <= flip;
    end else if (feed_column) begin
      scatter_bits <= col_hd;
    end
  end

  // scatter: rotation by +shift in two steps, then all four rows at once
  bf_rotator u_scatter_coarse_a (
    .data   (scatter_bits),
    .amount ({ctl_scatter.shift_a[6:3], 3'd0}),
    .rotated(scatter_rotated_a)
  );

  bf_rotator u_scatter_coarse_b (
    .data   (scatter_bits),
    .amount ({ctl_scatter.shift_b[6:3], 3'd0}),
    .rotated(scatter_rotated_b)
  );

  always_ff @(posedge gclk) begin
    scatter_coarse_a <= scatter_rotated_a;
    scatter_coarse_b <= scatter_rotated_b;
  end

  bf_rotator u_scatter_fine_a (
    .data   (scatter_coarse_a),
    .amount ({4'd0, apply_fine_a}),
    .rotated(spread_a)
  );

  bf_rotator u_scatter_fine_b (
    .data   (scatter_coarse_b),
    .amount ({4'd0, apply_fine_b}),
    .rotated(spread_b)
  );

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      rows_c[r] = apply_valid_a & (apply_row_a == 5'(r));
      rows_d[r] = apply_valid_b & (apply_row_b == 5'(r));
      mask_a[r] = apply & hold_rows_a[r];
      mask_b[r] = apply & hold_rows_b[r];
      mask_c[r] = apply & rows_c[r];
      mask_d[r] = apply & rows_d[r];
    end
  end

  assign apply    = apply_issue & apply_phase;

  always_ff @(posedge gclk) begin
    if (apply_issue & ~apply_phase) begin
      hold_a      <= spread_a;
      hold_b      <= spread_b;
      hold_rows_a <= rows_c;
      hold_rows_b <= rows_d;
    end
  end

  // syndrome register. All four rows of a column are written in one cycle, seven cycles after its
  // first select, which gives the lag of exactly four columns. A column never holds two circulants
  // of one row, so the four masks never meet in a row.
  always_ff @(posedge gclk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (cap_begin) begin
        syndrome[r] <= '0;
      end else begin
        syndrome[r] <= syndrome[r]
                     ^ ((hold_a & {Z{mask_a[r]}})
                     | (hold_b & {Z{mask_b[r]}})
                     | (spread_a & {Z{mask_c[r]}})
                     | (spread_b & {Z{mask_d[r]}}));
      end
    end
  end

  // zero test over two stages
  always_ff @(posedge gclk) begin
    for (int g = 0; g < ZERO_GROUPS; g++) begin
      zero_part[g] <= |syndrome[g / 8][16 * (g % 8) +: 16];
    end
    syndrome_nonzero <= |zero_part;
  end

  // hard-decision and weak-flag stores
  always_comb begin
    hd_ce    = 1'b0;
    hd_we    = 1'b0;
    hd_addr  = ctl_fine.column;
    hd_wdata = hd_rdata ^ scatter_bits;
    weak_ce  = 1'b0;
    weak_we  = 1'b0;
    if (feed_column) begin
      hd_ce    = 1'b1;
      hd_we    = 1'b1;
      hd_addr  = col_index;
      hd_wdata = col_hd;
      weak_ce  = 1'b1;
      weak_we  = 1'b1;
    end else if (ctl_fine.issue & ~ctl_fine.phase) begin
      hd_ce   = 1'b1;
      weak_ce = 1'b1;
    end else if (ctl_scatter.issue & ctl_scatter.writeback & ~ctl_scatter.phase) begin
      hd_ce   = 1'b1;
      hd_we   = 1'b1;
      hd_addr = ctl_scatter.column;
    end else if (read_issue) begin
      hd_ce   = 1'b1;
      hd_addr = {1'b0, read_word};
    end
  end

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
    .addr (hd_addr),
    .wdata(col_weak),
    .rdata(weak_rdata)
  );

  // transfer: reads run up to four words ahead of the grants
  assign read_issue = (state == XFER) & xfer_allowed & (read_word != 7'(PAYLOAD_COLS))
                    & ((fifo_count + {2'd0, read_pending} + {2'd0, read_arrive}) < 3'd4);
  assign xfer_req   = fifo_count != 3'd0;
  assign xfer_take  = xfer_req & xfer_grant;
  assign xfer_data  = fifo[0];

  always_ff @(posedge clk) begin
    if (!rst_n || cap_begin || cap_abort) begin
      read_word    <= '0;
      read_pending <= 1'b0;
      read_arrive  <= 1'b0;
      fifo_count   <= '0;
      xfer_word    <= '0;
      xfer_done    <= 1'b0;
    end else begin
      read_pending <= read_issue;
      read_arrive  <= read_pending;
      if (read_issue) begin
        read_word <= read_word + 7'd1;
      end
      if (xfer_take) begin
        xfer_word <= xfer_word + 7'd1;
      end
      fifo_count <= fifo_count + {2'd0, read_arrive} - {2'd0, xfer_take};
      xfer_done  <= xfer_take & (xfer_word == 7'(PAYLOAD_COLS - 1));
      if (xfer_done) begin
        read_word <= '0;
        xfer_word <= '0;
      end
    end
  end

  // the head entry drives xfer_data straight from a register
  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      if (xfer_take) begin
        if (read_arrive && (fifo_count == 3'(i + 1))) begin
          fifo[i] <= hd_rdata;
        end else if (i < 3) begin
          fifo[i] <= fifo[(i + 1) % 4];
        end
      end else if (read_arrive && (fifo_count == 3'(i))) begin
        fifo[i] <= hd_rdata;
      end
    end
  end

endmodule
