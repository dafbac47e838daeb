source [file dirname [info script]]/../common/stage.tcl

# OPEN
# The start is a copy of release 1.0's final database. Nothing of it is moved
# or removed: the new cells go into free sites and only they are legalized.
read_stage $build_dir/start.odb 1
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
set start_listing $::env(START_CHAINS)
set chain_input {scan_in[15]}
set flavour L

proc master {name} {
  return [[ord::get_db] findMaster ${name}_ASAP7_75t_$::flavour]
}

# The net that the logic reads for an input port, behind its port buffer
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      return [[[$load getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc pin_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  return [[$inst findITerm $pin] getNet]
}

# A new gate eco_NAME drives a new net eco_NAME_y. Verilog keeps cells and
# nets in one name space, so the two names differ.
set added {}
proc gate {name cell inputs} {
  set inst [odb::dbInst_create $::block [master $cell] u_regs.u_apb.eco_$name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  if {[$::block findNet u_regs.u_apb.eco_${name}_y] ne "NULL"} {
    error "eco: a net u_regs.u_apb.eco_${name}_y exists already"
  }
  set out [odb::dbNet_create $::block u_regs.u_apb.eco_${name}_y]
  [$inst findITerm Y] connect $out
  lappend ::added $inst
  return $out
}

# A register's D pin is moved to the output of a new gate that joins its old
# next state with the new term.
proc join_next_state {register cell name term} {
  set d [[$::block findInst $register] findITerm D]
  set old [$d getNet]
  $d disconnect
  set out [gate $name $cell [list A $old B $term]]
  $d connect $out
  return $out
}

# SIGNALS
set psel [port_net apb_psel]
set pwrite [port_net apb_pwrite]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set address($bit) [port_net "apb_paddr\[$bit\]"]
}
set presetn [port_net presetn]
set scan_mode [port_net scan_mode]
set pready_n [pin_net {u_regs.u_apb.apb_pready$_DFF_P_} QN]
set snap_ack_n [pin_net {u_regs.u_apb.snap_ack$_DFF_P_} QN]
set snap_req_n [pin_net {u_regs.u_sync_snap_req.sync_out$_DFF_P_} QN]
set apb_stage_n [pin_net {u_reset.u_apb_sync.stages[1]$_DFF_PN0_} QN]
set old_address_11 $address(11)

# COPY FLAG
# The flop that marks a valid copy, with QN as its only output
set flag [odb::dbInst_create $block [master SDFHx1] {u_regs.u_apb.copy_valid$_DFFE_PP_}]
lappend added $flag
set flag_n [odb::dbNet_create $block u_regs.u_apb.eco_copy_valid_n]
[$flag findITerm QN] connect $flag_n

# The APB reset as the registers see it: the synchronizer's output, or the
# pin itself while scan_mode bypasses the synchronizer
set stage [gate apb_stage INVx1 [list A $apb_stage_n]]
set scan_mode_n [gate scan_mode_n INVx1 [list A $scan_mode]]
set apb_reset_n [gate apb_reset_n AO22x1 [list A1 $scan_mode A2 $presetn B1 $scan_mode_n B2 $stage]]

set snap_req [gate snap_req INVx1 [list A $snap_req_n]]
set copy_n [gate snap_copy_n NAND2x1 [list A $snap_req B $snap_ack_n]]
set keep [gate copy_keep NAND2x1 [list A $flag_n B $copy_n]]
set flag_next [gate copy_next AND2x2 [list A $apb_reset_n B $keep]]
[$flag findITerm D] connect $flag_next

# DECODE
# Word addresses 2 to 11 are the snapshot registers, 0 is ID.
set high_a [gate address_high_a OR3x1 [list A $address(11) B $address(10) C $address(9)]]
set high_b [gate address_high_b OR3x1 [list A $address(8) B $address(7) C $address(6)]]
set high [gate address_high OR2x2 [list A $high_a B $high_b]]
set low_none [gate address_low_none NOR3x1 [list A $address(5) B $address(4) C $address(3)]]
set outside [gate snapshot_outside AO21x1 [list A1 $address(5) A2 $address(4) B $low_none]]
set snapshot_read [gate snapshot_read NOR3x1 [list A $high B $outside C $pwrite]]
set refused [gate snapshot_refused AND2x2 [list A $snapshot_read B $flag_n]]
set low_any [gate address_low_any OR4x1 [list A $address(5) B $address(4) C $address(3) D $address(2)]]
set id_address [gate id_address NOR2x1 [list A $high B $low_any]]

# RESPONSE
# A refused read is shown to the old logic as a read of an unmapped address,
# which gives read data 0, and the error is added to the slave error's next
# state. The ID change adds bit 0 of an ID read.
set access [gate access AND3x1 [list A $psel B $pready_n C $apb_reset_n]]
set error [gate refused_access AND2x2 [list A $access B $refused]]
join_next_state {u_regs.u_apb.apb_pslverr$_DFF_P_} OR2x2 pslverr_next $error
set id_read [gate id_read AND2x2 [list A $access B $id_address]]
join_next_state {u_regs.u_apb.apb_prdata[0]$_DFFE_PP_} OR2x2 prdata_0_next $id_read

set forced_loads {}
foreach load [$old_address_11 getITerms] {
  if {[$load getIoType] eq "INPUT" && [lsearch -exact $added [$load getInst]] < 0} {
    lappend forced_loads $load
  }
}
foreach load $forced_loads {
  $load disconnect
}
set forced [gate address_11_forced OR2x2 [list A $old_address_11 B $refused]]
foreach load $forced_loads {
  $load connect $forced
}
puts "eco: [llength $forced_loads] loads of apb_paddr\[11\] moved to the forced address"

# PLACEMENT
# Each new cell starts at the mean of the existing pins on its nets, three
# rounds so that cells joined only to new cells follow them. Every start
# cell is locked while the new ones are legalized into the free sites.
set apb_x 0
set apb_y 0
set apb_count 0
foreach inst [$block getInsts] {
  if {[string match {u_regs.u_apb.*} [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lassign [$inst getLocation] x y
    set apb_x [expr {$apb_x + $x}]
    set apb_y [expr {$apb_y + $y}]
    incr apb_count
  }
}
foreach inst $added {
  $inst setLocation [expr {$apb_x / $apb_count}] [expr {$apb_y / $apb_count}]
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [[$other getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr pins
      }
    }
    if {$pins > 0} {
      $inst setLocation [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]
    }
  }
}

# The flop joins the pclk tree at the leaf of the nearest pclk scan flop,
# and takes that flop's scan enable.
lassign [$flag getLocation] flag_x flag_y
set nearest ""
set nearest_distance 1e18
foreach inst [$block getInsts] {
  if {$inst eq $flag || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![string match *pclk* [$clock_net getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
  if {$distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
[$flag findITerm CLK] connect [[$nearest findITerm CLK] getNet]
[$flag findITerm SE] connect [[$nearest findITerm SE] getNet]
puts "eco: copy flag clocked from [[[$nearest findITerm CLK] getNet] getName] beside [$nearest getName]"

set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set held [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]]} {
    $inst setPlacementStatus [dict get $held [$inst getName]]
  }
}
check_placement -verbose

# SCAN
# The flag goes into chain 15 between the two neighbours that it lengthens
# least, never after a synchronizer's first stage.
set chain {}
set file [open $start_listing]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq $chain_input} {
    lappend chain [lindex $line 3]
  }
}
close $file
lassign [$flag getLocation] flag_x flag_y
set best ""
set best_cost 1e18
for {set position 0} {$position < [llength $chain] - 1} {incr position} {
  set before_name [lindex $chain $position]
  set after_name [lindex $chain [expr {$position + 1}]]
  if {[string match {*.meta*} $before_name]} {
    continue
  }
  lassign [[$block findInst $before_name] getLocation] before_x before_y
  lassign [[$block findInst $after_name] getLocation] after_x after_y
  set cost [expr {abs($before_x - $flag_x) + abs($before_y - $flag_y) + abs($after_x - $flag_x) + abs($after_y - $flag_y) \
                  - abs($before_x - $after_x) - abs($before_y - $after_y)}]
  if {$cost < $best_cost} {
    set best $position
    set best_cost $cost
  }
}
set after_name [lindex $chain [expr {$best + 1}]]
set scan_input [[$block findInst $after_name] findITerm SI]
set scan_net [$scan_input getNet]
$scan_input disconnect
[$flag findITerm SI] connect $scan_net
$scan_input connect $flag_n
set flag_name [$flag getName]
set chain [linsert $chain [expr {$best + 1}] $flag_name]
puts "eco: copy flag stitched after [lindex $chain $best], before $after_name, chain 15 now [llength $chain] flops"

set listing [open $build_dir/scan_chains.txt w]
set file [open $start_listing]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] ne $chain_input} {
    puts $listing $line
  }
}
close $file
set position 0
foreach name $chain {
  puts $listing "$chain_input pclk [incr position] $name"
}
close $listing

# ROUTING
# Every net whose pins changed loses its wires and is routed again; the
# rest keep theirs.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict set touched [$scan_net getName] $scan_net
set touched_nets [dict values $touched]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $added] cells added, [llength $touched_nets] nets to route"
set file [open $build_dir/eco_nets.txt w]
foreach net $touched_nets {
  puts $file [$net getName]
}
close $file

global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt
fill_rows
route_in_detail $build_dir/eco_drc.rpt $signal_layers
write_db $build_dir/eco.odb
exit
