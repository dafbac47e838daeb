set out $::env(OUT)
file mkdir $out

# STAGE LIST
# Given a stage's database, only its instances are written, so that the stage
# at which each cell came can be read off. This needs no kit or constraints.
if {[info exists ::env(STAGE_DATABASE)]} {
  read_db $::env(STAGE_DATABASE)
  set file [open $out/[file rootname [file tail $::env(STAGE_DATABASE)]].insts w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $file "[$inst getName]\t[[$inst getMaster] getName]"
  }
  close $file
  exit
}

source [file dirname [info script]]/../common/stage.tcl

# READ
# The final database with sign-off's extraction, one SPEF a corner
read_stage $build_dir/final.odb 1
read_spef -corner SS $::env(SIGNOFF_SS_SPEF)
read_spef -corner FF $::env(SIGNOFF_FF_SPEF)
set block [ord::get_db_block]

# NETLIST WALKS
proc is_hold {name} {
  return [regexp {^hold[0-9]+$} $name]
}

proc is_flow_buffer {name} {
  set prefixes {hold|load_slew|rebuffer|fanout|max_length|split|wire|gate_clone|max_cap|input|output}
  return [regexp "^($prefixes)\[0-9\]+\$|^scan\\w*_buffer\$" $name]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc buffer_input {inst} {
  set input [$inst findITerm A]
  return [expr {$input eq "NULL" ? "" : $input}]
}

# What drives a net once buffers are passed: a port, a pin of a block or
# macro, a register output or any other cell. The flow's buffers are passed,
# and with every_buffer also the netlist's own buffers and inverters. Returns
# the kind, the name and the cells passed (nearest first).
proc source_of {net {every_buffer 0}} {
  set passed {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "" $passed]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName] $passed]
      }
      return [list none [$net getName] $passed]
    }
    set inst [$driver getInst]
    set input [buffer_input $inst]
    set through [is_flow_buffer [$inst getName]]
    if {$every_buffer && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set through 1
    }
    if {$through && $input ne ""} {
      lappend passed $inst
      set net [$input getNet]
      continue
    }
    return [list [cell_kind $inst] [$inst getName]/[[$driver getMTerm] getName] $passed]
  }
  return [list none "" $passed]
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return [expr {[string match fakeram* $name] ? "macro" : "partition"}]
  }
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    return register
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[string match TIE* $name]} {
    return tie
  }
  return cell
}

