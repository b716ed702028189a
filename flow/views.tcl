# Coosa-BRC block views for one corner

source flow/backend.tcl

# Load one corner alone: with several loaded, the fast model would take the
# slow clock-to-output
set view_corner $::env(VIEW_CORNER)
set corners [list [string tolower $view_corner]]

# Name the corner's libraries, since the flow's setup names only SS and FF
set corner_name([lindex $corners 0]) $view_corner
# Release 1.1 takes its views from the ECO's final database
set view_stage finish
if {[info exists ::env(VIEW_STAGE)]} {
  set view_stage $::env(VIEW_STAGE)
}
read_stage_corners $view_stage
set out $build/handoff
if {[info exists ::env(VIEW_DIR)]} {
  set out $::env(VIEW_DIR)
}
file mkdir $out

# Name the views for the speed grade, where one is built
set view_name $design
if {[info exists ::env(VIEW_NAME)]} {
  set view_name $::env(VIEW_NAME)
}

# Time the block from its functional constraints without the ports' driving
# cell, which the model would otherwise count into every input arc. Leave
# scan_en free as well, so that the models carry its arcs, the one to
# scan_out among them, where the functional mode holds it low.
set source [open $build/$view_stage/$design.func.sdc]
set sdc [open $out/$design.views.sdc w]
puts $sdc "# Functional constraints for the block views, without set_driving_cell and with scan_en free, written by the flow"
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line] && ![regexp "^set_case_analysis .*$::env(SCAN_ENABLE)" $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
source $platform/setRC.tcl
read_sdc $out/$design.views.sdc
read_spef $build/$view_stage/$design.spef

write_timing_model -library_name ${view_name}_$view_corner $out/${view_name}_$view_corner.lib
puts "views: wrote ${view_name}_$view_corner.lib"

# Write the abstract once, from the slow corner's session
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$view_name.lef
  puts "views: wrote $view_name.lef"
}
