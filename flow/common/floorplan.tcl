source [file dirname [info script]]/stage.tcl

# READ
read_kit $macro_masters
foreach block $blocks {
  read_lef $::env(BLOCK_DIR)/$block/$block.lef
  read_liberty $::env(BLOCK_DIR)/$block/${block}_ss.lib
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set_kit_parasitics
set_dont_use $dont_use_cells

# OUTLINE, MACROS AND PINS
source $flow_dir/$level/floorplan.tcl

# TAPS
# The halo cuts rows beside every macro and block, and channels narrower than
# twice the halo lose their rows altogether, so no short row goes untapped.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# GRID
source $flow_dir/common/grid.tcl

# SCAN SWAP
scan_swap scan_en

# SPARE CELLS
# Fixed before global placement. Groups stand at most 50 um from any row
# point, which leaves 10 um of the 60 um reach for the group's own spread.
source $flow_dir/common/spare.tcl
add_spare_groups 60.0 10.0 $build_dir/spare_cells.txt

# REPORT
report_design_area

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
exit
