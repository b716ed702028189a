# Coosa-BRC detailed placement

source flow/common.tcl

read_stage scan_stitch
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
