module ms_lane #(
  parameter int CPC        = 2,
  parameter int PART_BITS  = 1,
  parameter int FIFO_DEPTH = 25,
  parameter bit REREAD     = 1'b0
) (
  input  logic               clk,

  // posterior stage
  input  logic               post_valid,
  input  logic [PART_BITS-1:0] post_part,
  input  logic               post_first_iter,
  input  logic [4:0]         post_pos,
  input  logic [CPC*6-1:0]   post_value,
  input  logic [CPC-1:0]     post_old_sign,

  // compare-select stage
  input  logic               select_valid,
  input  logic [PART_BITS-1:0] select_part,
  input  logic               select_first,
  input  logic               select_last,
  input  logic [4:0]         select_pos,
  input  logic               select_bank,
  input  logic               fifo_shift,
  output logic               odd_parity,

  // messages of the next layer
  input  logic               prefetch_write,
  input  logic [3:0]         prefetch_plane,
  input  logic [CPC-1:0]     prefetch_bits,
  input  logic               old_load,

  // posterior read again before the write, in place of the FIFO
  input  logic               recompute,
  input  logic               recompute_first_iter,
  input  logic [4:0]         recompute_pos,
  input  logic               recompute_turn,
  input  logic [CPC*6-1:0]   reread_value,
  input  logic [CPC-1:0]     reread_old_sign,

  // write-back
  input  logic               update_valid,
  input  logic [4:0]         update_pos,
  input  logic               update_bank,
  output logic [CPC*6-1:0]   new_value,
  output logic [CPC-1:0]     new_sign,
  output logic [CPC-1:0]     plane_bits,
  output logic               sign_changed
);

  // message of a check: min1 in bits 3:0, min2 in 7:4, idx in 12:8
  logic [12:0]       old_message      [CPC];
  logic [12:0]       prefetch_message [CPC];

  logic [3:0]        running_min1  [CPC];
  logic [3:0]        running_min2  [CPC];
  logic [4:0]        running_idx   [CPC];
  logic              running_sign  [CPC];
  logic              running_par   [CPC];

  logic [3:0]        final_min1    [2][CPC];
  logic [3:0]        final_min2    [2][CPC];
  logic [4:0]        final_idx     [2][CPC];
  logic              final_sign    [2][CPC];

  logic              q_sign_reg;
  logic [3:0]        magnitude_reg;
  logic              hd_reg;

  logic [CPC*6-1:0]  write_q;
  logic [CPC-1:0]    write_hd;

  function automatic logic [3:0] norm(input logic [3:0] m);
    return m - {2'b00, m[3:2]};
  endfunction

  function automatic logic signed [5:0] sat31(input logic signed [6:0] x);
    if (x > 7'sd31) begin
      return 6'sd31;
    end
    if (x < -7'sd31) begin
      return -6'sd31;
    end
    return x[5:0];
  endfunction

  // q = sat31(p - r_old)
  logic signed [5:0] p_in;
  logic              old_sign_in;
  logic [12:0]       old_in;
  logic [3:0]        old_magnitude;
  logic signed [6:0] r_old;
  logic signed [6:0] difference;
  logic signed [5:0] q_next;
  logic [5:0]        q_abs;

  always_comb begin
    p_in          = post_value[post_part*6 +: 6];
    old_sign_in   = post_old_sign[post_part];
    old_in        = old_message[post_part];
    old_magnitude = norm((post_pos == old_in[12:8]) ? old_in[7:4] : old_in[3:0]);
    if (post_first_iter) begin
      r_old = '0;
    end else if (old_sign_in) begin
      r_old = -$signed({3'b000, old_magnitude});
    end else begin
      r_old = $signed({3'b000, old_magnitude});
    end
    difference = $signed({p_in[5], p_in}) - r_old;
    q_next     = sat31(difference);
    q_abs      = q_next[5] ? -q_next : q_next;
  end

  always_ff @(posedge clk) begin
    if (post_valid) begin
      q_sign_reg    <= q_next[5];
      magnitude_reg <= (q_abs > 6'd15) ? 4'd15 : q_abs[3:0];
      hd_reg        <= p_in[5];
    end
  end

  // compare-select
  logic [3:0] base_min1;
  logic [3:0] base_min2;
  logic [4:0] base_idx;
  logic       base_sign;
  logic       base_par;
  logic [3:0] next_min1;
  logic [3:0] next_min2;
  logic [4:0] next_idx;
  logic       next_sign;
  logic       next_par;

  always_comb begin
    if (select_first) begin
      base_min1 = 4'd15;
      base_min2 = 4'd15;
      base_idx  = '0;
      base_sign = 1'b0;
      base_par  = 1'b0;
    end else begin
      base_min1 = running_min1[select_part];
      base_min2 = running_min2[select_part];
      base_idx  = running_idx[select_part];
      base_sign = running_sign[select_part];
      base_par  = running_par[select_part];
    end
    next_min1 = base_min1;
    next_min2 = base_min2;
    next_idx  = base_idx;
    if (magnitude_reg < base_min1) begin
      next_min2 = base_min1;
      next_min1 = magnitude_reg;
      next_idx  = select_pos;
    end else if (magnitude_reg < base_min2) begin
      next_min2 = magnitude_reg;
    end
    next_sign = base_sign ^ q_sign_reg;
    next_par  = base_par ^ hd_reg;
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      running_min1[select_part] <= next_min1;
      running_min2[select_part] <= next_min2;
      running_idx[select_part]  <= next_idx;
      running_sign[select_part] <= next_sign;
      running_par[select_part]  <= next_par;
    end
    if (select_valid && select_last) begin
      final_min1[select_bank][select_part] <= next_min1;
      final_min2[select_bank][select_part] <= next_min2;
      final_idx[select_bank][select_part]  <= next_idx;
      final_sign[select_bank][select_part] <= next_sign;
    end
    odd_parity <= select_valid && select_last && next_par;
  end

  if (REREAD) begin : g_recompute
    logic [12:0]       retired_message [CPC];
    logic [12:0]       write_message   [CPC];
    logic signed [5:0] recompute_p     [CPC];
    logic [3:0]        recompute_magnitude [CPC];
    logic signed [6:0] recompute_r     [CPC];
    logic signed [5:0] recompute_q     [CPC];

    // The writes of a layer outlast its reads. Its old messages are kept from the last read
    // and taken over for the writes in the cycle before the layer's first launch.
    always_ff @(posedge clk) begin
      for (int check = 0; check < CPC; check++) begin
        if (old_load) begin
          retired_message[check] <= old_message[check];
        end
        if (recompute_turn) begin
          write_message[check] <= retired_message[check];
        end
      end
    end

    // q again from the re-read posterior, the same arithmetic as at the read
    always_comb begin
      for (int check = 0; check < CPC; check++) begin
        recompute_p[check]         = reread_value[check*6 +: 6];
        recompute_magnitude[check] = norm((recompute_pos == write_message[check][12:8]) ?
                                          write_message[check][7:4] : write_message[check][3:0]);
        if (recompute_first_iter) begin
          recompute_r[check] = '0;
        end else if (reread_old_sign[check]) begin
          recompute_r[check] = -$signed({3'b000, recompute_magnitude[check]});
        end else begin
          recompute_r[check] = $signed({3'b000, recompute_magnitude[check]});
        end
        recompute_q[check] = sat31($signed({recompute_p[check][5], recompute_p[check]}) - recompute_r[check]);
      end
    end

    always_ff @(posedge clk) begin
      if (recompute) begin
        for (int check = 0; check < CPC; check++) begin
          write_q[check*6 +: 6] <= recompute_q[check];
          write_hd[check]       <= recompute_p[check][5];
        end
      end
    end

    logic unused_fifo_shift;
    assign unused_fifo_shift = fifo_shift;
  end else begin : g_fifo
    logic [4:0]       q_low_reg;
    logic [CPC*7-1:0] fifo_out;

    always_ff @(posedge clk) begin
      if (post_valid) begin
        q_low_reg <= q_next[4:0];
      end
    end

    ms_fifo #(
      .PARTS(CPC),
      .WIDTH(7),
      .DEPTH(FIFO_DEPTH)
    ) u_fifo (
      .clk       (clk),
      .write     (select_valid),
      .write_part(2'(select_part)),
      .write_data({hd_reg, q_sign_reg, q_low_reg}),
      .shift     (fifo_shift),
      .read_data (fifo_out)
    );

    for (genvar check = 0; check < CPC; check++) begin : g_check
      assign write_q[check*6 +: 6] = fifo_out[check*7 +: 6];
      assign write_hd[check]       = fifo_out[check*7 + 6];
    end

    logic unused_recompute;
    assign unused_recompute = ^{recompute, recompute_first_iter, recompute_pos, recompute_turn,
                                reread_value, reread_old_sign};
  end

  // old messages, loaded plane by plane one layer ahead
  always_ff @(posedge clk) begin
    for (int check = 0; check < CPC; check++) begin
      if (prefetch_write) begin
        prefetch_message[check][prefetch_plane] <= prefetch_bits[check];
      end
      if (old_load) begin
        old_message[check] <= prefetch_message[check];
      end
    end
  end

  // p' = sat31(q + r') for every check of the lane
  logic [3:0]        update_magnitude [CPC];
  logic              update_sign      [CPC];
  logic signed [6:0] update_r         [CPC];
  logic signed [5:0] update_q         [CPC];
  logic signed [5:0] update_p         [CPC];
  logic [12:0]       update_message   [CPC];
  logic [CPC-1:0]    changed;

  always_comb begin
    for (int check = 0; check < CPC; check++) begin
      update_q[check]         = write_q[check*6 +: 6];
      update_message[check]   = {final_idx[update_bank][check],
                                 final_min2[update_bank][check],
                                 final_min1[update_bank][check]};
      update_magnitude[check] = norm((update_pos == final_idx[update_bank][check]) ?
                                     final_min2[update_bank][check] : final_min1[update_bank][check]);
      update_sign[check]      = final_sign[update_bank][check] ^ update_q[check][5];
      update_r[check]         = update_sign[check] ? -$signed({3'b000, update_magnitude[check]})
                                                   : $signed({3'b000, update_magnitude[check]});
      update_p[check]         = sat31($signed({update_q[check][5], update_q[check]}) + update_r[check]);
      changed[check]          = update_p[check][5] ^ write_hd[check];
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      for (int check = 0; check < CPC; check++) begin
        new_value[check*6 +: 6] <= update_p[check];
        new_sign[check]         <= update_sign[check];
        plane_bits[check]       <= {3'b000, update_message[check]}[update_pos[3:0]];
      end
    end
    sign_changed <= update_valid && (|changed);
  end

endmodule
