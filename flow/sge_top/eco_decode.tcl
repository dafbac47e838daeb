source [file dirname [info script]]/../common/stage.tcl

# OPEN
# The start is a copy of release 1.2's final top. No cell is added, moved,
# resized or removed: the change rewires spare cells of the top where they
# stand, and only wires and vias change.
read_stage $build_dir/start.odb 1
set block [ord::get_db_block]
global_route -start_incremental

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc pin_net {inst_name pin} {
  return [[[find_inst $inst_name] findITerm $pin] getNet]
}

# TAPS
# Nets of release 1.2's APB slave that the change reads. The decode terms
# have generated names, so each is checked by simulation of the start
# netlist before the ECO runs (flow/sge_top/eco_taps.py).
set unmapped [find_net {u_regs.u_apb._0291_}]
set low_words [find_net {u_regs.u_apb._0301_}]
set error_flop {u_regs.u_apb.apb_pslverr$_DFF_P_}
set id_flop {u_regs.u_apb.apb_prdata[1]$_DFFE_PP_}

# Address bit 2 as the logic reads it, behind its port buffer
set port_net [[$block findBTerm {apb_paddr[2]}] getNet]
set port_loads [$port_net getITerms]
set port_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "eco: apb_paddr\[2\] has no single port buffer"
}
set address_2 [[$port_buffer findITerm Y] getNet]

# For ID and every unmapped address, the ready flop's next state is an
# access taken outside reset.
set taken [pin_net {u_regs.u_apb.apb_pready$_DFF_P_} D]
set error_next_old [pin_net $error_flop D]
set id_next_old [pin_net $id_flop D]

# SPARE CELLS
# A used spare keeps its name and place. Its dont-touch and that of its tie
# net are lifted, its inputs leave the tie, and its output drives a new net.
set used {}
set changed {}
proc use_spare {name function inputs output} {
  set inst [find_inst $name]
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      dict set ::changed [$tie getName] $tie
    }
    $iterm disconnect
    $iterm connect $net
    dict set ::changed [$net getName] $net
  }
  if {[$::block findNet $output] ne "NULL"} {
    error "eco: a net $output exists already"
  }
  set out [odb::dbNet_create $::block $output]
  [$inst findITerm Y] connect $out
  dict set ::changed $output $out
  lappend ::used [list $inst $function]
  return $out
}

# A register's D pin moves from its old next state to a new net.
proc move_d {register net} {
  set d [[find_inst $register] findITerm D]
  dict set ::changed [[$d getNet] getName] [$d getNet]
  $d disconnect
  $d connect $net
}

# ERROR RESPONSE
# pslverr next = old next | (taken & unmapped), as AOI22 and an inverter
set error_next_n [use_spare spare_0_aoi22_0 "not (taken and unmapped, or old error next)" \
  [list A1 $taken A2 $unmapped B1 $error_next_old B2 $error_next_old] u_regs.u_apb.eco_error_next_n]
set error_next [use_spare spare_0_inv_0 "error next" [list A $error_next_n] u_regs.u_apb.eco_error_next]
move_d $error_flop $error_next

# ID BIT 1
# prdata[1] next = old next | (taken & word 0 or 1 & !paddr[2]), as NAND2,
# an inverter and OAI21
set id_taken_n [use_spare spare_0_nand2_0 "not (taken and word 0 or 1)" [list A $taken B $low_words] \
  u_regs.u_apb.eco_id_taken_n]
set id_next_old_n [use_spare spare_0_inv_1 "not old read data bit 1 next" [list A $id_next_old] \
  u_regs.u_apb.eco_id_next_old_n]
set id_next [use_spare spare_0_oai21_0 "read data bit 1 next" [list A1 $id_taken_n A2 $address_2 B $id_next_old_n] \
  u_regs.u_apb.eco_id_next]
move_d $id_flop $id_next

# USED SPARES
set file [open $build_dir/used_spares.txt w]
puts $file "# instance cell x y function"
foreach entry $used {
  lassign $entry inst function
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $function]
}
close $file

# ROUTING
# Every net whose pins changed loses its wires and is routed again on the
# signal layers; the rest keep theirs.
set file [open $build_dir/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $file $name
}
close $file
puts "eco: [llength $used] spare cells used, [dict size $changed] nets to route"

global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt
route_in_detail $build_dir/eco_drc.rpt $signal_layers
write_db $build_dir/eco.odb
exit
