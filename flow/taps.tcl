# Coosa-BRC well taps

source flow/common.tcl

read_stage pdn

tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
global_connect

write_stage taps
