# Coosa-BRC scan enable hold from spare cells

source flow/backend.tcl
source flow/cells_kept.tcl
set started [clock seconds]

# Load TT beside SS and FF, and the shift mode with scan_en free
lappend corners tt
set corner_name(tt) TT
set start $::env(ENABLE_HOLD_START)
read_stage_corners $start
read_modes 1
read_spef $build/$start/$design.spef
source flow/eco_common.tcl
set out $build/enable_hold
file mkdir $out

set prefix $::env(SPARE_PREFIX)
set enable_port $::env(SCAN_ENABLE)
set aim $::env(ENABLE_HOLD_AIM)
set select $::env(ENABLE_HOLD_SELECT)
set group_pins $::env(ENABLE_HOLD_GROUP_PINS)
set slew_limit $::env(ENABLE_HOLD_SLEW_LIMIT)
set scenes {shift_ss shift_tt shift_ff}

# Record every cell's master, place and orientation
set places [cell_places]

# Walk the enable tree from the port through its buffers and inverters,
# and note each net's polarity and loads: tree cells, the SE pins of the
# scan flops, and the rest (the clock gates' test enables and the scan_out
# gates), which keep their paths
set tree [dict create]
set loads [dict create]
set se_net [dict create]
set queue [list [list [[$block findBTerm $enable_port] getNet] 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  set name [$net getName]
  dict set tree $name $inverted
  dict set loads $name {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    if {[regexp {^(BUF|INV)} $master] && ![string match ${prefix}* [$inst getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL" || [dict exists $tree [$next getName]]} {
        error "enable_hold: $pin drives no new net of the tree"
      }
      dict lappend loads $name [list tree $pin [$next getName]]
      lappend queue [list $next [expr {$inverted ^ [string match INV* $master]}]]
    } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* $master]} {
      if {$inverted} {
        error "enable_hold: $pin is on inverted net $name"
      }
      dict lappend loads $name [list se $pin ""]
      dict set se_net $pin $name
    } else {
      dict lappend loads $name [list kept $pin ""]
    }
  }
}
puts "enable_hold: [dict size $tree] nets in the $enable_port tree, [dict size $se_net] scan-flop SE pins"

# Hold or setup slack from scan_en of every endpoint under a bound, by scene
proc enable_slacks {scene kind bound} {
  global enable_port
  with_output_to_variable text [list report_checks -path_delay $kind -from [get_ports $enable_port] -corner $scene \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound -format end -digits 2]
  set slacks [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin slack]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

# Worst slack into a set of pins or ports at one scene
proc worst_to {scene kind objects} {
  with_output_to_variable text [list report_checks -path_delay $kind -to $objects -corner $scene \
    -group_path_count 1 -format end -digits 1]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Write the enable's figures in shift and the functional figures to a file
set core_se {}
set reg_se {}
foreach pin [dict keys $se_net] {
  set clock_net [[[find_inst [file dirname $pin]] findITerm CLK] getNet]
  if {[string match *reg_clk* [$clock_net getName]]} {
    lappend reg_se $pin
  } else {
    lappend core_se $pin
  }
}
set gate_enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_enables "[$inst getName]/SE"
  }
}
proc report_figures {file watched} {
  global scenes core_se reg_se gate_enables
  set report [open $file w]
  set_mode shift
  foreach scene $scenes {
    foreach kind {min max} {
      puts $report [format "%-9s %-5s core_clk SE %8s  reg_clk SE %8s  clock-gate SE %8s  scan_out %8s" $scene \
        [expr {$kind eq "min" ? "hold" : "setup"}] [worst_to $scene $kind [get_pins $core_se]] \
        [worst_to $scene $kind [get_pins $reg_se]] [worst_to $scene $kind [get_pins $gate_enables]] \
        [worst_to $scene $kind [get_ports {scan_out[*]}]]]
    }
  }
  set_mode func
  foreach corner {ss tt ff} {
    puts $report [format "%-9s func  setup %8s  hold %8s" $corner [corner_slack $corner max] [corner_slack $corner min]]
  }
  set_mode shift
  puts $report "\nwatched SE pins, hold and setup from $::enable_port in shift, ps"
  puts $report [format "%-72s %8s %8s %8s %8s" pin "hold SS" "hold TT" "hold FF" "setup SS"]
  foreach pin $watched {
    set line [format "%-72s" $pin]
    foreach scene $scenes {
      append line [format " %8s" [worst_to $scene min [get_pins $pin]]]
    }
    append line [format " %8s" [worst_to shift_ss max [get_pins $pin]]]
    puts $report $line
  }
  set_mode func
  close $report
}

