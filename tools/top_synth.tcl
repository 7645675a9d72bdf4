# ============================================================================
# top_synth.tcl: gatesyn synthesis of vpi_top, partitions as black boxes
# ============================================================================

# usage: gatesyn tools/top_synth.tcl OUTDIR SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the time unit (ps), so the macro view comes last.
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend liberty_files $lib_dir/fakeregfile_128x64.lib
read_liberty $liberty_files

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# Unlike in the partitions, DFFASRHQNx1 stays usable, because the reset
# synchronizers need a flop with an asynchronous set. They are not scanned,
# so it needs no scan twin.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_*
  SDF* ICG*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_thread_count 8
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The partitions are hardened apart. Their ports time against the default
# guesses for a box without a Liberty view.
read_rtl -top vpi_top -ignore_assertions \
  -blackbox vpi_partition_north -blackbox vpi_partition_east $rtl_files

# The constraints source the port budget procedures of the sign-off folder.
read_sdc -read_dir /opt/signoff $sdc_file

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
set partitions 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[string match vpi_partition_* $master]} {
    incr partitions
    continue
  }
  incr total
  if {[string match *_SL $master]} {
    incr slvt
  }
  if {[string match DFF* $master]} {
    incr flops
  }
}
if {$partitions != 4} {
  puts stderr "Error: expected 4 partition instances, found $partitions"
  exit 1
}

set slvt_share [expr {100.0 * $slvt / max($total, 1)}]
set summary [open $out_dir/synth_summary.txt w]
puts $summary [format "%-14s %s" top vpi_top]
puts $summary [format "%-14s %d" partitions $partitions]
puts $summary [format "%-14s %d" cells $total]
puts $summary [format "%-14s %d" flops $flops]
puts $summary [format "%-14s %d" slvt_cells $slvt]
puts $summary [format "%-14s %.1f" slvt_pct $slvt_share]
close $summary

if {$slvt_share > 32.0} {
  puts stderr "Error: SLVT cells are $slvt_share% of the top's cells, above 32%"
  exit 1
}
