# Coosa-BRC shift constraints on the first placement

source flow/common.tcl

read_stage scan_stitch
set failures {}

# Read the shift constraints and note every name that matches nothing
source $::env(PLATFORM_DIR)/setRC.tcl
utl::teeStringBegin
read_sdc $::env(CHECK_SHIFT_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend failures "constraints: $line"
  }
}

# Check that scan_en is free and constrained, and nothing is left open
if {[llength [get_ports $::env(SCAN_ENABLE)]] != 1} {
  lappend failures "no port $::env(SCAN_ENABLE)"
}
if {![check_setup -verbose]} {
  lappend failures "check_setup found gaps (listed above)"
}

# Check that each scan output is timed on the clock of the flop that drives
# it, through its scan_en gate
foreach port [get_ports {scan_out[*]}] {
  set name [get_full_name $port]
  set path [find_timing_paths -from [all_registers] -to $port -path_delay max]
  if {[llength $path] != 1} {
    lappend failures "$name has no timed path from a flop"
    continue
  }
  set launch [get_name [get_property $path startpoint_clock]]
  set capture [get_name [get_property $path endpoint_clock]]
  if {$launch ne $capture} {
    lappend failures "$name is timed on $capture, but driven from a $launch flop"
  } else {
    puts "shift constraints: $name timed on $capture, as its flop"
  }
}

foreach failure $failures {
  puts "shift constraints: FAIL $failure"
}
if {[llength $failures]} {
  error "shift constraints: [llength $failures] failures in $::env(CHECK_SHIFT_SDC)"
}
puts "shift constraints: $::env(CHECK_SHIFT_SDC) passed"
