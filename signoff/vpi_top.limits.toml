# ------------------------------------------------------------------
# vpi_top.limits.toml: specification limits for the shared top
# ------------------------------------------------------------------
kind = "block"
kit  = "asap7"

# planned size of the top's own logic, twice its estimate
cells = 32000

# 3% at 1.25 times the workload power is 2.4% at the workload power,
# shared as 1.8% here and 0.6% inside each partition
[limits]
ir_drop_pct = 1.8

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk_test"
modes          = ["shift", "capture"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk_shift*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.025]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
[[timing.port]]
name      = "fabric_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 2.25]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.25]
load_ff   = 8

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------
# FIGURE fabric_bits_per_cycle from the workload run: bits accepted
# at the eight fabric input ports per clk_core cycle while all four
# partitions stream from their scratchpads
[[goal]]
figure = "bench_fabric_bits_per_cycle"
min    = 512

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# bounding box of the L, 384.696 x 438.480 um, around four partitions
# of 119.88 x 118.80 um at the RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 168682
