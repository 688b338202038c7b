module line_pipe (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [143:0] line_in_data,
  input  logic         line_in_valid,
  input  logic         line_in_start,
  input  logic [31:0]  chain_in_data,
  input  logic         chain_in_valid,
  input  logic         chain_in_start,
  input  logic         chain_in_uncorr,

  output logic [143:0] line_out_data,
  output logic         line_out_valid,
  output logic         line_out_start,
  output logic [31:0]  chain_out_data,
  output logic         chain_out_valid,
  output logic         chain_out_start,
  output logic         chain_out_uncorr,

  // west register outputs: the beat of cycle n appears here in cycle n + 1
  output logic [143:0] tap_data,
  output logic         tap_valid,
  output logic         tap_start,

  // further registers of the line's valid and start bits, one pair for each copy of capture's
  // start decision; unlike the west registers they are placed with the logic that they feed
  output logic [2:0]   frame_valid,
  output logic [2:0]   frame_start,

  // middle chain register valid: the word that chain_out would carry next cycle
  output logic         chain_mid_valid,

  // own word for chain_out in the next cycle, replacing the middle register
  input  logic         insert_active,
  input  logic [31:0]  insert_data,
  input  logic         insert_valid,
  input  logic         insert_start,
  input  logic         insert_uncorr
);

  logic [143:0] line_mid_data;
  logic         line_mid_valid;
  logic         line_mid_start;

  logic [31:0]  chain_west_data;
  logic         chain_west_valid;
  logic         chain_west_start;
  logic         chain_west_uncorr;

  logic [31:0]  chain_mid_data;
  logic         chain_mid_start;
  logic         chain_mid_uncorr;

  // no reset here: a core reset must leave the bus running for the instances downstream

  // west edge
  always_ff @(posedge clk) begin
    tap_data          <= line_in_data;
    tap_valid         <= line_in_valid;
    tap_start         <= line_in_start;
    frame_valid       <= {3{line_in_valid}};
    frame_start       <= {3{line_in_start}};
    chain_west_data   <= chain_in_data;
    chain_west_valid  <= chain_in_valid;
    chain_west_start  <= chain_in_start;
    chain_west_uncorr <= chain_in_uncorr;
  end

  // center
  always_ff @(posedge clk) begin
    line_mid_data    <= tap_data;
    line_mid_valid   <= tap_valid;
    line_mid_start   <= tap_start;
    chain_mid_data   <= chain_west_data;
    chain_mid_valid  <= chain_west_valid;
    chain_mid_start  <= chain_west_start;
    chain_mid_uncorr <= chain_west_uncorr;
  end

  // east edge
  always_ff @(posedge clk) begin
    line_out_data  <= line_mid_data;
    line_out_valid <= line_mid_valid;
    line_out_start <= line_mid_start;

    // The select also takes the core reset, which is asserted between edges. insert_active
    // clears only at the first edge under reset and would let one own word out at that edge.
    if (insert_active && rst_n) begin
      chain_out_data   <= insert_data;
      chain_out_valid  <= insert_valid;
      chain_out_start  <= insert_start;
      chain_out_uncorr <= insert_uncorr;
    end else begin
      chain_out_data   <= chain_mid_data;
      chain_out_valid  <= chain_mid_valid;
      chain_out_start  <= chain_mid_start;
      chain_out_uncorr <= chain_mid_uncorr;
    end
  end

  // both pairs load from the same pins at every edge
  a_frame_copies : assert property (@(posedge clk)
    1'b1 |=> (frame_valid == {3{tap_valid}}) && (frame_start == {3{tap_start}}));

endmodule
