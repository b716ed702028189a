# Coosa-BRC functional ECO: shared steps

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find an object by its netlist name, which the database may hold with
# escaped brackets
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_or_make_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    lappend ::made_nets $name
  }
  return $net
}

# Record each signal net's pins, to find the nets that the edits touch
proc net_pins {} {
  global block
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set items {}
    foreach iterm [$net getITerms] {
      lappend items "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set found [$net getName] [lsort $items]
  }
  return $found
}

# The nets that the release's plain buffers copy from a net, through any
# depth of buffers
proc buffered_copies {net} {
  set copies {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [string match eco_* [$inst getName]]} continue
      if {![string match BUFx* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend copies [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $copies
}

# Manhattan distance from a net's driver to a point, in database units
proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] dx dy
      return [expr {abs($dx - $x) + abs($dy - $y)}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
  }
  return 1e12
}

# Take out the fill within a few microns of each given cell, and return
# what was taken out
proc clear_fill {insts {reach_x 4.0} {reach_y 2.2}} {
  global block dbu
  set window_x [expr {int($reach_x * $dbu)}]
  set window_y [expr {int($reach_y * $dbu)}]
  set windows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend windows [list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]]
  }
  if {[llength $windows] == 0} {
    return {}
  }
  set reach_x0 [tcl::mathfunc::min {*}[lmap w $windows {lindex $w 0}]]
  set reach_y0 [tcl::mathfunc::min {*}[lmap w $windows {lindex $w 1}]]
  set reach_x1 [tcl::mathfunc::max {*}[lmap w $windows {lindex $w 2}]]
  set reach_y1 [tcl::mathfunc::max {*}[lmap w $windows {lindex $w 3}]]
  set removed {}
  foreach fill [$block getInsts] {
    if {![string match FILLER* [[$fill getMaster] getName]]} continue
    lassign [$fill getLocation] fx fy
    if {$fx < $reach_x0 || $fx > $reach_x1 || $fy < $reach_y0 || $fy > $reach_y1} continue
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {$fx >= $x0 && $fx <= $x1 && $fy >= $y0 && $fy <= $y1} {
        lappend removed [list [$fill getName] [[$fill getMaster] getName] $fx $fy [$fill getOrient]]
        odb::dbInst_destroy $fill
        break
      }
    }
  }
  return $removed
}

# Legalize the given cells while every other placed cell is locked
proc legalize_new {insts} {
  global block
  set free [dict create]
  foreach inst $insts {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc overlaps {box other} {
  return [expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
                [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}]
}

# Put back, under its own name, each fill cell that no given cell now
# covers, and return how many went back
proc restore_fill {removed insts} {
  global block db
  set restored 0
  foreach item $removed {
    lassign $item name master_name x y orient
    set fill [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $fill setOrient $orient
    $fill setLocation $x $y
    set clash 0
    foreach inst $insts {
      if {[overlaps [$fill getBBox] [$inst getBBox]]} {
        set clash 1
        break
      }
    }
    if {$clash} {
      odb::dbInst_destroy $fill
    } else {
      $fill setPlacementStatus PLACED
      incr restored
    }
  }
  return $restored
}

# Take the wires off every net whose pins differ from the record, except
# where the net only gained pins: its wires stay, and the router adds the
# branches to the new pins, which keeps long nets such as the reset where
# they are. Returns the changed nets' names.
proc unroute_changed {before} {
  global block
  set changed {}
  set kept 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend changed $name
    if {[dict exists $before $name]} {
      set grown 1
      foreach pin [dict get $before $name] {
        if {[lsearch -sorted -exact $pins $pin] < 0} {
          set grown 0
          break
        }
      }
      if {$grown} {
        incr kept
        continue
      }
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $changed] nets changed, of which $kept keep their wires and gain branches"
  return [lsort $changed]
}
