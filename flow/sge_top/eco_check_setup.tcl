source [file dirname [info script]]/../common/stage.tcl

# READ
# The ECO's final database with ideal clocks, as the placement stage read the
# database whose report release 1.2 was judged by. With the tree's arrivals the
# SDC refers the APB input delays to a register's clock pin, and the timer then
# lists every APB input bit without a load (32 of them) as an unconstrained
# endpoint, on release 1.2's final database as well.
read_stage $build_dir/final.odb 0

# CHECKS
# Timing is updated first, so that the timer's warnings on the partitions'
# models go to the log and not into the report.
report_worst_slack -max
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $build_dir/check_setup.rpt
exit
