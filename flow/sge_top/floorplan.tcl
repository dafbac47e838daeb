# PARTITIONS AND MACROS
set tiles [instances_of sge_tile]
set merge [lindex [instances_of sge_merge] 0]
set values [instances_of fakeram_256x128]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set merge_master [$merge getMaster]
set merge_width [ord::dbu_to_microns [$merge_master getWidth]]
set merge_area [master_area [$merge_master getName]]
set value_master [[lindex $values 0] getMaster]
set value_width [ord::dbu_to_microns [$value_master getWidth]]
set value_height [ord::dbu_to_microns [$value_master getHeight]]
set value_area [expr {[llength $values] * [master_area [$value_master getName]]}]

# OUTLINE
# The west end holds the merge partition as a block, and the top's own cells
# (plain flops counted as scan flops) and value macros at 53%. It is never
# narrower than the macro row with four channels of 14 um of rows.
set partition_height [expr {$die_height - $spine_height}]
set area [measured_area]
set own_area [expr {[dict get $area cells] + [dict get $area uplift] + $value_area}]
set west_width [snap_up [expr {max(($own_area / $utilization + $merge_area) / $partition_height,
                                   [llength $values] * $value_width + 4 * ($least_macro_channel + 2 * $row_halo_x))}] \
                  $placement_pitch]
set die_width [expr {$west_width + [llength $tiles] * ($channel_width + $tile_width) + $east_strip}]
puts [format "outline: top cells %.1f + scan %.1f (%d flops) + value macros %.1f, merge %.1f um2, west end %.3f um, %.1f%% used" \
        [dict get $area cells] [dict get $area uplift] [dict get $area flops] $value_area $merge_area $west_width \
        [expr {100.0 * ($own_area + $merge_area) / ($west_width * $partition_height)}]]
init_outline $die_width $die_height

# TILES
# In a row east of the west end, all R0, above the spine.
set x [expr {$west_width + $channel_width}]
foreach inst $tiles {
  place_fixed $inst $x $spine_height R0
  set x [expr {$x + $tile_width + $channel_width}]
}

# MERGE
# Under the value macros, against the channel to tile 0, where its pairs
# meet the dispatcher.
place_fixed $merge [expr {$west_width - $merge_width}] $spine_height R0

# VALUE MACROS
# A row against the north edge in back-to-back pairs, so that each channel
# between pairs is shared by the pins of two macros. The row sits 0.024 um
# low so that the M4 pins fall on tracks. The two of a pair stand 1.08 um
# apart: abutted on the site grid, their obstructions came closer than the
# minimum spacing.
set pair_gap 1.08
set pairs [expr {[llength $values] / 2}]
set gap [expr {($west_width - [llength $values] * $value_width - $pairs * $pair_gap) / 4}]
set value_y [snap_down [expr {$die_height - $value_height}] 0.048]
set x $gap
foreach {west east} $values {
  set west_x [snap_down $x $site_width]
  place_fixed $west $west_x $value_y R0
  place_fixed $east [snap_up [expr {$west_x + $value_width + $pair_gap}] $site_width] $value_y MY
  set x [expr {$x + 2 * $value_width + $pair_gap + $gap}]
}

# PINS
# Every signal pin on the west edge. Clocks, resets and test controls enter
# at the spine, where their trees and pipelines start.
set spine_pins [concat [port_bits clk] [port_bits pclk] [port_bits rst_n] [port_bits presetn] \
                  [port_bits scan_en] [port_bits scan_mode]]
set_io_pin_constraint -pin_names $spine_pins -region left:0-[expr {$spine_height - 0.5}]
set other_pins {}
foreach name [port_bits *] {
  if {$name ni $spine_pins} {
    lappend other_pins $name
  }
}
set_io_pin_constraint -pin_names $other_pins -region left:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
