# Coosa-BRC timing ECO on the routed design

source flow/backend.tcl
set started [clock seconds]

read_stage_corners detail_route
read_modes 1
allow_hold_cells
set out $build/eco
file mkdir $out
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Find what the extracted wires leave failing
set setup [corner_slack ss max]
set hold [expr {min([corner_slack ss min], [corner_slack ff min], [corner_slack shift_ss min], [corner_slack shift_ff min])}]
puts "eco: setup $setup ps, hold $hold ps before the ECO"
report_checks -path_delay max -group_path_count 20 -format end -slack_max 0 > $out/setup_before.rpt
report_checks -path_delay min -group_path_count 20 -format end -slack_max 0 > $out/hold_before.rpt

# List each signal net's pins with their cells' places
proc net_pins {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    lappend found [$net getName] [lsort $items]
  }
  return $found
}

# Keep a few ps of hold in hand on the routed design, for the difference
# between this extraction and sign-off's
set setup_target 0
set hold_target 5
if {$setup < $setup_target || $hold < $hold_target} {
  # Mend the failing ends in place: new and resized cells are legalized
  # while every other cell stays locked where it is
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  set before [net_pins $block]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  if {$setup < $setup_target} {
    repair_timing -setup -setup_margin $setup_target -skip_pin_swap -skip_gate_cloning
  }
  repair_timing -hold -hold_margin $hold_target -max_buffer_percent 2
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net whose pins changed or moved
  set changed 0
  foreach {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr changed
    }
  }
  puts "eco: $changed nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $out/drc.rpt -verbose 1
  set drc ", router violations [drc_count $out/drc.rpt]"
  global_connect
} else {
  puts "eco: the routed design meets its targets and is kept as it is"
  set drc ""
}

write_stage eco 1

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -format end -slack_max 0 > $out/setup_after.rpt
report_checks -path_delay min -group_path_count 20 -format end -slack_max 0 > $out/hold_after.rpt
record_figures eco $started $drc
