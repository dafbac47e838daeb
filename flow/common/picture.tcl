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
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_def $build_dir/$stage.def

# The picture shows cells, macros and pins; the supply grid would hide them.
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.15}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build_dir/$stage.png"}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
