# Coosa-BRC power grid

source flow/common.tcl

read_stage floorplan

# Join every supply pin to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 rails under M2 rails, thin M7 straps that take the rails' via
# stacks, and the M8 and M9 mesh, whose M9 straps are the block's supply pins.
# The M2 rail gives every V1 of the grid an M2 end-cap. A stack standing on a
# bare M1 rail has a short M2 landing with 2 nm enclosure, and a signal V1 at
# a line end beside it breaks the deck's V1 corner spacing (V1.S.3), which the
# router's technology LEF does not carry. The cut pitches keep the V6 and V8
# arrays apart as the kit's rules ask.
set pitch $::env(GRID_PITCH)
set width $::env(GRID_STRAP_WIDTH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $::env(GRID_M7_WIDTH) -pitch $pitch -offset 1.0

# Put one M8 pair in the top 6 um of the core. Every memory stands flush with
# the north edge and is at least 6 um tall, so each meets both nets on M8.
lassign [ord::get_core_area] core_left core_bottom core_right core_top
set m8_offset [expr {fmod($core_top - 2 * $width - 1.2 - $core_bottom, $pitch)}]
add_pdn_stripe -grid core -layer M8 -width $width -spacing 1.0 -pitch $pitch -offset $m8_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch -offset 3.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -max_columns 2 -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memory grid: M5 straps over each memory join its M4 pins to the M8 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -default -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width $::env(GRID_MACRO_STRAP_WIDTH) \
  -pitch $::env(GRID_MACRO_STRAP_PITCH) -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen -failed_via_report $build/pdn/failed_vias.rpt

# Stop on a supply shape that the grid does not reach
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage pdn
