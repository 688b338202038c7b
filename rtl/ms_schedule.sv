module ms_schedule
  import baguio_pkg::*;
  import ldpc_matrix_pkg::*;
#(
  parameter int LANES       = 64,
  parameter int LANE_GROUPS = LANES / 4
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            job_start,
  input  logic            run,
  input  logic            stop,
  input  logic [3:0]      iter_limit,
  input  logic            deadline_ok,

  // posterior reads, in read slots only
  output logic [1:0]      slot_phase,
  output logic            read_issue,
  output logic [7:0]      read_column,
  output logic [6:0]      read_shift,
  output logic [4:0]      read_layer,
  output logic [4:0]      read_pos,
  output logic            read_first,
  output logic            read_last,
  output logic            read_first_iter,
  output logic            read_bank,
  output logic [3:0]      read_iteration,
  output logic            read_halt_deadline,
  output logic            read_pending,

  // second read of the posterior for the write-back, at 32 lanes only
  output logic            reread,
  output logic [7:0]      reread_column,
  output logic [6:0]      reread_shift,
  output logic            layer_turn_next,

  // write launches, four cycles ahead of the posterior write
  output logic            launch,
  output logic [7:0]      launch_column,
  output logic [6:0]      launch_shift,
  output logic [4:0]      launch_layer,
  output logic [4:0]      launch_pos,
  output logic            launch_iter_last,
  output logic            launch_bank,
  output logic [3:0]      launch_iteration,

  // copies of the launch position for the lanes, apart from the message store address
  output logic [4:0]      lane_pos        [LANE_GROUPS],
  output logic            lane_bank       [LANE_GROUPS],
  output logic            lane_first_iter [LANE_GROUPS],

  // posterior write issue
  input  logic            write_issue,
  input  logic [7:0]      write_column
);

  localparam int CPC  = Z / LANES;
  localparam int LAT  = (LANES == 64) ? 11 : 15;
  localparam int DQ   = CPC * (MAX_ROW_WEIGHT - 1) + LAT;
  localparam int LEAD = 4;

  // a read in slot cycle R launches its write in R + DQ - LEAD
  localparam int LAUNCH_DELAY  = DQ - LEAD;
  localparam int ISSUED_LENGTH = (LAUNCH_DELAY - 1) / CPC + 1;
  localparam int LAUNCH_PHASE  = LAUNCH_DELAY % CPC;

  // At 32 lanes the posterior is read again ten cycles before the write, in phase 1, which
  // neither reads nor writes use. At 64 lanes there is no free phase and the lanes keep a FIFO.
  localparam bit REREAD        = (CPC == 4);
  localparam int REREAD_DELAY  = DQ - 10;
  localparam int REREAD_INDEX  = (REREAD_DELAY - 1) / CPC;
  localparam int REREAD_PHASE  = REREAD_DELAY % CPC;

  logic [COLS-1:0] pending;
  logic [255:0]    pending_wide;
  logic            read_running;
  logic            read_halted;
  logic [8:0]      read_k;
  logic            read_slot;
  logic            read_eligible;
  logic            read_new_iter;
  logic            over_limit;

  // slot phase, zero in iteration 1's first read
  always_ff @(posedge clk) begin
    if (!rst_n || run || (slot_phase == 2'(CPC - 1))) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= slot_phase + 2'd1;
    end
  end

  assign read_slot = (slot_phase == '0);

  // Lookups behind read_k. Reads are at least two cycles apart, so at two-cycle slots the table
  // reads read_k itself. With four-cycle slots read_k is first copied to a register beside the
  // table, which then has a cycle of its own; the column is still known a cycle before the mask
  // bit of the next read is registered (a_lookup_settled).
  logic [8:0] lookup_k;

  if (CPC > 2) begin : g_lookup_copy
    always_ff @(posedge clk) begin
      lookup_k <= read_k;
    end
  end else begin : g_lookup_direct
    assign lookup_k = read_k;
  end

  always_ff @(posedge clk) begin
    read_column <= 8'(CIRC_COL[lookup_k]);
    read_shift  <= 7'(CIRC_SHIFT[lookup_k]);
  end

  // The mask bit of the next read is registered a cycle ahead, with this cycle's write applied,
  // because read_issue reaches the enables of all six posterior macros. No read issues in the
  // cycle before a slot, so no set has to be applied. With four-cycle slots read_column is
  // already that of the next read, which keeps the column table out of this path.
  // There the column is also kept one-hot, loaded with it, so that the mask bit is an AND-OR over
  // the mask rather than a 135-way selection (a_column_hot).
  logic [7:0] next_column;

  assign next_column  = (CPC > 2) ? read_column : 8'(CIRC_COL[read_k]);
  assign pending_wide = 256'(pending);

  if (CPC > 2) begin : g_pending_hot
    logic [COLS-1:0] read_column_hot;

    always_ff @(posedge clk) begin
      read_column_hot <= COLS'(1) << CIRC_COL[lookup_k];
      read_pending    <= (|(pending & read_column_hot)) && !(write_issue && (write_column == next_column));
    end

    a_column_hot : assert property (@(posedge clk) disable iff (!rst_n)
      read_column_hot == (COLS'(1) << read_column));
  end else begin : g_pending_select
    always_ff @(posedge clk) begin
      read_pending <= pending_wide[next_column] && !(write_issue && (write_column == next_column));
    end
  end

  // The first position, the first layer and the first iteration are each kept as a flag beside
  // the read position, layer and iteration, since the read issue that they decide reaches all 135
  // bits of the mask (a_read_flags).
  logic read_at_first;
  logic read_at_layer0;
  logic read_in_first_iter;

  assign read_first      = read_at_first;
  assign read_last       = (read_pos == 5'(LAYER_WEIGHT[read_layer] - 1));
  assign read_first_iter = read_in_first_iter;
  assign read_new_iter   = read_at_first && read_at_layer0 && !read_in_first_iter;
  assign over_limit      = (read_iteration > iter_limit);

  assign read_eligible = read_running && !read_halted && read_slot && !read_pending;
  assign read_issue    = read_eligible && !(read_new_iter && (over_limit || !deadline_ok));

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      read_k             <= '0;
      read_pos           <= '0;
      read_layer         <= '0;
      read_iteration     <= 4'd1;
      read_at_first      <= 1'b1;
      read_at_layer0     <= 1'b1;
      read_in_first_iter <= 1'b1;
      read_bank          <= 1'b0;
      read_running       <= 1'b0;
      read_halted        <= 1'b0;
      read_halt_deadline <= 1'b0;
    end else begin
      if (run) begin
        read_running <= 1'b1;
      end
      if (stop) begin
        read_halted <= 1'b1;
      end
      if (read_eligible && read_new_iter && !over_limit && !deadline_ok) begin
        read_halted        <= 1'b1;
        read_halt_deadline <= 1'b1;
      end
      if (read_eligible && read_new_iter && over_limit) begin
        read_halted <= 1'b1;
      end
      if (read_issue) begin
        if (read_last) begin
          read_pos      <= '0;
          read_at_first <= 1'b1;
          read_bank     <= ~read_bank;
          if (read_layer == 5'(ROWS - 1)) begin
            read_layer         <= '0;
            read_at_layer0     <= 1'b1;
            read_k             <= '0;
            read_iteration     <= read_iteration + 4'd1;
            read_in_first_iter <= (read_iteration + 4'd1) == 4'd1;
          end else begin
            read_layer     <= read_layer + 5'd1;
            read_at_layer0 <= (read_layer + 5'd1) == '0;
            read_k         <= read_k + 9'd1;
          end
        end else begin
          read_pos      <= read_pos + 5'd1;
          read_at_first <= (read_pos + 5'd1) == '0;
          read_k        <= read_k + 9'd1;
        end
      end
    end
  end

  // pending-write mask
  // With four-cycle slots a read sets its bit a cycle late, from registers beside the mask, since
  // the read issue also reaches the six posterior macros. The bit is first needed for the next
  // read's mask bit, which is registered in the last cycle before that read's slot, and the write
  // that clears it comes DQ cycles after the read (a_pending_set_apart).
  logic       set_issue;
  logic [7:0] set_column;

  if (CPC > 2) begin : g_set_late
    always_ff @(posedge clk) begin
      if (!rst_n || job_start) begin
        set_issue <= 1'b0;
      end else begin
        set_issue <= read_issue;
      end
      set_column <= read_column;
    end

    a_pending_set_apart : assert property (@(posedge clk) disable iff (!rst_n)
      set_issue |-> !(write_issue && (write_column == set_column)) && !read_issue && !read_slot);
  end else begin : g_set_direct
    assign set_issue  = read_issue;
    assign set_column = read_column;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      pending <= '0;
    end else begin
      if (set_issue) begin
        pending[set_column] <= 1'b1;
      end
      if (write_issue) begin
        pending[write_column] <= 1'b0;
      end
    end
  end

  a_read_flags : assert property (@(posedge clk) disable iff (!rst_n)
    (read_at_first == (read_pos == '0)) && (read_at_layer0 == (read_layer == '0))
    && (read_in_first_iter == (read_iteration == 4'd1)));

  // A read's column and shift come from read_k two cycles before it, and its mask bit from
  // read_k three cycles before it, so read_k must have stood for three cycles at a read.
  if (CPC > 2) begin : g_lookup_check
    a_lookup_settled : assert property (@(posedge clk) disable iff (!rst_n)
      read_issue |-> ($past(read_k, 1) == read_k) && ($past(read_k, 2) == read_k)
                     && ($past(read_k, 3) == read_k));
  end

  // one bit per read slot, so every write follows its read by exactly DQ
  logic [ISSUED_LENGTH-1:0] issued;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      issued <= '0;
    end else if (read_slot) begin
      issued <= {issued[ISSUED_LENGTH-2:0], read_issue};
    end
  end

  // write order, the same as the read order
  logic [8:0] write_k;
  logic       write_last;
  logic       stop_seen;

  assign launch = issued[ISSUED_LENGTH-1] && (slot_phase == 2'(LAUNCH_PHASE)) && !stop_seen;

  if (REREAD) begin : g_reread
    logic [7:0] held_column;
    logic [6:0] held_shift;

    assign reread = issued[REREAD_INDEX] && (slot_phase == 2'(REREAD_PHASE)) && !stop_seen && !stop;

    // three cycles before the first launch of a layer, one slot before it reaches the launch
    assign layer_turn_next = issued[ISSUED_LENGTH-2] && (slot_phase == 2'(LAUNCH_PHASE - 3))
                          && (launch_pos == '0);

    if (LAUNCH_PHASE != 3) begin : g_turn_phase
      $error("the layer turn needs the launch in the last phase of a slot");
    end

    // write_k steps with the re-read, and the launch takes its column and shift six cycles later
    always_ff @(posedge clk) begin
      reread_column <= 8'(CIRC_COL[write_k]);
      reread_shift  <= 7'(CIRC_SHIFT[write_k]);
      if (reread) begin
        held_column <= reread_column;
        held_shift  <= reread_shift;
      end
      if (slot_phase == 2'(LAUNCH_PHASE)) begin
        launch_column <= held_column;
        launch_shift  <= held_shift;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || job_start) begin
        write_k <= '0;
      end else if (reread) begin
        write_k <= (write_k == 9'(CIRCULANTS - 1)) ? '0 : write_k + 9'd1;
      end
    end
  end else begin : g_no_reread
    assign reread          = 1'b0;
    assign reread_column   = '0;
    assign reread_shift    = '0;
    assign layer_turn_next = 1'b0;

    always_ff @(posedge clk) begin
      launch_column <= 8'(CIRC_COL[write_k]);
      launch_shift  <= 7'(CIRC_SHIFT[write_k]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n || job_start) begin
        write_k <= '0;
      end else if (launch) begin
        write_k <= launch_iter_last ? '0 : write_k + 9'd1;
      end
    end
  end

  // The end of the launch's layer and its last layer are kept as flags beside the launch position
  // and layer, since they decide the next value of every lane group's copies, which lie across the
  // lane array; the layer's weight is looked up one launch ahead (a_launch_flags).
  logic launch_at_last;
  logic launch_at_last_layer;
  logic [4:0] launch_next_layer;

  assign write_last        = launch_at_last;
  assign launch_iter_last  = launch_at_last && launch_at_last_layer;
  assign launch_next_layer = launch_at_last_layer ? 5'd0 : launch_layer + 5'd1;

  a_launch_flags : assert property (@(posedge clk) disable iff (!rst_n)
    (launch_at_last == (launch_pos == 5'(LAYER_WEIGHT[launch_layer] - 1)))
    && (launch_at_last_layer == (launch_layer == 5'(ROWS - 1))));

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      launch_pos           <= '0;
      launch_layer         <= '0;
      launch_bank          <= 1'b0;
      launch_iteration     <= 4'd1;
      launch_at_last       <= (LAYER_WEIGHT[0] == 1);
      launch_at_last_layer <= (ROWS == 1);
      stop_seen            <= 1'b0;
    end else begin
      if (stop) begin
        stop_seen <= 1'b1;
      end
      if (launch) begin
        if (write_last) begin
          launch_pos           <= '0;
          launch_bank          <= ~launch_bank;
          launch_layer         <= launch_next_layer;
          launch_at_last       <= (LAYER_WEIGHT[launch_next_layer] == 1);
          launch_at_last_layer <= (launch_next_layer == 5'(ROWS - 1));
          if (launch_at_last_layer) begin
            launch_iteration <= launch_iteration + 4'd1;
          end
        end else begin
          launch_pos     <= launch_pos + 5'd1;
          launch_at_last <= (launch_pos == 5'(LAYER_WEIGHT[launch_layer] - 2));
        end
      end
    end
  end

  // The launch position, bank and first-iteration flag go to every lane, and each lane decodes
  // them in many places, so a copy of them is kept for each group of four lanes. The copies take
  // the job start a cycle late, from a register of their own: no launch follows a job start in the
  // next cycle, and the lanes' clock is off while the engine loads (a_lane_copies).
  logic job_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_seen <= 1'b0;
    end else begin
      job_seen <= job_start;
    end
  end

  a_no_launch_after_job : assert property (@(posedge clk) disable iff (!rst_n) job_seen |-> !launch);

  for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_lane_copy_check
    a_lane_copies : assert property (@(posedge clk) disable iff (!rst_n)
      !job_seen |-> (lane_pos[group] == launch_pos) && (lane_bank[group] == launch_bank)
                    && (lane_first_iter[group] == (launch_iteration == 4'd1)));
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < LANE_GROUPS; group++) begin
      if (!rst_n || job_seen) begin
        lane_pos[group]        <= '0;
        lane_bank[group]       <= 1'b0;
        lane_first_iter[group] <= 1'b1;
      end else if (launch) begin
        if (write_last) begin
          lane_pos[group]  <= '0;
          lane_bank[group] <= ~lane_bank[group];
          if (launch_at_last_layer) begin
            lane_first_iter[group] <= 1'b0;
          end
        end else begin
          lane_pos[group] <= lane_pos[group] + 5'd1;
        end
      end
    end
  end

endmodule
