module event_cdc #(
  parameter int KINDS = 9
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [KINDS-1:0] events,

  input  logic             fabric_clk,
  input  logic             fabric_rst_n,
  output logic [KINDS-1:0] reported
);

  // Each report is a pulse held high for 8 core cycles and then low for at
  // least 8. Both levels last 5.8 ns, over two fabric periods, so a pulse is
  // seen whatever the phase and even after a metastable first sample.
  localparam int REPORT_CYCLES = 16;
  localparam int HIGH_CYCLES   = 8;

  logic [KINDS-1:0] events_seen;
  logic [KINDS-1:0] level;
  logic [KINDS-1:0] level_synced;
  logic [KINDS-1:0] level_seen;

  // The events come from the slot manager, across the core, and are registered on arrival.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      events_seen <= '0;
    end else begin
      events_seen <= events;
    end
  end

  for (genvar kind = 0; kind < KINDS; kind++) begin : g_kind
    logic [3:0] pending;
    logic [3:0] timer;
    logic       start;

    assign start = (timer == 4'd0) && (pending != 4'd0);

    // unreported events, saturating at 15
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        pending <= 4'd0;
      end else if (events_seen[kind] && !start && pending != 4'd15) begin
        pending <= pending + 4'd1;
      end else if (!events_seen[kind] && start) begin
        pending <= pending - 4'd1;
      end
    end

    // report pulse
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        timer       <= 4'd0;
        level[kind] <= 1'b0;
      end else if (start) begin
        timer       <= 4'(REPORT_CYCLES - 1);
        level[kind] <= 1'b1;
      end else if (timer != 4'd0) begin
        timer       <= timer - 4'd1;
        level[kind] <= timer > 4'(HIGH_CYCLES);
      end
    end
  end

  sync_2ff #(
    .WIDTH (KINDS)
  ) u_level_sync (
    .clk (fabric_clk),
    .d   (level),
    .q   (level_synced)
  );

  // rising edges only
  // A core reset can only drop a level, and a pulse that is high when the
  // fabric leaves reset is not counted.
  always_ff @(posedge fabric_clk) begin
    level_seen <= level_synced;
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      reported <= '0;
    end else begin
      reported <= level_synced & ~level_seen;
    end
  end

endmodule
