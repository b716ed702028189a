# Coosa-BRC shared layout setup

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Read the technology, the cells of every threshold and the memories
proc read_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Open the database of an earlier stage
proc read_stage {stage} {
  global build design
  read_views
  read_db $build/$stage/$design.odb
}

# Read the functional constraints and the wire values
proc read_timing {} {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Give M8 and M9 the extraction rules' resistance, which the kit's values
  # leave out and the power grid analysis needs
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  read_sdc $::env(FUNC_SDC)

  # Free the scan enable, which the functional constraints hold low, so that
  # the enable gets a buffer tree and the shift paths get hold repair.
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]

  # With the scan_out gates, leave scan_en to scan_out untimed here. Function
  # holds scan_en low, so the path exists only in shift, where sign-off and
  # the scan_out arc check time it against the shift budgets.
  if {[info exists ::env(SCAN_OUT_GATING)] && $::env(SCAN_OUT_GATING)} {
    set_false_path -from [get_ports $::env(SCAN_ENABLE)] -to [get_ports {scan_out[*]}]
  }

  set_dont_use $::env(DONT_USE_CELLS)
}

# Save the stage's database, and its DEF where later tools need one
proc write_stage {stage {def 0}} {
  global build design
  file mkdir $build/$stage
  write_db $build/$stage/$design.odb
  if {$def} {
    write_def $build/$stage/$design.def
  }
}
