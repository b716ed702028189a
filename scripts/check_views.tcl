# Coosa-BRC hand-off view session

set platform $::env(PLATFORM_DIR)
set session $::env(VIEW_SESSION)
set facts [open $::env(VIEW_FACTS) w]
source $::env(VIEW_SPEC)

# Write one fact line for the checker
proc fact {args} {
  puts $::facts [join $args " "]
  flush $::facts
}

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Read the cells and memories of one corner
proc read_kit_corner {corner} {
  global platform
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2{1,2}*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

proc read_kit_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
}

# Constrain the ports with zero external delay, each on its own clock at
# its pin, so that slack compares the block's own arcs
proc zero_port_delays {} {
  foreach {clock inputs outputs} $::port_clocks {
    if {[llength $inputs]} {
      set_input_delay -clock $clock 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
      set_output_delay -clock $clock 0 [get_ports $outputs]
    }
  }
}

proc port_slacks {corner} {
  foreach {clock inputs outputs} $::port_clocks {
    foreach port [get_ports [concat $inputs $outputs]] {
      fact slack $corner [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
    }
  }
}

# Read a constraints file and keep every message it gives
proc read_constraints {file} {
  utl::teeStringBegin
  set status [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$status} {
    fact message error [string map {\n " "} $message]
  }
  foreach line [split $log \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line] || [regexp -nocase {^(warning|error)} $line]} {
      fact message [string map {\n " "} $line]
    }
  }
}

# Linear interpolation in a one-dimensional table, extended at its ends
proc interpolate {index values x} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Clock tree path of a clock pin in a Liberty file, min or max, as its rise
# and fall tables interpolated at the given slew
proc clock_tree_path {file clock kind slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices "pin\\(\"?$clock\"?\\) \\x7b" $text found]} {
    error "no pin $clock in $file"
  }
  set start [lindex $found 0]
  set end [string first "pin(" $text [expr {$start + 5}]]
  set group [string range $text $start $end]
  set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]+)\"\\);\\s*\\x7d\\s*cell_fall\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]+)\"\\)"
  if {![regexp $pattern $group -> rise_template rise fall_template fall]} {
    error "no ${kind}_clock_tree_path on $clock in $file"
  }
  set result {}
  foreach template [list $rise_template $fall_template] values [list $rise $fall] {
    if {![regexp "lu_table_template\\($template\\) \\x7b\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
      error "no template $template in $file"
    }
    lappend result [interpolate [split $index ,] [split $values ,] $slew]
  }
  return $result
}

