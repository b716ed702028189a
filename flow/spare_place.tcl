# Coosa-BRC spare cells in the layout flow

source flow/common.tcl

read_stage $::env(STAGE_BEFORE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# The cells of one cluster, widest first, after its tie cells
set cluster_cells {}
foreach item $::env(SPARE_CLUSTER) {
  lassign [split $item :] master_name count
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spare_place: no cell $master_name"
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

# Record the rows, which the memories cut into several at one height, and
# what already stands fixed in them: taps, end caps and placement
# blockages. Placed logic is left out, because detailed placement moves it
# off the spares.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows "[$box yMin] [$box xMin]" [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] {}]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
proc occupy {x0 y0 x1 y1} {
  global rows
  dict for {key row} $rows {
    set y [lindex $key 0]
    if {$y >= $y1 || $y + $::row_height <= $y0} continue
    lassign $row left right site orient taken
    if {$left >= $x1 || $right <= $x0} continue
    lappend taken [list $x0 $x1]
    dict set rows $key [list $left $right $site $orient $taken]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "spare_place: [dict size $rows] rows"

# Find the free span nearest a point that fits a cell, on the site grid of
# the rows within reach
proc nearest_span {cx cy width} {
  global rows dbu row_height
  set best {}
  set best_cost {}
  foreach reach {4 8 16 32} {
    set reach [expr {$reach * $dbu}]
    dict for {key row} $rows {
      set y [lindex $key 0]
      if {abs($y + $row_height / 2 - $cy) > $reach} continue
      lassign $row left right site orient taken
      set gaps {}
      set start $left
      foreach span [lsort -integer -index 0 $taken] {
        lassign $span x0 x1
        if {$x0 > $start} {
          lappend gaps [list $start $x0]
        }
        set start [expr {max($start, $x1)}]
      }
      if {$start < $right} {
        lappend gaps [list $start $right]
      }
      foreach gap $gaps {
        lassign $gap a b
        set a [expr {$left + (($a - $left + $site - 1) / $site) * $site}]
        if {$b - $a < $width} continue
        set x [expr {$cx - $width / 2}]
        set x [expr {$left + (($x - $left) / $site) * $site}]
        set x [expr {min(max($x, $a), $b - $width)}]
        set x [expr {$left + (($x - $left) / $site) * $site}]
        if {$x < $a} continue
        set cost [expr {abs($x + $width / 2 - $cx) + abs($y + $row_height / 2 - $cy)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $x $y $orient]
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "spare_place: no free span of [expr {double($width) / $dbu}] um near ([expr {double($cx) / $dbu}], [expr {double($cy) / $dbu}])"
}

# Place the clusters at the centres of a grid over the core, each centre
# moved to the middle of the DRC window that holds it, as release 1.2's
# spare plan has them
set core [$block getCoreArea]
set die [$block getDieArea]
set columns $::env(SPARE_COLUMNS)
set grid_rows $::env(SPARE_ROWS)
set window_x [expr {double([$die dx]) / ceil([$die dx] / (10.0 * $dbu))}]
set window_y [expr {double([$die dy]) / ceil([$die dy] / (10.0 * $dbu))}]
set tie_nets [dict create]
set spares {}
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
      lassign [nearest_span $cx $cy [$master getWidth]] x y orient
      occupy $x $y [expr {$x + [$master getWidth]}] [expr {$y + 1}]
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
  set net [lindex [dict get $tie_nets $cluster] [expr {int([dict get $done $cluster] / $share)}]]
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
      incr inputs
    }
  }
  incr tied $inputs
  dict incr done $cluster $inputs
}
global_connect
puts "spare_place: [dict size $spares] spares, [llength [concat {*}[dict values $tie_nets]]] tie cells, $tied inputs tied"

# Keep repair, the tree and leakage recovery away from the spares and their ties
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [concat {*}[dict values $tie_nets]] {
  $net setDoNotTouch 1
}

write_stage spare_place
