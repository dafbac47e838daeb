# KIT VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set threshold_flavours {L SL}
set liberty_flavours {LVT SLVT}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set site_width 0.054

# Every placed origin that carries pins or straps is a multiple of this, so tile,
# merge and top agree on M5 (0.048), M7 (0.064) and the site (0.054).
set placement_pitch 1.728
# Likewise the spine height, a multiple of the row (0.27) and of the M6 pitch (0.064)
set spine_height 8.64

# GRID STRAPS
# layer: first centre, pitch of a VDD and VSS pair, width, spacing between them.
# Partitions and the top share them, so the top's M6 in the spine and channels
# continues the partitions' straps.
set straps {
  M5 {0.3 5.4 0.12 0.072}
  M6 {0.513 5.4 0.288 0.096}
}

# DONT USE
# The kit's barred sizes, and the Q-output flops, which have no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# The kit's hold-buffer cells fall under the barred sizes, but each gives
# about twice the delay of a BUFx2 in less or equal area. Hold repair alone
# may use them: freed for every repair, they became port and rebuffering
# cells too. They were tried on the merge partition first, where they
# placed, routed and passed DRC in every window that the trial's draws
# checked. Only the low-threshold ones are freed, as the others give less
# delay for more leakage.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The flow runs at the slow corner; the views of a partition are written at
# each corner in a session of its own.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

proc read_kit {macro_masters} {
  global lef_dir lib_dir liberty_flavours threshold_flavours corner
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour $threshold_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach flavour $liberty_flavours {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
    read_liberty $lib_dir/$master.lib
  }
}

proc set_kit_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # M8 and M9 carry only the top's grid, and the kit gives them no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# SLOW AND FAST CORNERS
# Setup is repaired at SS and hold at FF in one session. The macros ship a
# single typical view, which stands for both corners, and the SDC derates it.
proc read_kit_corners {macro_masters blocks block_dir} {
  global lef_dir lib_dir liberty_flavours threshold_flavours
  define_corners SS FF
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour $threshold_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
  foreach block $blocks {
    read_lef $block_dir/$block/$block.lef
  }
  foreach corner {SS FF} {
    foreach flavour $liberty_flavours {
      foreach lib [glob $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
    foreach block $blocks {
      read_liberty -corner $corner $block_dir/$block/${block}_[string tolower $corner].lib
    }
  }
}
