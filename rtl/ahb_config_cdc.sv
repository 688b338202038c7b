module ahb_config_cdc (
  input  logic       fabric_clk,
  input  logic       fabric_rst_n,
  input  logic       reg_enable,
  input  logic [1:0] reg_phase,
  input  logic [2:0] reg_threshold,
  input  logic [3:0] reg_limit,
  input  logic [3:0] reg_iter_limit,
  input  logic       sync_write,
  output logic       status_enabled,

  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       capture_busy,
  output logic [2:0] cfg_enable_side,
  output logic [5:0] cfg_phase_side,
  output logic [2:0] cfg_threshold,
  output logic [3:0] cfg_limit,
  output logic [3:0] cfg_iter_limit,
  output logic       sync_clear
);

  localparam int SET_BITS = 14;
  localparam logic [SET_BITS-1:0] RESET_SET = {1'b0, 2'd0, 3'd3, 4'd2, 4'd8};

  logic [SET_BITS-1:0] register_set;
  logic [SET_BITS-1:0] send_set;
  logic                request;
  logic                request_synced;
  logic                acknowledge;
  logic                acknowledge_synced;
  logic                arrival;
  logic                arrived;
  logic [SET_BITS-1:0] received_set;
  logic [SET_BITS-1:0] previous_set;
  logic                agreed;
  logic                busy_seen;
  logic                cfg_enable;
  logic                sync_pending;
  logic                sync_request;
  logic                sync_request_synced;
  logic                sync_seen;
  logic                sync_seen_synced;

  assign register_set = {reg_enable, reg_phase, reg_threshold, reg_limit, reg_iter_limit};

  // fabric side of the handshake
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      request  <= 1'b0;
      send_set <= RESET_SET;
    end else if (request == acknowledge_synced) begin
      request  <= ~request;
      send_set <= register_set;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  sync_2ff u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_synced)
  );

  // core side of the handshake
  // The acknowledge follows the request in every cycle and is never reset,
  // so a core reset leaves the handshake in step and the fabric never sees
  // an acknowledge it did not ask for.
  assign arrival = request_synced != acknowledge;

  always_ff @(posedge core_clk) begin
    acknowledge <= request_synced;
    arrived     <= arrival;
  end

  always_ff @(posedge core_clk) begin
    if (arrival) begin
      received_set <= send_set;
      previous_set <= received_set;
    end
  end

  // A set counts only when two handshakes in a row brought the same value.
  // A fabric reset can change send_set under an outstanding request, and the
  // one torn set it may produce never matches its neighbour. A core reset
  // clears the agreement, so that the sets held from before it, or from
  // power-up, are never taken before the next handshake.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || arrival) begin
      agreed <= 1'b0;
    end else if (arrived) begin
      agreed <= received_set == previous_set;
    end
  end

  // Capture sits at the far side of the core, so its busy flag is registered here first. A set may
  // then be taken in the first two cycles of a codeword, which capture judges with its own copy.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= capture_busy;
    end
  end

  // configuration in force
  // ENABLE and PHASE decide each start beat in capture's three start decisions, which lie in three
  // directions, so each decision takes them from a copy of its own (cfg_enable_side and
  // cfg_phase_side, two bits a copy); the copies load as cfg_enable, which serves STATUS
  // (a_side_copies).
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_enable      <= RESET_SET[13];
      cfg_enable_side <= {3{RESET_SET[13]}};
      cfg_phase_side  <= {3{RESET_SET[12:11]}};
      cfg_threshold   <= RESET_SET[10:8];
      cfg_limit       <= RESET_SET[7:4];
      cfg_iter_limit  <= RESET_SET[3:0];
    end else if (agreed && !busy_seen) begin
      cfg_enable      <= received_set[13];
      cfg_enable_side <= {3{received_set[13]}};
      cfg_threshold   <= received_set[10:8];
      cfg_limit       <= received_set[7:4];
      cfg_iter_limit  <= received_set[3:0];
      for (int side = 0; side < 3; side++) begin
        if (!cfg_enable_side[side]) begin
          cfg_phase_side[side*2 +: 2] <= received_set[12:11];
        end
      end
    end
  end

  a_side_copies : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (cfg_enable_side == {3{cfg_enable}}) && (cfg_phase_side == {3{cfg_phase_side[1:0]}}));

  sync_2ff u_enable_sync (
    .clk (fabric_clk),
    .d   (cfg_enable),
    .q   (status_enabled)
  );

  // sync request, fabric side
  // SYNC returns to zero after each request instead of toggling, so a
  // fabric reset can only lower it and never makes a spurious clear.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      sync_pending <= 1'b0;
      sync_request <= 1'b0;
    end else begin
      if (sync_write) begin
        sync_pending <= 1'b1;
      end else if (!sync_request && !sync_seen_synced) begin
        sync_pending <= 1'b0;
      end

      if (sync_request && sync_seen_synced) begin
        sync_request <= 1'b0;
      end else if (sync_pending && !sync_seen_synced) begin
        sync_request <= 1'b1;
      end
    end
  end

  sync_2ff u_sync_request_sync (
    .clk (core_clk),
    .d   (sync_request),
    .q   (sync_request_synced)
  );

  // sync request, core side
  // The codeword counter lives outside the core reset, so the clear is
  // delivered during a core reset too.
  always_ff @(posedge core_clk) begin
    sync_seen  <= sync_request_synced;
    sync_clear <= sync_request_synced && !sync_seen;
  end

  sync_2ff u_sync_seen_sync (
    .clk (fabric_clk),
    .d   (sync_seen),
    .q   (sync_seen_synced)
  );

endmodule
