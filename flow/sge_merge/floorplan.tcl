# OUTLINE
# Release 1.1's outline as a fixed figure, so that the abstract and every pin
# stay as they were. Derived from area at 53%, the width sat 0.8 um2 below a
# step. The report gives the utilization at this size.
set die_width 70.848
set die_height $partition_height
set area [measured_area]
puts [format "outline: cells %.1f + scan %.1f (%d flops) + macros %.1f = %.1f um2 in %.3f x %.3f um, %.1f%% used" \
        [dict get $area cells] [dict get $area uplift] [dict get $area flops] [dict get $area macros] \
        [dict get $area total] $die_width $die_height [expr {100.0 * [dict get $area total] / ($die_width * $die_height)}]]
init_outline $die_width $die_height

# MACROS
# Along the north edge in two face-to-face pairs at release 1.1's origins,
# each pair sharing a logic channel: the outer macros sit against the west and
# east edges and the inner two stand back to back in the middle, 1.08 um
# apart, since abutted their obstructions came closer than the minimum
# spacing. Their pins fall on M4 tracks.
set block [ord::get_db_block]
set rams [instances_of fakeram7_256x32]
set ram_width [ord::dbu_to_microns [[[lindex $rams 0] getMaster] getWidth]]
foreach {name x y orientation} {
  u_a_indexes.u_ram  0      15.216 MY
  u_a_pointers.u_ram 26.514 15.216 R0
  u_b_indexes.u_ram  35.964 15.216 MY
  u_b_pointers.u_ram 62.478 15.216 R0
} {
  place_fixed [$block findInst $name] $x $y $orientation
}
set channel [expr {26.514 - $ram_width}]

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
