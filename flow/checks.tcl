# Coosa-BRC checks on the first placement

source flow/common.tcl

read_stage scan_stitch
set block [ord::get_db_block]
set failures {}

# Read the constraints and note every name that matches nothing
source $::env(PLATFORM_DIR)/setRC.tcl
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend failures "constraints: $line"
  }
}
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]

# Check for unconstrained endpoints and other gaps in the constraints
if {![check_setup -verbose]} {
  lappend failures "constraints: check_setup found gaps (listed above)"
}

# Check each memory: placed and fixed, inside the core, on the grid, in R0 or
# MY, and clear of the others
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "memory $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "memory $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "memory $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "memory $name stands in [$inst getOrient], not R0 or MY"
  }
  foreach other $memories {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "memory $name overlaps [$other getName]"
    }
  }
  lappend memories $inst
}
puts "checks: [llength $memories] memories"

# Check that every supply pin is on a supply net of its kind
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open_supplies < 20} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr open_supplies
    }
  }
}
# Cells are not on their rows before legalization, so check the grid itself
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid: $net: $message"
  }
}

foreach failure $failures {
  puts "checks: FAIL $failure"
}
if {[llength $failures]} {
  error "checks: [llength $failures] failures"
}
puts "checks: passed"