switch $session {
  abstract {
    # Read the abstract and build a one-instance test die from its pins
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(VIEW_LEF)
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "the LEF has no macro $design"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    fact size [um [$master getWidth]] [um [$master getHeight]] [$master getType]

    set widths {}
    set directions {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set kind [$mterm getSigType]
      if {$kind in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            fact supply $name $kind [[$box getTechLayer] getName] {*}[box_um $box]
          }
        }
        continue
      }
      set base $name
      set width 0
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        set width [expr {$bit + 1}]
      }
      if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
        dict set widths $base $width
      }
      dict set directions $base [string tolower [$mterm getIoType]]
    }
    foreach box [$master getObstructions] {
      fact obstruction [[$box getTechLayer] getName] {*}[box_um $box]
    }

    set verilog [open $::env(VIEW_WORK)/test_die.v w]
    puts $verilog "module test_die ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
      set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
      puts $verilog "  [dict get $directions $name] $range$name;"
    }
    puts $verilog "  $design u_block ([join [lmap name [dict keys $widths] {string cat . $name ( $name )}] {, }]);"
    puts $verilog "endmodule"
    close $verilog

    # Read the timing models, one corner each, before linking
    set corners [lmap file $liberty_files {string tolower [lindex $file 0]}]
    if {[llength $corners]} {
      define_corners {*}$corners
      foreach entry $liberty_files {
        lassign $entry corner file
        set corner [string tolower $corner]
        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_2*.lib*]
        read_liberty -corner $corner $file
      }
    }
    read_verilog $::env(VIEW_WORK)/test_die.v
    link_design test_die

    # Place the block in a die of the specification's outline, in each
    # orientation, and report where every pin lands
    set block [ord::get_db_block]
    $block setDieArea [odb::new_Rect 0 0 [expr {round($spec_die_width * $dbu)}] [expr {round($spec_die_height * $dbu)}]]
    fact die {*}[box_um [$block getDieArea]]
    set inst [$block findInst u_block]
    foreach orient {R0 MY} {
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation 0 0
      $inst setPlacementStatus FIRM
      fact placed $orient {*}[box_um [$inst getBBox]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
        fact pin $orient [$mterm getName] [join [lsort -unique $layers] ,] {*}[box_um [$iterm getBBox]]
      }
    }
    if {![llength $corners]} {
      close $facts
      exit
    }

    # Time the model against the port budgets. The neighbours' registers
    # are taken to be clocked between the model's earliest and latest
    # clock tree path, as the block's own budgets count from the mean
    # arrival at its registers.
    set timed_clocks {}
    foreach {clock period setup_uncertainty hold_uncertainty} $clocks {
      if {![llength [get_ports -quiet $clock]]} {
        fact missing clock $clock
        continue
      }
      create_clock -name $clock -period $period [get_ports $clock]
      set_propagated_clock [get_clocks $clock]
      lappend timed_clocks $clock $period $setup_uncertainty $hold_uncertainty
    }
    set clocks $timed_clocks
    set timed_budgets {}
    foreach {label clock direction budget_min budget_max ports} $budgets {
      if {$clock ni $clocks || ![llength [get_ports -quiet $ports]]} {
        fact missing budget $label
        continue
      }
      lappend timed_budgets $label $clock $direction $budget_min $budget_max $ports
    }
    set budgets $timed_budgets
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
    set_load $port_load [all_outputs]
    set_timing_derate -early $derate_early
    set_timing_derate -late $derate_late
    foreach {clock period setup_uncertainty hold_uncertainty} $clocks {
      set slew_min [get_property [get_pins u_block/$clock] slew_min]
      set slew_max [get_property [get_pins u_block/$clock] slew_max]
      foreach entry $liberty_files {
        lassign $entry corner file
        lassign [clock_tree_path $file $clock min $slew_min] min_rise min_fall
        lassign [clock_tree_path $file $clock max $slew_max] max_rise max_fall
        set tree($corner,$clock) [list [expr {min($min_rise, $min_fall)}] [expr {max($max_rise, $max_fall)}]]
        fact tree $corner $clock $slew_min $slew_max {*}$tree($corner,$clock)
      }
      create_clock -name ${clock}_outside -period $period
      foreach name [list $clock ${clock}_outside] {
        set_clock_uncertainty -setup $setup_uncertainty [get_clocks $name]
        set_clock_uncertainty -hold $hold_uncertainty [get_clocks $name]
      }
    }
    foreach {label clock direction budget_min budget_max ports} $budgets {
      set ports [get_ports $ports]
      if {$direction eq "input"} {
        set_input_delay -clock ${clock}_outside -max $budget_max $ports
        set_input_delay -clock ${clock}_outside -min $budget_min $ports
      } else {
        set_output_delay -clock ${clock}_outside -max $budget_max $ports
        set_output_delay -clock ${clock}_outside -min $budget_min $ports
      }
    }

    # Report the worst path of each port group at each corner, with the
    # outside clocks at that corner's clock tree path
    foreach entry $liberty_files {
      set corner [lindex $entry 0]
      foreach {clock period setup_uncertainty hold_uncertainty} $clocks {
        lassign $tree($corner,$clock) early late
        set_clock_latency -min $early [get_clocks ${clock}_outside]
        set_clock_latency -max $late [get_clocks ${clock}_outside]
      }
      foreach {label clock direction budget_min budget_max ports} $budgets {
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach kind {max min} {
          with_output_to_variable report {report_checks -corner [string tolower $corner] -path_delay $kind \
            $side [get_ports $ports] -group_path_count 1 -digits 2}
          if {![regexp {Startpoint: (\S+)} $report -> start] || ![regexp {Endpoint: (\S+)} $report -> end] ||
              ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
            set start none
            set end none
            set slack none
          }
          fact budget $corner $kind $label $slack $start $end
        }
      }
    }
  }

  model {
    # Time the model alone at one corner, zero delay at every port
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(VIEW_LEF)
    read_liberty $::env(VIEW_LIBERTY)
    read_verilog $::env(VIEW_WORK)/test_die.v
    link_design test_die
    foreach {clock period setup_uncertainty hold_uncertainty} $clocks {
      create_clock -name $clock -period $period [get_ports $clock]
      set_clock_uncertainty -setup $setup_uncertainty [get_clocks $clock]
      set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock]
      set_propagated_clock [get_clocks $clock]
    }
    set_timing_derate -early $derate_early
    set_timing_derate -late $derate_late
    set_input_transition $compare_slew [all_inputs]
    set_load $port_load [all_outputs]
    zero_port_delays
    port_slacks $::env(VIEW_CORNER)
  }

  routed {
    # Time the routed database at one corner under the same conditions
    read_kit_lefs
    read_kit_corner $::env(VIEW_CORNER)
    read_db $::env(VIEW_DATABASE)
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set block [ord::get_db_block]
    fact die {*}[box_um [$block getDieArea]]
    fact core {*}[box_um [$block getCoreArea]]
    foreach bterm [$block getBTerms] {
      set layers {}
      set boxes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
          lappend boxes [box_um $box]
        }
      }
      fact port [$bterm getName] [$bterm getSigType] [join [lsort -unique $layers] ,] {*}[join $boxes]
    }
    source $platform/setRC.tcl
    read_constraints $::env(VIEW_SDC)
    set_input_transition $compare_slew [all_inputs]
    zero_port_delays
    read_spef $::env(VIEW_SPEF)
    port_slacks $::env(VIEW_CORNER)

    # Measure each input's wire from its pin to its last load
    foreach {clock inputs outputs} $port_clocks {
      foreach port [get_ports $inputs] {
        set start [get_property $port arrival_max]
        set latest $start
        foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
          set latest [expr {max($latest, [get_property $pin arrival_max])}]
        }
        fact wire [get_full_name $port] [expr {$latest - $start}]
      }
    }
  }

  constraints {
    # Read the hand-off netlist, parasitics and one mode's constraints in
    # a fresh session at one corner
    read_kit_lefs
    read_kit_corner $::env(VIEW_CORNER)
    read_verilog $::env(VIEW_NETLIST)
    link_design $design
    read_constraints $::env(VIEW_SDC)
    read_spef $::env(VIEW_SPEF)
    fact worst [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
  }
}
close $facts
