module slot_manager
  import baguio_pkg::*;
#(
  parameter int LANES = 64
) (
  input  logic              clk,
  input  logic              rst_n,

  output logic [15:0]       now,

  // capture
  output logic [2:0]        free_slot_valid,
  output logic [1:0]        free_slot,
  input  logic              cap_own,
  input  logic              cap_begin,
  input  logic              line_start,
  input  logic              start_would_abort,
  input  logic              start_would_begin,
  input  logic              cap_last,
  input  logic              cap_blank,
  input  logic              cap_abort,

  // pre-decoder
  input  logic              bf_done,
  input  logic              bf_success,
  output logic              xfer_allowed,
  output logic [2:0]        xfer_slot,
  input  logic              xfer_done,

  // engine
  input  logic              engine_idle,
  output logic              job_start,
  output logic [1:0]        job_llr_slot,
  output logic [15:0]       job_deadline,
  input  logic              load_done,
  input  logic              parity_error,
  input  logic              engine_done,
  input  logic              engine_clean,
  input  logic              engine_deadline_stop,
  output logic [2:0]        unload_slot,
  input  logic              unload_done,

  // retirement schedule, oldest window first
  output logic              window_valid,
  output logic [15:0]       window_cycle,
  output logic [2:0]        window_slot,
  output logic              window_uncorr,
  input  logic              window_take,
  input  logic              readout_done,
  output logic              readout_blank,
  input  logic              flagged_event,
  input  logic              collision_event,

  output logic [EVENTS-1:0] events
);

  localparam int ITER_SPAN = (LANES == 64) ? ldpc_matrix_pkg::ITER_SPAN_64 : ldpc_matrix_pkg::ITER_SPAN_32;

  // Capture is placed at the far side of the core, so cap_last is registered on entry and every
  // offset counts from that copy, in cycle L + CAP_LAST_DELAY + 1.
  localparam int          LAST_SEEN_DELAY    = CAP_LAST_DELAY + 1;
  localparam logic [15:0] WINDOW_FROM_LAST   = 16'(RETIRE_DELAY - LAST_SEEN_DELAY);
  localparam logic [15:0] DEADLINE_FROM_LAST = 16'(DEADLINE_OFFSET - LAST_SEEN_DELAY);
  localparam logic [15:0] TAKE_FROM_LAST     = 16'(DEADLINE_OFFSET - LOAD_CYCLES - ITER_SPAN - LAST_SEEN_DELAY);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_CAPTURING,
    SLOT_PREDECODING,
    SLOT_WAITING,
    SLOT_LOADING
  } slot_state_t;

  slot_state_t          slot_state      [LLR_SLOTS];
  slot_state_t          state_next      [LLR_SLOTS];
  slot_state_t          state_option    [2][LLR_SLOTS];
  logic [1:0]           offer_valid;
  logic [1:0]           offer_slot      [2];
  logic [15:0]          slot_deadline   [LLR_SLOTS];
  logic [15:0]          slot_take_limit [LLR_SLOTS];
  logic [2:0]           slot_rob        [LLR_SLOTS];
  logic [LLR_SLOTS-1:0] slot_fits;

  logic        last_seen;
  logic        blank_seen;
  logic        last_taken;
  logic [1:0]  capture_slot;
  logic [LLR_SLOTS-1:0] capture_at;
  logic [1:0]  predecode_slot;
  logic [3:0]  predecode_sequence;
  logic        xfer_pending;
  logic [3:0]  sequence_next;
  logic [3:0]  readout_count;

  logic [1:0]  queue_entry [3];
  logic [1:0]  queue_count;

  logic [1:0]  engine_llr_slot;
  logic [2:0]  engine_rob_slot;
  logic        engine_owns_rob;

  logic [15:0] window_fifo_cycle [WINDOW_SLOTS];
  logic [2:0]  window_fifo_slot  [WINDOW_SLOTS];
  logic        window_fifo_blank [WINDOW_SLOTS];
  logic [4:0]  window_read_pointer;
  logic [4:0]  window_write_pointer;
  logic [5:0]  window_count;
  logic        window_blank;

  logic [ROB_SLOTS-1:0] rob_uncorr;

  logic [2:0]  busy_count;
  logic        spill;
  logic        overflow;
  logic        refuse;
  logic        queue_pop;
  logic [15:0] take_margin [LLR_SLOTS];

  // cycle counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_seen  <= 1'b0;
      blank_seen <= 1'b0;
    end else begin
      last_seen  <= cap_last;
      blank_seen <= cap_blank;
    end
  end

  // a blank codeword takes a window but no slot, number or reorder-buffer slot
  assign last_taken = last_seen & ~blank_seen;


  // a failed codeword waits only while fewer than three slots wait or load
  always_comb begin
    busy_count = '0;
    for (int s = 0; s < LLR_SLOTS; s++) begin
      if (slot_state[s] == SLOT_WAITING || slot_state[s] == SLOT_LOADING) begin
        busy_count = busy_count + 3'd1;
      end
    end
  end

  assign spill    = bf_done && !bf_success && busy_count < 3'd3;
  assign overflow = bf_done && !bf_success && busy_count >= 3'd3;

  // take rule from registered state only, so that an entry made this cycle is seen from the next.
  // job_start is not registered because the take cycle is the one the deadline rule counts, so
  // engine_idle must come straight from a register of the engine.
  assign job_llr_slot = queue_entry[0];
  assign job_deadline = slot_deadline[queue_entry[0]];
  assign job_start    = engine_idle && queue_count != 2'd0 && slot_fits[queue_entry[0]];
  assign refuse       = engine_idle && queue_count != 2'd0 && !slot_fits[queue_entry[0]];
  assign queue_pop    = job_start || refuse;

  // fit against the take limit, compared a cycle ahead
  always_comb begin
    for (int s = 0; s < LLR_SLOTS; s++) begin
      take_margin[s] = slot_take_limit[s] - now;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < LLR_SLOTS; s++) begin
      slot_fits[s] <= !take_margin[s][15] && take_margin[s] != 16'd0;
    end
  end

  // per-slot codeword data
  always_ff @(posedge clk) begin
    if (last_taken) begin
      slot_deadline[capture_slot]   <= now + DEADLINE_FROM_LAST;
      slot_take_limit[capture_slot] <= now + TAKE_FROM_LAST;
      slot_rob[capture_slot]        <= sequence_next[2:0];
    end
  end

  // slot states, later events taking priority
  // A start beat on the line arrives late in the cycle from the west edge, so the next states are
  // formed both with and without one, from what capture would make of it, and the beat only
  // selects between them. An own start always takes the offered slot.
  always_comb begin
    for (int option = 0; option < 2; option++) begin
      state_option[option] = slot_state;
      for (int s = 0; s < LLR_SLOTS; s++) begin
        if ((option == 1) && start_would_abort && capture_at[s]) begin
          state_option[option][s] = SLOT_FREE;
        end
        if (last_taken && capture_at[s]) begin
          state_option[option][s] = SLOT_PREDECODING;
        end
      end
      if ((option == 1) && start_would_begin) begin
        state_option[option][free_slot] = SLOT_CAPTURING;
      end
      if (bf_done) begin
        state_option[option][predecode_slot] = spill ? SLOT_WAITING : SLOT_FREE;
      end
      if (job_start) begin
        state_option[option][queue_entry[0]] = SLOT_LOADING;
      end
      if (refuse) begin
        state_option[option][queue_entry[0]] = SLOT_FREE;
      end
      if (load_done) begin
        state_option[option][engine_llr_slot] = SLOT_FREE;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < LLR_SLOTS; s++) begin
      state_next[s] = line_start ? state_option[1][s] : state_option[0][s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < LLR_SLOTS; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
      capture_slot   <= '0;
      capture_at     <= LLR_SLOTS'(1);
      predecode_slot <= '0;
    end else begin
      slot_state <= state_next;
      if (last_taken) begin
        predecode_slot <= capture_slot;
      end
      if (cap_begin) begin
        capture_slot <= free_slot;
        capture_at   <= LLR_SLOTS'(1) << free_slot;
      end
    end
  end

  // The slot states take the capture slot from a one-hot copy of its own, next to them, while the
  // per-slot codeword data and the pre-decoder take the binary register.
  assert property (@(posedge clk) disable iff (!rst_n) capture_at == (LLR_SLOTS'(1) << capture_slot));

  // cap_begin and cap_abort are line_start with the two flags
  assert property (@(posedge clk) disable iff (!rst_n) cap_begin == (line_start & start_would_begin));
  assert property (@(posedge clk) disable iff (!rst_n) cap_abort == (line_start & start_would_abort));

  // lowest free slot for the next capture, from the next state of either option
  always_comb begin
    for (int option = 0; option < 2; option++) begin
      offer_valid[option] = 1'b0;
      offer_slot[option]  = '0;
      for (int s = LLR_SLOTS - 1; s >= 0; s--) begin
        if (state_option[option][s] == SLOT_FREE) begin
          offer_valid[option] = 1'b1;
          offer_slot[option]  = 2'(s);
        end
      end
    end
  end

  // The free flag is kept three times, one for each of capture's start decisions, which lie in
  // three directions; the copies agree in every cycle (a_free_copies).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slot_valid <= '1;
      free_slot       <= '0;
    end else begin
      free_slot_valid <= {3{line_start ? offer_valid[1] : offer_valid[0]}};
      free_slot       <= line_start ? offer_slot[1] : offer_slot[0];
    end
  end

  a_free_copies : assert property (@(posedge clk) disable iff (!rst_n)
    free_slot_valid == {3{free_slot_valid[0]}});

  // engine queue, oldest in entry 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      for (int i = 0; i < 3; i++) begin
        queue_entry[i] <= '0;
      end
    end else begin
      if (queue_pop) begin
        queue_entry[0] <= queue_entry[1];
        queue_entry[1] <= queue_entry[2];
      end
      if (spill) begin
        queue_entry[queue_pop ? queue_count - 2'd1 : queue_count] <= predecode_slot;
      end
      if (queue_pop && !spill) begin
        queue_count <= queue_count - 2'd1;
      end else if (spill && !queue_pop) begin
        queue_count <= queue_count + 2'd1;
      end
    end
  end

  // engine job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_llr_slot <= '0;
      engine_rob_slot <= '0;
      engine_owns_rob <= 1'b0;
    end else begin
      if (job_start) begin
        engine_llr_slot <= queue_entry[0];
        engine_rob_slot <= slot_rob[queue_entry[0]];
        engine_owns_rob <= 1'b1;
      end else if (unload_done) begin
        engine_owns_rob <= 1'b0;
      end
    end
  end

  assign unload_slot = engine_rob_slot;

  // sequence numbers and reorder-buffer ownership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_next      <= '0;
      readout_count      <= '0;
      predecode_sequence <= '0;
      xfer_pending       <= 1'b0;
      xfer_allowed       <= 1'b0;
    end else begin
      if (last_taken) begin
        sequence_next      <= sequence_next + 4'd1;
        predecode_sequence <= sequence_next;
        xfer_pending       <= 1'b1;
      end else if (xfer_done) begin
        xfer_pending <= 1'b0;
      end
      if (readout_done && !readout_blank) begin
        readout_count <= readout_count + 4'd1;
      end
      xfer_allowed <= 4'(predecode_sequence - readout_count) < 4'd8;
    end
  end

  assign xfer_slot = predecode_sequence[2:0];

  // uncorrectable flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_uncorr <= '0;
    end else begin
      if (bf_done) begin
        rob_uncorr[predecode_sequence[2:0]] <= !bf_success;
      end
      if (engine_done) begin
        rob_uncorr[engine_rob_slot] <= !engine_clean;
      end
    end
  end

  // window schedule
  always_ff @(posedge clk) begin
    if (last_seen) begin
      window_fifo_cycle[window_write_pointer] <= now + WINDOW_FROM_LAST;
      window_fifo_slot[window_write_pointer]  <= sequence_next[2:0];
      window_fifo_blank[window_write_pointer] <= blank_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_read_pointer  <= '0;
      window_write_pointer <= '0;
      window_count         <= '0;
    end else begin
      if (last_seen) begin
        window_write_pointer <= window_write_pointer + 5'd1;
      end
      if (window_take) begin
        window_read_pointer <= window_read_pointer + 5'd1;
      end
      if (last_seen && !window_take) begin
        window_count <= window_count + 6'd1;
      end else if (window_take && !last_seen) begin
        window_count <= window_count - 6'd1;
      end
    end
  end

  assign window_valid  = window_count != 6'd0;
  assign window_cycle  = window_fifo_cycle[window_read_pointer];
  assign window_slot   = window_fifo_slot[window_read_pointer];
  assign window_blank  = window_fifo_blank[window_read_pointer];
  assign window_uncorr = window_blank | rob_uncorr[window_fifo_slot[window_read_pointer]];

  // a blank window reads zero words and leaves the reorder buffer alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_blank <= 1'b0;
    end else if (window_take) begin
      readout_blank <= window_blank;
    end
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= '0;
      events[EV_CAPTURED]   <= cap_own;
      events[EV_PREDECODED] <= bf_done && bf_success;
      events[EV_SPILLED]    <= spill;
      events[EV_CORRECTED]  <= engine_done && engine_clean;
      events[EV_FLAGGED]    <= flagged_event;
      events[EV_OVERFLOW]   <= overflow;
      events[EV_DEADLINE]   <= refuse || (engine_done && engine_deadline_stop);
      events[EV_COLLISION]  <= collision_event;
      events[EV_PARITY]     <= parity_error;
    end
  end

  // checks
  a_engine_busy_after_take : assert property (@(posedge clk) disable iff (!rst_n)
    job_start |=> !engine_idle);

  a_window_fifo_room : assert property (@(posedge clk) disable iff (!rst_n)
    last_seen |-> window_count != 6'(WINDOW_SLOTS) || window_take);

  a_unload_before_readout : assert property (@(posedge clk) disable iff (!rst_n)
    window_take && !window_blank |-> !(engine_owns_rob && engine_rob_slot == window_slot));

  a_xfer_before_readout : assert property (@(posedge clk) disable iff (!rst_n)
    window_take && !window_blank |-> !(xfer_pending && predecode_sequence[2:0] == window_slot));

  // decoded last beats lie 1,920 cycles apart, so only codeword q - 8 may still be read out
  a_rob_slot_read : assert property (@(posedge clk) disable iff (!rst_n)
    last_taken |-> 4'(sequence_next - readout_count) <= 4'd8);

  a_queue_bound : assert property (@(posedge clk) disable iff (!rst_n)
    spill |-> queue_count != 2'd3 || queue_pop);

endmodule
