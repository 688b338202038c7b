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
  output logic                          cfg_enable,
  output logic [1:0]                    cfg_phase,
  output logic [2:0]                    cfg_threshold,
  output logic [3:0]                    cfg_limit,
  output logic [3:0]                    cfg_iter_limit,
  output logic                          sync_clear,
  input  logic [baguio_pkg::EVENTS-1:0] events
);

endmodule
