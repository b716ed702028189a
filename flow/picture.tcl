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

# Draw cells, memories and pins, without the supply mesh that hides them
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
