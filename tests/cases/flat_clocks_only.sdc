# ============================================================================
# flat_clocks_only.sdc: functional clocks without any port budget
# ============================================================================

create_clock -name clk_core -period  889 [get_ports clk_core]
create_clock -name clk_reg  -period 4000 [get_ports clk_reg]

set_case_analysis 0 [get_ports {test_mode scan_enable clk_test}]

# No output has an external delay, so every output is an unconstrained
# endpoint, which the flat timing must fail.
