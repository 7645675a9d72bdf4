# ============================================================================
# synth.tcl: gatesyn synthesis of one level at the slow corner
# ============================================================================

# Arguments: TOP OUTDIR SDC RTL_FILES..
lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the time unit (ps), so the macro views come last.
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend liberty_files $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib
read_liberty $liberty_files

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# Every flip-flop must have a scan twin (DFFHQN -> SDFH), so the Q-output
# flops and the asynchronous one are barred. Scan flops and clock gates come
# only from the scan swap and the RTL's own instances.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  SDF* ICG*
}

# ----------------------------------------------------------------------------
# Settings before the design is linked
# ----------------------------------------------------------------------------

set_thread_count 8
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -ignore_assertions $rtl_files
# The SDC sources the sign-off helper for port budgets.
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates of the RTL stay, also those held open.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 10 > $out_dir/synth_paths.txt

# ----------------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------------

set total 0
set slvt 0
set flops 0
set area 0.0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_SL $master]} {
    incr slvt
  }
  if {[string match DFF* $master]} {
    incr flops
  }
}
set slvt_share [expr {100.0 * $slvt / max($total, 1)}]
set summary [open $out_dir/synth_summary.txt w]
puts $summary [format "%-14s %s" top $top]
puts $summary [format "%-14s %d" cells $total]
puts $summary [format "%-14s %d" flops $flops]
puts $summary [format "%-14s %d" slvt_cells $slvt]
puts $summary [format "%-14s %.1f" slvt_pct $slvt_share]
puts $summary [format "%-14s %.1f" area_um2 $area]
close $summary

if {$slvt_share > 32.0} {
  puts stderr "Error: SLVT cells are $slvt_share% of all cells, above 32%"
  exit 1
}
