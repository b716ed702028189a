# Coosa-BRC clock tree

source flow/backend.tcl
set started [clock seconds]

read_stage_corners detail_place
read_timing
set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Buffer each input port that meets logic, so that the port drives a single
# buffer. Ports into registers alone need none, and the clock ports get
# their trees.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|SDFH|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(PORT_BUFFER) \
    -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
    -buffer_name port_buffer -net_name port_net
  incr buffered
}
puts "cts: $buffered input ports buffered"
detailed_placement

# Take the memories' clock pins off their nets before the tree is built.
# The tree builder would otherwise give them a tree of their own, clocked
# well ahead of the registers around them.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    lappend memory_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $memory_clocks] memory clock pins set aside"

# Build both trees from LVT buffers
set tree_buffer $::env(CTS_BUFFER)
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none

# Follow a clock net through the tree's buffers to the nets that drive registers
proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    set feeds_register 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[$master isSequential]} {
        set feeds_register 1
      }
    }
    if {$feeds_register} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Find the point where a net is driven
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Give each memory a leaf of its own beside its clock pins, driven from the
# net one level above the register leaf nearest to it, so that it is clocked
# with the flops that launch its inputs
set memory_pins {}
foreach entry $memory_clocks {
  lassign $entry iterm root_name
  dict lappend memory_pins [[$iterm getInst] getName] $entry
}
dict for {name entries} $memory_pins {
  lassign [lindex $entries 0] iterm root_name
  set root [$block findNet $root_name]
  set box [$iterm getBBox]
  set pin [list [$box xCenter] [$box yCenter]]
  set best ""
  foreach leaf [leaf_nets $root] {
    set point [driver_point $leaf]
    if {![llength $point]} continue
    set distance [expr {abs([lindex $point 0] - [lindex $pin 0]) + abs([lindex $point 1] - [lindex $pin 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf under $root_name for $name"
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set pins {}
  foreach entry $entries {
    set iterm [lindex $entry 0]
    $iterm connect $parent
    lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {double([lindex $pin 0]) / $dbu}] [expr {double([lindex $pin 1]) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $tree_buffer -load_pins $pins -location $location \
    -buffer_name clkbuf_memory -net_name clknet_memory]
  puts [format "cts: %s on its own leaf under %s, beside %.1f %.1f" $name [$parent getName] {*}$location]
}

# Read the constraints again, so that port budgets follow the tree
read_modes 1
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_min_period

# Repair setup, then hold in both modes at both corners with margin. The
# hold cells come to rest beside the memories, whose inputs need about 63 ps.
allow_hold_cells
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
record_figures cts $started

write_stage cts
