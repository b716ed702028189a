# Coosa-BRC scan stitching

source flow/common.tcl

read_stage global_place
set block [ord::get_db_block]
set db [ord::get_db]

# Find the cell that drives a net, or the input port that feeds it
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

# Follow a net back through buffers and inverters to what really drives it
proc source_of {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [driver_of $net] kind term
    if {$kind ne "iterm"} {
      return [list $kind $term]
    }
    set inst [$term getInst]
    set input [$inst findITerm A]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $input ne "NULL"} {
      set net [$input getNet]
      continue
    }
    return [list iterm $term]
  }
  return {}
}

# Name the clock port behind a flop's clock pin, through buffers and clock gates
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [source_of $net] kind term
    if {$kind eq "port"} {
      return [$term getName]
    }
    if {$kind ne "iterm"} break
    set gate [$term getInst]
    if {![regexp {^ICG} [[$gate getMaster] getName]]} break
    set net [[$gate findITerm CLK] getNet]
  }
  error "scan_stitch: no clock port found for [$inst getName]"
}

# Collect the scan flops and their clock domains
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain($inst) [clock_domain $inst]
  }
}

# Mark synchronizer first stages: data straight from a port that the
# specification calls asynchronous, or from a flop of another clock
set first_stages {}
foreach inst $flops {
  lassign [source_of [[$inst findITerm D] getNet]] kind term
  if {$kind eq "port" && [$term getName] in $::env(ASYNC_INPUTS)} {
    lappend first_stages $inst
  } elseif {$kind eq "iterm" && [info exists domain([$term getInst])] && $domain([$term getInst]) ne $domain($inst)} {
    lappend first_stages $inst
  }
}

# Keep each first stage with the flop it feeds, so that no chain ends on it
# and its output feeds only the next stage of its synchronizer
proc second_stage {inst} {
  global domain
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1 || $domain([lindex $found 0]) ne $domain($inst)} {
    error "scan_stitch: synchronizer stage [$inst getName] does not feed exactly one flop of its clock"
  }
  return [lindex $found 0]
}
set paired {}
foreach inst $first_stages {
  set second [second_stage $inst]
  set unit_of($inst) [list $inst $second]
  lappend paired $second
}
puts "scan_stitch: [llength $flops] flops, [llength $first_stages] synchronizers"

# Order units along a Hilbert curve over the core, so that each chain is a
# compact run of neighbours
proc hilbert {n x y} {
  set d 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}
lassign [ord::get_core_area] core_left core_bottom core_right core_top
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid 1024
set units {head {} tail {}}
foreach inst $flops {
  if {$inst in $paired} continue
  set unit [expr {[info exists unit_of($inst)] ? $unit_of($inst) : [list $inst]}]
  lassign [$inst getLocation] x y
  set gx [expr {int(($x / double($dbu) - $core_left) / ($core_right - $core_left) * ($grid - 1))}]
  set gy [expr {int(($y / double($dbu) - $core_bottom) / ($core_top - $core_bottom) * ($grid - 1))}]
  set part [expr {$domain($inst) eq $::env(SCAN_TAIL_CLOCK) ? "tail" : "head"}]
  dict lappend units $part [list [hilbert $grid $gx $gy] $unit]
}

# Cut the head units into chains of equal length; the last chain leaves room
# for the flops of the tail clock
set chains $::env(SCAN_CHAINS)
set head_units [lsort -integer -index 0 [dict get $units head]]
set tail_units [lsort -integer -index 0 [dict get $units tail]]
set tail_count 0
foreach unit $tail_units { incr tail_count [llength [lindex $unit 1]] }
set total [llength $flops]
set chain_flops {}
set chain 0
set count 0
set members {}
foreach unit $head_units {
  set cut [expr {round(double($total) * ($chain + 1) / $chains)}]
  if {$chain == $chains - 1} {
    set cut [expr {$total - $tail_count}]
  }
  lappend members {*}[lindex $unit 1]
  incr count [llength [lindex $unit 1]]
  if {$count >= $cut && $chain < $chains - 1} {
    lappend chain_flops $members
    set members {}
    incr chain
  }
}
set tail_members {}
foreach unit $tail_units { lappend tail_members {*}[lindex $unit 1] }
lappend chain_flops [concat $members $tail_members]
if {[llength $chain_flops] != $chains} {
  error "scan_stitch: made [llength $chain_flops] chains, not $chains"
}

