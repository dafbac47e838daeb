# OUTLINE
# Release 1.1's outline as a fixed figure, so that the abstract and every pin
# stay as they were: the west end holds the merge partition as a block and the
# top's own cells and value macros, the tiles follow with a channel before
# each, and a strip closes the east end. Derived from area at 53%, the west
# end sat within one placement pitch of a step. The report gives the
# utilization of the west end at this size.
set west_width 202.176
set tile_width 117.504
set die_width [expr {$west_width + 4 * ($channel_width + $tile_width) + $east_strip}]
set area [measured_area]
set partition_height [expr {$die_height - $spine_height}]
puts [format "outline: top cells %.1f + scan %.1f (%d flops) + macros and blocks %.1f um2, die %.3f x %.3f um, west end %.3f um" \
        [dict get $area cells] [dict get $area uplift] [dict get $area flops] [dict get $area macros] \
        $die_width $die_height $west_width]
init_outline $die_width $die_height

# PARTITIONS AND MACROS
# Release 1.1's origins. The tiles lie in a row east of the west end above the
# spine, all R0. The merge partition sits under the value macros, against the
# channel to tile 0, where its pairs meet the dispatcher. The value macros
# stand in a row against the north edge in back-to-back pairs, so that each
# channel between pairs is shared by the pins of two macros; the two of a
# pair stand 1.08 um apart, since abutted on the site grid their obstructions
# came closer than the minimum spacing. The row sits 0.024 um low so that the
# M4 pins fall on tracks.
set block [ord::get_db_block]
foreach {name x y orientation} {
  u_tile_0            205.632 8.64   R0
  u_tile_1            326.592 8.64   R0
  u_tile_2            447.552 8.64   R0
  u_tile_3            568.512 8.64   R0
  u_merge             131.328 8.64   R0
  u_a_values_0.u_ram  24.624  66.096 R0
  u_a_values_1.u_ram  42.444  66.096 MY
  u_b_values_0.u_ram  83.808  66.096 R0
  u_b_values_1.u_ram  101.628 66.096 MY
  u_b_values_2.u_ram  142.992 66.096 R0
  u_b_values_3.u_ram  160.812 66.096 MY
} {
  place_fixed [$block findInst $name] $x $y $orientation
}

# PINS
# Release 1.1's pin shapes, from a table written out of its final DEF, so that
# the abstract stays as it was. Every signal pin is on the west edge.
set tech [ord::get_db_tech]
set table [open $flow_dir/sge_top/pins_1_1.txt]
set placed 0
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
  incr placed
}
close $table
set ports [llength [port_bits *]]
if {$placed != $ports} {
  error "pin table holds $placed pins for $ports ports"
}

# COLUMN IN FRONT OF TILE 0
# The dispatch segment to tile 0 has 45% of the cycle on the top's side.
# Placement put 354 cells, 198 of them the dispatcher's, in the column between
# the last B value macro and tile 0's west pins. A region whose group holds no
# cell keeps the legalizer from placing any other cell in the lower 40 um of
# that column. With the column clear, the top gained 11.5 ps of setup at
# sign-off and its worst port register came 5 ps nearer the register mean. A
# region that held the dispatch register itself overflowed global routing in
# this column.
set last_macro [$block findInst u_b_values_3.u_ram]
set first_tile [$block findInst u_tile_0]
set merge [$block findInst u_merge]
set column_x0 [[$last_macro getBBox] xMax]
set column_x1 [[$first_tile getBBox] xMin]
set column_y0 [[$merge getBBox] yMax]
set column_y1 [expr {$column_y0 + 40000}]
set region [odb::dbRegion_create $block dispatch_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $column_x0 $column_y0 $column_x1 $column_y1
odb::dbGroup_create $region dispatch_column_keepout
puts [format "column kept clear: %.1f x %.1f um" [expr {($column_x1 - $column_x0) / 1000.0}] [expr {($column_y1 - $column_y0) / 1000.0}]]