# Find the SE pins under the selection bound at any corner
set_mode shift
set need [dict create]
foreach scene $scenes {
  dict for {pin slack} [enable_slacks $scene min $select] {
    if {![dict exists $se_net $pin]} continue
    set corner [string range $scene 6 end]
    if {![dict exists $need $pin $corner] || $slack < [dict get $need $pin $corner]} {
      dict set need $pin $corner $slack
    }
  }
}
set_mode func
set watched [lsort [dict keys $need]]
report_figures $out/before.txt $watched
puts "enable_hold: [llength $watched] SE pins under $select ps of hold at some corner"

# Delay that each group needs to reach the aim, in ps at FF: a need at SS
# or TT counts divided by that corner's delay over FF's
set scale [dict create]
foreach item $::env(ENABLE_HOLD_SCALE) {
  lassign [split $item :] corner ratio
  dict set scale $corner $ratio
}
proc group_need {pins} {
  global need aim scale
  set most 0.0
  foreach pin $pins {
    dict for {corner slack} [dict get $need $pin] {
      set most [expr {max($most, ($aim - $slack) / [dict get $scale $corner])}]
    }
  }
  return $most
}

# Read the spare clusters: each free cell by master, and each cluster's centre
set undrawn {}
set file [open $::env(ENABLE_HOLD_UNDRAWN)]
foreach line [split [read $file] \n] {
  if {[regexp {^(\d+),(\d+)} $line -> column row]} {
    lappend undrawn "$column,$row"
  }
}
close $file
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / 10.0 / $dbu))}]
set rows [expr {int(ceil([$die dy] / 10.0 / $dbu))}]
set pitch_x [expr {double([$die dx]) / $columns}]
set pitch_y [expr {double([$die dy]) / $rows}]

proc spare_free {inst} {
  global prefix
  regexp "^${prefix}(\[0-9\]+)_" [$inst getName] -> cluster
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${prefix}${cluster}_lo* [$net getName]])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${prefix}(\[0-9\]+)_(\[0-9\]+)$" [$inst getName] -> cluster number]} continue
  lassign [$inst getLocation] x y
  dict lappend clusters $cluster [list $inst $x $y]
}
set free [dict create]
set centre [dict create]
set barred {}
dict for {cluster members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member inst x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set cx [expr {$sum_x / [llength $members]}]
  set cy [expr {$sum_y / [llength $members]}]
  set window "[expr {int($cx / $pitch_x)}],[expr {int($cy / $pitch_y)}]"
  if {$window in $undrawn} {
    lappend barred "$cluster ($window)"
    continue
  }
  dict set centre $cluster [list $cx $cy]
  foreach member [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
    set inst [lindex $member 0]
    if {[spare_free $inst]} {
      dict lappend free $cluster [list [[$inst getMaster] getName] $inst]
    }
  }
}
puts "enable_hold: [dict size $centre] clusters open, barred in undrawn DRC windows: [join $barred {, }]"

# Count, below each tree net, the selected SE pins and the loads that keep
# their paths
proc below {net kind} {
  global loads need below_count
  if {[info exists below_count($net,$kind)]} {
    return $below_count($net,$kind)
  }
  set count 0
  foreach load [dict get $loads $net] {
    lassign $load type pin child
    switch $type {
      tree { incr count [below $child $kind] }
      se { if {$kind eq "selected" && [dict exists $need $pin]} { incr count } }
      kept { if {$kind eq "kept"} { incr count } }
    }
  }
  set below_count($net,$kind) $count
  return $count
}

# Worst need of the selected SE pins below a load, in ps at FF
proc load_need {load} {
  global loads need
  lassign $load type pin child
  if {$type eq "se"} {
    return [expr {[dict exists $need $pin] ? [group_need [list $pin]] : 0.0}]
  }
  set most 0.0
  foreach next [dict get $loads $child] {
    set most [expr {max($most, [load_need $next])}]
  }
  return $most
}

