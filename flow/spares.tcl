# Coosa-BRC spare cells

source flow/backend.tcl
set started [clock seconds]

read_stage_corners eco_finish
read_modes 1
set out $build/spares
file mkdir $out

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# Start incremental routing ahead of the edits, so that the router sees them
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
global_route -start_incremental

# Record every standard cell by row, left to right
set rows [dict create]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  lassign [$inst getLocation] x y
  set name [$master getName]
  dict lappend rows $y [list $x [$master getWidth] [$inst getName] $name [string match FILLER* $name] [$inst getOrient]]
}
puts "spares: [dict size $rows] rows of standard cells, $macros memories"

# Find the stretches of RVT fill between RVT cells. A spare goes only there,
# always over whole fill cells, so that no fill is cut and no threshold
# implant changes under a neighbour.
set stretches {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set run {}
  set run_ok 1
  set previous_end -1
  set previous_vt R
  foreach cell [concat $cells [list {-1 0 {} END 0 {}}]] {
    lassign $cell x width name master fill orient
    set vt [expr {[string match *_ASAP7_75t_R $master] ? "R" : "other"}]
    set joins [expr {$x == $previous_end}]
    if {$fill && $vt eq "R" && ($joins || [llength $run] == 0)} {
      if {[llength $run] == 0} {
        set run_ok [expr {!$joins || $previous_vt eq "R"}]
      }
      lappend run [list $x $width $name $orient]
    } else {
      if {[llength $run] > 0} {
        set right_ok [expr {!$joins || $vt eq "R"}]
        if {$run_ok && $right_ok} {
          lappend stretches [list $y $run]
        }
        set run {}
      }
      if {$fill && $vt eq "R"} {
        set run_ok [expr {!$joins || $previous_vt eq "R"}]
        lappend run [list $x $width $name $orient]
      }
    }
    set previous_end [expr {$x + $width}]
    set previous_vt $vt
  }
}
puts "spares: [llength $stretches] stretches of RVT fill"

# Index the fill of each stretch by position in bins of 5 um
set bin [expr {5 * $dbu}]
set free [dict create]
set stretch_index 0
foreach stretch $stretches {
  lassign $stretch y run
  dict set free $stretch_index [dict create y $y cells $run used {}]
  set bx0 [expr {[lindex $run 0 0] / $bin}]
  set bx1 [expr {([lindex $run end 0] + [lindex $run end 1]) / $bin}]
  for {set bx $bx0} {$bx <= $bx1} {incr bx} {
    dict lappend bins "$bx,[expr {$y / $bin}]" $stretch_index
  }
  incr stretch_index
}

