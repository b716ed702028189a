# Coosa-BRC trial metal-only change on the spares

source flow/backend.tcl
set started [clock seconds]

read_stage_corners spares
read_modes 1
set out $build/spare_trial
file mkdir $out

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# The change: a spare NAND2 of two register outputs near a datapath cluster,
# captured by the cluster's spare flop on the core clock, its output left
# open. It loads two nets and a clock leaf, and drives nothing.
set cluster 09
set gate [$block findInst ${prefix}${cluster}_13]
set flop [$block findInst ${prefix}${cluster}_26]
if {[[$gate getMaster] getName] ne "NAND2x1_ASAP7_75t_R" || [[$flop getMaster] getName] ne "SDFHx1_ASAP7_75t_R"} {
  error "trial: cluster $cluster lacks its NAND2 or its flop"
}
lassign [$flop getLocation] fx fy

# Find the functional flops nearest the spare flop, outside the spares
set near {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match SDFH* $name] || [string match ${prefix}* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend near [list [expr {abs($x - $fx) + abs($y - $fy)}] $inst]
}
set near [lsort -integer -index 0 $near]

# Take the outputs of the two nearest, and the clock leaf of the nearest
set sources {}
foreach item $near {
  set net [[[lindex $item 1] findITerm QN] getNet]
  if {$net ne "NULL" && $net ni $sources} {
    lappend sources $net
  }
  if {[llength $sources] == 2} break
}
set clock_net [[[lindex $near 0 1] findITerm CLK] getNet]
puts "trial: NAND2 [$gate getName] of [join [lmap net $sources {$net getName}] { and }], flop [$flop getName] on [$clock_net getName]"

# Start incremental routing ahead of the edits, so that the router sees them
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
global_route -start_incremental

# Rewire the spares: every edit is a connection, no cell moves. The spares
# are marked do-not-touch, which this stage lifts for the two it uses.
foreach inst [list $gate $flop] {
  $inst setDoNotTouch 0
}
foreach pin {A B} net $sources {
  [$gate findITerm $pin] disconnect
  [$gate findITerm $pin] connect $net
}
set captured [odb::dbNet_create $block ${prefix}trial_nand]
$captured setSigType SIGNAL
[$gate findITerm Y] connect $captured
[$flop findITerm D] disconnect
[$flop findITerm D] connect $captured
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $clock_net

foreach inst [list $gate $flop] {
  $inst setDoNotTouch 1
}

# Route the changed nets; the nets that gained a pin keep their wires
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1

write_stage spare_trial 1

# Time the change on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef
report_checks -path_delay max -through [get_pins [$flop getName]/D] -format full_clock_expanded -digits 1 > $out/setup_trial.rpt
report_checks -path_delay min -corner ff -through [get_pins [$flop getName]/D] -format full_clock_expanded -digits 1 > $out/hold_trial.rpt
record_figures spare_trial $started [format ", router violations %s" [drc_count $out/drc.rpt]]
