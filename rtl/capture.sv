module capture
  import baguio_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [143:0] tap_data,
  input  logic         tap_valid,
  input  logic         tap_start,
  input  logic [2:0]   frame_valid,
  input  logic [2:0]   frame_start,

  // configuration in force, and the counter clear from CTRL.SYNC
  input  logic [2:0]   cfg_enable_side,
  input  logic [5:0]   cfg_phase_side,
  input  logic [3:0]   cfg_limit,
  input  logic [2:0]   cfg_threshold,
  input  logic         sync_clear,
  output logic         capture_busy,

  // slot handed out by the slot manager
  input  logic [2:0]   free_slot_valid,
  input  logic [1:0]   free_slot,

  // codeword framing: begin at beat 0, last CAP_LAST_DELAY cycles after L, abort; the slot
  // manager and the pre-decoder each take the start from a copy of the decision of their own.
  // Begin and abort concern decoded codewords only, while own and last also mark blank ones.
  output logic         cap_own,
  output logic         cap_begin,
  output logic         line_start,
  output logic         start_would_abort,
  output logic         start_would_begin,
  output logic         cap_last,
  output logic         cap_blank,
  output logic         cap_abort,
  output logic         predecode_begin,
  output logic         predecode_abort,
  output logic [2:0]   cap_threshold,

  // LLR store write, which has priority over the loader
  output logic         llr_we,
  output logic [10:0]  llr_addr,
  output logic [155:0] llr_wdata,

  // finished column words for the pre-decoder
  output logic         col_valid,
  output logic         col_store,
  output logic [7:0]   col_index,
  output logic [127:0] col_hd,
  output logic [127:0] col_weak
);

  logic         own_start;
  logic         own_line_start;
  logic         own_abort;
  logic         capturing;
  logic [3:0]   capturing_copy;
  logic [1:0]   count_copy   [3];
  logic [1:0]   phase_copy   [3];
  logic [2:0]   side_line_start;
  logic [2:0]   side_begin;
  logic [2:0]   side_would_begin;
  logic [2:0]   side_would_take;
  logic [2:0]   side_take;
  logic [2:0]   hold;
  logic [10:0]  hold_left;
  logic         blank;
  logic [2:0]   side_last_beat;
  logic [8:0]   beat;
  logic         beat_accept;
  logic         beat_continue;
  logic [8:0]   beat_count;
  logic [8:0]   beat_number;
  logic         last_accept;
  logic         last_beat;
  logic         beat_at_last;
  logic [1:0]   slot;
  logic [1:0]   phase;
  logic [3:0]   limit;
  logic [2:0]   threshold;
  logic [3:0]   start_limit;
  logic [2:0]   start_threshold;
  logic [1:0]   cap_slot;
  logic [15:0]  weak_start;
  logic [15:0]  weak_held;

  logic [35:0]  tap_hd;
  logic [35:0]  tap_weak;
  logic [143:0] llr_data;
  logic [11:0]  llr_parity;

  logic         beat_valid;
  logic         beat_last;
  logic [35:0]  beat_hd;
  logic [35:0]  beat_weak;
  logic [4:0]   offset;
  logic [4:0]   offset_copy [4];
  logic [7:0]   column;
  logic [7:0]   column_now;
  logic         start_seen;
  logic [127:0] partial_hd;
  logic [127:0] partial_weak;
  logic [127:0] merged_hd;
  logic [127:0] merged_weak;
  logic [127:0] window;
  logic [127:0] upper;
  logic [5:0]   offset_next;
  logic         column_done;

  // The start decision is made three times, for capture itself (side 0), the slot manager (1) and
  // the pre-decoder (2), which lie in three directions, each from its own pair of the line's valid
  // and start registers, codeword count, phase and capturing flag, so that the decision's wide
  // fanout starts beside each user. The copies agree in every cycle (a_decision_copies).
  // The data path takes the line's bits from the west registers with the data.

  // codeword counter, cleared only by CTRL.SYNC; the other sides' copies load its next value, so
  // that they agree with it from the first edge after power-up
  logic [1:0] count_next;

  assign count_next = sync_clear ? 2'd0 : side_line_start[0] ? count_copy[0] + 2'd1 : count_copy[0];

  always_ff @(posedge clk) begin
    for (int side = 0; side < 3; side++) begin
      count_copy[side] <= count_next;
    end
  end

  always_comb begin
    for (int side = 0; side < 3; side++) begin
      logic       side_capturing;
      logic [1:0] side_phase;
      side_capturing         = capturing_copy[(side == 2) ? 3 : side];
      side_phase             = side_capturing ? phase_copy[side] : cfg_phase_side[side*2 +: 2];
      side_line_start[side]  = frame_valid[side] & frame_start[side];
      side_would_begin[side] = (side_capturing | cfg_enable_side[side])
                             & (count_copy[side] == side_phase);
      side_would_take[side]  = side_would_begin[side] & free_slot_valid[side] & ~hold[side];
      side_begin[side]       = side_line_start[side] & side_would_begin[side];
      side_take[side]        = side_line_start[side] & side_would_take[side];
      side_last_beat[side]   = frame_valid[side] & ~frame_start[side] & beat_at_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 3; side++) begin
      if (side_begin[side]) begin
        phase_copy[side] <= capturing_copy[(side == 2) ? 3 : side] ? phase_copy[side]
                                                                   : cfg_phase_side[side*2 +: 2];
      end
    end
  end

  a_decision_copies : assert property (@(posedge clk) disable iff (!rst_n)
    (side_would_begin == {3{side_would_begin[0]}}) && (side_would_take == {3{side_would_take[0]}})
    && (side_line_start == {3{side_line_start[0]}}));

  a_phase_copies : assert property (@(posedge clk) disable iff (!rst_n)
    capturing |-> (phase_copy[1] == phase_copy[0]) && (phase_copy[2] == phase_copy[0]));

  assign line_start = side_line_start[1];

  // set that judges a start beat
  // The configuration block sees the busy flag two cycles late and may take a new set in the first
  // two cycles of a codeword, so a start beat inside a codeword is judged with the copy made at its
  // own start, which is the set that was in force there.
  assign start_limit     = capturing_copy[0] ? limit : cfg_limit;
  assign start_threshold = capturing_copy[0] ? threshold : cfg_threshold;

  // framing
  assign own_line_start    = side_line_start[0];
  assign own_start         = side_begin[0];
  assign own_abort         = own_line_start & capturing_copy[0];
  assign start_would_abort = capturing_copy[1] & ~blank;
  assign start_would_begin = side_would_take[1];
  assign cap_own           = side_begin[1];
  assign cap_begin         = side_take[1];
  assign cap_abort         = side_line_start[1] & capturing_copy[1] & ~blank;
  assign predecode_begin   = side_take[2];
  assign predecode_abort   = side_line_start[2] & capturing_copy[3] & ~blank;
  assign beat_accept = own_start | beat_continue;
  assign beat_number = own_start ? 9'd0 : beat;

  // An own start needs a start beat and a continuing beat needs none, so the two never meet: the
  // counter and the last beat are formed from the register alone, and the start beat, which
  // crosses the core from the west edge, only chooses at the end.
  // The last beat is known from a flag kept with the counter (a_beat_at_last). A start beat ends a
  // codeword in progress and begins one where the decision allows, so each flag below takes the
  // decision at a start beat and otherwise ends at the last beat.
  assign beat_continue = frame_valid[0] & capturing & ~frame_start[0];
  assign beat_count    = beat + 9'd1;
  assign last_accept   = beat_continue & beat_at_last;
  assign last_beat     = side_last_beat[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capturing    <= 1'b0;
      beat         <= '0;
      beat_at_last <= 1'b0;
    end else begin
      capturing <= own_line_start ? side_would_begin[0] : (capturing & ~last_beat);
      if (own_start) begin
        beat         <= 9'd1;
        beat_at_last <= 1'b0;
      end else if (beat_continue) begin
        beat         <= beat_count;
        beat_at_last <= beat_count == 9'(BEATS - 1);
      end
    end
  end

  a_beat_at_last : assert property (@(posedge clk) disable iff (!rst_n) beat_at_last == (beat == 9'(BEATS - 1)));

  // Copies of the flag serve the three decisions ([0], [1] and [3]) and the configuration block
  // ([2]); each decision's copy follows that decision and its own line registers.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] side;
      side = (k == 3) ? 2'd2 : (k == 2) ? 2'd0 : 2'(k);
      if (!rst_n) begin
        capturing_copy[k] <= 1'b0;
      end else begin
        capturing_copy[k] <= side_line_start[side] ? side_would_begin[side]
                                                    : (capturing_copy[k] & ~side_last_beat[side]);
      end
    end
  end

  a_capturing_copies : assert property (@(posedge clk) disable iff (!rst_n) capturing_copy == {4{capturing}});

  always_ff @(posedge clk) begin
    if (own_start) begin
      slot      <= free_slot;
      limit     <= start_limit;
      threshold <= start_threshold;
    end
  end

  // blank codewords
  // An own start within PREDECODE_HOLD cycles of the last beat of the last decoded codeword is
  // blank: it gets a window but no LLR slot, store write or column, so the pre-decoder keeps its
  // codeword to the end of the transfer. Decoded last beats then lie at least 1,920 cycles
  // apart, as the reorder buffer and the LLR slots need.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blank <= 1'b0;
    end else if (own_start) begin
      blank <= ~side_would_take[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold      <= '0;
      hold_left <= '0;
    end else if (last_accept & ~blank) begin
      hold      <= '1;
      hold_left <= 11'(PREDECODE_HOLD - 1);
    end else if (hold[0]) begin
      hold      <= {3{hold_left != 11'd0}};
      hold_left <= hold_left - 11'd1;
    end
  end

  a_hold_copies : assert property (@(posedge clk) disable iff (!rst_n) hold == {3{hold[0]}});

  // at most three slots wait or load once the pre-decoder has let its slot go
  a_slot_after_hold : assert property (@(posedge clk) disable iff (!rst_n)
    own_start && !hold[0] |-> free_slot_valid[0]);

  assign phase = phase_copy[0];

  // A start beat that is not the instance's own is never accepted, so its weak flags may use
  // start_limit as well. That keeps own_start off the 36 flag inputs.
  assign capture_busy  = capturing_copy[2];
  assign cap_slot      = own_start ? free_slot : slot;
  assign cap_threshold = own_start ? start_threshold : threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_last  <= 1'b0;
      cap_blank <= 1'b0;
    end else begin
      cap_last  <= last_accept;
      cap_blank <= last_accept & blank;
    end
  end

  // hard decisions, weak flags and parity of the tap beat
  // The tap word crosses the core to get here, so the weak test is a lookup by LLR value into
  // tables made from the limits beforehand, with tap_start choosing the table last.
  always_comb begin
    for (int value = 0; value < 16; value++) begin
      logic [3:0] llr;
      logic [3:0] magnitude;
      llr               = 4'(value);
      magnitude         = llr[3] ? (~llr + 4'd1) : llr;
      weak_start[value] = magnitude <= start_limit;
      weak_held[value]  = magnitude <= limit;
    end
  end

  always_comb begin
    for (int k = 0; k < LLRS_PER_BEAT; k++) begin
      logic [3:0] llr;
      llr         = tap_data[4*k +: 4];
      tap_hd[k]   = llr[3];
      tap_weak[k] = tap_start ? weak_start[llr] : weak_held[llr];
    end
  end

  // LLR store write, one cycle after the tap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_we <= 1'b0;
    end else begin
      llr_we <= side_take[0] | (beat_continue & ~blank);
    end
  end

  // address and data load with every valid tap, since llr_we qualifies them
  always_ff @(posedge clk) begin
    if (tap_valid) begin
      llr_addr <= {cap_slot, beat_number};
      llr_data <= tap_data;
    end
  end

  // Each bank word holds 36 LLRs and the parity of each 12. The parities are registered with the
  // word, so that every bank pin is driven from a register beside the banks.
  always_ff @(posedge clk) begin
    if (tap_valid) begin
      for (int m = 0; m < 4; m++) begin
        for (int p = 0; p < 3; p++) begin
          llr_parity[3*m + p] <= ^tap_data[36*m + 12*p +: 12];
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      llr_wdata[39*m +: 36] = llr_data[36*m +: 36];
      llr_wdata[39*m + 36 +: 3] = llr_parity[3*m +: 3];
    end
  end

  // beat register for column assembly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      beat_valid <= beat_accept;
      beat_last  <= last_accept;
    end
  end

  // loaded with every valid tap, since beat_valid qualifies the word
  always_ff @(posedge clk) begin
    if (tap_valid) begin
      beat_hd   <= tap_hd;
      beat_weak <= tap_weak;
    end
  end

  // column assembly: beat t lands at bit 36t mod 128 of the open column. That is always a multiple of
  // four, so only the offset in words of four bits is kept and the shifts need five levels.
  // Each quarter of the column takes the offset from a copy of its own, since the offset selects
  // in every bit of the shifters (a_offset_copies).

  always_comb begin
    logic [127:0] hd_wide;
    logic [127:0] weak_wide;
    logic [127:0] ones_wide;
    logic [6:0]   place;
    logic [127:0] shifted_window;
    logic [127:0] shifted_hd;
    logic [127:0] shifted_weak;
    hd_wide   = {92'd0, beat_hd};
    weak_wide = {92'd0, beat_weak};
    ones_wide = {92'd0, {36{1'b1}}};
    for (int q = 0; q < 4; q++) begin
      place          = {offset_copy[q], 2'b00};
      shifted_window = (ones_wide << place) | (ones_wide >> (7'd0 - place));
      shifted_hd     = (hd_wide << place) | (hd_wide >> (7'd0 - place));
      shifted_weak   = (weak_wide << place) | (weak_wide >> (7'd0 - place));
      for (int i = 32 * q; i < 32 * q + 32; i++) begin
        upper[i]       = 7'(i) >= place;
        window[i]      = shifted_window[i];
        merged_hd[i]   = (shifted_hd[i] & window[i]) | (partial_hd[i] & ~window[i]);
        merged_weak[i] = (shifted_weak[i] & window[i]) | (partial_weak[i] & ~window[i]);
      end
    end
  end

  assign offset_next = {1'b0, offset} + 6'(LLRS_PER_BEAT / 4);
  assign column_done = offset_next[5];

  // The column count starts again in the cycle of the first beat, from a register of the start
  // kept beside it, rather than at the start beat: no column ends at a codeword's first beat, and
  // before it the count is not read (a_column_start).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= own_start;
    end
  end

  assign column_now = start_seen ? 8'd0 : column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (own_start) begin
      offset <= '0;
    end else if (beat_valid) begin
      offset <= offset_next[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
    end else if (beat_valid) begin
      column <= column_now + 8'(column_done);
    end
  end

  a_column_start : assert property (@(posedge clk) disable iff (!rst_n)
    start_seen |-> beat_valid && !column_done);

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (!rst_n || own_start) begin
        offset_copy[q] <= '0;
      end else if (beat_valid) begin
        offset_copy[q] <= offset_next[4:0];
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_offset_check
    a_offset_copies : assert property (@(posedge clk) disable iff (!rst_n) offset_copy[q] == offset);
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      partial_hd   <= merged_hd;
      partial_weak <= merged_weak;
    end
  end

  // a column still in the beat register is dropped when its codeword is abandoned
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_store <= 1'b0;
    end else begin
      col_valid <= beat_valid & column_done & ~own_abort & (capturing | beat_last) & ~blank;
      col_store <= beat_valid & column_done & ~own_abort & (capturing | beat_last) & ~blank;
    end
  end

  // A copy of the column flag selects the pre-decoder's store write data, 128 multiplexers beside
  // the store, apart from the control that the flag also feeds (a_col_store).
  a_col_store : assert property (@(posedge clk) disable iff (!rst_n) col_store == col_valid);

  always_ff @(posedge clk) begin
    if (beat_valid & column_done) begin
      col_index <= column_now;
      col_hd    <= (merged_hd & upper) | (partial_hd & ~upper);
      col_weak  <= (merged_weak & upper) | (partial_weak & ~upper);
    end
  end

endmodule