# A net may be tapped only if none of its pins lies in a DRC window that no
# draw has judged, because its wires are routed again
proc net_windows {name} {
  global block pitch_x pitch_y
  set net [$block findNet $name]
  set windows {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend windows "[expr {int($x / $pitch_x)}],[expr {int($y / $pitch_y)}]"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend windows "[expr {int([$box xMin] / $pitch_x)}],[expr {int([$box yMin] / $pitch_y)}]"
  }
  return [lsort -unique $windows]
}
proc tappable {name} {
  global undrawn
  foreach window [net_windows $name] {
    if {$window in $undrawn} {
      return 0
    }
  }
  return 1
}

# Cut each branch as near the port as its loads allow. At a tappable net
# that holds selected SE pins, or a branch that holds them and nothing that
# keeps its path, every load but those that keep their paths moves behind
# one chain, so that no pin is left on a net that the move makes faster. A
# branch that holds both is cut further down. A group is split by place
# where it has more loads than one spare buffer may drive.
proc load_x {load} {
  lassign [[find_inst [file dirname [lindex $load 1]]] getLocation] x y
  return $x
}
proc plan_cuts {net} {
  global loads need groups group_pins
  set cut {}
  set rest {}
  foreach load [dict get $loads $net] {
    lassign $load type pin child
    if {$type eq "se"} {
      if {[dict exists $need $pin]} {
        lappend cut $load
      } else {
        lappend rest $load
      }
    } elseif {$type eq "tree" && [below $child kept] == 0} {
      if {[below $child selected] > 0 && [tappable $net]} {
        lappend cut $load
      } elseif {[below $child selected] > 0} {
        plan_cuts $child
      } else {
        lappend rest $load
      }
    } elseif {$type eq "tree" && [below $child selected] > 0} {
      plan_cuts $child
    }
  }
  if {[llength $cut] == 0} {
    return
  }
  if {![tappable $net]} {
    error "enable_hold: selected SE pins hang on $net, which lies in a DRC window that no draw has judged"
  }
  set cut [lsort -command {apply {{a b} {expr {[load_x $a] - [load_x $b]}}}} [concat $cut $rest]]
  set parts [expr {int(ceil(double([llength $cut]) / $group_pins))}]
  set size [expr {int(ceil(double([llength $cut]) / $parts))}]
  for {set first 0} {$first < [llength $cut]} {incr first $size} {
    lappend groups [list $net [lrange $cut $first [expr {$first + $size - 1}]]]
  }
}

set groups {}
plan_cuts [[[$block findBTerm $enable_port] getNet] getName]
puts "enable_hold: [llength $groups] groups cut from the tree"

# SE pins below a load
proc se_below {load} {
  global loads
  lassign $load type pin child
  if {$type eq "se"} {
    return [list $pin]
  }
  set pins {}
  foreach next [dict get $loads $child] {
    lappend pins {*}[se_below $next]
  }
  return $pins
}

# Take a free spare of a master from a cluster
proc take {cluster master} {
  global free
  set cells [dict get $free $cluster]
  set index [lsearch -index 0 -exact $cells $master]
  if {$index < 0} {
    return ""
  }
  set inst [lindex $cells $index 1]
  dict set free $cluster [lreplace $cells $index $index]
  return $inst
}
proc count_free {cluster master} {
  global free
  return [llength [lsearch -all -index 0 -exact [dict get $free $cluster] $master]]
}

# Open clusters by distance from a point, and from a second one
proc clusters_near {x y {x2 ""} {y2 ""}} {
  global centre
  set ranked {}
  dict for {cluster place} $centre {
    lassign $place cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$x2 ne ""} {
      set distance [expr {$distance + abs($cx - $x2) + abs($cy - $y2)}]
    }
    lappend ranked [list $distance $cluster]
  }
  return [lmap item [lsort -real -index 0 $ranked] {lindex $item 1}]
}

# Delay cells for a wanted delay, in ps at FF, from the clusters nearest a
# point: inverter pairs, then buffers, then strong inverter pairs, so that
# the polarity stays. Delay per cell is the FF estimate of the settings.
set estimate [dict create]
foreach item $::env(ENABLE_HOLD_DELAY) {
  lassign [split $item :] master delay
  dict set estimate $master $delay
}
set inverter INVx1_ASAP7_75t_R
set strong INVx2_ASAP7_75t_R
set driver BUFx2_ASAP7_75t_R
proc delay_cells {want x y {x2 ""} {y2 ""}} {
  global estimate inverter strong driver
  set cells {}
  set delay 0.0
  foreach cluster [clusters_near $x $y $x2 $y2] {
    foreach step [list [list $inverter $inverter] [list $driver] [list $strong $strong]] {
      while {$delay < $want} {
        set ok 1
        foreach master [lsort -unique $step] {
          if {[count_free $cluster $master] < [llength [lsearch -all $step $master]]} {
            set ok 0
          }
        }
        if {!$ok} break
        foreach master $step {
          lappend cells [take $cluster $master]
          set delay [expr {$delay + [dict get $estimate $master]}]
        }
      }
    }
    if {$delay >= $want} {
      return $cells
    }
  }
  error "enable_hold: the open clusters cannot give [format %.1f $want] ps"
}

