# Coosa-BRC global placement

source flow/common.tcl

read_stage scan_swap
read_timing

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_stage global_place
