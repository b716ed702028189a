# Coosa-BRC repair after leakage recovery

source flow/backend.tcl
set started [clock seconds]

read_stage_corners $::env(STAGE_BEFORE)
read_modes 1
set out $build/recovery_repair
file mkdir $out
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set block [ord::get_db_block]

# Time the arc through the scan_out gates in shift, as the scan_out arc check
# does: scan_en free, with the scan inputs' budget outside the block. The
# flow's other stages never see this path, because the functional mode holds
# scan_en low and the shift mode holds it high, so the placer and leakage
# recovery leave it on slow cells. The budget is taken ARC_MARGIN ps later
# here, so that the repair keeps that much in hand.
set_mode shift
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
set_input_delay {*}$outside -max [expr {2000 + $::env(ARC_MARGIN)}] [get_ports $::env(SCAN_ENABLE)]
set_input_delay {*}$outside -min 0 [get_ports $::env(SCAN_ENABLE)]
set_mode func

# Worst arc slack in shift at SS, with the margin
proc arc_slack {} {
  set worst ""
  with_output_to_variable text {report_checks -path_delay max -corner shift_ss -from [get_ports $::env(SCAN_ENABLE)] \
    -to [get_ports {scan_out[*]}] -group_path_count 16 -endpoint_path_count 1 -format end -digits 1}
  foreach line [split $text \n] {
    if {[regexp {^scan_out\[[0-9]+\]\s+\(output\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "recovery_repair: no path from $::env(SCAN_ENABLE) to scan_out"
  }
  return $worst
}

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

set arc_before [arc_slack]
set setup_before [corner_slack ss max]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "recovery_repair: arc slack $arc_before ps with $::env(ARC_MARGIN) ps of margin, functional setup $setup_before ps"
puts "recovery_repair: $electrical_before slew and load violations"
report_check_types -max_slew -max_capacitance -violators > $out/electrical_before.rpt
report_checks -path_delay max -corner shift_ss -from [get_ports $::env(SCAN_ENABLE)] -to [get_ports {scan_out[*]}] \
  -format full_clock_expanded -digits 1 > $out/arc_before.rpt

# Repair the arc and the slews in place: new and resized cells are
# legalized while every other cell stays locked. Leakage recovery checks
# slack alone, so an RVT driver can leave a slew just over the limit; the
# repair keeps SLEW_MARGIN percent in hand. The functional paths, which have
# their setup margin already, are left as they are by a repair that aims at 0.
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

# Move the gates' scan_en inputs off the leaves of the scan enable tree, which
# placement built for 9,229 scan enable pins out of slow inverters, onto a
# net of their own from a buffer at the port, which the repairs then buffer
# and size for the arc
set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set gate_pins {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set nand [$block findInst scan_out_gate_${chain}_nand]
  if {$nand eq "NULL"} {
    error "recovery_repair: no scan_out gate for chain $chain"
  }
  set pin [$nand findITerm B]
  $pin disconnect
  $pin connect $enable_net
  lappend gate_pins [get_pins scan_out_gate_${chain}_nand/B]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set box [[lindex [[$block findBTerm $::env(SCAN_ENABLE)] getBPins] 0] getBBox]
insert_buffer -load_pins $gate_pins -buffer_cell $::env(PORT_BUFFER) \
  -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu + 2.0}]] \
  -buffer_name scan_out_enable_buffer -net_name scan_out_enable
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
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
puts "recovery_repair: $changed nets to route again"
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -verbose 1
set drc ", $changed nets routed again, router violations [drc_count $out/drc.rpt]"
global_connect

write_stage recovery_repair 1

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set arc_after [arc_slack]
set electrical_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
report_check_types -max_slew -max_capacitance -violators > $out/electrical_after.rpt
report_checks -path_delay max -corner shift_ss -from [get_ports $::env(SCAN_ENABLE)] -to [get_ports {scan_out[*]}] \
  -format full_clock_expanded -digits 1 > $out/arc_after.rpt
# Hold scan_en high in shift again, as the shift mode does, for the figures
set_mode shift
set_case_analysis 1 [get_ports $::env(SCAN_ENABLE)]
set_mode func
record_figures recovery_repair $started [format ", arc slack %s to %s ps with %s ps of margin, slew and load violations %d to %d%s" \
  $arc_before $arc_after $::env(ARC_MARGIN) $electrical_before $electrical_after $drc]