# Leaf pins that a net reaches through the flow's buffers
proc sinks_of {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach bterm [$net getBTerms] {
    lappend sinks [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flow_buffer [$inst getName]] && [buffer_input $inst] ne ""} {
      lappend sinks {*}[sinks_of [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks [list [cell_kind $inst] [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

# CLOCK PATHS
# The leaf net of a register's clock pin and the clock gates above it, found
# back through buffers, inverters and gates to the port
proc clock_gates {net} {
  global gates_of
  set start [$net getName]
  if {[info exists gates_of($start)]} {
    return $gates_of($start)
  }
  set gates {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
      set next [$inst findITerm CLK]
    } else {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  set gates_of($start) $gates
  return $gates
}

proc worst_hold_path {pin} {
  return [lindex [find_timing_paths -path_delay min -to [get_pins $pin] -scene FF] 0]
}

proc point_arrivals {path_end} {
  set arrivals {}
  foreach point [get_property $path_end points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return $arrivals
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# SCAN LINKS
# Every scan input of a register, traced back through the flow's buffers to
# its launch. A link is within one leaf when both clock pins sit on one net,
# between leaves when only the nets differ, and across a gate when the clock
# gates above the two differ. The hold slack before repair is the slack now
# less the delay from the first hold buffer's input to the last one's output
# on the worst path, which leaves the wire in place.
set file [open $out/links.tsv w]
puts $file [join {capture launch launch_kind class hold_buffers hold_area slack_ps chain_ps before_ps
                  launch_clock_ps capture_clock_ps skew_ps check_skew_ps launch_leaf capture_leaf} \t]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]] || [$si getNet] eq "NULL"} {
    continue
  }
  set capture [$inst getName]/SI
  lassign [source_of [$si getNet] 1] kind launch passed
  if {$kind eq "tie" || $kind eq "none"} {
    continue
  }
  set holds {}
  set hold_area 0.0
  foreach buffer $passed {
    if {[is_hold [$buffer getName]]} {
      lappend holds [$buffer getName]
      set hold_area [expr {$hold_area + [area_of $buffer]}]
    }
  }
  set capture_clock [$inst findITerm CLK]
  set launch_clock ""
  if {$kind eq "register"} {
    set launch_clock [[$block findInst [lindex [split $launch /] 0]] findITerm CLK]
  }
  set class port
  set launch_leaf ""
  set capture_leaf [[$capture_clock getNet] getName]
  if {$launch_clock ne ""} {
    set launch_leaf [[$launch_clock getNet] getName]
    if {$launch_leaf eq $capture_leaf} {
      set class leaf
    } elseif {[clock_gates [$launch_clock getNet]] eq [clock_gates [$capture_clock getNet]]} {
      set class between
    } else {
      set class gate
    }
  }

  set path_end [worst_hold_path $capture]
  if {$path_end eq ""} {
    puts $file [join [list $capture $launch $kind $class [join $holds ,] $hold_area "" "" "" "" "" "" "" \
      $launch_leaf $capture_leaf] \t]
    continue
  }
  set slack [get_property $path_end slack]
  set chain 0.0
  if {[llength $holds]} {
    set arrivals [point_arrivals $path_end]
    set first [lindex $holds end]/A
    set last [lindex $holds 0]/Y
    if {[dict exists $arrivals $first] && [dict exists $arrivals $last]} {
      set chain [expr {[dict get $arrivals $last] - [dict get $arrivals $first]}]
    }
  }
  set capture_arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
  set launch_arrival ""
  set skew ""
  set check_skew ""
  if {$launch_clock ne ""} {
    set launch_arrival [get_property [get_pins [lindex [split $launch /] 0]/CLK] arrival_min_rise]
    set skew [expr {$capture_arrival - $launch_arrival}]
    set check_skew [expr {[ps [$path_end target_clk_arrival]] + [ps [$path_end check_crpr]] - $launch_arrival}]
  }
  puts $file [join [list $capture $launch $kind $class [join $holds ,] [format %.5f $hold_area] [format %.2f $slack] \
    [format %.2f $chain] [format %.2f [expr {$slack - $chain}]] \
    [expr {$launch_arrival eq "" ? "" : [format %.2f $launch_arrival]}] [format %.2f $capture_arrival] \
    [expr {$skew eq "" ? "" : [format %.2f $skew]}] [expr {$check_skew eq "" ? "" : [format %.2f $check_skew]}] \
    $launch_leaf $capture_leaf] \t]
}
close $file

# HOLD BUFFERS
# Each chain of hold buffers from its head, the one whose input no hold
# buffer drives. A buffer takes the worst hold path through its chain's head
# that passes it, with that path's start, end and slack at FF.
set file [open $out/hold.tsv w]
puts $file [join {buffer master area kind head sinks startpoint endpoint end_master slack_ps} \t]
proc chain_members {inst} {
  set members [list $inst]
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return $members
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_hold [$load getName]]} {
      lappend members {*}[chain_members $load]
    }
  }
  return $members
}
foreach head [$block getInsts] {
  if {![is_hold [$head getName]]} {
    continue
  }
  set driver [driver_of [[$head findITerm A] getNet]]
  if {$driver ne "" && [is_hold [[$driver getInst] getName]]} {
    continue
  }
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -through [get_pins [$head getName]/A] -scene FF \
                      -group_path_count 64 -endpoint_path_count 1] {
    set pins {}
    foreach pin [[$path_end path] pins] {
      dict set pins [get_full_name $pin] 1
    }
    set end [get_property $path_end endpoint]
    set end_cell [get_cells -quiet -of_objects $end]
    set end_master [expr {$end_cell eq "" ? "port" : [get_property $end_cell ref_name]}]
    lappend paths [list $pins [get_full_name [get_property $path_end startpoint]] [get_full_name $end] \
                     $end_master [get_property $path_end slack]]
  }
  foreach member [chain_members $head] {
    set name [$member getName]
    set sinks [hold_chain_sinks $member]
    set kind [hold_kind $sinks]
    set found [list "" "" "" ""]
    foreach path $paths {
      lassign $path pins start end end_master slack
      if {[dict exists $pins $name/Y]} {
        set found [list $start $end $end_master [format %.2f $slack]]
        break
      }
    }
    lassign $found start end end_master slack
    puts $file [join [list $name [[$member getMaster] getName] [format %.5f [area_of $member]] $kind [$head getName] \
      [join $sinks ,] $start $end $end_master $slack] \t]
  }
}
close $file

# REPAIR BUFFERS
# The net that each repair buffer sits on, given by its source and its leaf
# sinks once the flow's buffers are passed: the count of sinks of each kind,
# and the ports and pins of blocks and macros among them without bit indices
set file [open $out/repair.tsv w]
puts $file [join {buffer master area source_kind source sink_kinds sink_pins} \t]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(load_slew|rebuffer|fanout|max_length|split|wire|gate_clone|max_cap)[0-9]+$} $name]} {
    continue
  }
  set input [buffer_input $inst]
  lassign [expr {$input eq "" ? [list none "" {}] : [source_of [$input getNet]]}] kind source
  set kinds [dict create]
  set pins [dict create]
  set output [$inst findITerm Y]
  if {$output ne "NULL"} {
    foreach sink [sinks_of [$output getNet]] {
      lassign $sink sink_kind pin
      dict incr kinds $sink_kind
      if {$sink_kind in {port partition macro}} {
        dict set pins $sink_kind:[regsub -all {\\?\[[0-9]+\\?\]} $pin ""] 1
      }
    }
  }
  set counts {}
  dict for {sink_kind number} $kinds {
    lappend counts $sink_kind=$number
  }
  puts $file [join [list $name [[$inst getMaster] getName] [format %.5f [area_of $inst]] $kind $source \
    [join $counts ,] [join [dict keys $pins] ,]] \t]
}
close $file
exit
