# OUTLINE
# Width from the measured area at 53%, with the plain flops counted as scan
# flops, and at least wide enough for the four macros side by side.
set rams [instances_of fakeram7_256x32]
set ram_master [[lindex $rams 0] getMaster]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set area [measured_area]
set die_height $partition_height
set die_width [snap_up [expr {max([dict get $area total] / $utilization / $die_height,
                                  4 * $ram_width + 2 * (14.0 + 2 * $row_halo_x))}] $placement_pitch]
puts [format "outline: cells %.1f + scan %.1f (%d flops) + macros %.1f = %.1f um2, width %.3f um" \
        [dict get $area cells] [dict get $area uplift] [dict get $area flops] [dict get $area macros] \
        [dict get $area total] $die_width]
init_outline $die_width $die_height

# MACROS
# Along the north edge in two face-to-face pairs, each pair sharing a logic
# channel: the outer macros sit against the west and east edges and the inner
# two stand back to back in the middle. Their pins fall on M4 tracks.
# The middle two stand 1.08 um apart: abutted on the site grid, their
# obstructions came closer than the minimum spacing.
set ram_gap 1.08
set channel [expr {($die_width - 4 * $ram_width - $ram_gap) / 2}]
set ram_y [snap_down [expr {$die_height - $ram_height}] 0.048]
set middle_x [snap_down [expr {$ram_width + $channel}] $site_width]
set ram_x [list 0 $middle_x [snap_up [expr {$middle_x + $ram_width + $ram_gap}] $site_width] \
             [expr {$die_width - $ram_width}]]
foreach inst $rams x $ram_x orientation {MY R0 MY R0} {
  place_fixed $inst [snap_down $x $site_width] $ram_y $orientation
}

# PINS
# Writes and window controls come from the top's ingress on the west, pairs
# leave north out of the east channel towards the dispatcher, and clock,
# reset and scan come up from the spine.
set west [concat [port_bits wr_*] [port_bits win_*] [port_bits a_rows*]]
set north [concat [port_bits pair_*] [port_bits busy]]
set south [concat {clk} [port_bits rst_n] [port_bits scan_*]]
set y [expr {($die_height - 1.2 * [llength $west] * 0.256) / 2}]
foreach name $west {
  set y [clear_of_straps $y M6]
  pin_at $name left $y M6
  set y [expr {$y + 0.256}]
}
set x [expr {$die_width - $ram_width - ($channel + 1.2 * [llength $north] * 0.336) / 2}]
foreach name $north {
  set x [clear_of_straps $x M5]
  pin_at $name top $x M5
  set x [expr {$x + 0.336}]
}
set x [expr {$die_width / 2}]
foreach name $south {
  set x [clear_of_straps $x M5]
  pin_at $name bottom $x M5
  set x [expr {$x + 0.96}]
}
