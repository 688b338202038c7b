module bf_column_table
  import ldpc_matrix_pkg::*;
(
  input  logic [7:0] column,
  input  logic       phase,
  output logic       valid_a,
  output logic [4:0] row_a,
  output logic [6:0] shift_a,
  output logic       valid_b,
  output logic [4:0] row_b,
  output logic [6:0] shift_b
);

  // phase 0 holds the column's first two circulants, phase 1 the other two
  always_comb begin
    valid_a = 1'b0;
    row_a   = '0;
    shift_a = '0;
    valid_b = 1'b0;
    row_b   = '0;
    shift_b = '0;
    for (int j = 0; j < 135; j++) begin
      if (column == 8'(j)) begin
        if (phase) begin
          valid_a = COL_WEIGHT[j] > 2;
          row_a   = 5'(COL_ROW[j][2]);
          shift_a = 7'(COL_SHIFT[j][2]);
          valid_b = COL_WEIGHT[j] > 3;
          row_b   = 5'(COL_ROW[j][3]);
          shift_b = 7'(COL_SHIFT[j][3]);
        end else begin
          valid_a = COL_WEIGHT[j] > 0;
          row_a   = 5'(COL_ROW[j][0]);
          shift_a = 7'(COL_SHIFT[j][0]);
          valid_b = COL_WEIGHT[j] > 1;
          row_b   = 5'(COL_ROW[j][1]);
          shift_b = 7'(COL_SHIFT[j][1]);
        end
      end
    end
  end

endmodule
