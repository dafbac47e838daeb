# OUTLINE
# Release 1.1's outline as a fixed figure, so that the abstract and every pin
# stay as they were. Derived from area at 53%, the width sat within one
# placement pitch of a step. The report gives the utilization at this size.
set die_width 117.504
set die_height $partition_height
set area [measured_area]
puts [format "outline: cells %.1f + scan %.1f (%d flops) + macros %.1f = %.1f um2 in %.3f x %.3f um, %.1f%% used" \
        [dict get $area cells] [dict get $area uplift] [dict get $area flops] [dict get $area macros] \
        [dict get $area total] $die_width $die_height [expr {100.0 * [dict get $area total] / ($die_width * $die_height)}]]
init_outline $die_width $die_height

# MACROS
# Two columns of two against the north, west and east edges, at release 1.1's
# origins. The west column is mirrored so that the pins of all four face the
# datapath column between them, and the two of a column stand 1.08 um apart:
# abutted, the router found no way into the corner pins.
set block [ord::get_db_block]
foreach {name x y orientation} {
  u_psum_0.u_ram 0      94.656 MY
  u_psum_1.u_ram 0      46.8   MY
  u_psum_2.u_ram 84.254 94.656 R0
  u_psum_3.u_ram 84.254 46.8   R0
} {
  place_fixed [$block findInst $name] $x $y $orientation
}

# BUS PINS
# Each bus bit enters on one side and leaves on the other at the same height,
# on every other M6 track clear of the supply straps, so that neighbouring
# tiles join across the channel with straight wires. The band is centred on
# the outline.
set pairs {}
foreach bus {valid op tile slot first a b} {
  foreach name [port_bits disp_in_$bus*] {
    lappend pairs $name [string map {disp_in_ disp_out_} $name]
  }
}
foreach bus {valid data} {
  foreach name [port_bits drain_out_$bus*] {
    lappend pairs $name [string map {drain_out_ drain_in_} $name]
  }
}
foreach name [port_bits ret_out*] {
  lappend pairs $name [string map {ret_out ret_in} $name]
}
set bus_pitch 0.128
set bus_count [expr {[llength $pairs] / 2}]
set y [expr {($die_height - 1.2 * $bus_count * $bus_pitch) / 2}]
foreach {west east} $pairs {
  set y [clear_of_straps $y M6]
  pin_at $west left $y M6
  pin_at $east right $y M6
  set y [expr {$y + $bus_pitch}]
}

# SOUTH PINS
# Clock in the middle of the south edge under the datapath column, the rest
# beside it 0.96 um apart.
set south [concat {clk} [port_bits rst_n] [port_bits tile_id*] [port_bits scan_en] [port_bits scan_mode] \
             [port_bits scan_in*] [port_bits scan_out*]]
set x [expr {$die_width / 2}]
foreach name $south {
  set x [clear_of_straps $x M5]
  pin_at $name bottom $x M5
  set x [expr {$x + 0.96}]
}
