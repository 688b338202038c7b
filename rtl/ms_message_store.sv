module ms_message_store #(
  parameter int LANES = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  // turns the sign word by one part, in step with the posterior word
  input  logic         sign_shift,

  // sign word of (read_layer, read_pos) and min plane read_pos of the next layer
  input  logic         read,
  input  logic [4:0]   read_layer,
  input  logic [4:0]   read_pos,
  input  logic [4:0]   read_layer_next,
  input  logic [4:0]   read_pos_next,
  output logic [127:0] sign_word,
  output logic [127:0] min_word,

  // sign word of (reread_layer, reread_pos) again, for the write-back at 32 lanes
  input  logic         reread,
  input  logic [4:0]   reread_layer,
  input  logic [4:0]   reread_pos,
  output logic [127:0] reread_sign,

  // sign word and min plane of (write_layer, write_pos)
  input  logic         write,
  input  logic [4:0]   write_layer,
  input  logic [4:0]   write_pos,
  input  logic [4:0]   write_layer_next,
  input  logic [4:0]   write_pos_next,
  input  logic [127:0] write_sign,
  input  logic [127:0] write_plane
);

  // Layer l sits in macros 2(l mod 2) and 2(l mod 2) + 1 from address 19 (l / 2).
  // Sign word k goes to the macro of parity k at offset k / 2 and min plane b to the
  // other one at offset 12 + b / 2. Layers 20 and 0 share a pair, and the opposite
  // parities keep the sign read of 20 and the plane read of 0 on separate macros.
  localparam int STRIDE = 19;

  logic [4:0]   next_layer;
  logic [4:0]   following_layer;
  logic [1:0]   read_sign_macro;
  logic [1:0]   read_min_macro;
  logic [7:0]   read_sign_address;
  logic [7:0]   read_min_address;
  logic         read_min;
  logic [1:0]   write_sign_macro;
  logic [1:0]   write_min_macro;
  logic [7:0]   write_sign_address;
  logic [7:0]   write_min_address;
  logic         write_min;
  logic [1:0]   reread_macro;
  logic [7:0]   reread_address;

  function automatic logic [7:0] base(input logic [3:0] pair_row);
    return 8'(pair_row) * 8'(STRIDE);
  endfunction

  assign next_layer         = (read_layer == 5'd20) ? 5'd0 : read_layer + 5'd1;
  assign read_min           = (read_pos < 5'd13);
  assign read_sign_macro    = {read_layer[0], read_pos[0]};
  assign read_min_macro     = {next_layer[0], ~read_pos[0]};
  assign following_layer    = (read_layer_next == 5'd20) ? 5'd0 : read_layer_next + 5'd1;
  assign write_min          = (write_pos < 5'd13);
  assign write_sign_macro   = {write_layer[0], write_pos[0]};
  assign write_min_macro    = {write_layer[0], ~write_pos[0]};

  // The addresses are formed a cycle early from the tags that become read_layer, read_pos,
  // write_layer and write_pos, which, like those tags, hold during a reset.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_sign_address  <= base(read_layer_next[4:1]) + 8'(read_pos_next[4:1]);
      read_min_address   <= base(following_layer[4:1]) + 8'd12 + 8'(read_pos_next[4:1]);
      write_sign_address <= base(write_layer_next[4:1]) + 8'(write_pos_next[4:1]);
      write_min_address  <= base(write_layer_next[4:1]) + 8'd12 + 8'(write_pos_next[4:1]);
    end
  end

  assign reread_macro       = {reread_layer[0], reread_pos[0]};
  assign reread_address     = base(reread_layer[4:1]) + 8'(reread_pos[4:1]);

  logic         macro_ce    [4];
  logic         macro_we    [4];
  logic [7:0]   macro_addr  [4];
  logic [127:0] macro_wdata [4];
  logic [127:0] macro_rdata [4];
  logic [2:0]   macro_uses  [4];

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      macro_ce[macro]    = 1'b0;
      macro_we[macro]    = 1'b0;
      macro_addr[macro]  = '0;
      macro_wdata[macro] = write_sign;
      if (reread && (reread_macro == 2'(macro))) begin
        macro_ce[macro]   = 1'b1;
        macro_addr[macro] = reread_address;
      end
      if (read && (read_sign_macro == 2'(macro))) begin
        macro_ce[macro]   = 1'b1;
        macro_addr[macro] = read_sign_address;
      end
      if (read && read_min && (read_min_macro == 2'(macro))) begin
        macro_ce[macro]   = 1'b1;
        macro_addr[macro] = read_min_address;
      end
      if (write && (write_sign_macro == 2'(macro))) begin
        macro_ce[macro]   = 1'b1;
        macro_we[macro]   = 1'b1;
        macro_addr[macro] = write_sign_address;
      end
      if (write && write_min && (write_min_macro == 2'(macro))) begin
        macro_ce[macro]    = 1'b1;
        macro_we[macro]    = 1'b1;
        macro_addr[macro]  = write_min_address;
        macro_wdata[macro] = write_plane;
      end
    end
  end

  sram_256x128 u_msg0 (
    .clk  (clk),
    .ce   (macro_ce[0]),
    .we   (macro_we[0]),
    .addr (macro_addr[0]),
    .wdata(macro_wdata[0]),
    .rdata(macro_rdata[0])
  );

  sram_256x128 u_msg1 (
    .clk  (clk),
    .ce   (macro_ce[1]),
    .we   (macro_we[1]),
    .addr (macro_addr[1]),
    .wdata(macro_wdata[1]),
    .rdata(macro_rdata[1])
  );

  sram_256x128 u_msg2 (
    .clk  (clk),
    .ce   (macro_ce[2]),
    .we   (macro_we[2]),
    .addr (macro_addr[2]),
    .wdata(macro_wdata[2]),
    .rdata(macro_rdata[2])
  );

  sram_256x128 u_msg3 (
    .clk  (clk),
    .ce   (macro_ce[3]),
    .we   (macro_we[3]),
    .addr (macro_addr[3]),
    .wdata(macro_wdata[3]),
    .rdata(macro_rdata[3])
  );

  // read data is in the wrappers two cycles after the read, selected and registered here
  logic [1:0] sign_macro_delay   [2];
  logic [1:0] min_macro_delay    [2];
  logic       read_delay         [2];
  logic [1:0] reread_macro_delay [2];
  logic       reread_delay       [2];

  always_ff @(posedge clk) begin
    read_delay[0]       <= read;
    read_delay[1]       <= read_delay[0];
    sign_macro_delay[0] <= read_sign_macro;
    sign_macro_delay[1] <= sign_macro_delay[0];
    min_macro_delay[0]  <= read_min_macro;
    min_macro_delay[1]  <= min_macro_delay[0];
    if (read_delay[1]) begin
      sign_word <= macro_rdata[sign_macro_delay[1]];
      min_word  <= macro_rdata[min_macro_delay[1]];
    end else if (sign_shift) begin
      sign_word <= {sign_word[LANES-1:0], sign_word[127:LANES]};
    end
  end

  always_ff @(posedge clk) begin
    reread_delay[0]       <= reread;
    reread_delay[1]       <= reread_delay[0];
    reread_macro_delay[0] <= reread_macro;
    reread_macro_delay[1] <= reread_macro_delay[0];
    if (reread_delay[1]) begin
      reread_sign <= macro_rdata[reread_macro_delay[1]];
    end
  end

  // every macro is single-port, so a cycle may give each at most one access
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      macro_uses[macro] = 3'(reread && (reread_macro == 2'(macro)))
                        + 3'(read && (read_sign_macro == 2'(macro)))
                        + 3'(read && read_min && (read_min_macro == 2'(macro)))
                        + 3'(write && (write_sign_macro == 2'(macro)))
                        + 3'(write && write_min && (write_min_macro == 2'(macro)));
    end
  end

  one_access_0: assert property (@(posedge clk) disable iff (!rst_n) macro_uses[0] <= 3'd1);
  one_access_1: assert property (@(posedge clk) disable iff (!rst_n) macro_uses[1] <= 3'd1);
  one_access_2: assert property (@(posedge clk) disable iff (!rst_n) macro_uses[2] <= 3'd1);
  one_access_3: assert property (@(posedge clk) disable iff (!rst_n) macro_uses[3] <= 3'd1);

endmodule
