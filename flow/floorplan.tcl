# Coosa-BRC floorplan

source flow/common.tcl

read_views
read_verilog $build/synth/$design.v
link_design $design
read_timing

# Size the core at 3:2 from its width, on whole sites and rows, unless a
# slot sets the number of rows
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} {
    set site [$found getWidth]
    set row_height [$found getHeight]
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_um [expr {double($site) / $dbu}]
set row_um [expr {double($row_height) / $dbu}]
set sites [expr {round($::env(CORE_WIDTH) / $site_um)}]
set rows [expr {round($::env(CORE_WIDTH) * 2.0 / 3.0 / $row_um)}]
if {[info exists ::env(CORE_ROWS)] && $::env(CORE_ROWS) ne ""} {
  set rows $::env(CORE_ROWS)
}
set core_width [expr {$sites * $site_um}]
set core_height [expr {$rows * $row_um}]
set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, $rows rows"

lassign [ord::get_core_area] core_left core_bottom core_right core_top

# Find a memory by the last part of its instance name
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp "(^|\[./\])${name}(\$|\[./\\\[\])" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] memories match $name"
  }
  return [lindex $found 0]
}

# Place a memory at the top of the core. place_macro puts its pins on tracks,
# which can move it past the core edge, so step it back until it fits.
proc place_north {inst x orient} {
  global core_top core_right dbu
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {$core_top - $height}]
  while {1} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    if {[$box yMax] > round($core_top * $dbu)} {
      set y [expr {$y - 0.012}]
    } elseif {[$box xMax] > round($core_right * $dbu)} {
      set x [expr {$x - 0.012}]
    } else {
      break
    }
  }
  $inst setPlacementStatus FIRM
}

# Place the memories flush with the north edge, west to east. A pair whose
# pin edges face each other gets a logic channel between them, and a pair
# standing back to back is one halo apart.
set halo $::env(MACRO_HALO)
set x $core_left
set last_pins ""
foreach entry $::env(MACRO_ROW) {
  lassign [split $entry :] name orient
  set inst [find_macro $name]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set pins [expr {$orient eq "R0" ? "west" : "east"}]
  if {$last_pins eq "east" && $pins eq "west"} {
    set x [expr {$x + $::env(MACRO_CHANNEL)}]
  } elseif {$last_pins ne ""} {
    set x [expr {$x + $halo}]
  }
  place_north $inst $x $orient
  puts "floorplan: [$inst getName] ([$master getName]) $orient at x [format %.3f $x], pins face $pins"
  set x [expr {$x + $width}]
  set last_pins $pins
}

# Place the basis memory in the north-east corner, pins facing west
set inst [find_macro $::env(CORNER_MACRO)]
set master [$inst getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
place_north $inst [expr {$core_right - $width}] R0
puts "floorplan: [$inst getName] ([$master getName]) R0 in the north-east corner"

# Keep cells a halo away from every memory: no rows there, and a placement
# blockage, because global placement does not see the rows
set block [ord::get_db_block]
set keep [expr {round($halo * $dbu)}]
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  odb::dbBox_create $inst $keep $keep $keep $keep
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $keep, [$core_box xMin])}] \
    [expr {max([$box yMin] - $keep, [$core_box yMin])}] [expr {min([$box xMax] + $keep, [$core_box xMax])}] \
    [expr {min([$box yMax] + $keep, [$core_box yMax])}]
}
cut_rows -endcap_master $::env(TAP_CELL) -halo_width_x $halo -halo_width_y $halo

# Spread a list of ports evenly along one edge
proc place_ports {ports edge from to} {
  set die [ord::get_die_area]
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      west  { place_pin -pin_name $port -layer $::env(PIN_LAYER_H) -location [list 0 $position] -force_to_die_boundary }
      east  { place_pin -pin_name $port -layer $::env(PIN_LAYER_H) -location [list [lindex $die 2] $position] -force_to_die_boundary }
      south { place_pin -pin_name $port -layer $::env(PIN_LAYER_V) -location [list $position 0] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# Expand a bus into its bits, lowest first
proc bits {bus width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}

# Band inputs on the west edge below the engine band, band 0 northmost and
# each band's valid at the top of its stripe
set stripe_top [expr {$core_top - $::env(ENGINE_DEPTH)}]
set stripe [expr {($stripe_top - $core_bottom) / 3.0}]
for {set band 0} {$band < 3} {incr band} {
  set top [expr {$stripe_top - $band * $stripe}]
  place_ports [concat [bits band${band}_data 40] band${band}_valid] west [expr {$top - $stripe}] $top
}

# Output samples on the east edge below the basis memory
place_ports [bits out_data 56] east $core_bottom $stripe_top

# Register port, clocks, resets, trigger and scan on the south edge
set south [concat quiet core_rst_n scan_en [bits scan_in 16] core_clk \
  host_req host_we [bits host_addr 12] [bits host_wdata 32] host_ack [bits host_rdata 32] \
  reg_clk reg_rst_n [bits scan_out 16]]
place_ports $south south $core_left $core_right

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_stage floorplan 1
