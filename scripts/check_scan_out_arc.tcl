# Coosa-BRC scan_en to scan_out arc

source flow/backend.tcl

set stage $::env(ARC_STAGE)
read_stage_corners $stage
read_modes 1
read_spef $build/$stage/$design.spef

# Free scan_en in shift and give it the shift budget of the scan inputs, so
# that the combinational arc through the gates is timed
set_mode shift
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
set_input_delay {*}$outside -max 2000 [get_ports $::env(SCAN_ENABLE)]
set_input_delay {*}$outside -min 0 [get_ports $::env(SCAN_ENABLE)]

# Take the worst slack at each scan_out bit, setup at SS and hold at FF
proc arc_slacks {kind corner} {
  with_output_to_variable text [list report_checks -path_delay $kind -corner $corner \
    -from [get_ports $::env(SCAN_ENABLE)] -to [get_ports {scan_out[*]}] \
    -group_path_count 64 -endpoint_path_count 1 -format end -digits 1]
  set slacks [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(scan_out\[[0-9]+\])\s+\(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> port required arrival slack]} {
      if {![dict exists $slacks $port] || $slack < [dict get $slacks $port]} {
        dict set slacks $port $slack
      }
    }
  }
  return $slacks
}

set faults 0
foreach {kind corner} {max shift_ss min shift_ff} {
  set slacks [arc_slacks $kind $corner]
  set worst ""
  for {set bit 0} {$bit < $::env(SCAN_CHAINS)} {incr bit} {
    set port "scan_out\[$bit\]"
    if {![dict exists $slacks $port]} {
      puts "scan_out arc: FAIL no $kind path from $::env(SCAN_ENABLE) to $port at $corner"
      incr faults
      continue
    }
    set slack [dict get $slacks $port]
    if {$slack < 0} {
      puts "scan_out arc: FAIL $kind slack $slack ps at $port ($corner)"
      incr faults
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_port $port
    }
  }
  if {$worst ne ""} {
    puts "scan_out arc: $kind at $corner, [dict size $slacks] bits timed, worst slack $worst ps at $worst_port"
  }
}
report_checks -path_delay max -corner shift_ss -from [get_ports $::env(SCAN_ENABLE)] -to [get_ports {scan_out[*]}] \
  -format full_clock_expanded -digits 1

if {$faults > 0} {
  puts "scan_out arc: FAIL, $faults faults"
  exit 1
}
puts "scan_out arc: PASS"
