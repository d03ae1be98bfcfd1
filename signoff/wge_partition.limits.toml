# wge_partition: the specification's limits for the hardened partition

kind = "block"
kit = "asap7"

# twice the planned 25,000 cells
cells = 50000

[limits]
# 2.5% per rail, shared with the top level
ir_drop_pct = 1.0

[power]
# each SRAM macro is taken at 3 mW
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
