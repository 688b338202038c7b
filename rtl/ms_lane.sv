module ms_lane #(
  parameter int CPC        = 2,
  parameter int PART_BITS  = 1,
  parameter int FIFO_DEPTH = 25,
  parameter bit REREAD     = 1'b0
) (
  input  logic               clk,
  input  logic               clear,

  // old magnitude of the next part, a cycle ahead of its posterior
  input  logic               next_valid,
  input  logic               next_first_iter,
  input  logic [4:0]         next_pos,

  // posterior stage, the current part always in place 0
  input  logic               post_valid,
  input  logic [5:0]         post_value,
  input  logic               post_old_sign,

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
  input  logic [12:0]        prefetch_planes,
  input  logic [CPC-1:0]     prefetch_bits,
  input  logic               old_load,

  // posterior read again before the write, in place of the FIFO
  input  logic               recompute,
  input  logic               recompute_turn,
  input  logic [CPC*6-1:0]   reread_value,
  input  logic [CPC-1:0]     reread_old_sign,

  // launch, a cycle ahead of the write-back
  input  logic               launch_first_iter,
  input  logic [4:0]         launch_pos,
  input  logic               launch_bank,

  // write-back
  input  logic               update_valid,
  output logic [CPC*6-1:0]   new_value,
  output logic [CPC-1:0]     new_sign,
  output logic [CPC-1:0]     plane_bits,
  output logic [CPC-1:0]     sign_flips
);

  // message of a check: min1 in bits 3:0, min2 in 7:4, idx in 12:8
  logic [12:0]       prefetch_message [CPC];
  logic [12:0]       old_message      [CPC];

  logic [3:0]        running_min1  [CPC];
  logic [3:0]        running_min2  [CPC];
  logic [4:0]        running_idx   [CPC];
  logic              running_sign  [CPC];
  logic              running_par   [CPC];

  logic [3:0]        final_min1    [2][CPC];
  logic [3:0]        final_min2    [2][CPC];
  logic [4:0]        final_idx     [2][CPC];
  logic              final_sign    [2][CPC];

  logic [3:0]        old_magnitude;
  logic              old_sign_valid;
  logic              old_sign;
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

  function automatic logic [3:0] limit15(input logic signed [6:0] x);
    return (x[6:4] != 3'b000) ? 4'd15 : x[3:0];
  endfunction

  // q - r, with r = sign ? -magnitude : +magnitude
  function automatic logic signed [5:0] subtract_r(input logic signed [5:0] value,
                                                   input logic sign, input logic [3:0] magnitude);
    logic signed [6:0] wide;
    wide = $signed({value[5], value});
    if (sign) begin
      return sat31(wide + $signed({3'b000, magnitude}));
    end
    return sat31(wide - $signed({3'b000, magnitude}));
  endfunction

  // old messages, loaded plane by plane one layer ahead
  // The minima are normalized as they load. Each lane cycle turns the checks by one, so the
  // part due next is always in place 0 and a whole read brings them back to check order.
  always_ff @(posedge clk) begin
    for (int check = 0; check < CPC; check++) begin
      for (int plane = 0; plane < 13; plane++) begin
        if (prefetch_planes[plane]) begin
          prefetch_message[check][plane] <= prefetch_bits[check];
        end
      end
      if (old_load) begin
        old_message[check] <= {prefetch_message[check][12:8], norm(prefetch_message[check][7:4]),
                               norm(prefetch_message[check][3:0])};
      end else if (next_valid) begin
        old_message[check] <= old_message[(check + 1) % CPC];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid) begin
      old_sign_valid <= !next_first_iter;
      if (next_first_iter) begin
        old_magnitude <= '0;
      end else if (next_pos == old_message[0][12:8]) begin
        old_magnitude <= old_message[0][7:4];
      end else begin
        old_magnitude <= old_message[0][3:0];
      end
    end
  end

  // q = sat31(p - r_old)
  // |q| limited to 15 is taken from p - r_old and its negation, both formed at once, because
  // the saturation at 31 cannot change it. Both signs of r_old are formed as well, and the old
  // sign, which comes with the posterior, picks one at the end.
  logic signed [6:0] p_wide;
  logic signed [6:0] m_wide;
  logic signed [6:0] sum_plus;
  logic signed [6:0] sum_minus;
  logic [3:0]        magnitude_plus;
  logic [3:0]        magnitude_minus;

  // In iteration 1 the old sign comes from an unwritten word of the message store. Its magnitude
  // is 0, so both arms are equal, but the sign is masked so that no unknown reaches q.
  assign old_sign = post_old_sign && old_sign_valid;

  always_comb begin
    p_wide          = $signed({post_value[5], post_value});
    m_wide          = $signed({3'b000, old_magnitude});
    sum_plus        = p_wide + m_wide;
    sum_minus       = p_wide - m_wide;
    magnitude_plus  = sum_plus[6] ? limit15(-p_wide - m_wide) : limit15(sum_plus);
    magnitude_minus = sum_minus[6] ? limit15(m_wide - p_wide) : limit15(sum_minus);
  end

  always_ff @(posedge clk) begin
    if (post_valid) begin
      q_sign_reg    <= old_sign ? sum_plus[6] : sum_minus[6];
      magnitude_reg <= old_sign ? magnitude_plus : magnitude_minus;
      hd_reg        <= post_value[5];
    end
  end

  // compare-select
  // The first part of a check starts from empty minima (15, 15, position 0), every other part
  // from the running values in place 0. Both results are formed, and select_first, which one
  // register drives into every lane, picks one of them at the end.
  // A message holds idx in bits 12:8, min2 in 7:4 and min1 in 3:0.
  function automatic logic [12:0] compare_select(input logic [3:0] min1, input logic [3:0] min2,
                                                 input logic [4:0] idx, input logic [3:0] magnitude,
                                                 input logic [4:0] pos);
    if (magnitude < min1) begin
      return {pos, min1, magnitude};
    end
    if (magnitude < min2) begin
      return {idx, magnitude, min1};
    end
    return {idx, min2, min1};
  endfunction

  logic [12:0] first_message;
  logic [12:0] running_message;
  logic [12:0] next_message;
  logic [3:0]  next_min1;
  logic [3:0]  next_min2;
  logic [4:0]  next_idx;
  logic        next_sign;
  logic        next_par;

  always_comb begin
    first_message   = compare_select(4'd15, 4'd15, 5'd0, magnitude_reg, select_pos);
    running_message = compare_select(running_min1[0], running_min2[0], running_idx[0], magnitude_reg,
                                     select_pos);
    next_message    = select_first ? first_message : running_message;
    next_min1       = next_message[3:0];
    next_min2       = next_message[7:4];
    next_idx        = next_message[12:8];
    next_sign       = q_sign_reg ^ (running_sign[0] & !select_first);
    next_par        = hd_reg ^ (running_par[0] & !select_first);
  end

  // the running values turn by one part in every select cycle, the current part in place 0
  always_ff @(posedge clk) begin
    if (select_valid) begin
      for (int check = 0; check < CPC - 1; check++) begin
        running_min1[check] <= running_min1[check + 1];
        running_min2[check] <= running_min2[check + 1];
        running_idx[check]  <= running_idx[check + 1];
        running_sign[check] <= running_sign[check + 1];
        running_par[check]  <= running_par[check + 1];
      end
      running_min1[CPC - 1] <= next_min1;
      running_min2[CPC - 1] <= next_min2;
      running_idx[CPC - 1]  <= next_idx;
      running_sign[CPC - 1] <= next_sign;
      running_par[CPC - 1]  <= next_par;
    end
    if (select_valid && select_last) begin
      final_min1[select_bank][select_part] <= next_min1;
      final_min2[select_bank][select_part] <= next_min2;
      final_idx[select_bank][select_part]  <= next_idx;
      final_sign[select_bank][select_part] <= next_sign;
    end
    odd_parity <= !clear && select_valid && select_last && next_par;
  end

  if (REREAD) begin : g_recompute
    logic [12:0]       retired_message     [CPC];
    logic [12:0]       write_message       [CPC];
    logic [3:0]        recompute_magnitude [CPC];
    logic              recompute_first_iter;
    logic signed [5:0] recompute_p         [CPC];
    logic signed [5:0] recompute_q         [CPC];

    // The writes of a layer outlast its reads. Its old messages are kept from the last read
    // and taken over for the writes two cycles before the layer's first launch.
    always_ff @(posedge clk) begin
      for (int check = 0; check < CPC; check++) begin
        if (old_load) begin
          retired_message[check] <= old_message[(check + 1) % CPC];
        end
        if (recompute_turn) begin
          write_message[check] <= retired_message[check];
        end
      end
    end

    // launch_pos already holds the next launch in the cycle before it
    always_ff @(posedge clk) begin
      recompute_first_iter <= launch_first_iter;
      for (int check = 0; check < CPC; check++) begin
        if (launch_first_iter) begin
          recompute_magnitude[check] <= '0;
        end else if (launch_pos == write_message[check][12:8]) begin
          recompute_magnitude[check] <= write_message[check][7:4];
        end else begin
          recompute_magnitude[check] <= write_message[check][3:0];
        end
      end
    end

    // q again from the re-read posterior, the same arithmetic as at the read
    // The re-read sign is masked in iteration 1 for the same reason as the old sign.
    always_comb begin
      for (int check = 0; check < CPC; check++) begin
        recompute_p[check] = reread_value[check*6 +: 6];
        recompute_q[check] = subtract_r(recompute_p[check],
                                        reread_old_sign[check] && !recompute_first_iter,
                                        recompute_magnitude[check]);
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
        q_low_reg <= 5'(sat31(old_sign ? sum_plus : sum_minus));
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
    assign unused_recompute = ^{recompute, recompute_turn, reread_value, reread_old_sign,
                                launch_first_iter};
  end

  // r' of the launch, ready for the write-back in the next cycle
  // Both banks' r' and plane bits are formed, and the launch bank picks one of them at the
  // register. The bank copy is shared by four lanes and has the widest fanout of the launch
  // inputs, so it meets a single multiplexer, not the position compare and the normalization.
  // The plane bits of both banks are registered, and the bank is picked at the write-back from a
  // lane's own copy of the launch bank.
  logic [3:0]        bank_magnitude [2][CPC];
  logic              bank_plane     [2][CPC];
  logic [3:0]        update_magnitude  [CPC];
  logic              update_final_sign [CPC];
  logic [CPC-1:0]    update_plane      [2];
  logic              update_bank;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int check = 0; check < CPC; check++) begin
        bank_magnitude[bank][check] = norm((launch_pos == final_idx[bank][check]) ?
                                           final_min2[bank][check] : final_min1[bank][check]);
        bank_plane[bank][check]     = {3'b000, final_idx[bank][check], final_min2[bank][check],
                                       final_min1[bank][check]}[launch_pos[3:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int check = 0; check < CPC; check++) begin
      update_magnitude[check]  <= bank_magnitude[launch_bank][check];
      update_final_sign[check] <= final_sign[launch_bank][check];
      update_plane[0][check]   <= bank_plane[0][check];
      update_plane[1][check]   <= bank_plane[1][check];
    end
    update_bank <= launch_bank;
  end

  // p' = sat31(q + r') for every check of the lane
  // q + |r'| and q - |r'| are both formed, and the sign of r', which takes q's sign, picks one at
  // the end. The saturation keeps the sign, so the hard decision is read from the sums.
  logic              update_sign [CPC];
  logic signed [5:0] update_q    [CPC];
  logic signed [6:0] update_up   [CPC];
  logic signed [6:0] update_down [CPC];
  logic signed [5:0] update_p    [CPC];
  logic [CPC-1:0]    changed;

  always_comb begin
    for (int check = 0; check < CPC; check++) begin
      update_q[check]    = write_q[check*6 +: 6];
      update_sign[check] = update_final_sign[check] ^ update_q[check][5];
      update_up[check]   = $signed({update_q[check][5], update_q[check]})
                         + $signed({3'b000, update_magnitude[check]});
      update_down[check] = $signed({update_q[check][5], update_q[check]})
                         - $signed({3'b000, update_magnitude[check]});
      update_p[check]    = update_sign[check] ? sat31(update_down[check]) : sat31(update_up[check]);
      changed[check]     = (update_sign[check] ? update_down[check][6] : update_up[check][6])
                         ^ write_hd[check];
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      for (int check = 0; check < CPC; check++) begin
        new_value[check*6 +: 6] <= update_p[check];
        new_sign[check]         <= update_sign[check];
      end
      plane_bits <= update_plane[update_bank];
    end
  end

  // held until the next write-back, while the syndrome takes it in turns
  always_ff @(posedge clk) begin
    if (clear) begin
      sign_flips <= '0;
    end else if (update_valid) begin
      sign_flips <= changed;
    end
  end

endmodule
