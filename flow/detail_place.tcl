# Coosa-BRC detailed placement

source flow/common.tcl

# Start from the scan stitch, or from the spares that a grade places after it
read_stage $::env(STAGE_BEFORE)
read_timing

# Buffer long and heavy nets, the scan enable among them
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every legal cell reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage detail_place 1
