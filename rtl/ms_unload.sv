module ms_unload (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  output logic         read,
  output logic [7:0]   read_column,
  input  logic [767:0] read_data,

  output logic         unload_req,
  output logic [6:0]   unload_word,
  output logic [127:0] unload_data,
  input  logic         unload_grant,
  output logic         unload_done
);

  localparam int WORDS = 114;

  logic         active;
  logic         arriving [2];
  logic [127:0] queue [4];
  logic [2:0]   count;
  logic [2:0]   in_flight;
  logic         take;
  logic [127:0] hard;

  // at most four words queued or in flight, so a read every cycle keeps pace with the grant
  // Whether columns are left to read is kept as a flag beside the column count, since the read
  // chooses the posterior store's address across both posterior columns (a_columns_left).
  logic columns_left;

  assign in_flight   = 3'(arriving[0]) + 3'(arriving[1]);
  assign read        = active && columns_left && ((count + in_flight) < 3'd4);

  a_columns_left : assert property (@(posedge clk) disable iff (!rst_n)
    columns_left == (read_column < 8'(WORDS)));
  assign unload_req  = (count != '0);
  assign unload_data = queue[0];
  assign take        = unload_req && unload_grant;

  always_comb begin
    for (int index = 0; index < 128; index++) begin
      hard[index] = read_data[index*6 + 5];
    end
  end

  // the head stays in entry 0, so unload_data comes straight from a register
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (arriving[1] && (count - 3'(take) == 3'(index))) begin
        queue[index] <= hard;
      end else if (take && (index < 3)) begin
        queue[index] <= queue[(index + 1) % 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      read_column  <= '0;
      columns_left <= 1'b1;
      arriving[0]  <= 1'b0;
      arriving[1]  <= 1'b0;
      count        <= '0;
      unload_word  <= '0;
      unload_done  <= 1'b0;
    end else begin
      if (start) begin
        active       <= 1'b1;
        read_column  <= '0;
        columns_left <= 1'b1;
        count        <= '0;
        unload_word  <= '0;
      end else begin
        if (read) begin
          read_column  <= read_column + 8'd1;
          columns_left <= (read_column < 8'(WORDS - 1));
        end
        if (take) begin
          unload_word <= unload_word + 7'd1;
        end
        count <= count + 3'(arriving[1]) - 3'(take);
        if (take && (unload_word == 7'(WORDS - 1))) begin
          active <= 1'b0;
        end
      end
      arriving[0] <= read;
      arriving[1] <= arriving[0];
      unload_done <= take && (unload_word == 7'(WORDS - 1));
    end
  end

endmodule
