# ============================================================================
# top_views.sdc: clocks and derates of the view check's case
# ============================================================================

create_clock -name clk_core -period 889 [get_ports clk_core]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Buffer macros
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
