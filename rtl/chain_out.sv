module chain_out
  import baguio_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  now,

  // next scheduled window
  input  logic         window_valid,
  input  logic [15:0]  window_cycle,
  input  logic [2:0]   window_slot,
  input  logic         window_uncorr,
  output logic         window_take,
  output logic         readout_done,

  // reorder-buffer readout, data two cycles after the request
  output logic         read_req,
  output logic [2:0]   read_slot,
  output logic [6:0]   read_word,
  input  logic [127:0] read_data,

  // east chain register
  input  logic         chain_mid_valid,
  output logic         insert_active,
  output logic [31:0]  insert_data,
  output logic         insert_valid,
  output logic         insert_start,
  output logic         insert_uncorr,

  output logic         flagged_event,
  output logic         collision_event
);

  // the readout starts READ_LEAD cycles before the window, one word every four cycles
  localparam int          READ_LEAD         = 5;
  localparam logic [15:0] TAKE_LEAD         = 16'(READ_LEAD + 2);
  localparam logic [6:0]  LAST_READ_WORD    = 7'(PAYLOAD_COLS - 1);
  localparam logic [8:0]  LAST_PAYLOAD_WORD = 9'(PAYLOAD_WORDS - 1);
  localparam logic [8:0]  LAST_WINDOW_WORD  = 9'(WINDOW_CYCLES - 1);

  logic         head_valid;
  logic [15:0]  head_start;
  logic         reading;
  logic [1:0]   read_phase;
  logic         fetch_d1;
  logic         fetch_d2;
  logic [127:0] word_buffer;
  logic [2:0]   take_delay;
  logic [2:0]   flag_delay;
  logic         emitting;
  logic [8:0]   emit_word;
  logic         emit_uncorr;
  logic         collision_seen;

  // start of the next window, compared a cycle early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      head_start  <= '0;
      window_take <= 1'b0;
    end else begin
      head_valid  <= window_valid && !window_take;
      head_start  <= window_cycle - TAKE_LEAD;
      window_take <= head_valid && !window_take && now == head_start;
    end
  end

  // readout, one request every four cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_phase   <= '0;
      read_req     <= 1'b0;
      read_slot    <= '0;
      read_word    <= '0;
      readout_done <= 1'b0;
    end else begin
      readout_done <= read_req && read_word == LAST_READ_WORD;
      if (window_take) begin
        reading    <= 1'b1;
        read_phase <= '0;
        read_req   <= 1'b1;
        read_slot  <= window_slot;
        read_word  <= '0;
      end else if (reading) begin
        read_phase <= read_phase + 2'd1;
        read_req   <= read_phase == 2'd3;
        if (read_phase == 2'd3) begin
          read_word <= read_word + 7'd1;
        end
        if (read_phase == 2'd3 && read_word == LAST_READ_WORD) begin
          reading  <= 1'b0;
          read_req <= 1'b0;
        end
      end
    end
  end

  // returned words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_d1 <= 1'b0;
      fetch_d2 <= 1'b0;
    end else begin
      fetch_d1 <= read_req;
      fetch_d2 <= fetch_d1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_d2) begin
      word_buffer <= read_data;
    end
  end

  // emission starts three cycles after the take, as word 0 reaches the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_delay    <= '0;
      flag_delay    <= '0;
      emitting      <= 1'b0;
      emit_word     <= '0;
      emit_uncorr   <= 1'b0;
      insert_active <= 1'b0;
      insert_valid  <= 1'b0;
      insert_start  <= 1'b0;
      insert_uncorr <= 1'b0;
      flagged_event <= 1'b0;
    end else begin
      take_delay    <= {take_delay[1:0], window_take};
      flag_delay    <= {flag_delay[1:0], window_take && window_uncorr};
      flagged_event <= window_take && window_uncorr;

      if (take_delay[2]) begin
        emitting    <= 1'b1;
        emit_word   <= '0;
        emit_uncorr <= flag_delay[2];
      end else if (emitting) begin
        emit_word <= emit_word + 9'd1;
        if (emit_word == LAST_WINDOW_WORD) begin
          emitting <= 1'b0;
        end
      end

      insert_active <= emitting;
      insert_valid  <= emitting && emit_word <= LAST_PAYLOAD_WORD;
      insert_start  <= emitting && emit_word == 9'd0;
      insert_uncorr <= emitting && emit_word <= LAST_PAYLOAD_WORD && emit_uncorr;
    end
  end

  always_ff @(posedge clk) begin
    if (emitting && emit_word <= LAST_PAYLOAD_WORD) begin
      insert_data <= word_buffer[32 * emit_word[1:0] +: 32];
    end else begin
      insert_data <= '0;
    end
  end

  // chain words that meet an own window are dropped, counted once per window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collision_seen  <= 1'b0;
      collision_event <= 1'b0;
    end else begin
      collision_event <= insert_active && chain_mid_valid && !collision_seen;
      if (!insert_active) begin
        collision_seen <= 1'b0;
      end else if (chain_mid_valid) begin
        collision_seen <= 1'b1;
      end
    end
  end

  // checks
  a_readouts_apart : assert property (@(posedge clk) disable iff (!rst_n)
    window_take |-> !reading);

  a_windows_apart : assert property (@(posedge clk) disable iff (!rst_n)
    take_delay[2] |-> !emitting);

endmodule
