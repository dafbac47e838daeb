source [file dirname [info script]]/../common/stage.tcl

# READ
# One database with its extracted parasitics, in the mode that SDC_MODE gives
read_kit_corners $macro_masters $blocks $::env(BLOCK_DIR)
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SLACK BY CORNER
set file [open $::env(OUT) w]
foreach corner {SS FF} {
  foreach {check side} {setup max hold min} {
    set slack [worst_slack -$side -scene $corner]
    puts $file [format "%s\t%s\t%s\t%.1f" $::env(SDC_MODE) $corner $check $slack]
  }
}
close $file
exit
