# OUTLINE
# Width from the measured area at 53%, with the plain flops counted as scan
# flops. It never falls below two macro columns and a 14 um datapath column.
set rams [instances_of fakeram7_64x256]
set ram_master [[lindex $rams 0] getMaster]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set area [measured_area]
set die_height $partition_height
set die_width [snap_up [expr {max([dict get $area total] / $utilization / $die_height,
                                  2 * $ram_width + 14.0 + 2 * $row_halo_x)}] $placement_pitch]
puts [format "outline: cells %.1f + scan %.1f (%d flops) + macros %.1f = %.1f um2, width %.3f um" \
        [dict get $area cells] [dict get $area uplift] [dict get $area flops] [dict get $area macros] \
        [dict get $area total] $die_width]
init_outline $die_width $die_height

# MACROS
# Two columns of two against the north, west and east edges. The west column
# is mirrored so that the pins of all four face the datapath column between
# them. Rows sit on a multiple of 0.048 um so that the M4 pins fall on tracks.
# The macros' pins run to their corners, so the two of a column stand 1.08 um
# apart: abutted, the router found no way into the corner pins.
set ram_gap 1.08
foreach inst $rams column {west west east east} tier {0 1 0 1} {
  set y [snap_down [expr {$die_height - ($tier + 1) * $ram_height - $tier * $ram_gap}] 0.048]
  if {$column eq "west"} {
    place_fixed $inst 0 $y MY
  } else {
    place_fixed $inst [expr {$die_width - $ram_width}] $y R0
  }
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
