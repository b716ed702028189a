# Coosa-BRC placed timing report

source flow/common.tcl

read_stage detail_place
read_timing
estimate_parasitics -placement
set out $build/report
file mkdir $out

# Setup at the slow corner, ideal clocks
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/timing.rpt
report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $out/endpoints.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]

# Count cells by threshold voltage
set counts [dict create RVT 0 LVT 0 SLVT 0 memory 0 physical 0]
set cell_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  switch -glob -- [$master getName] {
    TAPCELL* { dict incr counts physical }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default { if {[$master isBlock]} { dict incr counts memory } else { dict incr counts physical } }
  }
}

# Utilization: cells, taps and memories over the core
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set logic [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]

set summary [open $out/summary.txt w]
puts $summary [format "setup WNS   %8.1f ps" [sta::time_sta_ui $wns]]
puts $summary [format "setup TNS   %8.1f ps" [sta::time_sta_ui $tns]]
dict for {kind count} $counts {
  if {$kind in {RVT LVT SLVT}} {
    puts $summary [format "%-6s %7d cells %5.1f%%" $kind $count [expr {100.0 * $count / max($logic, 1)}]]
  } else {
    puts $summary [format "%-6s %7d cells" $kind $count]
  }
}
puts $summary [format "core area   %8.1f um2" $core_area]
puts $summary [format "utilization %8.1f %%" [expr {100.0 * $cell_area / $core_area}]]
close $summary
report_design_area
