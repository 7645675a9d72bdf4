# ------------------------------------------------------------------
# vpi_partition_east.limits.toml: specification limits for a partition
# ------------------------------------------------------------------
kind = "block"
kit  = "asap7"

# planned size, twice the partition estimate
cells = 52000

# this level's share of the 2.4% drop at workload power
[limits]
ir_drop_pct = 0.6

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk_shift"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.025]

# capture pulse arrives on the clk_shift port
[[timing.clock]]
name           = "clk_test"
modes          = ["capture"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.025]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# 119.88 x 118.80 um: 54% utilization of the synthesized partition at
# the RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 14242
