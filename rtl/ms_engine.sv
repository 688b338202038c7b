module ms_engine
  import baguio_pkg::*;
  import ldpc_matrix_pkg::*;
#(
  parameter int LANES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  now,

  // a job starts in the cycle of job_start; engine_idle is low from then on
  output logic         engine_idle,
  input  logic         job_start,
  input  logic [1:0]   job_llr_slot,
  input  logic [15:0]  job_deadline,
  input  logic [3:0]   job_iter_limit,

  // LLR store read port
  output logic         llr_rd_en,
  output logic [10:0]  llr_rd_addr,
  input  logic         llr_rd_grant,
  input  logic [155:0] llr_rd_data,

  // end of the fixed load window: the LLR slot is free
  output logic         load_done,
  output logic         parity_error,

  // stop decision, in the cycle of the last write
  output logic         engine_done,
  output logic         engine_clean,
  output logic         engine_deadline_stop,
  output logic [3:0]   engine_iterations,

  // unload to the reorder buffer
  output logic         unload_req,
  output logic [6:0]   unload_word,
  output logic [127:0] unload_data,
  input  logic         unload_grant,
  output logic         unload_done
);


  localparam int CPC       = Z / LANES;
  localparam int PART_BITS = (CPC > 2) ? 2 : 1;
  localparam int LAT       = (LANES == 64) ? 11 : 15;
  localparam int DQ        = CPC * (MAX_ROW_WEIGHT - 1) + LAT;
  localparam logic [15:0] ITER_SPAN = (LANES == 64) ? 16'(ITER_SPAN_64) : 16'(ITER_SPAN_32);

  // At 32 lanes phases 1 and 2 of every slot are free on the posterior store, so the lanes
  // read the posterior again before the write instead of holding q in a FIFO.
  localparam bit REREAD = (CPC == 4);

  // The syndrome takes the sign changes of a write into the layers of its column over
  // SYNDROME_STEPS cycles, one layer a bus in each, and the stop decision waits for the last
  // write's changes. The next iteration's first write is CPC cycles behind that write, so at
  // 64 lanes two buses are needed (a_no_write_undecided).
  localparam int SYNDROME_BUSES = (CPC >= 4) ? 1 : 2;
  localparam int SYNDROME_STEPS = MAX_COL_WEIGHT / SYNDROME_BUSES;

  // Part p of a read in cycle R reaches the compare-select stage in R + 5 + p, and the
  // write-back takes the whole entry in R + DQ - 3, so the lane FIFO is a delay of
  // DQ - 8 cycles counted from part 0.
  localparam int SELECT_DELAY = 5;
  localparam int UPDATE_DELAY = DQ - 3;
  localparam int FIFO_DEPTH   = (UPDATE_DELAY - SELECT_DELAY - 1) / CPC + 1;
  localparam int SHIFT_PHASE  = SELECT_DELAY % CPC;

  // Layer l + 2 overwrites the final minima of layer l in the same bank, which the
  // writes of layer l read until DQ after its last read. Rows of 12 or more circulants
  // keep the two apart at either lane count.
  function automatic int lightest_layer();
    int weight = MAX_ROW_WEIGHT;
    for (int layer = 0; layer < ROWS; layer++) begin
      if (LAYER_WEIGHT[layer] < weight) begin
        weight = LAYER_WEIGHT[layer];
      end
    end
    return weight;
  endfunction

  if (2 * CPC * lightest_layer() + CPC + SELECT_DELAY + 4 <= DQ) begin : g_layer_too_light
    $error("layers too light for two banks of final minima");
  end

  // The launch takes r' from the final minima, so they must be complete by R + DQ - 4 of the
  // layer's first read, with the last read as late as the layer stall rule allows.
  if (SELECT_DELAY + CPC + 4 > LAT) begin : g_minima_late
    $error("final minima complete after the first launch of their layer");
  end

  // A layer's old messages retire in R + CPC + 2 of its last read and pass to the write side
  // in R + DQ - 6 of its first read. The layer stall rule keeps the two in that order.
  if (REREAD && (CPC * (MAX_ROW_WEIGHT - 1) + CPC + 2 >= DQ - 6)) begin : g_retire_late
    $error("old messages retire after the first write of their layer");
  end

  // The last plane of the next layer's messages is fetched by the read of position 12 and must
  // be in place before the old messages load in R + CPC + 2 of the layer's last read.
  if (CPC * (lightest_layer() - 13) + CPC + 2 < 5) begin : g_prefetch_late
    $error("layers too light to prefetch the old messages");
  end

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    ITERATE,
    DRAIN
  } state_t;

  state_t      state;
  logic [9:0]  phase_count;
  logic [15:0] deadline;
  logic [3:0]  iter_limit;
  logic        deadline_ok;
  logic        first_ok;
  logic        load_elapsed;
  logic        loaded;
  logic        abandon;
  logic        abandoned;
  logic        run;
  logic        stop;
  logic        lane_clk;

  // Iteration 1 starts two cycles after the decision, once the loader has written every column,
  // and never earlier than LOAD_CYCLES after the take. A load that capture has held off past the
  // last start the deadline allows is abandoned, and the engine stops without an iteration.
  assign abandon = (state == LOAD) && load_elapsed && !run && !stop && !first_ok;

  // job control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      phase_count  <= '0;
      load_elapsed <= 1'b0;
      load_done    <= 1'b0;
      run          <= 1'b0;
    end else begin
      load_done <= 1'b0;
      run       <= 1'b0;
      phase_count <= phase_count + 10'd1;
      case (state)
        IDLE: begin
          load_elapsed <= 1'b0;
          if (job_start) begin
            state       <= LOAD;
            phase_count <= 10'd1;
          end
        end
        LOAD: begin
          if (phase_count == 10'(LOAD_CYCLES - 2)) begin
            load_elapsed <= 1'b1;
          end
          if ((load_elapsed || (phase_count == 10'(LOAD_CYCLES - 2))) && loaded && first_ok && !run) begin
            load_done <= 1'b1;
            run       <= 1'b1;
          end
          if (abandon) begin
            load_done <= 1'b1;
          end
          if (run) begin
            state <= ITERATE;
          end
          if (stop) begin
            state       <= DRAIN;
            phase_count <= 10'd1;
          end
        end
        ITERATE: begin
          if (stop) begin
            state       <= DRAIN;
            phase_count <= 10'(1 + SYNDROME_STEPS);
          end
        end
        DRAIN: begin
          if (phase_count == 10'(UNLOAD_RESERVE - 1)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign engine_idle = (state == IDLE);

  always_ff @(posedge clk) begin
    if (job_start && (state == IDLE)) begin
      deadline <= job_deadline;
      if (job_iter_limit == '0) begin
        iter_limit <= 4'd1;
      end else if (job_iter_limit > 4'(MAX_ITER)) begin
        iter_limit <= 4'(MAX_ITER);
      end else begin
        iter_limit <= job_iter_limit;
      end
    end
  end

  // evaluated one cycle ahead against now + 1, and for iteration 1 against its start two cycles on
  always_ff @(posedge clk) begin
    deadline_ok <= ($signed(deadline - (now + 16'd1 + ITER_SPAN)) >= 0);
    first_ok    <= ($signed(deadline - (now + 16'd3 + ITER_SPAN)) >= 0);
  end

  // schedule
  logic [1:0]      slot_phase;
  logic            read_issue;
  logic [7:0]      read_column;
  logic [6:0]      read_shift;
  logic [4:0]      read_layer;
  logic [4:0]      read_pos;
  logic            read_first;
  logic            read_last;
  logic            read_first_iter;
  logic            read_bank;
  logic [3:0]      read_iteration;
  logic            read_halt_deadline;
  logic            read_pending;
  logic            reread;
  logic [7:0]      reread_column;
  logic [6:0]      reread_shift;
  logic            layer_turn_next;
  logic            launch;
  logic [7:0]      launch_column;
  logic [6:0]      launch_shift;
  logic [4:0]      launch_layer;
  logic [4:0]      launch_pos;
  logic            launch_iter_last;
  logic            launch_bank;
  logic [3:0]      launch_iteration;
  logic [4:0]      lane_pos        [LANES / 4];
  logic            lane_bank       [LANES / 4];
  logic            lane_first_iter [LANES / 4];
  logic            write_issue;
  logic [7:0]      write_column;

  ms_schedule #(
    .LANES(LANES)
  ) u_schedule (
    .clk               (clk),
    .rst_n             (rst_n),
    .job_start         (job_start && (state == IDLE)),
    .run               (run),
    .stop              (stop),
    .iter_limit        (iter_limit),
    .deadline_ok       (deadline_ok),
    .slot_phase        (slot_phase),
    .read_issue        (read_issue),
    .read_column       (read_column),
    .read_shift        (read_shift),
    .read_layer        (read_layer),
    .read_pos          (read_pos),
    .read_first        (read_first),
    .read_last         (read_last),
    .read_first_iter   (read_first_iter),
    .read_bank         (read_bank),
    .read_iteration    (read_iteration),
    .read_halt_deadline(read_halt_deadline),
    .read_pending      (read_pending),
    .reread            (reread),
    .reread_column     (reread_column),
    .reread_shift      (reread_shift),
    .layer_turn_next   (layer_turn_next),
    .launch            (launch),
    .launch_column     (launch_column),
    .launch_shift      (launch_shift),
    .launch_layer      (launch_layer),
    .launch_pos        (launch_pos),
    .launch_iter_last  (launch_iter_last),
    .launch_bank       (launch_bank),
    .launch_iteration  (launch_iteration),
    .lane_pos          (lane_pos),
    .lane_bank         (lane_bank),
    .lane_first_iter   (lane_first_iter),
    .write_issue       (write_issue),
    .write_column      (write_column)
  );

  // read pipeline tags, stage n holds the read issued n cycles earlier
  typedef struct packed {
    logic       valid;
    logic [6:0] shift;
    logic [4:0] layer;
    logic [4:0] pos;
    logic       first;
    logic       last;
    logic       first_iter;
    logic       bank;
    logic       iter_parity;
  } read_tag_t;

  read_tag_t read_tag [1:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tag[1].valid <= 1'b0;
      read_tag[2].valid <= 1'b0;
    end else begin
      read_tag[1] <= '{valid: read_issue, shift: read_shift, layer: read_layer, pos: read_pos,
                       first: read_first, last: read_last, first_iter: read_first_iter,
                       bank: read_bank, iter_parity: read_iteration[0]};
      read_tag[2] <= read_tag[1];
    end
  end

  // re-read tags, stage n holds the re-read issued n cycles earlier
  typedef struct packed {
    logic       valid;
    logic [6:0] shift;
  } reread_tag_t;

  reread_tag_t reread_tag [1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reread_tag[1].valid <= 1'b0;
      reread_tag[2].valid <= 1'b0;
      reread_tag[3].valid <= 1'b0;
    end else begin
      reread_tag[1] <= '{valid: reread, shift: reread_shift};
      reread_tag[2] <= reread_tag[1];
      reread_tag[3] <= reread_tag[2];
    end
  end

  // posterior store
  logic         loader_write;
  logic [7:0]   loader_column;
  logic [767:0] loader_data;
  logic         unload_read;
  logic [7:0]   unload_column;
  logic [767:0] write_data;
  logic         post_ce;
  logic         post_we;
  logic [7:0]   post_addr;
  logic [767:0] post_wdata;
  logic [767:0] post_rdata;

  assign post_we    = loader_write || write_issue;
  assign post_ce    = post_we || read_issue || reread || unload_read;
  assign post_wdata = loader_write ? loader_data : write_data;

  always_comb begin
    if (loader_write) begin
      post_addr = loader_column;
    end else if (write_issue) begin
      post_addr = write_column;
    end else if (unload_read) begin
      post_addr = unload_column;
    end else if (reread) begin
      post_addr = reread_column;
    end else begin
      post_addr = read_column;
    end
  end

  sram_256x128 u_post0 (
    .clk  (clk),
    .ce   (post_ce),
    .we   (post_we),
    .addr (post_addr),
    .wdata(post_wdata[127:0]),
    .rdata(post_rdata[127:0])
  );

  sram_256x128 u_post1 (
    .clk  (clk),
    .ce   (post_ce),
    .we   (post_we),
    .addr (post_addr),
    .wdata(post_wdata[255:128]),
    .rdata(post_rdata[255:128])
  );

  sram_256x128 u_post2 (
    .clk  (clk),
    .ce   (post_ce),
    .we   (post_we),
    .addr (post_addr),
    .wdata(post_wdata[383:256]),
    .rdata(post_rdata[383:256])
  );

  sram_256x128 u_post3 (
    .clk  (clk),
    .ce   (post_ce),
    .we   (post_we),
    .addr (post_addr),
    .wdata(post_wdata[511:384]),
    .rdata(post_rdata[511:384])
  );

  sram_256x128 u_post4 (
    .clk  (clk),
    .ce   (post_ce),
    .we   (post_we),
    .addr (post_addr),
    .wdata(post_wdata[639:512]),
    .rdata(post_rdata[639:512])
  );

  sram_256x128 u_post5 (
    .clk  (clk),
    .ce   (post_ce),
    .we   (post_we),
    .addr (post_addr),
    .wdata(post_wdata[767:640]),
    .rdata(post_rdata[767:640])
  );

  // load
  ms_loader u_loader (
    .clk         (clk),
    .rst_n       (rst_n),
    .job_start   (job_start && (state == IDLE)),
    .job_llr_slot(job_llr_slot),
    .abandon     (abandon),
    .llr_rd_en   (llr_rd_en),
    .llr_rd_addr (llr_rd_addr),
    .llr_rd_grant(llr_rd_grant),
    .llr_rd_data (llr_rd_data),
    .post_write  (loader_write),
    .post_column (loader_column),
    .post_data   (loader_data),
    .loaded      (loaded),
    .parity_error(parity_error)
  );

  // rotation into check order, the re-read a cycle behind the read in its own register
  // The read word turns by one part in every lane cycle, so each lane finds its current
  // check in place 0 and needs no part multiplexer.
  logic [767:0] check_word;
  logic [767:0] reread_word;

  // The read rotator makes its first five steps before its register and the last two after it,
  // since those two cross half of its width.
  ms_rotator #(
    .SECOND    (REREAD),
    .PART_ITEMS(LANES),
    .LOW_STEPS (5)
  ) u_read_rotator (
    .clk       (clk),
    .shift     (post_valid),
    .in_valid  (read_tag[2].valid || reread_tag[2].valid),
    .in_second (reread_tag[2].valid),
    .amount    (reread_tag[2].valid ? reread_tag[2].shift : read_tag[2].shift),
    .data_in   (post_rdata),
    .data_out  (check_word),
    .second_out(reread_word)
  );

  // message store, read one cycle after the posterior
  logic [127:0] old_sign_word;
  logic [127:0] old_min_word;
  logic         message_write;
  logic [4:0]   message_layer;
  logic [4:0]   message_pos;
  logic [4:0]   message_layer_next;
  logic [4:0]   message_pos_next;
  logic [127:0] message_sign;
  logic [127:0] message_plane;
  logic [127:0] reread_sign_word;

  // The sign word is read again three cycles after the posterior, in phase 0, which the
  // message store does not otherwise use. The launch position is then that of the re-read.
  ms_message_store #(
    .LANES(LANES)
  ) u_message_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .sign_shift  (post_valid),
    .read        (read_tag[1].valid),
    .read_layer  (read_tag[1].layer),
    .read_pos    (read_tag[1].pos),
    .read_layer_next(read_layer),
    .read_pos_next  (read_pos),
    .sign_word   (old_sign_word),
    .min_word    (old_min_word),
    .reread      (reread_tag[3].valid),
    .reread_layer(launch_layer),
    .reread_pos  (launch_pos),
    .reread_sign (reread_sign_word),
    .write       (message_write),
    .write_layer (message_layer),
    .write_pos   (message_pos),
    .write_layer_next(message_layer_next),
    .write_pos_next  (message_pos_next),
    .write_sign  (message_sign),
    .write_plane (message_plane)
  );

  // lane cycles: CPC of them per read, from four cycles after the issue
  // The next_* stage leads post_* by one cycle and gives the lanes the old minima early.
  logic                 next_valid;
  logic [PART_BITS-1:0] next_part;
  logic                 next_first_iter;
  logic [4:0]           next_pos;
  logic [4:0]           next_layer;
  logic                 next_first;
  logic                 next_last;
  logic                 next_bank;
  logic                 next_iter_parity;
  logic                 post_valid;
  logic [PART_BITS-1:0] post_part;
  logic [4:0]           post_pos;
  logic [4:0]           post_layer;
  logic                 post_first;
  logic                 post_last;
  logic                 post_bank;
  logic                 post_iter_parity;
  logic                 select_valid;
  logic [PART_BITS-1:0] select_part;
  logic                 select_first;
  logic                 select_last;
  logic [4:0]           select_pos;
  logic [4:0]           select_layer;
  logic                 select_bank;
  logic                 select_iter_parity;
  logic                 fifo_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid   <= 1'b0;
      next_part    <= '0;
      post_valid   <= 1'b0;
      post_part    <= '0;
      select_valid <= 1'b0;
    end else begin
      if (read_tag[2].valid) begin
        next_valid       <= 1'b1;
        next_part        <= '0;
        next_first_iter  <= read_tag[2].first_iter;
        next_pos         <= read_tag[2].pos;
        next_layer       <= read_tag[2].layer;
        next_first       <= read_tag[2].first;
        next_last        <= read_tag[2].last;
        next_bank        <= read_tag[2].bank;
        next_iter_parity <= read_tag[2].iter_parity;
      end else if (next_valid && (next_part != PART_BITS'(CPC - 1))) begin
        next_part <= next_part + 1'b1;
      end else begin
        next_valid <= 1'b0;
      end
      post_valid         <= next_valid;
      post_part          <= next_part;
      post_pos           <= next_pos;
      post_layer         <= next_layer;
      post_first         <= next_first;
      post_last          <= next_last;
      post_bank          <= next_bank;
      post_iter_parity   <= next_iter_parity;
      select_valid       <= post_valid;
      select_part        <= post_part;
      select_first       <= post_first;
      select_last        <= post_last;
      select_pos         <= post_pos;
      select_layer       <= post_layer;
      select_bank        <= post_bank;
      select_iter_parity <= post_iter_parity;
    end
  end

  assign fifo_shift = (slot_phase == 2'(SHIFT_PHASE));

  // registered a cycle ahead, because these enables reach every lane
  logic old_load;
  logic layer_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_load   <= 1'b0;
      layer_turn <= 1'b0;
    end else begin
      old_load   <= next_valid && (next_part == PART_BITS'(CPC - 2)) && next_last;
      layer_turn <= layer_turn_next;
    end
  end

  // write pipeline, stage n holds the launch of n cycles earlier
  logic stop_next;

  typedef struct packed {
    logic       valid;
    logic [7:0] column;
    logic [6:0] shift;
    logic [4:0] layer;
    logic [4:0] pos;
    logic       bank;
    logic       iter_last;
    logic       iter_parity;
    logic [3:0] iteration;
  } write_tag_t;

  write_tag_t write_tag [1:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_tag[1].valid <= 1'b0;
      write_tag[2].valid <= 1'b0;
      write_tag[3].valid <= 1'b0;
      write_tag[4].valid <= 1'b0;
    end else begin
      write_tag[1] <= '{valid: launch && !stop, column: launch_column, shift: launch_shift,
                        layer: launch_layer, pos: launch_pos, bank: launch_bank,
                        iter_last: launch_iter_last, iter_parity: launch_iteration[0],
                        iteration: launch_iteration};
      write_tag[2] <= write_tag[1];
      write_tag[3] <= write_tag[2];
      write_tag[4] <= write_tag[3];
      if (stop) begin
        write_tag[2].valid <= 1'b0;
        write_tag[3].valid <= 1'b0;
        write_tag[4].valid <= 1'b0;
      end

      // The next iteration's first write reaches the posterior store in the cycle of the stop,
      // so the decision itself holds it back, off the SRAM's address and enable path.
      if (stop_next) begin
        write_tag[4].valid <= 1'b0;
      end
    end
  end

  // only place 0 of the turning words reaches the lanes
  logic unused_turned;

  assign unused_turned = ^{check_word[767:LANES*6], old_sign_word[127:LANES]};

  // lanes
  // The lanes' flags have no reset of their own, so the lane clock also runs in reset and in the
  // cycle after a take, with the flags cleared.
  logic lane_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_clear <= 1'b1;
    end else begin
      lane_clear <= job_start && (state == IDLE);
    end
  end

  clock_gate u_lane_gate (
    .clk        (clk),
    .enable     ((state == ITERATE) || lane_clear),
    .test_enable(scan_en),
    .gclk       (lane_clk)
  );

  // The lanes' prefetch enables, one per message plane, are registered a cycle ahead from the
  // next stage, with a copy for each group of four lanes, because each enable gates the clock
  // of that plane's registers in every lane (a_prefetch_planes).
  logic [12:0] prefetch_planes [LANES / 4];

  always_ff @(posedge clk) begin
    for (int group = 0; group < LANES / 4; group++) begin
      for (int plane = 0; plane < 13; plane++) begin
        if (!rst_n) begin
          prefetch_planes[group][plane] <= 1'b0;
        end else begin
          prefetch_planes[group][plane] <= next_valid && (next_part == '0) && (next_pos == 5'(plane));
        end
      end
    end
  end

  for (genvar group = 0; group < LANES / 4; group++) begin : g_prefetch_check
    a_prefetch_planes : assert property (@(posedge clk) disable iff (!rst_n)
      prefetch_planes[group] == ((post_valid && (post_part == '0) && (post_pos < 5'd13))
                                 ? (13'd1 << post_pos) : 13'd0));
  end

  // The next stage's read position reaches the old-message selects of every check of every lane,
  // so a copy of it is kept for each group of four lanes (a_next_pos_copies).
  logic [4:0] lane_next_pos [LANES / 4];

  always_ff @(posedge clk) begin
    for (int group = 0; group < LANES / 4; group++) begin
      if (read_tag[2].valid) begin
        lane_next_pos[group] <= read_tag[2].pos;
      end
    end
  end

  for (genvar group = 0; group < LANES / 4; group++) begin : g_next_pos_check
    a_next_pos_copies : assert property (@(posedge clk) disable iff (!rst_n)
      next_valid |-> lane_next_pos[group] == next_pos);
  end

  logic [LANES-1:0] lane_odd;
  logic [CPC-1:0]   lane_flips [LANES];
  logic [127:0]     flip_word;
  logic [767:0]     update_word;
  logic [127:0]     update_sign;
  logic [127:0]     update_plane;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [CPC*6-1:0] lane_reread;
    logic [CPC-1:0]   lane_reread_sign;
    logic [CPC-1:0]   lane_prefetch;
    logic [CPC*6-1:0] lane_value;
    logic [CPC-1:0]   lane_sign;
    logic [CPC-1:0]   lane_plane;

    for (genvar part = 0; part < CPC; part++) begin : g_part
      assign lane_reread[part*6 +: 6]               = reread_word[(lane + LANES*part)*6 +: 6];
      assign lane_reread_sign[part]                 = reread_sign_word[lane + LANES*part];
      assign lane_prefetch[part]                    = old_min_word[lane + LANES*part];
      assign update_word[(lane + LANES*part)*6 +: 6] = lane_value[part*6 +: 6];
      assign update_sign[lane + LANES*part]          = lane_sign[part];
      assign update_plane[lane + LANES*part]         = lane_plane[part];
      assign flip_word[lane + LANES*part]            = lane_flips[lane][part];
    end

    ms_lane #(
      .CPC       (CPC),
      .PART_BITS (PART_BITS),
      .FIFO_DEPTH(FIFO_DEPTH),
      .REREAD    (REREAD)
    ) u_lane (
      .clk              (lane_clk),
      .clear            (lane_clear),
      .next_valid       (next_valid),
      .next_first_iter  (next_first_iter),
      .next_pos         (lane_next_pos[lane / 4]),
      .post_valid       (post_valid),
      .post_value       (check_word[lane*6 +: 6]),
      .post_old_sign    (old_sign_word[lane]),
      .select_valid     (select_valid),
      .select_part      (select_part),
      .select_first     (select_first),
      .select_last      (select_last),
      .select_pos       (select_pos),
      .select_bank      (select_bank),
      .fifo_shift       (fifo_shift),
      .odd_parity       (lane_odd[lane]),
      .prefetch_planes  (prefetch_planes[lane / 4]),
      .prefetch_bits    (lane_prefetch),
      .old_load         (old_load),
      .recompute        (launch && !stop),
      .recompute_turn   (layer_turn),
      .reread_value     (lane_reread),
      .reread_old_sign  (lane_reread_sign),
      .launch_first_iter(lane_first_iter[lane / 4]),
      .launch_pos       (lane_pos[lane / 4]),
      .launch_bank      (lane_bank[lane / 4]),
      .update_valid     (write_tag[1].valid),
      .new_value        (lane_value),
      .new_sign         (lane_sign),
      .plane_bits       (lane_plane),
      .sign_flips       (lane_flips[lane])
    );
  end

  // rotation back into column order
  logic [767:0] unused_write_second;

  // The lanes' results cross the lane channel before the rotator, so its register comes after
  // three steps.
  ms_rotator #(
    .LOW_STEPS(3)
  ) u_write_rotator (
    .clk       (clk),
    .shift     (1'b0),
    .in_valid  (write_tag[2].valid),
    .in_second (1'b0),
    .amount    (-write_tag[2].shift),
    .data_in   (update_word),
    .data_out  (write_data),
    .second_out(unused_write_second)
  );

  always_ff @(posedge clk) begin
    if (write_tag[2].valid) begin
      message_sign  <= update_sign;
      message_plane <= update_plane;
    end
  end

  assign message_write = write_tag[3].valid;
  assign message_layer      = write_tag[3].layer;
  assign message_pos        = write_tag[3].pos;
  assign message_layer_next = write_tag[2].layer;
  assign message_pos_next   = write_tag[2].pos;

  assign write_issue  = write_tag[4].valid;
  assign write_column = write_tag[4].column;

  // syndrome of the posterior's hard decisions
  // Each layer takes the read parity of its checks and then the sign changes of every write to
  // its columns, so after the last write of an iteration it is the syndrome of the result.
  logic       parity_valid;
  logic [1:0] parity_part;
  logic [4:0] parity_layer;
  logic       syndrome_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_valid <= 1'b0;
    end else begin
      parity_valid <= select_valid && select_last;
    end
    parity_part  <= 2'(select_part);
    parity_layer <= select_layer;
  end

  ms_syndrome #(
    .LANES(LANES),
    .BUSES(SYNDROME_BUSES)
  ) u_syndrome (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .parity_valid (parity_valid),
    .parity_layer (parity_layer),
    .parity_part  (parity_part),
    .parity_bits  (lane_odd),
    .flip_valid   (write_tag[2].valid),
    .flip_layer   (write_tag[2].layer),
    .flip_column  (write_tag[2].column),
    .flip_shift   (write_tag[2].shift),
    .flip_bits    (flip_word),
    .syndrome_zero(syndrome_zero)
  );

  // The last write of an iteration is followed until its sign changes are in the syndrome.
  typedef struct packed {
    logic       valid;
    logic [3:0] iteration;
  } decide_tag_t;

  decide_tag_t decide_tag [SYNDROME_STEPS];
  logic        at_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < SYNDROME_STEPS; stage++) begin
        decide_tag[stage].valid <= 1'b0;
      end
    end else begin
      decide_tag[0] <= '{valid: write_tag[3].valid && write_tag[3].iter_last && !stop,
                         iteration: write_tag[3].iteration};
      for (int stage = 1; stage < SYNDROME_STEPS; stage++) begin
        decide_tag[stage] <= decide_tag[stage - 1];
      end
    end
  end

  // stop decision, SYNDROME_STEPS cycles after the last write of an iteration
  assign at_limit  = (decide_tag[SYNDROME_STEPS-1].iteration >= iter_limit);
  assign stop_next = decide_tag[SYNDROME_STEPS-1].valid && (syndrome_zero || at_limit || read_halt_deadline);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop                 <= 1'b0;
      abandoned            <= 1'b0;
      engine_clean         <= 1'b0;
      engine_deadline_stop <= 1'b0;
      engine_iterations    <= '0;
    end else begin
      stop <= (stop_next || abandon) && !stop;
      if (abandon) begin
        abandoned            <= 1'b1;
        engine_clean         <= 1'b0;
        engine_deadline_stop <= 1'b1;
        engine_iterations    <= '0;
      end else if (stop_next && !stop) begin
        abandoned            <= 1'b0;
        engine_clean         <= syndrome_zero;
        engine_deadline_stop <= !syndrome_zero && !at_limit && read_halt_deadline;
        engine_iterations    <= decide_tag[SYNDROME_STEPS-1].iteration;
      end
    end
  end

  assign engine_done = stop;

  // unload, none for an abandoned load, whose reorder slot keeps the pre-decoder's result
  logic unload_finish;
  logic abandon_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abandon_finish <= 1'b0;
    end else begin
      abandon_finish <= stop && abandoned;
    end
  end

  assign unload_done = unload_finish || abandon_finish;

  ms_unload u_unload (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (stop && !abandoned),
    .read        (unload_read),
    .read_column (unload_column),
    .read_data   (post_rdata),
    .unload_req  (unload_req),
    .unload_word (unload_word),
    .unload_data (unload_data),
    .unload_grant(unload_grant),
    .unload_done (unload_finish)
  );

  // checks
  logic unload_finished;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      unload_finished <= 1'b0;
    end else if (unload_done) begin
      unload_finished <= 1'b1;
    end
  end

  pending_read: assert property (@(posedge clk) disable iff (!rst_n)
    read_issue |-> !read_pending);

  read_after_load: assert property (@(posedge clk) disable iff (!rst_n)
    read_issue |-> loaded);

  port_conflict: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_issue && write_issue) && !(read_issue && loader_write) && !(write_issue && loader_write));

  reread_conflict: assert property (@(posedge clk) disable iff (!rst_n)
    reread |-> !read_issue && !write_issue && !loader_write && !unload_read);

  unload_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    (state == DRAIN) && (phase_count == 10'(UNLOAD_RESERVE - 1)) |-> unload_finished || unload_done);

  next_iteration_decided: assert property (@(posedge clk) disable iff (!rst_n)
    stop_next || !decide_tag[SYNDROME_STEPS-1].valid
      || (read_iteration > decide_tag[SYNDROME_STEPS-1].iteration + 4'd1) || (read_pos != '0) || (read_layer != '0));

  // No posterior write falls between the last write of an iteration and its stop decision.
  logic decision_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_pending <= 1'b0;
    end else if (write_issue && write_tag[4].iter_last) begin
      decision_pending <= 1'b1;
    end else if (decide_tag[SYNDROME_STEPS-1].valid) begin
      decision_pending <= 1'b0;
    end
  end

  a_no_write_undecided: assert property (@(posedge clk) disable iff (!rst_n)
    write_issue |-> !decision_pending);

  a_no_write_at_stop: assert property (@(posedge clk) disable iff (!rst_n)
    stop || (state == DRAIN) |-> !write_issue);

  // Slots since the layer's first read. A layer of w circulants may skip at most
  // MAX_ROW_WEIGHT - w of them, or its first write comes before its minima are final.
  logic [4:0] layer_slots;

  always_ff @(posedge clk) begin
    if (!rst_n || (job_start && (state == IDLE))) begin
      layer_slots <= '0;
    end else if (slot_phase == '0) begin
      if (read_issue && read_first) begin
        layer_slots <= 5'd1;
      end else if (layer_slots != '1) begin
        layer_slots <= layer_slots + 5'd1;
      end
    end
  end

  layer_stall: assert property (@(posedge clk) disable iff (!rst_n)
    read_issue && !read_first |-> (layer_slots - read_pos) <= 5'(MAX_ROW_WEIGHT - LAYER_WEIGHT[read_layer]));

endmodule
