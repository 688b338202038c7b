module ms_rotator #(
  parameter bit SECOND     = 1'b0,
  parameter int PART_ITEMS = 64,
  parameter int LOW_STEPS  = 4
) (
  input  logic         clk,
  input  logic         shift,
  input  logic         in_valid,
  input  logic         in_second,
  input  logic [6:0]   amount,
  input  logic [767:0] data_in,
  output logic [767:0] data_out,
  output logic [767:0] second_out
);

  // item i of the output is item (i + amount) mod 128 of the input, 6 bits an item
  logic [767:0] by1;
  logic [767:0] by2;
  logic [767:0] by4;
  logic [767:0] low_stage;
  logic [767:0] by64;

  // low steps before the register, high steps after it
  assign by1 = amount[0] ? {data_in[5:0],  data_in[767:6]}  : data_in;
  assign by2 = amount[1] ? {by1[11:0],     by1[767:12]}     : by1;
  assign by4 = amount[2] ? {by2[23:0],     by2[767:24]}     : by2;

  // Each 64-bit slice of the high steps has its own copy of their amounts, since every bit of
  // a step is a multiplexer on them.
  localparam int SLICES = 12;

  if (LOW_STEPS == 5) begin : g_low_five
    logic [767:0] by8;
    logic [767:0] by16;
    logic [1:0]   high_amount [SLICES];
    logic [767:0] by32;
    logic [767:0] turned32;
    logic [767:0] turned64;

    assign by8  = amount[3] ? {by4[47:0], by4[767:48]} : by4;
    assign by16 = amount[4] ? {by8[95:0], by8[767:96]} : by8;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        low_stage   <= by16;
        high_amount <= '{default: amount[6:5]};
      end
    end

    assign turned32 = {low_stage[191:0], low_stage[767:192]};
    assign turned64 = {by32[383:0], by32[767:384]};

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      assign by32[64*slice +: 64] = high_amount[slice][0] ? turned32[64*slice +: 64] : low_stage[64*slice +: 64];
      assign by64[64*slice +: 64] = high_amount[slice][1] ? turned64[64*slice +: 64] : by32[64*slice +: 64];
    end
  end else if (LOW_STEPS == 4) begin : g_low_four
    logic [767:0] by8;
    logic [2:0]   high_amount [SLICES];
    logic [767:0] by16;
    logic [767:0] by32;
    logic [767:0] turned16;
    logic [767:0] turned32;
    logic [767:0] turned64;

    assign by8 = amount[3] ? {by4[47:0], by4[767:48]} : by4;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        low_stage   <= by8;
        high_amount <= '{default: amount[6:4]};
      end
    end

    assign turned16 = {low_stage[95:0], low_stage[767:96]};
    assign turned32 = {by16[191:0], by16[767:192]};
    assign turned64 = {by32[383:0], by32[767:384]};

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      assign by16[64*slice +: 64] = high_amount[slice][0] ? turned16[64*slice +: 64] : low_stage[64*slice +: 64];
      assign by32[64*slice +: 64] = high_amount[slice][1] ? turned32[64*slice +: 64] : by16[64*slice +: 64];
      assign by64[64*slice +: 64] = high_amount[slice][2] ? turned64[64*slice +: 64] : by32[64*slice +: 64];
    end
  end else begin : g_low_three
    logic [3:0]   high_amount [SLICES];
    logic [767:0] by8;
    logic [767:0] by16;
    logic [767:0] by32;
    logic [767:0] turned8;
    logic [767:0] turned16;
    logic [767:0] turned32;
    logic [767:0] turned64;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        low_stage   <= by4;
        high_amount <= '{default: amount[6:3]};
      end
    end

    assign turned8  = {low_stage[47:0], low_stage[767:48]};
    assign turned16 = {by8[95:0], by8[767:96]};
    assign turned32 = {by16[191:0], by16[767:192]};
    assign turned64 = {by32[383:0], by32[767:384]};

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      assign by8[64*slice +: 64]  = high_amount[slice][0] ? turned8[64*slice +: 64]  : low_stage[64*slice +: 64];
      assign by16[64*slice +: 64] = high_amount[slice][1] ? turned16[64*slice +: 64] : by8[64*slice +: 64];
      assign by32[64*slice +: 64] = high_amount[slice][2] ? turned32[64*slice +: 64] : by16[64*slice +: 64];
      assign by64[64*slice +: 64] = high_amount[slice][3] ? turned64[64*slice +: 64] : by32[64*slice +: 64];
    end
  end

  // The loads of the output registers reach 768 bits, so each slice has its own copy as well.

  logic [SLICES-1:0] load_first;
  logic [767:0]      turned;

  always_ff @(posedge clk) begin
    load_first <= {SLICES{in_valid & ~(SECOND & in_second)}};
  end

  // shift turns the output by one part of PART_ITEMS items
  assign turned = {data_out[PART_ITEMS*6-1:0], data_out[767:PART_ITEMS*6]};

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (load_first[slice]) begin
        data_out[64*slice +: 64] <= by64[64*slice +: 64];
      end else if (shift) begin
        data_out[64*slice +: 64] <= turned[64*slice +: 64];
      end
    end
  end

  // a second output register lets the re-read share the shifter with the first read
  if (SECOND) begin : g_second
    logic [SLICES-1:0] load_second;

    always_ff @(posedge clk) begin
      load_second <= {SLICES{in_valid & in_second}};
    end

    always_ff @(posedge clk) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (load_second[slice]) begin
          second_out[64*slice +: 64] <= by64[64*slice +: 64];
        end
      end
    end
  end else begin : g_single
    logic unused_in_second;
    assign unused_in_second = in_second;
    assign second_out = '0;
  end

endmodule
