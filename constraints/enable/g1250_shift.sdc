# Coosa-BRC 1.25 GHz grade, scan shift mode, scan enable timed

# Shift clocks, both driven by the tester from one 200 MHz source; times in ps
create_clock -name core_clk -period 5000 -waveform {0 2500} [get_ports core_clk]
create_clock -name reg_clk -period 5000 -waveform {0 2500} [get_ports reg_clk]
set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable, free while the chains shift, so that sign-off times the
# enable tree to every scan-flop SE pin and clock-gate enable, and scan_en
# to scan_out. This is the level's shift mode from release 1.6, read by the
# scan_en chain stage and sign-off. The flow that builds release 1.4 reads the
# released shift constraints, which hold scan_en at 1, and does not change.

source constraints/g1250/shared.sdc
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Reset inputs, bounded as asynchronous in the shared constraints
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]

# Scan ports at 40% of the shift period
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Scan enable at 40% of the shift period, on both shift clocks
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]

# Functional ports at 40% of the shift period
set core_inputs [get_ports {band*_valid band*_data[*] quiet}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 [get_ports {out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_data[*]}]
set host_inputs [get_ports {host_req host_we host_addr[*] host_wdata[*]}]
set_input_delay {*}$reg_outside -max 2000 $host_inputs
set_input_delay {*}$reg_outside -min 0 $host_inputs
set_output_delay {*}$reg_outside -max 2000 [get_ports {host_ack host_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {host_ack host_rdata[*]}]
