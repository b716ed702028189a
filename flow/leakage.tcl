# Coosa-BRC leakage recovery

source flow/backend.tcl
set started [clock seconds]

# Load the typical corner beside the slow and fast ones, for leakage only
lappend corners tt
set corner_name(tt) TT
read_stage_corners eco
read_modes 1
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set db [ord::get_db]
set out $build/leakage
file mkdir $out

# Sum leakage at the typical corner, in uW, for the cells and for the
# memories. The memories' figure rests on their typical-only Liberty and is
# an estimate.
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

# Worst slack over both modes and every corner, in ps. Shift setup counts
# where the shift mode leaves scan_en free and so times its tree.
proc worst_slacks {} {
  set setup [expr {min([corner_slack ss max], [corner_slack shift_ss max])}]
  set hold 1e9
  foreach scene {ss ff shift_ss shift_ff} {
    set hold [expr {min($hold, [corner_slack $scene min])}]
  }
  return [list $setup $hold]
}

lassign [leakage_uw] cells_before memories_before
lassign [worst_slacks] setup_before hold_before
puts [format "leakage: before, cells %.2f uW, memories %.2f uW (estimate), setup %s ps, hold %s ps" \
  $cells_before $memories_before $setup_before $hold_before]

# Collect the LVT and SLVT logic cells that have an RVT twin. Clock tree
# cells keep their threshold, so that the tree's latency stays as built.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} [$master getName] -> base vt]} continue
  if {[$inst isDoNotTouch]} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} continue
  set rvt [$db findMaster ${base}_ASAP7_75t_R]
  if {$rvt eq "NULL"} continue
  lappend candidates [list [output_slack [$inst getName]] $inst $rvt]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "leakage: [llength $candidates] cells could move to RVT"

# Swap a group of cells to RVT, and take the group back if setup falls
# below the margin or hold fails. A group that fails is split in two and
# each half is tried again, down to a few cells.
set setup_floor [expr {min($::env(SETUP_MARGIN), $setup_before)}]
set hold_floor [expr {min(0, $hold_before)}]
set swapped 0

# Where LEAKAGE_ELECTRICAL is set, a group must also break no further slew
# or load limit. An RVT driver on the scan enable tree otherwise leaves its
# SE pins' slews over the limit while its slack stays positive.
proc electrical_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
set electrical_floor ""
if {[info exists ::env(LEAKAGE_ELECTRICAL)] && $::env(LEAKAGE_ELECTRICAL)} {
  set electrical_floor [electrical_count]
  puts "leakage: $electrical_floor slew and load violations before recovery"
}

proc try_group {group} {
  global setup_floor hold_floor swapped electrical_floor
  set old {}
  foreach entry $group {
    lassign $entry slack inst rvt
    lappend old [list $inst [$inst getMaster]]
    $inst swapMaster $rvt
  }
  lassign [worst_slacks] setup hold
  if {$setup >= $setup_floor && $hold >= $hold_floor && ($electrical_floor eq "" || [electrical_count] <= $electrical_floor)} {
    incr swapped [llength $group]
    return
  }
  foreach entry $old {
    lassign $entry inst master
    $inst swapMaster $master
  }
  if {[llength $group] > 4} {
    set half [expr {[llength $group] / 2}]
    try_group [lrange $group 0 $half-1]
    try_group [lrange $group $half end]
  }
}

# Go from the cells with the most slack down, in groups of growing risk
set group_size 400
for {set start 0} {$start < [llength $candidates]} {incr start $group_size} {
  set group [lrange $candidates $start [expr {$start + $group_size - 1}]]
  if {[lindex $group 0 0] < $setup_floor} break
  try_group $group
  puts "leakage: $swapped of [expr {$start + [llength $group]}] cells swapped to RVT"
}

lassign [leakage_uw] cells_after memories_after
lassign [worst_slacks] setup_after hold_after
set counts [cell_figures]
regexp {SLVT \d+ \(([0-9.]+)%\)} $counts -> slvt_share
regexp {RVT \d+ \(([0-9.]+)%\)} $counts -> rvt_share

set report [open $out/leakage.txt w]
puts $report [format "%-28s %12s %12s" "" before after]
puts $report [format "%-28s %12.2f %12.2f" "cell leakage at TT, uW" $cells_before $cells_after]
puts $report [format "%-28s %12.2f %12.2f" "memory leakage at TT, uW *" $memories_before $memories_after]
puts $report [format "%-28s %12s %12s" "setup WNS at SS, ps" $setup_before $setup_after]
puts $report [format "%-28s %12s %12s" "worst hold, ps" $hold_before $hold_after]
puts $report "cells after: $counts"
puts $report "* estimate from the memories' typical-only Liberty"
close $report

if {$slvt_share > $::env(SLVT_MAX) || $rvt_share < $::env(RVT_MIN)} {
  error "leakage: SLVT $slvt_share% and RVT $rvt_share% miss the mix (SLVT at most $::env(SLVT_MAX)%, RVT at least $::env(RVT_MIN)%)"
}

write_stage leakage 1
record_figures leakage $started [format ", leakage at TT %.2f to %.2f uW (cells), memories %.2f uW (estimate)" \
  $cells_before $cells_after $memories_after]
