# ============================================================================
# vpi_partition_shift.sdc: partition constraints, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_shift -period 5000 [get_ports clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is test_mode = 1 and scan_enable = 1. The clock pin then
# carries this partition's shift phase, and every scan flop takes its scan
# input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks have a typical timing view only, so they get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clock_and_mode_inputs [get_ports {clk test_mode scan_enable}]
set data_inputs           [get_ports -filter "direction == input" {rst_core_n scan_in* fabric_* feed_* drain_* desc_* bist_*}]
set fabric_outputs        [get_ports -filter "direction == output" fabric_*]
set other_outputs         [get_ports -filter "direction == output" {scan_out* feed_* drain_* desc_* status_* bist_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_and_mode_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 3 $fabric_outputs
# The arm ports toward the bend see the top's wire over the next partition:
# 35 to 38 fF extracted at u_partition3's drain outputs, so 40 fF.
set_load 40 $other_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk_shift]

# 2600 ps is the top's 2250 ps at its own scan pin, plus up to 350 ps of
# repeated wire from the bend to the far partition's pins.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$shift -max 2600 $scan_inputs
set_input_delay  {*}$shift -min    0 $scan_inputs
set_output_delay {*}$shift -max 2600 $scan_outputs
set_output_delay {*}$shift -min    0 $scan_outputs

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# These carry no test data in shift, but their paths are the functional
# ones, so they keep the functional budgets against the shift clock.
set fabric_inputs [get_ports -filter "direction == input" fabric_*]
set arm_inputs    [get_ports -filter "direction == input" {rst_core_n feed_* drain_* desc_* bist_*}]
set arm_outputs   [get_ports -filter "direction == output" {feed_* drain_* desc_* status_* bist_*}]

set_input_delay  {*}$shift -max 435 $fabric_inputs
set_input_delay  {*}$shift -min   0 $fabric_inputs
set_output_delay {*}$shift -max 435 $fabric_outputs
set_output_delay {*}$shift -min   0 $fabric_outputs

set_input_delay  {*}$shift -max 500 $arm_inputs
set_input_delay  {*}$shift -min   0 $arm_inputs
set_output_delay {*}$shift -max 500 $arm_outputs
set_output_delay {*}$shift -min   0 $arm_outputs