# Find the free span nearest a point that fits a cell exactly, over whole
# fill cells, searching outward in square windows
proc nearest_span {cx cy width} {
  global bins free bin dbu
  foreach reach {3 6 12 24 48} {
    set reach [expr {$reach * $dbu}]
    set best {}
    set best_cost {}
    set seen [dict create]
    for {set bx [expr {($cx - $reach) / $bin}]} {$bx <= ($cx + $reach) / $bin} {incr bx} {
      for {set by [expr {($cy - $reach) / $bin}]} {$by <= ($cy + $reach) / $bin} {incr by} {
        if {![dict exists $bins "$bx,$by"]} continue
        foreach index [dict get $bins "$bx,$by"] {
          if {[dict exists $seen $index]} continue
          dict set seen $index 1
          set stretch [dict get $free $index]
          set y [dict get $stretch y]
          set used [dict get $stretch used]
          set cells [dict get $stretch cells]
          set count [llength $cells]
          for {set first 0} {$first < $count} {incr first} {
            if {[lsearch -exact -integer $used $first] >= 0} continue
            set start [lindex $cells $first 0]
            if {abs($start - $cx) > $reach} continue
            set total 0
            set last $first
            while {$last < $count && $total < $width && [lsearch -exact -integer $used $last] < 0} {
              incr total [lindex $cells $last 1]
              incr last
            }
            if {$total != $width} continue
            set cost [expr {abs($start + $width / 2 - $cx) + abs($y - $cy)}]
            if {$best_cost eq "" || $cost < $best_cost} {
              set best_cost $cost
              set best [list $index $first $last]
            }
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "spares: no free span of [expr {double($width) / $dbu}] um near ([expr {double($cx) / $dbu}], [expr {double($cy) / $dbu}])"
}

# The cells of one cluster, widest first, after its tie cell
set cluster_cells {}
foreach item $::env(SPARE_CLUSTER) {
  lassign [split $item :] master_name count
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spares: no cell $master_name"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend cluster_cells $master_name
  }
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
set order {}
foreach master_name $cluster_cells {
  lappend order [list [llength $order] [[$db findMaster $master_name] getWidth]]
}
set order [lsort -integer -decreasing -index 1 $order]

# Place the clusters at the centres of a grid over the core: each takes the
# free spans nearest its centre, so a centre over a memory moves its cluster
# to the nearest rows beside it. Each centre moves to the middle of the DRC
# window that holds it, on the deck's grid of squares of at most 10 um over
# the die, so that a cluster and its tie wires lie in one window.
set core [$block getCoreArea]
set die [$block getDieArea]
set columns $::env(SPARE_COLUMNS)
set grid_rows $::env(SPARE_ROWS)
set window_x [expr {double([$die dx]) / ceil([$die dx] / (10.0 * $dbu))}]
set window_y [expr {double([$die dy]) / ceil([$die dy] / (10.0 * $dbu))}]
set placements {}
set fill_taken {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set cluster [format %02d [expr {$row * $columns + $column}]]
    set cx [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set cy [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $grid_rows}]
    set cx [expr {int([$die xMin] + (floor(($cx - [$die xMin]) / $window_x) + 0.5) * $window_x)}]
    set cy [expr {int([$die yMin] + (floor(($cy - [$die yMin]) / $window_y) + 0.5) * $window_y)}]
    set items {}
    for {set tie 0} {$tie < $::env(SPARE_TIES)} {incr tie} {
      lappend items [list "${prefix}${cluster}_tie$tie" $tie_master]
    }
    foreach entry $order {
      lappend items [list [format "%s%s_%02d" $prefix $cluster [lindex $entry 0]] [$db findMaster [lindex $cluster_cells [lindex $entry 0]]]]
    }
    foreach item $items {
      lassign $item name master
      lassign [nearest_span $cx $cy [$master getWidth]] index first last
      set stretch [dict get $free $index]
      set cells [dict get $stretch cells]
      lassign [lindex $cells $first] x - - orient
      lappend placements [list $name $master $x [dict get $stretch y] $orient $cluster]
      for {set i $first} {$i < $last} {incr i} {
        lappend fill_taken [lindex $cells $i 2]
        dict set free $index used [concat [dict get $free $index used] $i]
      }
    }
  }
}
puts "spares: [llength $placements] cells placed over [llength $fill_taken] fill cells"

# Take out the fill under the spares, then make the cells, fixed in place
foreach name $fill_taken {
  odb::dbInst_destroy [$block findInst $name]
}
set tie_nets [dict create]
set spares {}
foreach placement $placements {
  lassign $placement name master x y orient cluster
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  if {$master eq $tie_master} {
    # A net may not share a cell's name in the netlist
    set net [odb::dbNet_create $block [regsub {_tie([0-9]+)$} $name {_lo\1}]]
    $net setSigType SIGNAL
    [$inst findITerm L] connect $net
    dict lappend tie_nets $cluster $net
  } else {
    dict set spares $name [list $inst $cluster]
  }
}

# Tie each spare's inputs to one of its cluster's tie cells, in cell order,
# sharing the inputs evenly between them, and leave the outputs open
set inputs_per_cluster 0
foreach master_name $cluster_cells {
  foreach mterm [[$db findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs_per_cluster
    }
  }
}
set share [expr {double($inputs_per_cluster) / $::env(SPARE_TIES)}]
set tied 0
set done [dict create]
foreach name [lsort [dict keys $spares]] {
  lassign [dict get $spares $name] inst cluster
  dict incr done $cluster 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  set net [lindex [dict get $tie_nets $cluster] [expr {int([dict get $done $cluster] / $share)}]]
  foreach iterm $inputs {
    $iterm connect $net
    incr tied
  }
  dict incr done $cluster [llength $inputs]
}
puts "spares: [dict size $spares] spares, [llength [concat {*}[dict values $tie_nets]]] tie cells, $tied inputs tied"
global_connect
check_placement -verbose

# Keep repair and optimization away from the spares
set_dont_touch [get_cells ${prefix}*]

# Route the tie nets
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the final database, DEF and netlist
write_stage spares 1
set fill_cells {}
foreach cell $::env(FILL_CELLS) {
  foreach vt {R L SL} {
    lappend fill_cells [regsub {_ASAP7_75t_R$} $cell _ASAP7_75t_$vt]
  }
}
write_verilog -remove_cells [get_lib_cells $fill_cells] $out/$design.v

# Write the constraints of both modes as the timer reads them
write_sdc -mode func $out/$design.func.sdc
write_sdc -mode shift $out/$design.shift.sdc

# Write the parasitics, then time them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_clock_skew -digits 1 > $out/skew.rpt
set tie_report [open $out/tie_nets.rpt w]
foreach net [concat {*}[dict values $tie_nets]] {
  with_output_to_variable text {report_net -corner ss -digits 2 [$net getName]}
  puts $tie_report $text
}
close $tie_report

# Utilization with and without the spares: cells, taps and memories over
# the core, fill left out
set used 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set used [expr {$used + $area}]
  if {[string match ${prefix}* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * $used / $core_area}]
set without [expr {100.0 * ($used - $spare_area) / $core_area}]
record_figures spares $started [format ", %d spares and %d tie cells, %.1f um2, utilization %.2f%% (%.2f%% without spares), router violations %s" \
  [dict size $spares] [llength [concat {*}[dict values $tie_nets]]] $spare_area $utilization $without [drc_count $out/drc.rpt]]
