# Coosa-BRC scan_out gates from spare cells

source flow/backend.tcl
set started [clock seconds]

read_stage_corners spares
read_modes 1
set out $build/scan_gates
file mkdir $out

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# Record every cell's place, to show afterwards that none moved
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Find the nets of the scan_en tree that carry scan_en true, through the
# tree's buffers and inverter pairs
set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set enable_nets [dict create [$enable_net getName] 0]
set queue [list [list $enable_net 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master] || [string match ${prefix}* [$inst getName]]} continue
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL" || [dict exists $enable_nets [$next getName]]} continue
    set polarity [expr {$inverted ^ [string match INV* $master]}]
    dict set enable_nets [$next getName] $polarity
    lappend queue [list $next $polarity]
  }
}
set true_nets {}
dict for {name polarity} $enable_nets {
  if {!$polarity} {
    lappend true_nets [$block findNet $name]
  }
}
puts "scan_gates: [dict size $enable_nets] nets in the scan_en tree, [llength $true_nets] of them true"

# The scan_en net with a sink nearest a point
proc nearest_enable_net {x y} {
  global true_nets
  set best ""
  foreach net $true_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] ix iy
      set cost [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
  }
  return $best
}

# Follow scan_out back through the port buffer and any hold buffers to the
# chain's tail net, and return the first buffer's input
proc port_buffer_input {bit} {
  global block
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      error "scan_gates: scan_out\[$bit\] is not buffered from a flop"
    }
    set input [$driver findITerm A]
    set net [$input getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
        return $input
      }
    }
  }
}

# A spare must be free: inputs on its cluster's tie nets and its output open
proc take_spare {name master} {
  global block prefix
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "scan_gates: $name is not a spare $master"
  }
  regexp "^${prefix}(\[0-9\]+)_" $name -> cluster
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${prefix}${cluster}_lo* [$net getName]])} {
      error "scan_gates: $name [[$iterm getMTerm] getName] is not tied, the spare is in use"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "scan_gates: $name output is connected, the spare is in use"
    }
  }
  $inst setDoNotTouch 0
  return $inst
}

# Start incremental routing ahead of the edits, so that the router sees them
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
global_route -start_incremental

# Wire each bit: NAND2 of the tail and scan_en, then the inverter into the
# port buffer. Every edit is a connection; no cell is made, moved or sized.
set used {}
set plan [open $out/gates.txt w]
foreach item $::env(SCAN_OUT_GATES) {
  lassign [split $item :] bit nand_name inverter_name
  set nand [take_spare $nand_name NAND2x1_ASAP7_75t_R]
  set inverter [take_spare $inverter_name INVx1_ASAP7_75t_R]
  set buffer_input [port_buffer_input $bit]
  set tail_net [$buffer_input getNet]
  lassign [$nand getLocation] nx ny
  set enable [nearest_enable_net $nx $ny]

  foreach iterm [concat [$nand getITerms] [$inverter getITerms]] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  [$nand findITerm A] connect $tail_net
  [$nand findITerm B] connect $enable
  set inner [odb::dbNet_create $block scan_out_gate_${bit}_n]
  $inner setSigType SIGNAL
  [$nand findITerm Y] connect $inner
  [$inverter findITerm A] connect $inner
  set gated [odb::dbNet_create $block scan_out_gate_$bit]
  $gated setSigType SIGNAL
  $buffer_input disconnect
  $buffer_input connect $gated
  [$inverter findITerm Y] connect $gated

  foreach inst [list $nand $inverter] {
    $inst setDoNotTouch 1
  }
  lappend used $nand_name $inverter_name
  set line [format "scan_out\[%d\]: %s A=%s B=%s, %s into %s/A" $bit $nand_name [$tail_net getName] [$enable getName] \
    $inverter_name [[$buffer_input getInst] getName]]
  puts "scan_gates: $line"
  puts $plan $line
}
close $plan

# Route the changed nets; the nets that gained a pin keep their wires
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1
global_connect

# Stop if any cell moved, changed or went away
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    error "scan_gates: $name is new"
  }
  if {[dict get $places $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "scan_gates: $name moved or changed"
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $places]} {
  error "scan_gates: $moved cells moved or changed, [expr {[dict size $places] - [llength [$block getInsts]]}] removed"
}

# Write the final database, DEF and netlist
write_stage scan_gates 1
set fill_cells {}
foreach cell $::env(FILL_CELLS) {
  foreach vt {R L SL} {
    lappend fill_cells [regsub {_ASAP7_75t_R$} $cell _ASAP7_75t_$vt]
  }
}
write_verilog -remove_cells [get_lib_cells $fill_cells] $out/$design.v

# Write the constraints of both modes as the timer reads them
write_sdc -mode func $out/$design.func.sdc
write_sdc -mode shift $out/$design.shift.sdc

# Write the parasitics, then time them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_clock_skew -digits 1 > $out/skew.rpt

# Time the shift paths through the gates at both corners
set_mode shift
report_checks -path_delay max -corner shift_ss -through [get_pins -of_objects [get_cells $used] -filter "direction == output"] \
  -group_path_count 16 -format full_clock_expanded -digits 1 > $out/shift_setup.rpt
report_checks -path_delay min -corner shift_ff -through [get_pins -of_objects [get_cells $used] -filter "direction == output"] \
  -group_path_count 16 -format full_clock_expanded -digits 1 > $out/shift_hold.rpt
set_mode func

record_figures scan_gates $started [format ", %d spares used, router violations %s" [llength $used] [drc_count $out/drc.rpt]]
