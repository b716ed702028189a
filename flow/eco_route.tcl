# Coosa-BRC functional ECO: edits, placement and routing of the changed nets

source flow/backend.tcl
set started [clock seconds]

read_stage_corners $::env(ECO_START_STAGE)
read_modes 1
set out $build/eco_route
file mkdir $out

# Record the release's worst slacks, which the repair stage holds the change to
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set start_setup [corner_slack ss max]
set start_hold [tcl::mathfunc::min {*}[lmap scene {ss ff shift_ss shift_ff} {corner_slack $scene min}]]
set record [open $out/start_slack.txt w]
puts $record "setup $start_setup"
puts $record "hold $start_hold"
close $record
puts "eco: the release has setup $start_setup ps and hold $start_hold ps"

# Start incremental routing ahead of the edits, so that the router follows them
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
global_route -start_incremental

source flow/eco_edit.tcl
write_stage eco_place

# Take the wires off the changed nets and route them again
set changed [unroute_changed $before]
set list [open $out/rerouted_nets.txt w]
puts $list [join $changed \n]
close $list
puts "eco: [llength $changed] nets to route"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1
global_connect

write_stage eco_route 1

# Time the result on extracted wires, and the paths through the new cells
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -corner ss -sort_by_slack -group_path_count 20 -format end -digits 1 > $out/setup_worst.rpt
report_checks -path_delay min -corner ff -sort_by_slack -group_path_count 20 -format end -digits 1 > $out/hold_worst.rpt
set eco_pins [get_pins -of_objects [get_cells eco_*]]
report_checks -path_delay max -through $eco_pins -format full_clock_expanded -digits 1 > $out/setup_through_change.rpt
report_checks -path_delay min -through $eco_pins -format full_clock_expanded -digits 1 > $out/hold_through_change.rpt
record_figures eco_route $started [format ", %d cells added, %d removed, %d nets rerouted, router violations %s" \
  [llength $added] $removed [llength $changed] [drc_count $out/drc.rpt]]
