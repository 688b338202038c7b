module ms_lane #(
  parameter int CPC        = 2,
  parameter int PART_BITS  = 1,
  parameter int FIFO_DEPTH = 25,
  parameter bit REREAD     = 1'b0
) (
  input  logic               clk,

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
  output logic               sign_changed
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
  // the saturation at 31 cannot change it.
  logic signed [6:0] p_wide;
  logic signed [6:0] m_wide;
  logic signed [6:0] difference;
  logic signed [6:0] negated;

  always_comb begin
    p_wide = $signed({post_value[5], post_value});
    m_wide = $signed({3'b000, old_magnitude});
    if (post_old_sign) begin
      difference = p_wide + m_wide;
      negated    = -p_wide - m_wide;
    end else begin
      difference = p_wide - m_wide;
      negated    = m_wide - p_wide;
    end
  end

  always_ff @(posedge clk) begin
    if (post_valid) begin
      q_sign_reg    <= difference[6];
      magnitude_reg <= difference[6] ? limit15(negated) : limit15(difference);
      hd_reg        <= post_value[5];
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
      base_min1 = running_min1[0];
      base_min2 = running_min2[0];
      base_idx  = running_idx[0];
      base_sign = running_sign[0];
      base_par  = running_par[0];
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
    odd_parity <= select_valid && select_last && next_par;
  end

  if (REREAD) begin : g_recompute
    logic [12:0]       retired_message     [CPC];
    logic [12:0]       write_message       [CPC];
    logic [3:0]        recompute_magnitude [CPC];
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
    always_comb begin
      for (int check = 0; check < CPC; check++) begin
        recompute_p[check] = reread_value[check*6 +: 6];
        recompute_q[check] = subtract_r(recompute_p[check], reread_old_sign[check],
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
        q_low_reg <= 5'(sat31(difference));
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
  logic [3:0]        update_magnitude  [CPC];
  logic              update_final_sign [CPC];
  logic [CPC-1:0]    update_plane;

  always_ff @(posedge clk) begin
    for (int check = 0; check < CPC; check++) begin
      update_magnitude[check]  <= norm((launch_pos == final_idx[launch_bank][check]) ?
                                       final_min2[launch_bank][check] : final_min1[launch_bank][check]);
      update_final_sign[check] <= final_sign[launch_bank][check];
      update_plane[check]      <= {3'b000, final_idx[launch_bank][check], final_min2[launch_bank][check],
                                   final_min1[launch_bank][check]}[launch_pos[3:0]];
    end
  end

  // p' = sat31(q + r') for every check of the lane
  logic              update_sign [CPC];
  logic signed [5:0] update_q    [CPC];
  logic signed [5:0] update_p    [CPC];
  logic [CPC-1:0]    changed;

  always_comb begin
    for (int check = 0; check < CPC; check++) begin
      update_q[check]    = write_q[check*6 +: 6];
      update_sign[check] = update_final_sign[check] ^ update_q[check][5];
      update_p[check]    = subtract_r(update_q[check], !update_sign[check], update_magnitude[check]);
      changed[check]     = update_p[check][5] ^ write_hd[check];
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      for (int check = 0; check < CPC; check++) begin
        new_value[check*6 +: 6] <= update_p[check];
        new_sign[check]         <= update_sign[check];
      end
      plane_bits <= update_plane;
    end
    sign_changed <= update_valid && (|changed);
  end

endmodule
