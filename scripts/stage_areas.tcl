# Coosa-BRC cell area by kind at each stage

# Reads one stage's database (AREA_STAGE) and sums the area of its
# standard cells by kind, fill left out: logic, flops, taps, repair
# buffers, hold cells, spares, port buffers, clock tree and the hold
# buffers that repair names so. It adds one line to AREA_OUT, whose
# header make writes; the table is the area budget's measure.

source flow/common.tcl
set kinds {logic flop tap repair holdcell spare port tree hold}
set out [open $::env(AREA_OUT) a]
foreach stage $::env(AREA_STAGE) {
  read_stage $stage
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area [dict create]
  foreach kind $kinds {
    dict set area $kind 0.0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [string match FILLER* $master_name]} continue
    set name [$inst getName]
    if {[string match spare_* $name]} {
      set kind spare
    } elseif {[regexp {^(clkbuf|clkload|clknet)} $name]} {
      set kind tree
    } elseif {[string match hold* $name]} {
      set kind hold
    } elseif {[string match port_buffer* $name]} {
      set kind port
    } elseif {[string match TAPCELL* $master_name] || [string match PHY_* $name] || [string match TAP_* $name]} {
      set kind tap
    } elseif {[string match HB* $master_name]} {
      set kind holdcell
    } elseif {[regexp {^(SDFH|DFF|DLL)} $master_name]} {
      set kind flop
    } elseif {[regexp {^(rebuffer|split|gate_clone|wire|max_length|max_cap|max_slew|fanout|load_slew)} $name]} {
      set kind repair
    } else {
      set kind logic
    }
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set total 0.0
  dict for {kind value} $area {
    set total [expr {$total + $value}]
  }
  puts $out [format "%-16s %s %9.1f" $stage [join [lmap kind $kinds {format %9.1f [dict get $area $kind]}] ""] $total]
  puts "stage_areas: $stage [format %.1f $total] um2"
}
close $out
