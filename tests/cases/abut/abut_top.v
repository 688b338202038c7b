module abut_top (
  core_clk, core_rst_n, fabric_clk, fabric_rst_n, test_mode, scan_en, scan_in,
  line_in_data, line_in_valid, line_in_start,
  chain_in_data, chain_in_valid, chain_in_start, chain_in_uncorr,
  line_out_data, line_out_valid, line_out_start,
  chain_out_data, chain_out_valid, chain_out_start, chain_out_uncorr,
  ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready,
  west_hreadyout, west_hresp, west_hrdata, west_irq, west_scan_out,
  east_hreadyout, east_hresp, east_hrdata, east_irq, east_scan_out
);
  input core_clk;
  input core_rst_n;
  input fabric_clk;
  input fabric_rst_n;
  input test_mode;
  input scan_en;
  input [15:0] scan_in;
  input [143:0] line_in_data;
  input line_in_valid;
  input line_in_start;
  input [31:0] chain_in_data;
  input chain_in_valid;
  input chain_in_start;
  input chain_in_uncorr;
  output [143:0] line_out_data;
  output line_out_valid;
  output line_out_start;
  output [31:0] chain_out_data;
  output chain_out_valid;
  output chain_out_start;
  output chain_out_uncorr;
  input ahb_hsel;
  input [11:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output west_hreadyout;
  output west_hresp;
  output [31:0] west_hrdata;
  output west_irq;
  output [15:0] west_scan_out;
  output east_hreadyout;
  output east_hresp;
  output [31:0] east_hrdata;
  output east_irq;
  output [15:0] east_scan_out;

  // abutted pins, no wire between the instances
  wire [143:0] line_data;
  wire line_valid;
  wire line_start;
  wire [31:0] chain_data;
  wire chain_valid;
  wire chain_start;
  wire chain_uncorr;

  baguio_ldpc u_west (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .fabric_clk(fabric_clk), .fabric_rst_n(fabric_rst_n),
    .line_in_data(line_in_data), .line_in_valid(line_in_valid), .line_in_start(line_in_start),
    .line_out_data(line_data), .line_out_valid(line_valid), .line_out_start(line_start),
    .chain_in_data(chain_in_data), .chain_in_valid(chain_in_valid), .chain_in_start(chain_in_start),
    .chain_in_uncorr(chain_in_uncorr),
    .chain_out_data(chain_data), .chain_out_valid(chain_valid), .chain_out_start(chain_start),
    .chain_out_uncorr(chain_uncorr),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hreadyout(west_hreadyout), .ahb_hresp(west_hresp), .ahb_hrdata(west_hrdata), .ahb_irq(west_irq),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(west_scan_out)
  );

  baguio_ldpc u_east (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .fabric_clk(fabric_clk), .fabric_rst_n(fabric_rst_n),
    .line_in_data(line_data), .line_in_valid(line_valid), .line_in_start(line_start),
    .line_out_data(line_out_data), .line_out_valid(line_out_valid), .line_out_start(line_out_start),
    .chain_in_data(chain_data), .chain_in_valid(chain_valid), .chain_in_start(chain_start),
    .chain_in_uncorr(chain_uncorr),
    .chain_out_data(chain_out_data), .chain_out_valid(chain_out_valid), .chain_out_start(chain_out_start),
    .chain_out_uncorr(chain_out_uncorr),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hreadyout(east_hreadyout), .ahb_hresp(east_hresp), .ahb_hrdata(east_hrdata), .ahb_irq(east_irq),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(east_scan_out)
  );
endmodule
