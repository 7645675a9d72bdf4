# ============================================================================
# vpi_partition_func.sdc: partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 889 [get_ports clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode is test_mode = 0 and scan_enable = 0. The top's root mux
# then feeds clk_core to the clock pin, and every scan flop takes its
# functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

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
set arm_outputs           [get_ports -filter "direction == output" {scan_out* feed_* drain_* desc_* status_* bist_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_and_mode_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 3 $fabric_outputs
# The arm ports toward the bend see the top's wire over the next partition:
# 35 to 38 fF extracted at u_partition3's drain outputs, so 40 fF.
set_load 40 $arm_outputs

# ----------------------------------------------------------------------------
# Fabric ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# 435 ps is the top's 355 ps, its port buffer and the wire to this pin, and
# the wider derate window of the top's clock, which credits only the path
# shared with the top's reference register.
set fabric_inputs [get_ports -filter "direction == input" fabric_*]

set_input_delay  {*}$core -max 435 $fabric_inputs
set_input_delay  {*}$core -min   0 $fabric_inputs
set_output_delay {*}$core -max 435 $fabric_outputs
set_output_delay {*}$core -min   0 $fabric_outputs

# ----------------------------------------------------------------------------
# Ports toward the bend
# ----------------------------------------------------------------------------

# Every such port is registered at both ends, and the far partition's pins
# lie about 250 um of repeated wire from the bend. At SS that route and the
# top's clock-to-output come to about 300 ps, so the top gets 500 ps and the
# partition keeps 364 ps for its edge buffer and register.
set arm_inputs [get_ports -filter "direction == input" {rst_core_n scan_in* feed_* drain_* desc_* bist_*}]

set_input_delay  {*}$core -max 500 $arm_inputs
set_input_delay  {*}$core -min   0 $arm_inputs
set_output_delay {*}$core -max 500 $arm_outputs
set_output_delay {*}$core -min   0 $arm_outputs
