module ms_syndrome
  import baguio_pkg::*;
  import ldpc_matrix_pkg::*;
#(
  parameter int LANES = 64,
  parameter int BUSES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // read parity of one part of a layer, one cycle after its last compare-select
  input  logic             parity_valid,
  input  logic [4:0]       parity_layer,
  input  logic [1:0]       parity_part,
  input  logic [LANES-1:0] parity_bits,

  // sign changes of a write, in the check order of its layer, one cycle after the write-back
  input  logic             flip_valid,
  input  logic [4:0]       flip_layer,
  input  logic [7:0]       flip_column,
  input  logic [6:0]       flip_shift,
  input  logic [Z-1:0]     flip_bits,

  output logic             syndrome_zero
);

  localparam int CPC   = Z / LANES;
  localparam int STEPS = MAX_COL_WEIGHT / BUSES;

  function automatic logic [Z-1:0] rotate(input logic [Z-1:0] bits, input logic [6:0] amount);
    logic [Z-1:0] turned;
    turned = bits;
    for (int stage = 0; stage < 7; stage++) begin
      if (amount[stage]) begin
        turned = (turned >> (1 << stage)) | (turned << (Z - (1 << stage)));
      end
    end
    return turned;
  endfunction

  // column table lookup for the write
  logic [4:0] entry_layer [MAX_COL_WEIGHT];
  logic [6:0] entry_shift [MAX_COL_WEIGHT];
  logic [2:0] entry_count;

  always_comb begin
    entry_count = 3'(COL_WEIGHT[flip_column]);
    for (int entry = 0; entry < MAX_COL_WEIGHT; entry++) begin
      entry_layer[entry] = 5'(COL_ROW[flip_column][entry]);
      entry_shift[entry] = 7'(COL_SHIFT[flip_column][entry]);
    end
  end

  // targets of the write: every layer of its column, its own layer with no turn
  logic [1:0]   step;
  logic [Z-1:0] held_flips;
  logic [4:0]   target_layer [MAX_COL_WEIGHT];
  logic [6:0]   target_turn  [MAX_COL_WEIGHT];
  logic         target_valid [MAX_COL_WEIGHT];

  always_ff @(posedge clk) begin
    if (flip_valid) begin
      held_flips <= flip_bits;
      for (int entry = 0; entry < MAX_COL_WEIGHT; entry++) begin
        target_layer[entry] <= entry_layer[entry];
        target_turn[entry]  <= entry_shift[entry] - flip_shift;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MAX_COL_WEIGHT; entry++) begin
      if (!rst_n) begin
        target_valid[entry] <= 1'b0;
      end else if (flip_valid) begin
        target_valid[entry] <= (3'(entry) < entry_count);
      end else if (step == 2'(STEPS - 1)) begin
        target_valid[entry] <= 1'b0;
      end
    end
  end

  // one target for each bus in each step
  always_ff @(posedge clk) begin
    if (!rst_n || flip_valid) begin
      step <= '0;
    end else if (step != 2'(STEPS - 1)) begin
      step <= step + 2'd1;
    end
  end

  logic [Z-1:0] bus_bits  [BUSES];
  logic [4:0]   bus_layer [BUSES];
  logic         bus_valid [BUSES];

  always_comb begin
    for (int bus = 0; bus < BUSES; bus++) begin
      bus_bits[bus]  = rotate(held_flips, target_turn[int'(step) * BUSES + bus]);
      bus_layer[bus] = target_layer[int'(step) * BUSES + bus];
      bus_valid[bus] = target_valid[int'(step) * BUSES + bus];
    end
  end

  // syndrome of every layer
  // A layer takes its read parity part by part and then the sign changes of every later write
  // to its columns. No write to a layer's columns falls between its reads and its parity
  // (a_parity_alone), so the parity replaces the syndrome.
  logic [Z-1:0] syndrome [ROWS];
  logic         layer_nonzero [ROWS];

  for (genvar layer = 0; layer < ROWS; layer++) begin : g_layer
    logic         update;
    logic [Z-1:0] update_bits;

    always_comb begin
      update      = 1'b0;
      update_bits = bus_bits[0];
      for (int bus = 0; bus < BUSES; bus++) begin
        if (bus_valid[bus] && (bus_layer[bus] == 5'(layer))) begin
          update      = 1'b1;
          update_bits = bus_bits[bus];
        end
      end
    end

    // A clock gate for each part keeps the bus free of a mask for every layer.
    for (genvar part = 0; part < CPC; part++) begin : g_part
      logic             load;
      logic             part_clk;
      logic [LANES-1:0] bits;

      assign load = parity_valid && (parity_layer == 5'(layer)) && (parity_part == 2'(part));

      clock_gate u_gate (
        .clk        (clk),
        .enable     (load || update),
        .test_enable(scan_en),
        .gclk       (part_clk)
      );

      always_ff @(posedge part_clk) begin
        bits <= load ? parity_bits : bits ^ update_bits[part*LANES +: LANES];
      end

      assign syndrome[layer][part*LANES +: LANES] = bits;
    end
  end

  always_comb begin
    for (int layer = 0; layer < ROWS; layer++) begin
      layer_nonzero[layer] = |syndrome[layer];
    end
  end

  always_comb begin
    syndrome_zero = 1'b1;
    for (int layer = 0; layer < ROWS; layer++) begin
      if (layer_nonzero[layer]) begin
        syndrome_zero = 1'b0;
      end
    end
  end

  // checks
  logic [ROWS-1:0] parity_layers;
  logic [ROWS-1:0] bus_layers;

  always_comb begin
    parity_layers = '0;
    bus_layers    = '0;
    if (parity_valid) begin
      parity_layers[parity_layer] = 1'b1;
    end
    for (int bus = 0; bus < BUSES; bus++) begin
      if (bus_valid[bus]) begin
        bus_layers[bus_layer[bus]] = 1'b1;
      end
    end
  end

  a_parity_alone : assert property (@(posedge clk) disable iff (!rst_n)
    (parity_layers & bus_layers) == '0);

  a_steps_done : assert property (@(posedge clk) disable iff (!rst_n)
    flip_valid |-> (step == 2'(STEPS - 1)) || !target_valid[int'(step) * BUSES]);

endmodule
