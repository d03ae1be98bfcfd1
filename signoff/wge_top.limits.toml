# wge_top: the specification's limits for the top level

kind = "block"
kit = "asap7"

# twice the planned 16,000 top-level cells
cells = 32000

[limits]
# 2.5% per rail, shared with the partitions
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]

# a 64x64 tile over 512 samples, from the workload run's FIGURE tile_cycles: the requirement gives
# 10,000 cycles at 8 lanes and 20,000 below 8; the design has LANES = 6
[[goal]]
figure = "bench_tile_cycles"
max = 20000