# Plan each group's chain: delay cells from the clusters nearest the tap's
# driver and the loads, and a buffer from the cluster nearest both that
# drives the loads
proc net_source {name} {
  global block
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
  }
  error "enable_hold: net $name has no source"
}
set chains {}
foreach group $groups {
  lassign $group tap cut
  set want 0.0
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach load $cut {
    set want [expr {max($want, [load_need $load])}]
    lassign [[find_inst [file dirname [lindex $load 1]]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins {*}[se_below $load]
  }
  set gx [expr {$sum_x / [llength $cut]}]
  set gy [expr {$sum_y / [llength $cut]}]
  lassign [net_source $tap] dx dy
  set last ""
  foreach cluster [clusters_near $gx $gy $dx $dy] {
    set last [take $cluster $driver]
    if {$last ne ""} break
  }
  if {$last eq ""} {
    error "enable_hold: no open cluster has a free $driver"
  }
  set first_want [expr {max(0.0, $want - [dict get $estimate $driver])}]
  set cells [concat [delay_cells $first_want $gx $gy $dx $dy] [list $last]]
  lappend chains [list $tap $cut $cells $want $pins]
}

# Connect a spare's input to a net, freeing it from its tie net
proc connect_input {inst net} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      set held [$tie isDoNotTouch]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch $held
    }
  }
  [$inst findITerm A] connect $net
}

# Wire a run of cells in series from a net, and return the last output net
proc wire_series {cells from index} {
  global block touched
  set previous $from
  foreach inst $cells {
    connect_input $inst $previous
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      set step 0
      while {[$block findNet enable_hold_${index}_$step] ne "NULL"} {
        incr step
      }
      set output [odb::dbNet_create $block enable_hold_${index}_$step]
      $output setSigType SIGNAL
      [$inst findITerm Y] connect $output
    }
    $inst setDoNotTouch 1
    lappend touched [$output getName]
    set previous $output
  }
  return $previous
}

# Route the nets that the edits changed. Nets that only gained a pin keep
# their wires. Then extract and time.
proc route_changes {before round} {
  global out platform
  unroute_changed $before
  global_route -end_incremental -congestion_report_file $out/congestion_$round.rpt
  detailed_route -output_drc $out/drc_$round.rpt -verbose 1
  global_connect
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)

# Wire each chain: the tree net into the first cell, each cell into the
# next, and the last cell into the group's loads, which leave the tree net.
# Every edit is a connection; no cell is made, moved or sized.
global_route -start_incremental
set before_pins [net_pins]
set touched {}
set index 0
foreach chain $chains {
  lassign $chain tap cut cells want pins
  lappend touched $tap
  set output [wire_series $cells [$block findNet $tap] $index]
  foreach load $cut {
    set pin [lindex $load 1]
    set iterm [[find_inst [file dirname $pin]] findITerm [file tail $pin]]
    $iterm disconnect
    $iterm connect $output
  }
  puts [format "enable_hold: chain %d on %s, %d cells for %.1f ps, %d loads, %d SE pins" $index $tap \
    [llength $cells] $want [llength $cut] [llength $pins]]
  incr index
}
route_changes $before_pins 1

