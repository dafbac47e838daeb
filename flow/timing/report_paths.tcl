source [file dirname [info script]]/../common/stage.tcl

# READ
# A level's database of the named stage with the wires' estimate that the
# stage wrote, one SPEF a corner
set stage $::env(STAGE)
read_stage $build_dir/$stage.odb 1
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/${stage}_$corner.spef
}

# PATHS
# REPORT holds report_checks arguments, one set a line.
foreach line [split $::env(REPORT) "\n"] {
  if {[string trim $line] ne ""} {
    report_checks {*}$line -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}
exit
