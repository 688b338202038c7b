module ms_schedule
  import baguio_pkg::*;
  import ldpc_matrix_pkg::*;
#(
  parameter int LANES = 64
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            job_start,
  input  logic            run,
  input  logic            stop,
  input  logic [3:0]      iter_limit,
  input  logic            deadline_ok,

  // posterior reads
  output logic            read_issue,
  output logic [7:0]      read_column,
  output logic [6:0]      read_shift,
  output logic [4:0]      read_layer,
  output logic [4:0]      read_pos,
  output logic            read_first,
  output logic            read_last,
  output logic            read_first_iter,
  output logic            read_bank,
  output logic [3:0]      read_iteration,
  output logic            read_halt_deadline,

  // write launches, four cycles ahead of the posterior write
  output logic            launch,
  output logic [7:0]      launch_column,
  output logic [6:0]      launch_shift,
  output logic [4:0]      launch_layer,
  output logic [4:0]      launch_pos,
  output logic            launch_iter_last,
  output logic            launch_bank,
  output logic [3:0]      launch_iteration,

  // posterior write issue
  input  logic            write_issue,
  input  logic [COLS-1:0] write_mask
);

  localparam int CPC  = Z / LANES;
  localparam int LAT  = (LANES == 64) ? 11 : 15;
  localparam int LEAD = 4;

  logic [COLS-1:0] pending;
  logic            read_halted;

  // read position
  logic [8:0]      read_k;
  logic [2:0]      read_gap;
  logic            read_running;
  logic [COLS-1:0] read_onehot;
  logic            read_weight_last;
  logic            read_eligible;
  logic            read_new_iter;
  logic            over_limit;

  // lookups one cycle behind read_k; reads are at least two cycles apart
  always_ff @(posedge clk) begin
    read_column <= 8'(CIRC_COL[read_k]);
    read_shift  <= 7'(CIRC_SHIFT[read_k]);
    read_onehot <= COLS'(1) << CIRC_COL[read_k];
  end

  assign read_weight_last = (read_pos == 5'(LAYER_WEIGHT[read_layer] - 1));
  assign read_first       = (read_pos == '0);
  assign read_last        = read_weight_last;
  assign read_first_iter  = (read_iteration == 4'd1);
  assign read_new_iter    = read_first && (read_layer == '0) && !read_first_iter;
  assign over_limit       = (read_iteration > iter_limit);

  assign read_eligible = read_running && !read_halted && (read_gap >= 3'(CPC)) && !(|(read_onehot & pending));
  assign read_issue    = read_eligible && !(read_new_iter && (over_limit || !deadline_ok));

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      read_k             <= '0;
      read_pos           <= '0;
      read_layer         <= '0;
      read_iteration     <= 4'd1;
      read_bank          <= 1'b0;
      read_gap           <= 3'(CPC);
      read_running       <= 1'b0;
      read_halted        <= 1'b0;
      read_halt_deadline <= 1'b0;
    end else begin
      if (run) begin
        read_running <= 1'b1;
      end
      if (stop) begin
        read_halted <= 1'b1;
      end
      if (read_eligible && read_new_iter && !over_limit && !deadline_ok) begin
        read_halted        <= 1'b1;
        read_halt_deadline <= 1'b1;
      end
      if (read_eligible && read_new_iter && over_limit) begin
        read_halted <= 1'b1;
      end
      if (read_issue) begin
        read_gap <= 3'd1;
      end else if (read_gap < 3'(CPC)) begin
        read_gap <= read_gap + 3'd1;
      end
      if (read_issue) begin
        if (read_weight_last) begin
          read_pos  <= '0;
          read_bank <= ~read_bank;
          if (read_layer == 5'(ROWS - 1)) begin
            read_layer     <= '0;
            read_k         <= '0;
            read_iteration <= read_iteration + 4'd1;
          end else begin
            read_layer <= read_layer + 5'd1;
            read_k     <= read_k + 9'd1;
          end
        end else begin
          read_pos <= read_pos + 5'd1;
          read_k   <= read_k + 9'd1;
        end
      end
    end
  end

  // pending-write mask
  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      pending <= '0;
    end else begin
      pending <= (pending | (read_issue ? read_onehot : '0)) & ~(write_issue ? write_mask : '0);
    end
  end

  // a layer may start writing LAT cycles after its last read
  logic [3:0] ready_timer;
  logic       ready_timing;
  logic       ready_fire;
  logic [1:0] ready_layers;
  logic [2:0] launch_gap;
  logic       writing;
  logic       launch_new;
  logic [8:0] write_k;
  logic       write_weight_last;
  logic       stop_seen;

  assign ready_fire = ready_timing && (ready_timer == '0);
  assign launch_new = !writing && ((ready_layers != '0) || ready_fire) && (launch_gap >= 3'(CPC));
  assign launch     = !stop_seen && (launch_new || (writing && (launch_gap >= 3'(CPC))));

  always_ff @(posedge clk) begin
    launch_column <= 8'(CIRC_COL[write_k]);
    launch_shift  <= 7'(CIRC_SHIFT[write_k]);
  end

  assign write_weight_last = (launch_pos == 5'(LAYER_WEIGHT[launch_layer] - 1));
  assign launch_iter_last  = write_weight_last && (launch_layer == 5'(ROWS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      ready_timer      <= '0;
      ready_timing     <= 1'b0;
      ready_layers     <= '0;
      launch_gap       <= 3'(CPC);
      writing          <= 1'b0;
      write_k          <= '0;
      launch_pos       <= '0;
      launch_layer     <= '0;
      launch_bank      <= 1'b0;
      launch_iteration <= 4'd1;
      stop_seen        <= 1'b0;
    end else begin
      if (stop) begin
        stop_seen <= 1'b1;
      end
      if (read_issue && read_last) begin
        ready_timing <= 1'b1;
        ready_timer  <= 4'(LAT - LEAD - 1);
      end else if (ready_fire) begin
        ready_timing <= 1'b0;
      end else if (ready_timing) begin
        ready_timer <= ready_timer - 4'd1;
      end
      if (ready_fire && !(launch && launch_new)) begin
        ready_layers <= ready_layers + 2'd1;
      end else if (!ready_fire && launch && launch_new) begin
        ready_layers <= ready_layers - 2'd1;
      end
      if (launch) begin
        launch_gap <= 3'd1;
      end else if (launch_gap < 3'(CPC)) begin
        launch_gap <= launch_gap + 3'd1;
      end
      if (launch) begin
        writing <= !write_weight_last;
        if (write_weight_last) begin
          launch_pos  <= '0;
          launch_bank <= ~launch_bank;
          if (launch_layer == 5'(ROWS - 1)) begin
            launch_layer     <= '0;
            write_k          <= '0;
            launch_iteration <= launch_iteration + 4'd1;
          end else begin
            launch_layer <= launch_layer + 5'd1;
            write_k      <= write_k + 9'd1;
          end
        end else begin
          launch_pos <= launch_pos + 5'd1;
          write_k    <= write_k + 9'd1;
        end
      end
    end
  end

endmodule
