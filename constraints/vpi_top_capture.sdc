# ============================================================================
# vpi_top_capture.sdc: top constraints, scan capture
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_test -period 1250 [get_ports clk_test]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan capture is test_mode = 1 and scan_enable = 0. The root mux selects
# clk_test and the phase gates are all open, so one clk_test pulse reaches
# every group and partition, and every scan flop takes its functional
# input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# clk_core and clk_reg are stopped in both scan modes.
set_case_analysis 0 [get_ports clk_core]
set_case_analysis 0 [get_ports clk_reg]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_inputs [get_ports {rst_core_n rst_reg_n}]

# Both resets assert at any time. test_mode holds the AXI4 valids and
# readies and reg_ack low, so here the pins reach only the reset
# synchronizers. Their route from the bend pins is bounded to one core period.
set_max_delay 889 -from $reset_inputs

# Removal is not checked because release is synchronized in each domain
set_false_path -hold -from $reset_inputs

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 3 $fabric_outputs
set_load 8 $axi_outputs
set_load 8 $reg_outputs
set_load 8 $scan_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] reference.tcl]
set test [at_top_mean_arrival clk_test]

# The capture pulse runs the functional paths, so the fabric and AXI4 ports
# keep their functional budgets.
set_input_delay  {*}$test -max 355 $fabric_inputs
set_input_delay  {*}$test -min   0 $fabric_inputs
set_output_delay {*}$test -max 355 $fabric_outputs
set_output_delay {*}$test -min   0 $fabric_outputs

set_input_delay  {*}$test -max 490 $axi_inputs
set_input_delay  {*}$test -min   0 $axi_inputs
set_output_delay {*}$test -max 490 $axi_outputs
set_output_delay {*}$test -min   0 $axi_outputs

# The scan ports keep the share of the period that they have on their own
# clock (2250 of 5000 ps), now of clk_test, and so do the register port's
# outputs (1800 of 4000 ps). The register port's inputs get 200 ps: its read
# decode was built for the 4 ns register clock and takes about 900 ps, and
# the tester sets these inputs before the capture pulse and holds them.
set_input_delay  {*}$test -max 200 $reg_inputs
set_input_delay  {*}$test -min   0 $reg_inputs
set_output_delay {*}$test -max 560 $reg_outputs
set_output_delay {*}$test -min   0 $reg_outputs

set_input_delay  {*}$test -max 560 $scan_inputs
set_input_delay  {*}$test -min   0 $scan_inputs
set_output_delay {*}$test -max 560 $scan_outputs
set_output_delay {*}$test -min   0 $scan_outputs

# As in functional mode, scan_enable is 0 during capture and the scan ports
# are held still, so setup through them gets a second clk_test cycle while
# hold stays on the launch edge.
set_multicycle_path -setup 2 -from $scan_inputs
set_multicycle_path -hold  1 -from $scan_inputs
set_multicycle_path -setup 2 -to $scan_outputs
set_multicycle_path -hold  1 -to $scan_outputs
