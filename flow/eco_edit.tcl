# Coosa-BRC functional ECO: netlist edits and placement
#
# Sourced by the routing stage after global_route -start_incremental, so that
# the router sees every edit.

source flow/eco_common.tcl

set before [net_pins]

# Apply the edit list: new cells, moved register inputs, cells left without a load
set made_nets {}
set added {}
set reconnected 0
set removed 0
set edits [open $::env(ECO_EDITS)]
foreach line [split [read $edits] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [lrange $line 0 end]
  switch -- [lindex $words 0] {
    add {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach {pin net_name} [lrange $words 3 end] {
        [$inst findITerm $pin] connect [find_or_make_net $net_name]
      }
      lappend added $inst
    }
    connect {
      lassign $words - name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      $iterm disconnect
      $iterm connect [find_or_make_net $net_name]
      incr reconnected
    }
    remove {
      set inst [find_inst [lindex $words 1]]
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst

      # drop the nets that no pin is left on
      foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
    }
    default {
      error "eco: can't read edit '$line'"
    }
  }
}
close $edits
puts "eco: [llength $added] cells added, $reconnected pins reconnected, $removed cells removed, [llength $made_nets] nets made"
global_connect

# Place each new cell at the mean of the placed pins on its nets, taking the
# cells whose neighbours are all placed first
set unplaced $added
while {[llength $unplaced] > 0} {
  set waiting {}
  set progress 0
  foreach inst $unplaced {
    set xs {}
    set ys {}
    set open 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[$neighbour getPlacementStatus] eq "NONE" || [$neighbour getPlacementStatus] eq "UNPLACED"} {
          incr open
          continue
        }
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0 || ($open > 0 && [llength $xs] < 2)} {
      lappend waiting $inst
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr progress
  }
  if {$progress == 0} {
    # a group fed only by other new cells takes the first one's place
    set first [lindex $waiting 0]
    foreach iterm [$first getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[[$other getInst] getPlacementStatus] ni {NONE UNPLACED}} {
          $first setLocation {*}[[$other getInst] getLocation]
        }
      }
    }
    $first setPlacementStatus PLACED
  }
  set unplaced $waiting
}

# Make room for the new cells, legalize them with every other cell locked,
# and put back the fill that none of them took
set fill_removed [clear_fill $added]
puts "eco: [llength $fill_removed] fill cells taken out"
legalize_new $added
puts "eco: [restore_fill $fill_removed $added] of [llength $fill_removed] fill cells put back"

# Take each new cell's input from the nearest copy of its net that the
# release's buffers make, so that a long net such as the reset keeps its
# wires and the new branch stays short
set moved_inputs 0
foreach inst $added {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set best $net
    set best_distance [driver_distance $net $x $y]
    foreach copy [buffered_copies $net] {
      set distance [driver_distance $copy $x $y]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_inputs
    }
  }
}
puts "eco: $moved_inputs inputs of new cells moved to a nearer buffered copy of their net"

# Report where each new cell went
set report [open $out/added_cells.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "%-40s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report
