# Coosa-BRC layout picture

set platform $::env(PLATFORM_DIR)
set stage $::env(PICTURE_STAGE)
set design $::env(DESIGN)
set build $::env(BUILD_DIR)

# Read the views and the stage's DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $build/$stage/$design.def

# Select the cells whose names match a pattern, to show them highlighted
set options {}
if {[info exists ::env(PICTURE_SELECT)]} {
  gui::select Inst $::env(PICTURE_SELECT) "" "" 0 1
}
if {[info exists ::env(PICTURE_SELECT_NETS)]} {
  gui::select Net $::env(PICTURE_SELECT_NETS) "" "" 0 1
}
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}

# Leave the signal and clock wires out, where the picture is of the cells
if {[info exists ::env(PICTURE_CELLS_ONLY)]} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}

# Draw cells, memories and pins, without the supply mesh that hides them
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
