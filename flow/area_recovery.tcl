# Coosa-BRC area recovery

source flow/backend.tcl
source flow/classes.tcl
set started [clock seconds]

read_stage_corners $::env(STAGE_BEFORE)
read_modes 1
allow_hold_cells
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]

# Worst setup slack over the cell's outputs at the slow corner, in ps
proc output_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup at SS, worst hold over both modes and corners, and the count
# of slew, capacitance and fanout violations
proc state {} {
  set hold 1e9
  foreach scene {ss ff shift_ss shift_ff} {
    set hold [expr {min($hold, [corner_slack $scene min])}]
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  return [list [corner_slack ss max] $hold $electrical]
}

# Swap a group of cells to other masters, and take the group back if setup
# falls below the floor, hold fails or a slew, load or fanout limit breaks.
# A group that fails is split in two and each half is tried again. Each
# entry is slack, instance and new master.
set changed 0
set saved 0
proc try_group {group} {
  global setup_floor hold_floor electrical_before changed saved
  set old {}
  set gain 0
  foreach entry $group {
    lassign $entry slack inst new
    set master [$inst getMaster]
    lappend old [list $inst $master]
    incr gain [expr {[$master getWidth] * [$master getHeight] - [$new getWidth] * [$new getHeight]}]
    $inst swapMaster $new
  }
  lassign [state] setup hold electrical
  if {$setup >= $setup_floor && $hold >= $hold_floor && $electrical <= $electrical_before} {
    incr changed [llength $group]
    incr saved $gain
    return
  }
  foreach entry $old {
    lassign $entry inst master
    $inst swapMaster $master
  }
  if {[llength $group] > 8} {
    set half [expr {[llength $group] / 2}]
    try_group [lrange $group 0 $half-1]
    try_group [lrange $group $half end]
  }
}

# Try groups from the most slack down, until the slack left is under the
# floor with AREA_RECOVERY_SLACK to spare
proc try_all {candidates what} {
  global setup_floor changed
  set changed 0
  set group_size 400
  for {set start 0} {$start < [llength $candidates]} {incr start $group_size} {
    set group [lrange $candidates $start [expr {$start + $group_size - 1}]]
    if {[lindex $group 0 0] < $setup_floor + $::env(AREA_RECOVERY_SLACK)} break
    try_group $group
    puts "area_recovery: $changed of [expr {$start + [llength $group]}] cells $what"
  }
  return $changed
}

# Tell clock tree cells by their output net
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

lassign [state] setup_before hold_before electrical_before
set setup_floor [expr {min($::env(AREA_RECOVERY_SLACK), $setup_before)}]
set hold_floor [expr {min(0, $hold_before)}]
set area_before [cell_figures]

# Keep SLVT to the critical classes that the trial named: an SLVT cell of
# any other class goes to LVT, which has the same footprint, where timing
# allows
set cell_class [cell_classes]
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^(.+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} continue
  if {[$inst isDoNotTouch] || [drives_clock $inst]} continue
  set class other
  if {[dict exists $cell_class [$inst getName]]} {
    set class [dict get $cell_class [$inst getName]]
  }
  if {[lsearch -exact $::env(SLVT_CLASSES) $class] >= 0} continue
  set lvt [$db findMaster ${base}_ASAP7_75t_L]
  if {$lvt eq "NULL"} continue
  lappend candidates [list [output_slack [$inst getName]] $inst $lvt]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "area_recovery: [llength $candidates] SLVT cells outside $::env(SLVT_CLASSES)"
set confined [try_all $candidates "moved from SLVT to LVT"]
set slvt_left [expr {[llength $candidates] - $confined}]

# Group the usable sizes of each function and threshold by area: the kit
# names a cell FUNCTIONxDRIVE_ASAP7_75t_VT, and the sizes share pin names
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use [string map {* .* ? .} $pattern]
}
proc usable {name} {
  foreach pattern $::dont_use {
    if {[regexp "^$pattern\$" $name]} {
      return 0
    }
  }
  return 1
}
set sizes [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive vt]} continue
    if {![usable $name]} continue
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    dict lappend sizes "$function $vt $pins" [list [expr {[$master getWidth] * [$master getHeight]}] $master]
  }
}

# Collect the logic cells that have a smaller size of the same function and
# threshold. Flops, clock gates, the tree and cells under dont_touch stay.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
  if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive vt]} continue
  if {[drives_clock $inst]} continue
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  if {![dict exists $sizes "$function $vt $pins"]} continue
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set smaller {}
  foreach size [lsort -integer -decreasing -index 0 [dict get $sizes "$function $vt $pins"]] {
    if {[lindex $size 0] < $area} {
      set smaller [lindex $size 1]
      break
    }
  }
  if {$smaller eq ""} continue
  lappend candidates [list [output_slack [$inst getName]] $inst $smaller]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "area_recovery: [llength $candidates] cells have a smaller size"

# Downsize them one size each, from the cells with the most slack down
set resized [try_all $candidates "downsized"]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "area_recovery: %d cells downsized, %.1f um2" $resized [expr {double($saved) / $dbu / $dbu}]]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
lassign [state] setup_after hold_after electrical_after
puts "area_recovery: before $area_before, setup $setup_before ps, hold $hold_before ps"

write_stage area_recovery
record_figures area_recovery $started [format ", %d SLVT cells to LVT and %d left outside the critical classes, %d cells downsized, %.1f um2 saved" \
  $confined $slvt_left $resized [expr {double($saved) / $dbu / $dbu}]]
