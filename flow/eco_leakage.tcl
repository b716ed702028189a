# Coosa-BRC ECO stages: leakage at the typical corner

source flow/backend.tcl

lappend corners tt
set corner_name(tt) TT
set stage $::env(LEAKAGE_STAGE)
set release_name $::env(LEAKAGE_RELEASE)

# The release whose leakage recovery the stage's database started from
set recovered 1.0
if {[info exists ::env(LEAKAGE_RECOVERED)]} {
  set recovered $::env(LEAKAGE_RECOVERED)
}
read_stage_corners $stage
read_modes 1
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set out $::env(LEAKAGE_OUT)
file mkdir $out

# Sum leakage at the typical corner, in uW, for the cells and for the
# memories, whose figure rests on their typical-only Liberty
proc leakage_uw {} {
  with_output_to_variable text {report_power -corner tt}
  set cells 0.0
  set memories 0.0
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> group leakage]} {
      set cells [expr {$cells + $leakage * 1e6}]
    } elseif {[regexp {^Macro\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> leakage]} {
      set memories [expr {$memories + $leakage * 1e6}]
    }
  }
  return [list $cells $memories]
}
lassign [leakage_uw] cells memories

# Take the release's figures before and after its leakage recovery
set release [open $build/leakage/leakage.txt]
set lines [split [read $release] \n]
close $release
foreach line $lines {
  if {[regexp {^cell leakage at TT, uW\s+(\S+)\s+(\S+)} $line -> cells_before cells_recovered]} {}
  if {[regexp {^memory leakage at TT, uW \*\s+(\S+)\s+(\S+)} $line -> memories_before memories_recovered]} {}
}
if {![info exists cells_before] || ![info exists memories_before]} {
  error "eco: can't read the release's leakage record"
}

# Sum the spare cells' own share, where the database has spares
set spare_cells [get_cells -quiet $::env(SPARE_PREFIX)*]
set spares ""
if {[llength $spare_cells] > 0} {
  with_output_to_variable text {report_power -corner tt -instances $spare_cells}
  set spare_leakage 0.0
  set counted 0
  foreach line [split $text \n] {
    if {[regexp "^\\s*(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+$::env(SPARE_PREFIX)" $line -> internal switching leakage total]} {
      set spare_leakage [expr {$spare_leakage + $leakage * 1e6}]
      incr counted
    }
  }
  if {$counted != [llength $spare_cells]} {
    error "leakage: read $counted of [llength $spare_cells] spare cells in the power report"
  }
  set spares [format "of which %d spare and tie cells, uW: %.3f" $counted $spare_leakage]
}

set report [open $out/leakage.txt w]
puts $report [format "%-28s %12s %12s %12s" "" "$recovered before" "$recovered after" $release_name]
puts $report [format "%-28s %12.2f %12.2f %12.3f" "cell leakage at TT, uW" $cells_before $cells_recovered $cells]
if {$spares ne ""} {
  puts $report "  $spares"
}
puts $report [format "%-28s %12.2f %12.2f %12.2f" "memory leakage at TT, uW *" $memories_before $memories_recovered $memories]
puts $report "before and after: release $recovered's leakage recovery; $release_name: the final database of stage $stage"
puts $report "cells in $release_name: [cell_figures]"
puts $report "* estimate from the memories' typical-only Liberty"
close $report
puts [format "leakage: %s at TT %.2f uW (cells), %.2f uW (memories, estimate)" $release_name $cells $memories]
if {$spares ne ""} {
  puts "leakage: $spares"
}
