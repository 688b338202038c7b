module ahb_regs #(
  parameter int LANES = 64
) (
  input  logic                          fabric_clk,
  input  logic                          fabric_rst_n,
  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_irq,

  // core side, on core_clk with the synchronized core reset
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          capture_busy,
  output logic [2:0]                    cfg_enable_side,
  output logic [5:0]                    cfg_phase_side,
  output logic [2:0]                    cfg_threshold,
  output logic [3:0]                    cfg_limit,
  output logic [3:0]                    cfg_iter_limit,
  output logic                          sync_clear,
  input  logic [baguio_pkg::EVENTS-1:0] events
);

  localparam int IRQ_BITS = 5;

  logic                 address_phase;
  logic                 data_write;
  logic                 data_read;
  logic                 error_first;
  logic                 error_second;
  logic [9:0]           data_word;

  logic                 ctrl_enable;
  logic [1:0]           ctrl_phase;
  logic [2:0]           bf_threshold;
  logic [3:0]           bf_limit;
  logic [3:0]           iter_limit;
  logic [IRQ_BITS-1:0]  irq_status;
  logic [IRQ_BITS-1:0]  irq_enable;
  logic [31:0]          counter [baguio_pkg::EVENTS];
  logic                 status_enabled;
  logic [baguio_pkg::EVENTS-1:0] reported;
  logic [IRQ_BITS-1:0]  irq_events;

  logic                 write_ctrl;
  logic                 sync_write;
  logic                 clear_write;
  logic [31:0]          read_value;
  logic                 unused_bits;

  // address phase
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      data_write  <= 1'b0;
      data_read   <= 1'b0;
      error_first <= 1'b0;
    end else begin
      data_write  <= address_phase && ahb_hwrite && ahb_hsize == 3'd2;
      data_read   <= address_phase && !ahb_hwrite && ahb_hsize == 3'd2;
      error_first <= address_phase && ahb_hsize != 3'd2;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (address_phase) begin
      data_word <= ahb_haddr[11:2];
    end
  end

  assign ahb_hreadyout = !error_first;
  assign ahb_hresp     = error_first || error_second;

  // register writes
  assign write_ctrl  = data_write && data_word == 10'h000;
  assign sync_write  = write_ctrl && ahb_hwdata[8];
  assign clear_write = write_ctrl && ahb_hwdata[9];

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ctrl_enable  <= 1'b0;
      ctrl_phase   <= 2'd0;
      bf_threshold <= 3'd3;
      bf_limit     <= 4'd2;
      iter_limit   <= 4'd8;
      irq_enable   <= '0;
    end else if (data_write) begin
      case (data_word)
        10'h000: begin
          ctrl_enable <= ahb_hwdata[0];
          ctrl_phase  <= ahb_hwdata[2:1];
        end
        10'h002: bf_threshold <= ahb_hwdata[2:0];
        10'h003: bf_limit     <= ahb_hwdata[3:0];
        10'h004: iter_limit   <= ahb_hwdata[3:0];
        10'h007: irq_enable   <= ahb_hwdata[IRQ_BITS-1:0];
        default: ;
      endcase
    end
  end

  // interrupt status, an event beats a clearing write
  assign irq_events[0] = reported[baguio_pkg::EV_FLAGGED];
  assign irq_events[1] = reported[baguio_pkg::EV_OVERFLOW];
  assign irq_events[2] = reported[baguio_pkg::EV_DEADLINE];
  assign irq_events[3] = reported[baguio_pkg::EV_COLLISION];
  assign irq_events[4] = reported[baguio_pkg::EV_PARITY];

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      irq_status <= '0;
    end else if (data_write && data_word == 10'h006) begin
      irq_status <= (irq_status & ~ahb_hwdata[IRQ_BITS-1:0]) | irq_events;
    end else begin
      irq_status <= irq_status | irq_events;
    end
  end

  assign ahb_irq = |(irq_status & irq_enable);

  // event counters
  for (genvar kind = 0; kind < baguio_pkg::EVENTS; kind++) begin : g_counter
    always_ff @(posedge fabric_clk) begin
      if (!fabric_rst_n || clear_write) begin
        counter[kind] <= '0;
      end else if (reported[kind]) begin
        counter[kind] <= counter[kind] + 32'd1;
      end
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (data_word)
      10'h000: read_value = {29'd0, ctrl_phase, ctrl_enable};
      10'h001: read_value = {31'd0, status_enabled};
      10'h002: read_value = {29'd0, bf_threshold};
      10'h003: read_value = {28'd0, bf_limit};
      10'h004: read_value = {28'd0, iter_limit};
      10'h005: read_value = {20'd0, 4'd8, 8'(LANES)};
      10'h006: read_value = {27'd0, irq_status};
      10'h007: read_value = {27'd0, irq_enable};
      10'h010: read_value = counter[baguio_pkg::EV_CAPTURED];
      10'h011: read_value = counter[baguio_pkg::EV_PREDECODED];
      10'h012: read_value = counter[baguio_pkg::EV_SPILLED];
      10'h013: read_value = counter[baguio_pkg::EV_CORRECTED];
      10'h014: read_value = counter[baguio_pkg::EV_FLAGGED];
      10'h015: read_value = counter[baguio_pkg::EV_OVERFLOW];
      10'h016: read_value = counter[baguio_pkg::EV_DEADLINE];
      10'h017: read_value = counter[baguio_pkg::EV_COLLISION];
      10'h018: read_value = counter[baguio_pkg::EV_PARITY];
      default: read_value = '0;
    endcase
  end

  assign ahb_hrdata = data_read ? read_value : '0;

  // byte lanes and the sequential flag carry nothing here
  assign unused_bits = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:10], ahb_hwdata[7:5]};

  // crossings
  ahb_config_cdc u_config_cdc (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .reg_enable     (ctrl_enable),
    .reg_phase      (ctrl_phase),
    .reg_threshold  (bf_threshold),
    .reg_limit      (bf_limit),
    .reg_iter_limit (iter_limit),
    .sync_write     (sync_write),
    .status_enabled (status_enabled),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .capture_busy   (capture_busy),
    .cfg_enable_side(cfg_enable_side),
    .cfg_phase_side (cfg_phase_side),
    .cfg_threshold  (cfg_threshold),
    .cfg_limit      (cfg_limit),
    .cfg_iter_limit (cfg_iter_limit),
    .sync_clear     (sync_clear)
  );

  event_cdc #(
    .KINDS (baguio_pkg::EVENTS)
  ) u_event_cdc (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .events       (events),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .reported     (reported)
  );

endmodule
