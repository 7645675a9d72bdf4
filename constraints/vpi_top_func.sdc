# ============================================================================
# vpi_top_func.sdc: top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period  889 [get_ports clk_core]
create_clock -name clk_reg  -period 4000 [get_ports clk_reg]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode is test_mode = 0 and scan_enable = 0. The root mux and the
# register port's mux then select clk_core and clk_reg, every phase gate is
# held open, and every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# clk_test is stopped in functional mode.
set_case_analysis 0 [get_ports clk_test]

# ----------------------------------------------------------------------------
# Register port crossing
# ----------------------------------------------------------------------------

# clk_reg is asynchronous to clk_core. Every path between them ends at a
# two-flop synchronizer, or at held data (a command word, the BIST seed or
# fail flags) that is read only after a synchronized pointer or flag says it
# is stable. Setup is bounded to one core period, which keeps Gray pointer
# bits within one cycle of each other, and hold is not checked.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_inputs [get_ports {rst_core_n rst_reg_n}]

# Both resets assert at any time. Besides the reset synchronizers, rst_core_n
# gates the five AXI4 valids and readies, and both pins gate reg_ack and the
# register port's completion of a request, so that each falls as soon as its
# reset is asserted. Every route from the bend pins is bounded to one core
# period.
set_max_delay 889 -from $reset_inputs

# Removal is not checked because release is synchronized in each domain
set_false_path -hold -from $reset_inputs

# Both pins gate reg_ack directly, rst_core_n only for a core register. That
# path gets one core period on top of the 1800 ps that the register port
# keeps outside.
set_max_delay 2689 -from $reset_inputs -to [get_ports reg_ack]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The buffer macros have a typical timing view only, so they get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set fabric_inputs  [get_ports -filter "direction == input"  fabric_*]
set fabric_outputs [get_ports -filter "direction == output" fabric_*]
set axi_inputs     [get_ports -filter "direction == input"  axi_*]
set axi_outputs    [get_ports -filter "direction == output" axi_*]
set reg_inputs     [get_ports -filter "direction == input"  reg_*]
set reg_outputs    [get_ports -filter "direction == output" reg_*]
set scan_inputs    [get_ports scan_in*]
set scan_outputs   [get_ports scan_out*]
set other_inputs   [get_ports {clk_core clk_reg clk_test rst_core_n rst_reg_n test_mode scan_enable}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $fabric_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $axi_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reg_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $other_inputs

set_load 3 $fabric_outputs
set_load 8 $axi_outputs
set_load 8 $reg_outputs
set_load 8 $scan_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] reference.tcl]
set core [at_top_mean_arrival clk_core]
set reg  [at_top_mean_arrival clk_reg]

set_input_delay  {*}$core -max  355 $fabric_inputs
set_input_delay  {*}$core -min    0 $fabric_inputs
set_output_delay {*}$core -max  355 $fabric_outputs
set_output_delay {*}$core -min    0 $fabric_outputs

set_input_delay  {*}$core -max  490 $axi_inputs
set_input_delay  {*}$core -min    0 $axi_inputs
set_output_delay {*}$core -max  490 $axi_outputs
set_output_delay {*}$core -min    0 $axi_outputs

set_input_delay  {*}$reg  -max 1800 $reg_inputs
set_input_delay  {*}$reg  -min    0 $reg_inputs
set_output_delay {*}$reg  -max 1800 $reg_outputs
set_output_delay {*}$reg  -min    0 $reg_outputs

# The scan ports are idle in this mode. They keep the share of the period
# that they have in shift (2250 of 5000 ps), now of the core period.
set_input_delay  {*}$core -max  400 $scan_inputs
set_input_delay  {*}$core -min    0 $scan_inputs
set_output_delay {*}$core -max  400 $scan_outputs
set_output_delay {*}$core -min    0 $scan_outputs

# With scan_enable at 0 no flop or partition selects its scan input, and
# the tester holds the scan ports still in this mode, so setup through them
# gets a second core cycle while hold stays on the launch edge. One cycle
# does not cover the route from the bend to the far partitions' chains on
# top of the 400 ps budget.
set_multicycle_path -setup 2 -from $scan_inputs
set_multicycle_path -hold  1 -from $scan_inputs
set_multicycle_path -setup 2 -to $scan_outputs
set_multicycle_path -hold  1 -to $scan_outputs

# The top chains that run through the register port's registers start on
# clk_reg flops, asynchronous to the clk_core budget of the idle scan ports.
# Those scan inputs only reach scan data pins, which scan_enable deselects
# in this mode, so the crossing only keeps a bound of two core periods, which
# holds the 400 ps budget on top of the reference register's latency, and
# no hold check.
set_max_delay 1778 -ignore_clock_latency -from $scan_inputs -to [get_clocks clk_reg]
set_false_path -hold -from $scan_inputs -to [get_clocks clk_reg]