# Lengthen each chain below which an SE pin is still under the aim, at its
# head, from the clusters nearest its tap's driver, and route again
set pin_chain [dict create]
set index 0
foreach chain $chains {
  foreach pin [lindex $chain 4] {
    dict set pin_chain $pin $index
  }
  incr index
}
set rounds $::env(ENABLE_HOLD_ROUNDS)
for {set round 2} {$round <= $rounds + 1} {incr round} {
  set_mode shift
  set short [dict create]
  foreach scene $scenes {
    set corner [string range $scene 6 end]
    dict for {pin slack} [enable_slacks $scene min $aim] {
      if {![dict exists $se_net $pin]} continue
      if {![dict exists $pin_chain $pin]} {
        error "enable_hold: $pin is under the aim at $scene with [format %.1f $slack] ps and behind no chain"
      }
      set chain [dict get $pin_chain $pin]
      set more [expr {($aim - $slack) / [dict get $scale $corner]}]
      if {![dict exists $short $chain] || $more > [dict get $short $chain]} {
        dict set short $chain $more
      }
    }
  }
  set_mode func
  if {[dict size $short] == 0} break
  if {$round > $rounds} {
    error "enable_hold: [dict size $short] chains still short after $rounds rounds of lengthening"
  }
  global_route -start_incremental
  set before_pins [net_pins]
  dict for {index more} $short {
    lassign [lindex $chains $index] tap cut cells want pins
    lassign [net_source $tap] dx dy
    set extra [delay_cells [expr {$more + [dict get $estimate $inverter]}] $dx $dy]
    set head [lindex $cells 0]
    set output [wire_series $extra [$block findNet $tap] $index]
    connect_input $head $output
    $head setDoNotTouch 1
    lset chains $index 2 [concat $extra $cells]
    puts [format "enable_hold: round %d, chain %d short by %.1f ps at FF, %d cells added" $round $index $more [llength $extra]]
  }
  route_changes $before_pins $round
}

# Write the chains
set plan [open $out/chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain tap cut cells want pins
  set line [format "chain %d tap %s cells %s out %s loads %d pins %d" $index $tap \
    [join [lmap inst $cells {$inst getName}] " "] [[[[lindex $cells end] findITerm Y] getNet] getName] [llength $cut] [llength $pins]]
  puts $plan $line
  foreach load $cut {
    lassign $load type pin child
    puts $plan "  load [expr {$type eq "se" ? "se" : "branch"}] $pin"
  }
  incr index
}
close $plan

# Stop if any cell moved, changed, went away or came in
check_cells_kept $places enable_hold

# Write the final database, DEF, netlist and both modes' constraints
write_stage enable_hold 1
set fill_cells {}
foreach cell $::env(FILL_CELLS) {
  foreach vt {R L SL} {
    lappend fill_cells [regsub {_ASAP7_75t_R$} $cell _ASAP7_75t_$vt]
  }
}
write_verilog -remove_cells [get_lib_cells $fill_cells] $out/$design.v
write_sdc -mode func $out/$design.func.sdc
write_sdc -mode shift $out/$design.shift.sdc

# Write the parasitics, then time them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef
report_figures $out/after.txt $watched
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set_mode shift
report_checks -path_delay min -from [get_ports $enable_port] -corner shift_ff -group_path_count 5 \
  -format full_clock_expanded -fields {slew cap} -digits 1 > $out/shift_hold.rpt
set_mode func

# Report the slew at SS and the load on every touched net, and hold each to
# the share of the slew limit that the settings give
set slews [open $out/slews.txt w]
puts $slews [format "%-24s %-28s %8s %8s" net driver "slew SS" "load fF"]
set over 0
foreach name [lsort -unique $touched] {
  set net [get_nets $name]
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  set source [get_pins -quiet -of_objects $net -filter "direction == output"]
  set source [expr {[llength $source] ? [get_full_name $source] : "port"}]
  with_output_to_variable text [list report_net $net]
  set load ""
  regexp {Total capacitance:\s+\S+-(\S+)} $text -> load
  puts $slews [format "%-24s %-28s %8.1f %8s" $name $source $worst $load]
  if {$worst > $slew_limit} {
    puts "enable_hold: net $name slews $worst ps at SS, over $slew_limit"
    incr over
  }
}
close $slews

# Hold every SE pin to the aim at every corner
set_mode shift
set short 0
foreach scene $scenes {
  set worst [worst_to $scene min [get_pins $core_se]]
  if {$worst < $aim} {
    puts "enable_hold: worst core_clk SE hold $worst ps at $scene, under the aim of $aim"
    incr short
  }
}
set_mode func

set used [llength [join [lmap chain $chains {lindex $chain 2}]]]
record_figures enable_hold $started [format ", %d chains of %d spares, router violations %s" [llength $chains] $used \
  [drc_count $out/drc_1.rpt]]
if {$over > 0 || $short > 0} {
  error "enable_hold: $over nets over the slew share, $short hold figures under the aim"
}
