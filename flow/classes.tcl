# Coosa-BRC units of the layout

# Name the class of an instance or pin by its top-level instance
proc class_of {name} {
  if {[regexp {^(u_fir|u_band|u_snap)[0-9]} $name -> unit]} {
    return ${unit}N
  }
  if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^([a-z_]+)\[} $name -> port]} {
    return "port $port"
  }
  return "other"
}

# Give each logic cell the class of the first register, memory or output
# port that its output reaches, working back from them one level at a time.
# Returns a dictionary from instance name to class; clock tree cells and
# spares are left out.
proc cell_classes {} {
  set block [ord::get_db_block]
  set cell_class [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      dict set cell_class [$inst getName] [class_of [$inst getName]]
      lappend queue $inst
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![dict exists $cell_class [$inst getName]]} {
        dict set cell_class [$inst getName] "port [regsub {\[.*} [$bterm getName] {}]"
        lappend queue $inst
      }
    }
  }
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set class [dict get $cell_class [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          set master [$source getMaster]
          if {[$master isBlock] || [$master isSequential] || [dict exists $cell_class [$source getName]]} continue
          dict set cell_class [$source getName] $class
          lappend next $source
        }
      }
    }
    set queue $next
  }
  return $cell_class
}
