# Coosa-BRC setup slack and thresholds by unit

# Reads one stage's database (CLASS_STAGE) and times it as that stage does:
# placement estimates before the tree, global routes, or extracted
# parasitics (CLASS_WIRES = placement, global_route or extracted). Each
# endpoint and each cell is classed by the top-level instance that holds it.

source flow/backend.tcl
source flow/classes.tcl
set stage $::env(CLASS_STAGE)
set wires $::env(CLASS_WIRES)
set out $::env(CLASS_OUT)
file mkdir [file dirname $out]

if {$wires eq "placement"} {
  read_stage $stage
  read_timing
  estimate_parasitics -placement
} else {
  read_stage_corners $stage
  read_modes 1
  if {$wires eq "global_route"} {
    read_guides $build/$stage/$design.guide
    estimate_parasitics -global_routing
  } else {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  }
}

# Setup slack at every endpoint, slow corner
with_output_to_variable text {report_checks -path_delay max -group_path_count 100000 -format end -digits 1}
set endpoints [dict create]
set parsed 0
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+(?:\([^)]*\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> endpoint required actual slack]} continue
  incr parsed
  set class [class_of $endpoint]
  if {![dict exists $endpoints $class]} {
    dict set endpoints $class [dict create count 0 worst 1e9 failing 0 near 0 pin {}]
  }
  dict with endpoints $class {
    incr count
    if {$slack < $worst} {
      set worst $slack
      set pin $endpoint
    }
    if {$slack < 0} { incr failing }
    if {$slack < 25} { incr near }
  }
}
if {$parsed == 0} {
  error "slack_classes: no endpoint line parsed"
}

set block [ord::get_db_block]
set cell_class [cell_classes]

# Cells, thresholds and area by class, fill and taps left out
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  set class "clock tree"
  if {[dict exists $cell_class [$inst getName]]} {
    set class [dict get $cell_class [$inst getName]]
  } elseif {[regsub {^spare_.*} [$inst getName] spares class]} {
  } else {
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      set class other
    }
  }
  if {![dict exists $cells $class]} {
    dict set cells $class [dict create RVT 0 LVT 0 SLVT 0 area 0.0]
  }
  switch -glob -- $name {
    *_ASAP7_75t_R { dict with cells $class { incr RVT } }
    *_ASAP7_75t_L { dict with cells $class { incr LVT } }
    *_ASAP7_75t_SL { dict with cells $class { incr SLVT } }
  }
  dict with cells $class {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Write one row per class, worst first
set rows {}
foreach class [lsort -unique [concat [dict keys $endpoints] [dict keys $cells]]] {
  set worst ""
  lassign {0 0 0 {}} count failing near pin
  if {[dict exists $endpoints $class]} {
    dict with endpoints $class {}
  }
  lassign {0 0 0 0.0} RVT LVT SLVT area
  if {[dict exists $cells $class]} {
    dict with cells $class {}
  }
  lappend rows [list $class $count [expr {$worst eq "" ? 1e9 : $worst}] $failing $near $RVT $LVT $SLVT $area $pin]
}
set report [open $out w]
puts $report [format "%-16s %9s %9s %7s %7s %7s %7s %7s %6s %8s  %s" class endpoints "worst ps" "< 0" "< 25" RVT LVT SLVT "SLVT %" "area um2" "worst endpoint"]
foreach row [lsort -real -index 2 $rows] {
  lassign $row class count worst failing near RVT LVT SLVT area pin
  set all [expr {max($RVT + $LVT + $SLVT, 1)}]
  puts $report [format "%-16s %9d %9s %7d %7d %7d %7d %7d %6.1f %8.1f  %s" $class $count \
    [expr {$worst == 1e9 ? "-" : [format %.1f $worst]}] $failing $near $RVT $LVT $SLVT [expr {100.0 * $SLVT / $all}] $area $pin]
}
close $report
puts "slack_classes: $parsed endpoints in [llength $rows] classes, written to $out"
