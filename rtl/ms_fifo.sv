module ms_fifo #(
  parameter int PARTS = 2,
  parameter int WIDTH = 7,
  parameter int DEPTH = 32
) (
  input  logic                   clk,

  input  logic                   write,
  input  logic [DEPTH-1:0]       write_select,
  input  logic [1:0]             write_part,
  input  logic [WIDTH-1:0]       write_data,

  input  logic                   read,
  input  logic [DEPTH-1:0]       read_select,
  output logic [PARTS*WIDTH-1:0] read_data
);

  logic [PARTS*WIDTH-1:0] entry [DEPTH];
  logic [PARTS*WIDTH-1:0] selected;

  // one part of one entry a cycle
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (write && write_select[index]) begin
        entry[index][write_part*WIDTH +: WIDTH] <= write_data;
      end
    end
  end

  // one-hot read, registered
  always_comb begin
    selected = '0;
    for (int index = 0; index < DEPTH; index++) begin
      selected = selected | (entry[index] & {(PARTS*WIDTH){read_select[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_data <= selected;
    end
  end

endmodule
