# Coosa-BRC cells kept by a metal-only change

# Record every cell's master, place and orientation
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Stop if a cell's master, place or orientation differs from the record,
# or a cell came in or went away
proc check_cells_kept {places stage} {
  set now [cell_places]
  set faults 0
  dict for {name record} $now {
    if {![dict exists $places $name]} {
      puts "$stage: $name is new"
      incr faults
    } elseif {[dict get $places $name] ne $record} {
      puts "$stage: $name was [dict get $places $name], is $record"
      incr faults
    }
  }
  dict for {name record} $places {
    if {![dict exists $now $name]} {
      puts "$stage: $name went away"
      incr faults
    }
  }
  if {$faults > 0} {
    error "$stage: $faults cells differ from the start in master, place or orientation"
  }
  puts "$stage: all [dict size $places] cells kept their master, place and orientation"
}
