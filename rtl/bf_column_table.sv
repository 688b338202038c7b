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

  typedef struct packed {
    logic       valid_a;
    logic [4:0] row_a;
    logic [6:0] shift_a;
    logic       valid_b;
    logic [4:0] row_b;
    logic [6:0] shift_b;
  } entry_t;

  localparam int COLS = 135;

  // phase 0 holds the column's first two circulants, phase 1 the other two
  function automatic entry_t make_entry(int index);
    int     column_index;
    int     first;
    entry_t entry;
    column_index = index >> 1;
    first = (index & 1) * 2;
    entry = '0;
    if (column_index < COLS) begin
      entry.valid_a = COL_WEIGHT[column_index] > first;
      entry.row_a   = 5'(COL_ROW[column_index][first]);
      entry.shift_a = 7'(COL_SHIFT[column_index][first]);
      entry.valid_b = COL_WEIGHT[column_index] > first + 1;
      entry.row_b   = 5'(COL_ROW[column_index][first + 1]);
      entry.shift_b = 7'(COL_SHIFT[column_index][first + 1]);
    end
    return entry;
  endfunction

  function automatic entry_t [511:0] make_table();
    entry_t [511:0] contents;
    for (int index = 0; index < 512; index++) begin
      contents[index] = make_entry(index);
    end
    return contents;
  endfunction

  localparam entry_t [511:0] TABLE = make_table();

  // A constant table indexed by the register outputs gives a balanced
  // multiplexer tree; a search loop over the columns became a 40-gate chain.
  entry_t entry;

  assign entry   = TABLE[{column, phase}];
  assign valid_a = entry.valid_a;
  assign row_a   = entry.row_a;
  assign shift_a = entry.shift_a;
  assign valid_b = entry.valid_b;
  assign row_b   = entry.row_b;
  assign shift_b = entry.shift_b;

endmodule
