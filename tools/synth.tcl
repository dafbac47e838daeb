# ARGUMENTS
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    set option($key) $value
}
foreach key {top out sdc files} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
set top $option(top)
set out $option(out)
set macros [expr {[info exists option(macros)] ? [split $option(macros) ,] : {}}]
set boxes [expr {[info exists option(boxes)] ? [split $option(boxes) ,] : {}}]
set threads [expr {[info exists option(threads)] ? $option(threads) : 4}]
file mkdir $out

# LIBRARIES
# The slow corner only. LVT comes first, so that it sets the units and gives
# flops, ties and buffers; SLVT follows for late paths, and its share of cells
# is reported below against the 35% limit. Macro views come last because they
# are written in ns and pF.
set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
foreach macro $macros {
    read_liberty $kit/$macro.lib
}

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin. The platform also bars the xp and
# x1p sizes, scan flops (the flow swaps them in) and clock gates, which
# leaves the instantiated ICGx1 alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_L

# REGISTERS
# Registers keep their names and polarity and are neither merged nor dropped
# when constant, because the sign-off RTL comparison pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# DESIGN
set sources {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne ""} { lappend sources $line }
}
close $list
set read_words [list -top $top]
foreach box $boxes {
    lappend read_words -blackbox $box
}
read_rtl {*}$read_words {*}$sources
set_thread_count $threads
read_sdc -read_dir /opt/signoff $option(sdc)

# Synthesis margin: a late cell derate above the constraints' own, so that
# sums and their carry networks are built for what layout loses after them
if {[info exists option(late_derate)]} {
    set_timing_derate -late $option(late_derate) -cell_delay
}

# An always-enabled gate would otherwise be dropped, and the flow counts on
# every instantiated gate being there.
set gates [get_cells -quiet -hierarchical u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
file delete -force $out/stages
synthesize -effort high -stages $out/stages
report_results > $out/synth_results.rpt
report_estimate > $out/synth_estimate.rpt
report_checks -path_count 4 > $out/synth_paths.rpt
report_cell_usage > $out/synth_cells.rpt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat -paths $out/synth.v

# CELLS AND AREA BY UNIT
# A unit is the instance path down to its first u_ name, with generate
# indexes folded, so that the 16 processing elements count as one row.
set netlist [open $out/synth.v]
set text [read $netlist]
close $netlist
array set unit_cells {}
array set unit_area {}
array set vt_cells {L 0 SL 0}
set macro_cells 0
set box_names {}
set macro_area 0.0
set logic_cells 0
set logic_area 0.0
foreach {line master name} [regexp -all -inline -line {^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s+\(} $text] {
    if {$master in $boxes} {
        lappend box_names [string trimleft $name \\]
        continue
    }
    set libcell [lindex [get_lib_cells -quiet */$master] 0]
    if {$libcell eq ""} {
        continue
    }
    set area [get_property $libcell area]
    set name [string trimleft $name \\]
    set unit "(own logic)"
    set path {}
    foreach part [split $name .] {
        lappend path [regsub -all {\[[0-9]+\]} $part {[*]}]
        if {[string match u_* $part]} {
            set unit [join $path .]
            break
        }
    }
    if {[regexp {_ASAP7_75t_(L|SL)$} $master -> vt]} {
        incr vt_cells($vt)
        incr logic_cells
        set logic_area [expr {$logic_area + $area}]
    } else {
        incr macro_cells
        set macro_area [expr {$macro_area + $area}]
    }
    if {![info exists unit_cells($unit)]} {
        set unit_cells($unit) 0
        set unit_area($unit) 0.0
    }
    incr unit_cells($unit)
    set unit_area($unit) [expr {$unit_area($unit) + $area}]
}

set slvt_pct [expr {$logic_cells ? 100.0 * $vt_cells(SL) / $logic_cells : 0.0}]
set report [open $out/synth_area.rpt w]
puts $report [format "%-40s %9s %12s" unit cells "area (um2)"]
foreach unit [lsort [array names unit_cells]] {
    puts $report [format "%-40s %9d %12.1f" $unit $unit_cells($unit) $unit_area($unit)]
}
puts $report ""
puts $report [format "%-40s %9d %12.1f" "standard cells" $logic_cells $logic_area]
puts $report [format "%-40s %9d %12.1f" "macros" $macro_cells $macro_area]
puts $report [format "%-40s %9d" "partitions (black boxes)" [llength $box_names]]
puts $report [format "%-40s %9d" "LVT cells" $vt_cells(L)]
puts $report [format "%-40s %9d" "SLVT cells" $vt_cells(SL)]
puts $report [format "%-40s %9.1f" "SLVT share (%)" $slvt_pct]
close $report

set summary [open $out/synth_summary.txt w]
puts $summary "level $top"
puts $summary "cells $logic_cells"
puts $summary "macros $macro_cells"
puts $summary [format "area_um2 %.1f" [expr {$logic_area + $macro_area}]]
puts $summary [format "logic_area_um2 %.1f" $logic_area]
puts $summary [format "slvt_pct %.1f" $slvt_pct]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
close $summary

if {$slvt_pct > 35.0} {
    error [format "SLVT share %.1f%% is over the 35%% limit" $slvt_pct]
}
