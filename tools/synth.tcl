# Coosa-BRC synthesis

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

# Read the slow corner: RVT flops, LVT and RVT logic, SLVT read but barred
set libs [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}
read_liberty [lsort -unique $libs]

# Read the memories last, so that the kit's cells set the units
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Bar SLVT, cells without a scan twin and the kit's congested sizes
set_dont_use {*_ASAP7_75t_SL DFFHQx4_* DFFLQ* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# Keep every register and its polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {core_rst_n reg_rst_n}

read_rtl -top $top -parameter TAPS=$::env(TAPS) {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $clock_gates
puts "synthesis: keeping [llength $clock_gates] clock gates"

synthesize -effort $::env(SYNTH_EFFORT) -goal $::env(SYNTH_GOAL) -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v

# Count cells by threshold voltage
set counts [dict create RVT 0 LVT 0 SLVT 0 macro 0 other 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob -- $master {
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    fake* { dict incr counts macro }
    default { dict incr counts other }
  }
}
set total 0
dict for {kind count} $counts { incr total $count }
set report [open $out/vt_count.txt w]
puts $report "cells $total"
dict for {kind count} $counts {
  puts $report [format "%-6s %7d %6.1f%%" $kind $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
puts "synthesis: $total cells, [dict get $counts RVT] RVT, [dict get $counts LVT] LVT, [dict get $counts SLVT] SLVT"
