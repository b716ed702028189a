# Coosa-BRC functional ECO: leakage at the typical corner

source flow/backend.tcl

lappend corners tt
set corner_name(tt) TT
read_stage_corners eco_finish
read_modes 1
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set out $build/eco_leakage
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

set report [open $out/leakage.txt w]
puts $report [format "%-28s %12s %12s %12s" "" "1.0 before" "1.0 after" "1.1"]
puts $report [format "%-28s %12.2f %12.2f %12.2f" "cell leakage at TT, uW" $cells_before $cells_recovered $cells]
puts $report [format "%-28s %12.2f %12.2f %12.2f" "memory leakage at TT, uW *" $memories_before $memories_recovered $memories]
puts $report "before and after: release 1.0's leakage recovery; 1.1: the ECO's final database"
puts $report "cells in 1.1: [cell_figures]"
puts $report "* estimate from the memories' typical-only Liberty"
close $report
puts [format "eco: leakage at TT %.2f uW (cells), %.2f uW (memories, estimate)" $cells $memories]
