# Clock arrival at the port registers, one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(PORT_TIMING_CORNER)
set clocks $::env(PORT_TIMING_CLOCKS)
set out [open $::env(PORT_TIMING_OUT) w]

# Read the technology, the cells and the memories at this corner only. The
# memories have a typical view, which serves both corners. The kit's SIMPLE
# library at FF comes twice: only the releases of 2021 and 2022 are read.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2{1,2}*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout
read_def $::env(PORT_TIMING_DEF)
source $platform/setRC.tcl

# Estimate clock wires on M5, where the flow routes the tree
set_wire_rc -clock -layer M5

# Read the functional constraints, and any extra ones after them
read_sdc $::env(FUNC_SDC)
foreach sdc $::env(PORT_TIMING_EXTRA_SDC) {
  puts "port timing: reading $sdc"
  read_sdc $sdc
}

# Time the clocks as the stage has them: ideal before the tree, propagated after
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  unset_propagated_clock [all_clocks]
}
if {$::env(PORT_TIMING_SPEF) ne ""} {
  puts "port timing: reading $::env(PORT_TIMING_SPEF)"
  read_spef $::env(PORT_TIMING_SPEF)
} else {
  estimate_parasitics -placement
}

puts "port timing: $corner layout and constraints read"

# Collect the edge-triggered registers, memories aside
set registers {}
set db [ord::get_db]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {![[$db findMaster [get_property $inst ref_name]] isBlock]} {
    dict set registers [get_full_name $inst] {}
  }
}

# Take each register's clock latency from the worst path that it captures, or
# else launches to an output, as the timer uses it: ideal or propagated. The
# setup check has the early latency and the hold check the late one, and the
# register's arrival is taken midway between them.
foreach delay {max min} {
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    # Bounded crossings ignore clock latency, so they tell nothing of it
    if {[$path_end is_path_delay]} continue
    if {[$path_end is_output_delay]} {
      set name [get_full_name [[[[$path_end path] start_path] pin] instance]]
      set latency [$path_end source_clk_latency]
      set kind launch
    } else {
      set name [get_full_name [[$path_end pin] instance]]
      set latency [$path_end target_clk_delay]
      set kind capture
    }
    set clock [$path_end target_clk]
    if {$clock eq "NULL" || ![dict exists $registers $name]} continue
    dict set registers $name $kind,$delay [list [get_name $clock] [sta::time_sta_ui $latency]]
  }
}
set arrival {}
set untimed 0
dict for {name found} $registers {
  foreach kind {capture launch} {
    if {[dict exists $found $kind,max] && [dict exists $found $kind,min]} {
      lassign [dict get $found $kind,max] clock early
      lassign [dict get $found $kind,min] clock late
      dict set arrival $name [list $clock [expr {($early + $late) / 2.0}]]
      break
    }
  }
  if {![dict exists $arrival $name]} {
    incr untimed
    puts $out "untimed $name"
  }
}
puts "port timing: $corner, $clocks clocks, [dict size $arrival] registers timed, $untimed untimed"

# Find the registers next to the ports: the first ones that an input reaches,
# and the last ones before an output
set port_registers {}
foreach pattern $::env(PORT_TIMING_PORTS) {
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
      set side input
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
      set side output
    }
    foreach pin $pins {
      set name [get_full_name [$pin instance]]
      if {[dict exists $registers $name]} {
        dict set port_registers $name $side
        if {![dict exists $arrival $name]} {
          puts $out "untimed_port $name"
        }
      }
    }
  }
}
puts "port timing: [dict size $port_registers] port registers on [llength $::env(PORT_TIMING_PORTS)] port groups"

# Write each clock's period and every register's arrival
foreach clock [all_clocks] {
  puts $out "period [get_name $clock] [get_property $clock period]"
}
dict for {name entry} $arrival {
  lassign $entry clock latency
  set side [expr {[dict exists $port_registers $name] ? [dict get $port_registers $name] : "inner"}]
  puts $out [format "register %s %.3f %s %s" $clock $latency $side $name]
}
close $out
