# ============================================================================
# picture.tcl: PNG of the top from its DEF
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
foreach lef $::env(PARTITION_LEFS) {
  read_lef $lef
}
read_def $::env(LEVEL_DEF)

# The cells and the M7 straps show the placement and the supply. The rails,
# M8 and M9 would hide them.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 2400 {*}$options $::env(LEVEL_PNG)
