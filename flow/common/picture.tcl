set flow_dir [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/common/platform.tcl
source $flow_dir/$level/setup.tcl

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
foreach block $blocks {
  read_lef $::env(BLOCK_DIR)/$block/$block.lef
}
read_def $build_dir/placed.def

# The picture shows cells, macros and pins; the supply grid would hide them.
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/placed.png
