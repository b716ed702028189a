# Coosa-BRC global routing

source flow/backend.tcl
set started [clock seconds]

# Start from the tree, or from the area recovery that a grade runs after it
read_stage_corners $::env(STAGE_BEFORE)
read_modes 1
allow_hold_cells
set out $build/global_route
file mkdir $out

# Route signals on M2 to M7 and clocks from M4 up
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
utl::teeStringBegin
global_route -congestion_report_file $out/congestion.rpt -verbose
set first_route [utl::teeStringEnd]

# Time the routes as they stand
estimate_parasitics -global_routing
record_figures global_route_before_repair $started

# Repair what the routes cost, then route the changed nets again
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
set second_route [utl::teeStringEnd]

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt

# Take the total overflow from the router's last congestion table
proc total_overflow {text} {
  set total ""
  foreach line [split $text \n] {
    if {[regexp {^\s*Total\s+\d+\s+\d+\s+\S+\s+(\d+)} $line -> value]} {
      set total $value
    }
  }
  return $total
}
record_figures global_route $started ", overflow [total_overflow $first_route] before repair"

write_stage global_route
write_guides $out/$design.guide
