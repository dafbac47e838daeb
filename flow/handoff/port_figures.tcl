# PORT GROUPS
set input_groups {s_axis_tdata s_axis_tvalid s_axis_tlast m_axis_tready apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}
set output_groups {s_axis_tready m_axis_tdata m_axis_tvalid m_axis_tlast apb_prdata apb_pready apb_pslverr}

# FIGURES
# One line a group and check: the worst slack of an input group, and the
# latest (setup) or earliest (hold) clock-to-output of an output group, taken
# over the paths that a clock launches. A group without a timed path, such as
# an input that drives nothing, gets none.
proc write_port_figures {file_name checks} {
  set file [open $file_name w]
  foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    foreach group $::input_groups {
      set paths [find_timing_paths -from [get_ports $group*] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      set slack none
      if {[llength $paths]} {
        set slack [format %.2f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
      }
      puts $file [join [list $group $check slack $slack] \t]
    }
    foreach group $::output_groups {
      set ports [get_ports $group*]
      set paths [find_timing_paths -from [all_clocks] -to $ports -path_delay $side \
                   -group_path_count [expr {2 * [llength $ports]}] -endpoint_path_count 2]
      set arrival none
      if {[llength $paths]} {
        set arrival [format %.2f [tcl::mathfunc::$side {*}[lmap path $paths {get_property $path arrival}]]]
      }
      puts $file [join [list $group $check clock-to-output $arrival] \t]
    }
  }
  close $file
}
