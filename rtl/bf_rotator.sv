module bf_rotator (
  input  logic [127:0] data,
  input  logic [6:0]   amount,
  output logic [127:0] rotated
);

  // rotated[i] = data[(i + amount) mod 128]
  assign rotated = (data >> amount) | (data << (8'd128 - {1'b0, amount}));

endmodule
