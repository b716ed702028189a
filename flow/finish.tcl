# Coosa-BRC final database

source flow/backend.tcl
set started [clock seconds]

# Start from leakage recovery, or from the arc repair that a grade runs after it
read_stage_corners $::env(STAGE_BEFORE)
read_modes 1
set out $build/finish
file mkdir $out

# Fill every gap in the rows, with the twin of each fill cell in every
# threshold so that each gap takes its neighbours' implant. Fill cells carry
# only the rails, so the routed wires stay clear of them.
set fill_cells {}
foreach cell $::env(FILL_CELLS) {
  foreach vt {R L SL} {
    lappend fill_cells [regsub {_ASAP7_75t_R$} $cell _ASAP7_75t_$vt]
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the final database, DEF and netlist
write_stage finish 1
write_verilog -remove_cells [get_lib_cells $fill_cells] $out/$design.v

# Write the constraints of both modes as the timer reads them
write_sdc -mode func $out/$design.func.sdc
write_sdc -mode shift $out/$design.shift.sdc

# Write the parasitics, then time them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_clock_skew -digits 1 > $out/skew.rpt

# Utilization: cells, taps and memories over the core, fill left out
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set used 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [[ord::get_db_block] getCoreArea]
set utilization [expr {100.0 * $used * $dbu * $dbu / ([$core dx] * double([$core dy]))}]
record_figures finish $started [format ", utilization %.1f%%" $utilization]
