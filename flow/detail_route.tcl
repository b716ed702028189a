# Coosa-BRC detailed routing

source flow/backend.tcl
set started [clock seconds]

read_stage_corners global_route
set out $build/detail_route
file mkdir $out

detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -verbose 1
check_antennas -report_file $out/antenna.rpt

# Save the routed design before extraction, which drops the router's patches
write_stage detail_route 1

# Time the extracted wires in both modes at both corners
read_modes 1
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
record_figures detail_route $started ", router violations [drc_count $out/drc.rpt]"
