# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELLS
# Rails on M1 and M2, M5 and M6 straps at 5.4 um. A partition's M6 straps
# are its supply pins.
if {$grid_kind eq "partition"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# At the top the M6 straps are shifted by the spine, so that they line up with
# the partitions' own.
set m6_origin [expr {$grid_kind eq "top" ? $spine_height : 0.0}]
foreach layer {M5 M6} origin [list 0.0 $m6_origin] {
  lassign [dict get $straps $layer] first pitch width spacing
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {fmod($first + $origin, $pitch)}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# TOP LAYERS
# M7 runs north-south over the whole engine, M8 and M9 carry the chip's
# supply down. The via pitches keep V6 and V8 cuts at the deck's spacing.
# M8 and M9 carry no signals, and at 0.4 ohm a square they set most of the
# top's drop: at a pitch of 21.6 um the drop on VDD was 2.06% against the
# top's 2.0% share, with no M8 strap in the top 14 um of the die. At 10.8 um
# each rail has twice the straps, and an M8 pair runs 3.5 um from the north
# edge. The straps stay 1.6 um wide, under the deck's widest M8 and M9.
if {$grid_kind eq "top"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# MACROS
# M5 straps across each macro reach its M4 supply pins and rise to the M6
# straps above.
define_pdn_grid -macro -cells $macro_masters -name rams -voltage_domains CORE \
  -halo "$row_halo_x $row_halo_y $row_halo_x $row_halo_y"
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

# PARTITIONS
# The M7 straps join each partition's M6 straps where they cross.
if {$blocks ne ""} {
  define_pdn_grid -macro -cells $blocks -name partitions -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen
