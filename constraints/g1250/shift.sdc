# Coosa-BRC 1.25 GHz grade, scan shift mode

# Shift clocks, both driven by the tester from one 200 MHz source; times in ps
create_clock -name core_clk -period 5000 -waveform {0 2500} [get_ports core_clk]
create_clock -name reg_clk -period 5000 -waveform {0 2500} [get_ports reg_clk]
set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/g1250/shared.sdc
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Reset inputs, bounded as asynchronous in the shared constraints
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]

# Scan enable at 40% of the shift period on both clocks. It is left free
# here, not held at 1, so that its tree is timed to every scan flop's SE pin
# and every clock gate, and through the scan_out gates; the last chain's
# tail and its SE pins are on reg_clk.
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]

# Scan ports at 40% of the shift period
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] \
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_outside -max 2000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# The last chain ends on a reg_clk flop, so its output counts from reg_clk
set_output_delay {*}$reg_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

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
