# ============================================================================
# picture.tcl: PNG of a placed level from its DEF
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(LEVEL_DEF)

# The M1 and M2 rails would hide the cells.
save_image -width 1000 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $::env(LEVEL_PNG)