# Measure between a port's pin and a cell
proc pin_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [$box xCenter] [$box yCenter]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Find a flop's output net, making one if the output is open
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_out"]
    $iterm connect $net
  }
  return $net
}

set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set gating [expr {[info exists ::env(SCAN_OUT_GATING)] && $::env(SCAN_OUT_GATING)}]
if {$gating} {
  set nand_master [$db findMaster NAND2x1_ASAP7_75t_R]
  set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
  set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
}
set report [open $build/scan_stitch/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_flops $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Turn a chain so that its head lies nearer its scan input pin; the chain
  # that ends on the tail clock keeps its order
  set first [lindex $members 0]
  set last [lindex $members end]
  if {$chain < $chains - 1 && \
      [distance [pin_point [$scan_in getName]] [$last getLocation]] + [distance [pin_point [$scan_out getName]] [$first getLocation]] < \
      [distance [pin_point [$scan_in getName]] [$first getLocation]] + [distance [pin_point [$scan_out getName]] [$last getLocation]]} {
    # Turning a chain must not put a first stage behind its second stage
    set turned {}
    set index [expr {[llength $members] - 1}]
    while {$index >= 0} {
      set inst [lindex $members $index]
      if {$inst in $paired} {
        lappend turned [lindex $members [expr {$index - 1}]] $inst
        incr index -2
      } else {
        lappend turned $inst
        incr index -1
      }
    }
    set members $turned
  }

  # Stitch the chain, with a lockup latch where the clock changes
  set previous [$scan_in getNet]
  set previous_inst ""
  set lockups 0
  foreach inst $members {
    if {$previous_inst ne "" && $domain($inst) ne $domain($previous_inst)} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      incr lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
    set previous_inst $inst
  }

  # Replace the RTL tie-off of the scan output by the chain's tail
  set old [$scan_out getNet]
  lassign [driver_of $old] kind term
  if {$kind eq "iterm"} {
    if {![regexp {^TIE} [[[$term getInst] getMaster] getName]]} {
      error "scan_stitch: [$scan_out getName] is driven by logic, not a tie-off"
    }
    odb::dbInst_destroy [$term getInst]
  }
  $scan_out disconnect

  # Gate the tail with scan_en, so that the scan output stays low in
  # functional mode. The NAND takes the scan_en port's own net, which repair
  # buffers in detailed placement.
  if {$gating} {
    set nand [odb::dbInst_create $block $nand_master "scan_out_gate_${chain}_nand"]
    $nand setLocation {*}[$previous_inst getLocation]
    $nand setPlacementStatus PLACED
    [$nand findITerm A] connect $previous
    [$nand findITerm B] connect $enable_net
    set inner [odb::dbNet_create $block "scan_out_gate_${chain}_n"]
    [$nand findITerm Y] connect $inner
    set inverter [odb::dbInst_create $block $inverter_master "scan_out_gate_${chain}_inv"]
    $inverter setLocation {*}[$previous_inst getLocation]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $inner
    set previous [odb::dbNet_create $block "scan_out_gate_${chain}"]
    [$inverter findITerm Y] connect $previous
  }

  # Drive the scan output through a buffer of its own, because the tail flop
  # also feeds logic and every port needs a buffer
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$previous_inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }

  puts $report "chain $chain length [llength $members] lockups $lockups head [[lindex $members 0] getName] tail [$previous_inst getName] tail_clock $domain($previous_inst)"
  puts "scan_stitch: chain $chain, [llength $members] flops, $lockups lockup latches"
}
foreach inst $first_stages {
  puts $report "first_stage [$inst getName]"
}
close $report
global_connect

write_stage scan_stitch 1
write_verilog $build/scan_stitch/$design.v
