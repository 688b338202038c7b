module ms_fifo #(
  parameter int PARTS = 2,
  parameter int WIDTH = 7,
  parameter int DEPTH = 25
) (
  input  logic                   clk,

  // entry 0 fills one part a cycle
  input  logic                   write,
  input  logic [1:0]             write_part,
  input  logic [WIDTH-1:0]       write_data,

  // advances once per read slot, read or not
  input  logic                   shift,
  output logic [PARTS*WIDTH-1:0] read_data
);

  logic [PARTS*WIDTH-1:0] entry [DEPTH];

  // Odd entries hold the complement. The flops have only an inverted output, and a
  // chain of equal values would need an inverter for every bit of every stage.
  always_ff @(posedge clk) begin
    if (shift) begin
      for (int index = 1; index < DEPTH; index++) begin
        entry[index] <= ~entry[index - 1];
      end
    end
    if (write) begin
      entry[0][write_part*WIDTH +: WIDTH] <= write_data;
    end
  end

  assign read_data = (DEPTH % 2 == 1) ? entry[DEPTH - 1] : ~entry[DEPTH - 1];

endmodule
