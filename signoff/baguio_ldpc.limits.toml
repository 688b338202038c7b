kind = "block"
kit = "asap7"

# ceiling: twice the planned 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# supply current taken for each SRAM in the drop analysis
[power.macro_mw]
fakeram7_2048x39 = 2.5
fakeram_256x128 = 1.2

[timing]
# longest bound on a clock-domain crossing or an asynchronous input: one core period
max_delay_ns = 0.723

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.723
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# ports: line and chain abut the neighbouring instance
[[timing.port]]
name = ["line_*", "chain_*"]
modes = ["func"]
input_ns = [0.0, 0.289]
output_ns = [0.0, 0.289]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# every port in scan shift, against the 100 MHz shift clocks
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained workload of the bench
[[goal]]
figure = "bench_codeword_cycles"
max = 1920

[[goal]]
figure = "bench_slot_overflows"
max = 0

# spill share that the built lane count sustains: one in five at 64 lanes, one in ten at 32
[[goal]]
figure = "spill_share_margin_pct"
value = "bench_spill_pct - 0.3125 * bench_lanes"
min = 0

# outline at RTL freeze: 1.3:1 at 62% starting utilization, 29 M7 periods wide (356.4 x 274.1 um)
[[goal]]
figure = "die_area_um2"
max = 98000
