set flow_dir [file normalize [file dirname [info script]]/..]
set level sge_top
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
read_def $build_dir/final.def

# The west end with only the nets that the ECO routed again, and the spare
# cells that it used. The selection needs the GUI, so this script runs with
# -gui on an offscreen display.
set file [open $build_dir/eco_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  select -type Net -name $name -highlight 0
}
close $file
set file [open $build_dir/used_spares.txt]
foreach line [split [string trim [read $file]] "\n"] {
  if {[string index $line 0] ne "#"} {
    select -type Inst -name [lindex $line 0] -highlight 1
  }
}
close $file
save_image -area {0 10 45 65} -resolution 0.06 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(PICTURE)
exit
