module bf_rotator #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic [127:0] data,
  input  logic [6:0]   amount,
  output logic [127:0] rotated
);

  // rotated[i] = data[(i + amount) mod 128], or data[(i - amount) mod 128] when BACKWARD
  logic [127:0] level [8];

  assign level[0] = data;

  for (genvar k = 0; k < 7; k++) begin : g_level
    localparam int STEP = 1 << k;
    logic [127:0] moved;

    if (BACKWARD) begin : g_backward
      assign moved = {level[k][127-STEP:0], level[k][127:128-STEP]};
    end else begin : g_forward
      assign moved = {level[k][STEP-1:0], level[k][127:STEP]};
    end

    assign level[k+1] = amount[k] ? moved : level[k];
  end

  assign rotated = level[7];

endmodule
