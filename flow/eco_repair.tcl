# Coosa-BRC functional ECO: setup and hold repair of what the change made critical

source flow/backend.tcl
set started [clock seconds]

read_stage_corners eco_route
read_modes 1
allow_hold_cells
source flow/eco_common.tcl
set out $build/eco_repair
file mkdir $out
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Hold the change to the release's worst slacks, less 1 ps for the small
# differences that rerouted neighbours bring to unchanged paths
set record [open $build/eco_route/start_slack.txt]
set start [dict create {*}[read $record]]
close $record
set setup_target [expr {min([dict get $start setup], $::env(SETUP_MARGIN)) - 1.0}]
set hold_target [expr {min([dict get $start hold], $::env(HOLD_MARGIN)) - 1.0}]
set setup [corner_slack ss max]
set hold [tcl::mathfunc::min {*}[lmap scene {ss ff shift_ss shift_ff} {corner_slack $scene min}]]
puts "eco: setup $setup ps and hold $hold ps, against $setup_target ps and $hold_target ps"
report_checks -path_delay max -corner ss -sort_by_slack -group_path_count 20 -slack_max $setup_target -format end -digits 1 \
  > $out/setup_before.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -slack_max $hold_target -format end -digits 1 \
  > $out/hold_before.rpt

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set added {}
set resized {}
if {$setup < $setup_target || $hold < $hold_target} {
  # Only the new cells may change: every release cell is held as it is,
  # which leaves buffering of the critical nets and sizing of the new cells
  set held {}
  foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set before [net_pins]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
  global_route -start_incremental
  if {$setup < $setup_target} {
    repair_timing -setup -setup_margin $setup_target -skip_pin_swap -skip_gate_cloning
  }
  if {$hold < $hold_target} {
    repair_timing -hold -hold_margin $hold_target -max_buffer_percent 1
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }

  # Place what the repair added beside its nets
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend added $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  set fill_removed [clear_fill [concat $added [lmap name $resized {$block findInst $name}]]]
  legalize_new [concat $added [lmap name $resized {$block findInst $name}]]
  puts "eco: [restore_fill $fill_removed [concat $added [lmap name $resized {$block findInst $name}]]] of [llength $fill_removed] fill cells put back"

  set changed [unroute_changed $before]
  puts "eco: [llength $added] cells added and [llength $resized] resized by the repair, [llength $changed] nets to route"
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  detailed_route -output_drc $out/drc.rpt -verbose 1
  global_connect
  set drc ", router violations [drc_count $out/drc.rpt]"
} else {
  puts "eco: nothing that the change made critical"
  set changed {}
  set drc ""
}

set list [open $out/touched_cells.txt w]
foreach inst $added {
  puts $list "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $resized {
  puts $list "resized $name [dict get $masters $name] [[[$block findInst $name] getMaster] getName]"
}
close $list

write_stage eco_repair 1

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -corner ss -sort_by_slack -group_path_count 20 -format end -digits 1 > $out/setup_after.rpt
report_checks -path_delay min -corner ff -sort_by_slack -group_path_count 20 -format end -digits 1 > $out/hold_after.rpt
record_figures eco_repair $started [format ", %d cells added and %d resized by the repair, %d nets rerouted%s" \
  [llength $added] [llength $resized] [llength $changed] $drc]
