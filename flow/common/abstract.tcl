source [file dirname [info script]]/stage.tcl

# READ
# One corner a session, so the view takes that corner's clock-to-output. A
# driving cell on any port would be counted into the view's arcs, so the
# SDC is read with set_driving_cell turned off.
# The shift views are written apart from the func views and read the
# partitions' shift views.
read_kit $macro_masters
set suffix [string tolower $corner]
if {$::env(SDC_MODE) eq "shift"} {
  set suffix shift_$suffix
}
foreach block $blocks {
  read_lef $::env(BLOCK_DIR)/$block/$block.lef
  read_liberty $::env(BLOCK_DIR)/$block/${block}_$suffix.lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# VIEWS
# The abstract's blockages reach 0.023 um past the outline, where the top's
# wires meet the pins, so they are cut back to the outline. The engine's
# abstract, for the chip, keeps its blockages to its signal layers and gives
# every strap of the chip's layers in full as a supply pin, since the writer
# lists only the ends of the M8 straps. Its shapes are cut back to the
# outline too.
if {$suffix eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set file [open $build_dir/$design.lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set section ""
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set section [expr {$pin in {VDD VSS} ? "supply" : "pin"}]
    } elseif {[regexp {^\s*OBS} $line]} {
      set section obstruction
    } elseif {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line] || ($section eq "obstruction" && [regexp {^\s*END\s*$} $line])} {
      set section ""
    }
    if {$section eq "supply" && [info exists abstract_supply_layers]} {
      if {[regexp {^\s*PORT} $line]} {
        lappend kept $line
        set net [[ord::get_db_block] findNet $pin]
        foreach strap_layer $abstract_supply_layers {
          lappend kept "      LAYER $strap_layer ;"
          foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
              if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} {
                continue
              }
              lappend kept [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                [expr {max([ord::dbu_to_microns [$box xMin]], 0.0)}] [expr {max([ord::dbu_to_microns [$box yMin]], 0.0)}] \
                [expr {min([ord::dbu_to_microns [$box xMax]], $width)}] [expr {min([ord::dbu_to_microns [$box yMax]], $height)}]]
            }
          }
        }
        continue
      }
      if {[regexp {^\s*(LAYER|RECT)} $line]} {
        continue
      }
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] || [regexp {^\s*RECT} $line]} {
      if {$section eq "obstruction" && [info exists abstract_obstruction_layers] && $layer ni $abstract_obstruction_layers} {
        continue
      }
    }
    if {($section eq "obstruction" || [info exists abstract_supply_layers])
        && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x1 y1 x2 y2 tail]} {
      set line [format "%s%.3f %.3f %.3f %.3f%s" $head [expr {max($x1, 0.0)}] [expr {max($y1, 0.0)}] \
                  [expr {min($x2, $width)}] [expr {min($y2, $height)}] $tail]
    }
    lappend kept $line
  }
  set file [open $build_dir/$design.lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
write_timing_model -library_name ${design}_$suffix $build_dir/${design}_$suffix.lib
exit
