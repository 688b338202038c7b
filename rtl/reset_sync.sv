module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;
  logic       test_mode_n;

  // asserted at once, released after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan drives the reset port straight through. The bypass is built from library
  // cells so that synthesis cannot merge it into the logic behind it, where
  // test_mode held at 0 would no longer block the port's paths.
  INVx2_ASAP7_75t_L u_bypass_invert (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_bypass_select (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(test_mode_n),
    .B2(stages[1]),
    .Y (rst_out_n)
  );

endmodule
