module ms_loader
  import baguio_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_start,
  input  logic [1:0]   job_llr_slot,
  input  logic         abandon,

  output logic         llr_rd_en,
  output logic [10:0]  llr_rd_addr,
  input  logic         llr_rd_grant,
  input  logic [155:0] llr_rd_data,

  output logic         post_write,
  output logic [7:0]   post_column,
  output logic [767:0] post_data,
  output logic         loaded,
  output logic         parity_error
);

  logic [1:0]   slot;
  logic [8:0]   requested;
  logic         active;
  logic         granted_delay [2];
  logic         error_seen;

  // requests
  assign llr_rd_en   = active && (requested < 9'd480);
  assign llr_rd_addr = {slot, requested};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active           <= 1'b0;
      requested        <= '0;
      slot             <= '0;
      granted_delay[0] <= 1'b0;
      granted_delay[1] <= 1'b0;
    end else begin
      if (job_start) begin
        active    <= 1'b1;
        requested <= '0;
        slot      <= job_llr_slot;
      end else if (abandon) begin
        active <= 1'b0;
      end else if (llr_rd_en && llr_rd_grant) begin
        requested <= requested + 9'd1;
      end else if (requested == 9'd480) begin
        active <= 1'b0;
      end
      granted_delay[0] <= llr_rd_en && llr_rd_grant;
      granted_delay[1] <= granted_delay[0];
    end
  end

  // beat unpacking and parity, three even-parity bits a macro field
  logic [143:0] beat;
  logic         beat_error;

  always_comb begin
    beat       = '0;
    beat_error = 1'b0;
    for (int macro = 0; macro < 4; macro++) begin
      beat[macro*36 +: 36] = llr_rd_data[macro*39 +: 36];
      for (int group = 0; group < 3; group++) begin
        beat_error = beat_error | (^{llr_rd_data[macro*39 + group*12 +: 12], llr_rd_data[macro*39 + 36 + group]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      error_seen   <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      parity_error <= granted_delay[1] && beat_error && !error_seen;
      if (granted_delay[1] && beat_error) begin
        error_seen <= 1'b1;
      end
    end
  end

  // The last 160 LLRs stand in a shift register, newest at the top. A beat that
  // completes a column leaves its e newest LLRs for the next column, so the column
  // starts at LLR 32 - e, with e one of 0, 4, .., 32.
  logic [639:0] window;
  logic [7:0]   fill;
  logic [7:0]   total;
  logic [8:0]   extra_select;
  logic         complete;

  assign total = fill + 8'd36;

  always_ff @(posedge clk) begin
    if (granted_delay[1]) begin
      window <= {beat, window[639:144]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      fill         <= '0;
      complete     <= 1'b0;
      extra_select <= '0;
      post_column  <= '0;
    end else begin
      complete <= 1'b0;
      if (granted_delay[1]) begin
        if (total >= 8'd128) begin
          complete     <= 1'b1;
          fill         <= total - 8'd128;
          extra_select <= 9'(1) << ((total - 8'd128) >> 2);
        end else begin
          fill <= total;
        end
      end
      if (complete) begin
        post_column <= post_column + 8'd1;
      end
    end
  end

  // column select and sign extension
  logic [511:0] column;

  always_comb begin
    column = '0;
    for (int extra = 0; extra < 9; extra++) begin
      column = column | (window[(32 - 4*extra)*4 +: 512] & {512{extra_select[extra]}});
    end
    for (int index = 0; index < 128; index++) begin
      post_data[index*6 +: 6] = {{2{column[index*4 + 3]}}, column[index*4 +: 4]};
    end
  end

  assign post_write = complete;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      loaded <= 1'b0;
    end else if (complete && (post_column == 8'(COLS - 1))) begin
      loaded <= 1'b1;
    end
  end

endmodule
