# Coosa-BRC 1.25 GHz grade, functional mode

# Core clock, 1.25 GHz; times in ps and loads in fF
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Register clock, 200 MHz
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Scan enable is held low in mission mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/g1250/shared.sdc
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Reset inputs, bounded as asynchronous in the shared constraints
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]

# Band inputs from the abutting band translators
set band_inputs [get_ports {band*_valid band*_data[*]}]
set_input_delay {*}$core_outside -max 355 $band_inputs
set_input_delay {*}$core_outside -min 0 $band_inputs

# Trigger quiet input
set_input_delay {*}$core_outside -max 445 [get_ports quiet]
set_input_delay {*}$core_outside -min 0 [get_ports quiet]

# Output samples to the acquisition memory
set_output_delay {*}$core_outside -max 445 [get_ports {out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_data[*]}]

# Register port
set host_inputs [get_ports {host_req host_we host_addr[*] host_wdata[*]}]
set host_outputs [get_ports {host_ack host_rdata[*]}]
set_input_delay {*}$reg_outside -max 2250 $host_inputs
set_input_delay {*}$reg_outside -min 0 $host_inputs
set_output_delay {*}$reg_outside -max 2250 $host_outputs
set_output_delay {*}$reg_outside -min 0 $host_outputs

# Scan ports at 40% of the core period
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 320 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] \
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_outside -max 320 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# The last chain ends on the reg_clk flops, so its output is timed on reg_clk
set_output_delay {*}$reg_outside -max 320 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# Crossings between core_clk and reg_clk pass two-flop synchronizers or are held
# data qualified by one, so each is bounded to one core period with no hold check.
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 800 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
