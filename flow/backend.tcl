# Coosa-BRC setup after placement

source flow/common.tcl

set corners {ss ff}
set corner_name(ss) SS
set corner_name(ff) FF

# Read the technology, the cells and the memories at the slow and fast
# corners. The memories have a typical view only, so both corners share it.
# The kit's SIMPLE library at FF comes twice: only the releases of 2021 and
# 2022 are read, as at SS.
proc read_corner_views {} {
  global platform corners corner_name
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
      foreach group {INVBUF SIMPLE AO OA SEQ} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$corner_name($corner)_nldm_2{1,2}*.lib*] {
          read_liberty -corner $corner $lib
          lappend ::corner_libs($corner) $lib
        }
      }
    }
    foreach macro $::env(MACROS) {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
      lappend ::corner_libs($corner) $platform/lib/NLDM/$macro.lib
    }
  }
}

# Open an earlier stage's database at both corners
proc read_stage_corners {stage} {
  global build design
  read_corner_views
  read_db $build/$stage/$design.odb
}

# Read both modes at both corners. With the tree built, clocks are
# propagated and port budgets are taken again from the registers' mean clock
# arrival. The clocks join only in shift mode, where the chains and held
# crossings between them get their hold checks.
proc read_modes {built} {
  global corners
  set ::clock_tree_built $built
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5

  read_sdc -mode func $::env(FUNC_SDC)
  set_mode shift
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty $::corner_libs($corner)
  }
  read_sdc -mode shift $::env(SHIFT_SDC)
  if {$built} {
    foreach mode {func shift} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
  set_dont_use $::env(DONT_USE_CELLS)
}

# Free the delay cells for hold repair, in RVT only
proc allow_hold_cells {} {
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
}

# Worst slack of one kind at one corner, in ps
proc corner_slack {corner kind} {
  with_output_to_variable text [list report_checks -path_delay $kind -corner $corner -group_path_count 1 \
    -format end -digits 1]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Count cells by threshold voltage and sum their area, fill left out
proc cell_figures {} {
  set counts [dict create RVT 0 LVT 0 SLVT 0]
  set area 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match TAPCELL* $name]} continue
    switch -glob -- $name {
      *_ASAP7_75t_R { dict incr counts RVT }
      *_ASAP7_75t_L { dict incr counts LVT }
      *_ASAP7_75t_SL { dict incr counts SLVT }
    }
  }
  set logic [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
  set text [format "cells %d area %.1f um2" $logic $area]
  dict for {vt count} $counts {
    append text [format " %s %d (%.1f%%)" $vt $count [expr {100.0 * $count / max($logic, 1)}]]
  }
  return $text
}

# Record a stage's figures in its folder and in the run log
proc record_figures {stage started {extra ""}} {
  global build
  set wns [corner_slack ss max]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set line [format "%s %s: %d s, setup WNS %s ps TNS %.1f ps (SS), hold %s ps (SS) %s ps (FF), shift setup %s ps (SS), shift hold %s ps (SS) %s ps (FF), %s%s" \
    [clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $stage [expr {[clock seconds] - $started}] \
    $wns $tns [corner_slack ss min] [corner_slack ff min] [corner_slack shift_ss max] [corner_slack shift_ss min] \
    [corner_slack shift_ff min] [cell_figures] $extra]
  puts "$stage: $line"
  file mkdir $build/$stage
  set out [open $build/$stage/figures.txt w]
  puts $out $line
  close $out
  if {[info exists ::env(RUN_LOG)]} {
    set log [open $::env(RUN_LOG) a]
    puts $log $line
    close $log
  }
}

# Count the markers in a router's violation report
proc drc_count {file} {
  if {![file exists $file]} {
    return "none reported"
  }
  set report [open $file]
  set count [llength [lsearch -all -regexp [split [read $report] \n] {^\s*violation type}]]
  close $report
  return $count
}
