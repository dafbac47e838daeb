set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/platform.tcl
set_thread_count $::env(THREADS)
set mode $::env(SDC_MODE)
set out_dir $::env(OUT_DIR)
set run ${mode}_$corner
file mkdir $out_dir

# READ
# Partitions come in as their netlists, so no partition LEF or view is read.
# The macros' views are the kit's, in every level.
read_kit {fakeram_256x128 fakeram7_64x256 fakeram7_256x32}
foreach level {sge_merge sge_tile sge_top} {
  read_verilog $::env(NETLIST_$level)
}
link_design -hier sge_top

# PARASITICS
# The top's file covers its own nets up to the partitions' pins, and each
# partition's file its nets inside, read once for every copy. Linking gives
# every copy of a partition a module of its own (sge_tile_u_tile_1).
set partitions {}
foreach inst [get_cells *] {
  if {[regexp {^(sge_merge|sge_tile)} [get_property $inst ref_name] -> level]} {
    dict lappend partitions $level [get_full_name $inst]
  }
}

proc read_parasitics {partitions} {
  read_spef $::env(SPEF_sge_top)
  dict for {level instances} $partitions {
    foreach inst $instances {
      read_spef -path $inst $::env(SPEF_$level)
    }
  }
}

# CONSTRAINTS
# The top's SDC times the whole engine. The partitions' SDCs derate their
# macros' typical views by 10%, and are not read here, so the same derate is
# set on every macro of the kit. With a clock tree the SDC picks its port
# reference register from the arrivals, so the parasitics are read before it
# too; they are always read after it, because its loads are timed right only
# then.
set ::clock_tree_built $::env(CLOCK_TREE)
if {$::clock_tree_built} {
  read_parasitics $partitions
}
read_sdc $::env(SDC)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_parasitics $partitions
report_parasitic_annotation

# SUMMARY
set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
set summary [open $out_dir/$run.summary w]
foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set worst [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  puts $summary [format "%s\t%s\t%s\t%.1f\t%.1f\t%d" $mode $corner $check \
                   [sta::time_sta_ui $worst] [sta::time_sta_ui $tns] $failing]
}
close $summary

# WORST PATHS
set paths_file $out_dir/$run.paths
file delete $paths_file
foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
}

# WORST ENDPOINTS
# The worst setup path of each of the 1,000 worst endpoints, for sorting into
# path classes
set list_file [open $out_dir/$run.endpoints w]
puts $list_file "startpoint\tendpoint\tslack_ps"
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  puts $list_file [format "%s\t%s\t%.1f" [get_full_name [get_property $path_end startpoint]] \
                     [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
close $list_file

# BUS SEGMENTS
# A segment is every path through the pins that it crosses, from one station
# to the next. Its start and end registers are kept for the bus plan.
proc owner {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  return [get_full_name [expr {$cell eq "" ? $pin : $cell}]]
}

proc segment {file name check args} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 5000 \
              -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $file [format "%s\t%s\tnone\t\t\t\t" $name $check]
    return {}
  }
  set starts {}
  set stops {}
  foreach end $ends {
    dict set starts [owner [get_property $end startpoint]] 1
    dict set stops [owner [get_property $end endpoint]] 1
  }
  set worst [lindex $ends 0]
  puts $file [format "%s\t%s\t%.1f\t%s\t%s\t%s\t%s" $name $check [get_property $worst slack] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
                [join [dict keys $starts] " "] [join [dict keys $stops] " "]]
  return [dict keys $starts]
}

set tiles [lsort -dictionary [dict get $partitions sge_tile]]
set merges [dict get $partitions sge_merge]
set values [get_cells -filter "ref_name == fakeram_256x128" *]
set first [lindex $tiles 0]
set segments [open $out_dir/$run.segments w]
foreach check $checks {
  set register [segment $segments "dispatch top to $first" $check -through [get_pins $first/disp_in_*]]
  segment $segments "dispatch value read" $check -from $values -to [get_cells $register]
  foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    segment $segments "dispatch $west to $east" $check -through [get_pins $east/disp_in_*]
  }
  foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    segment $segments "drain $east to $west" $check -through [get_pins $west/drain_in_*]
  }
  segment $segments "drain $first to top" $check -through [get_pins $first/drain_out_*]
  foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    segment $segments "return $east to $west" $check -through [get_pins $west/ret_in*]
  }
  segment $segments "return $first to top" $check -through [get_pins $first/ret_out*]
  foreach merge $merges {
    segment $segments "pair $merge to top" $check -through [get_pins $merge/pair_*]
  }
}
close $segments

# CLOCK ARRIVALS
# Late arrival of the core clock at the flops of each level, for the clock
# targets. Before the top's tree is built the clocks are ideal and nothing is
# written.
if {$::clock_tree_built} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match *DFF* [get_property $cell ref_name]] && ![string match SDF* [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $cell]
    set group [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
    dict lappend arrivals $group [get_property $pin arrival_max_rise]
  }
  set clock_file [open $out_dir/$run.clock w]
  dict for {group times} $arrivals {
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $clock_file [format "%s\t%d\t%.1f\t%.1f\t%.1f" $group [llength $times] [lindex $times 0] $mean [lindex $times end]]
  }
  close $clock_file
}
exit
