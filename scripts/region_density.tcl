# Coosa-BRC cell area by unit and region

# Reads one stage's database (DENSITY_STAGE) and judges the floorplan's
# regions: the engine band, ENGINE_DEPTH deep under the north edge, and the
# three filter stripes below it, band 0 northmost. Free area is the region
# less the placement blockages around the memories. Units are the classes
# of flow/classes.tcl; a cell counts in the region that holds its centre.

source flow/common.tcl
source flow/classes.tcl
set stage $::env(DENSITY_STAGE)
set out $::env(DENSITY_OUT)
file mkdir [file dirname $out]
read_stage $stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_class [cell_classes]
lassign [ord::get_core_area] core_left core_bottom core_right core_top
set stripe_top [expr {$core_top - $::env(ENGINE_DEPTH)}]
set stripe [expr {($stripe_top - $core_bottom) / 3.0}]
set boxes [list engine $core_left $stripe_top $core_right $core_top]
for {set band 0} {$band < 3} {incr band} {
  lappend boxes band$band $core_left [expr {$stripe_top - ($band + 1) * $stripe}] $core_right [expr {$stripe_top - $band * $stripe}]
}

# Regions and their free area
set regions {}
foreach {name x0 y0 x1 y1} $boxes {
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set width [expr {min($x1, [$box xMax] / double($dbu)) - max($x0, [$box xMin] / double($dbu))}]
    set height [expr {min($y1, [$box yMax] / double($dbu)) - max($y0, [$box yMin] / double($dbu))}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area - $width * $height}]
    }
  }
  lappend regions [list $name $x0 $y0 $x1 $y1 $area]
}
if {[llength $regions] == 0} {
  error "region_density: no region given"
}

# Sum the cell area of each unit in each region; fill is left out, taps count
set units [dict create]
set totals [dict create]
set placed 0
set unit_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} $name]} continue
  set inst_name [$inst getName]
  if {[dict exists $cell_class $inst_name]} {
    set unit [dict get $cell_class $inst_name]
  } elseif {[string match spare_* $inst_name]} {
    set unit spares
  } elseif {[string match TAPCELL* $name] || [string match PHY_* $inst_name]} {
    set unit taps
  } else {
    set unit other
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [$inst getLocation] x y
  set x [expr {($x + [$master getWidth] / 2.0) / $dbu}]
  set y [expr {($y + [$master getHeight] / 2.0) / $dbu}]
  set where outside
  foreach region $regions {
    lassign $region region_name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set where $region_name
      break
    }
  }
  incr placed
  lappend unit_of $inst_name $unit
  dict set units $unit $where [expr {[dict exists $units $unit $where] ? [dict get $units $unit $where] + $area : $area}]
  dict set totals $where [expr {[dict exists $totals $where] ? [dict get $totals $where] + $area : $area}]
}
if {$placed == 0} {
  error "region_density: no cell found"
}

# Write the regions, then the units, largest first
set report [open $out w]
puts $report [format "%-12s %20s %10s %10s %8s" region "box (um)" "free um2" "cells um2" density]
set all_free 0.0
set all_cells 0.0
foreach region $regions {
  lassign $region name x0 y0 x1 y1 free
  set cells [expr {[dict exists $totals $name] ? [dict get $totals $name] : 0.0}]
  set all_free [expr {$all_free + $free}]
  set all_cells [expr {$all_cells + $cells}]
  puts $report [format "%-12s %20s %10.1f %10.1f %7.1f%%" $name "[format %.1f $x0],[format %.1f $y0]-[format %.1f $x1],[format %.1f $y1]" \
    $free $cells [expr {100.0 * $cells / $free}]]
}
puts $report [format "%-12s %20s %10.1f %10.1f %7.1f%%" all "" $all_free $all_cells [expr {100.0 * $all_cells / $all_free}]]
if {[dict exists $totals outside]} {
  puts $report "cells outside every region: [format %.1f [dict get $totals outside]] um2"
}
puts $report ""
set names [concat [lmap region $regions {lindex $region 0}] outside]
puts $report [format "%-16s %9s  %s" unit "area um2" [join [lmap name $names {format %10s $name}] " "]]
set rows {}
dict for {unit where} $units {
  set sum 0.0
  dict for {name area} $where { set sum [expr {$sum + $area}] }
  lappend rows [list $unit $sum $where]
}
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row unit sum where
  set shares {}
  foreach name $names {
    set area [expr {[dict exists $where $name] ? [dict get $where $name] : 0.0}]
    lappend shares [format %9.0f%% [expr {100.0 * $area / $sum}]]
  }
  puts $report [format "%-16s %9.1f  %s" $unit $sum [join $shares " "]]
}
close $report

# Write each cell's unit, for the picture of the regions
set units_file [open [file rootname $out].units w]
foreach {name unit} $unit_of {
  puts $units_file "$name $unit"
}
close $units_file
puts "region_density: [dict size $units] units in [llength $regions] regions, written to $out"
