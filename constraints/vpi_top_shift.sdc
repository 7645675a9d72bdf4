# ============================================================================
# vpi_top_shift.sdc: top constraints, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_test -period 1250 [get_ports clk_test]

# Each phase has two gates on the root clock, one for its partition and one
# for its group of the top's registers, and phase 3 also the register port's
# gate on clk_test. They are found by instance name among the clock gates,
# since the names of leaf cells are kept through synthesis and layout.
proc phase_gates {phase} {
    set patterns [list "u_phase_gen.gen_phase*\\\[$phase*.u_*_gate.u_icg"]
    if {$phase == 3} {
        lappend patterns "u_phase_gen.u_register_gate.u_icg"
    }
    set pins {}
    foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
        foreach pattern $patterns {
            if {[string match $pattern [get_full_name $cell]]} {
                lappend pins [get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
    if {[llength $pins] != [expr {$phase == 3 ? 3 : 2}]} {
        error "phase $phase has [llength $pins] phase gates"
    }
    return $pins
}

# Each phase passes one clk_test pulse in four, phase p rising at p x 1250 ps
create_generated_clock -name clk_shift0 -source [get_ports clk_test] -edges {1 2  9} [phase_gates 0]
create_generated_clock -name clk_shift1 -source [get_ports clk_test] -edges {3 4 11} [phase_gates 1]
create_generated_clock -name clk_shift2 -source [get_ports clk_test] -edges {5 6 13} [phase_gates 2]
create_generated_clock -name clk_shift3 -source [get_ports clk_test] -edges {7 8 15} [phase_gates 3]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is test_mode = 1 and scan_enable = 1. The root mux then selects
# clk_test, each phase gate opens on its own phase, and every scan flop
# takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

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
set other_inputs   [get_ports {clk_core clk_reg clk_test rst_core_n rst_reg_n test_mode scan_enable}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $fabric_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $axi_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reg_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $other_inputs

set_load 3 $fabric_outputs
set_load 8 $axi_outputs
set_load 8 $reg_outputs
set_load 8 $scan_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] reference.tcl]

# Chains 8p to 8p+7 run through partition p. The top's own chains are
# stitched in phase order, and the three that cross to the next phase
# group start and end on different phases. Each scan input is timed
# against the phase of its chain's first flop and each scan output against
# that of its last, as the top's chain report lists them.
set top_chain_in  {32 0  33 0  34 0  35 1  36 1  37 2  38 2  39 2  40 2  41 3  42 3}
set top_chain_out {32 0  33 0  34 1  35 1  36 2  37 2  38 2  39 2  40 3  41 3  42 3}

foreach phase {0 1 2 3} {
    set in_chains {}
    set out_chains {}
    for {set chain [expr {8 * $phase}]} {$chain < 8 * $phase + 8} {incr chain} {
        lappend in_chains $chain
        lappend out_chains $chain
    }
    dict for {chain chain_phase} $top_chain_in {
        if {$chain_phase == $phase} {
            lappend in_chains $chain
        }
    }
    dict for {chain chain_phase} $top_chain_out {
        if {$chain_phase == $phase} {
            lappend out_chains $chain
        }
    }

    set shift   [at_top_mean_arrival clk_shift$phase]
    set inputs  [get_ports [lmap chain $in_chains { string cat "scan_in\[$chain\]" }]]
    set outputs [get_ports [lmap chain $out_chains { string cat "scan_out\[$chain\]" }]]

    set_input_delay  {*}$shift -max 2250 $inputs
    set_input_delay  {*}$shift -min    0 $inputs
    set_output_delay {*}$shift -max 2250 $outputs
    set_output_delay {*}$shift -min    0 $outputs
}

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# These carry no test data in shift. Each keeps its functional budget
# against the phase of the logic behind it: partition p for its fabric
# ports, phase 0 for the memory stream engine, phase 3 for the register
# port.
foreach phase {0 1 2 3} {
    set shift   [at_top_mean_arrival clk_shift$phase]
    set names   [list fabric_in[expr {2 * $phase}]_* fabric_in[expr {2 * $phase + 1}]_* fabric_out${phase}_*]
    set inputs  [get_ports -filter "direction == input"  $names]
    set outputs [get_ports -filter "direction == output" $names]

    set_input_delay  {*}$shift -max 355 $inputs
    set_input_delay  {*}$shift -min   0 $inputs
    set_output_delay {*}$shift -max 355 $outputs
    set_output_delay {*}$shift -min   0 $outputs
}

set memory [at_top_mean_arrival clk_shift0]
set_input_delay  {*}$memory -max  490 $axi_inputs
set_input_delay  {*}$memory -min    0 $axi_inputs
set_output_delay {*}$memory -max  490 $axi_outputs
set_output_delay {*}$memory -min    0 $axi_outputs

set register [at_top_mean_arrival clk_shift3]
set_input_delay  {*}$register -max 1800 $reg_inputs
set_input_delay  {*}$register -min    0 $reg_inputs
set_output_delay {*}$register -max 1800 $reg_outputs
set_output_delay {*}$register -min    0 $reg_outputs
