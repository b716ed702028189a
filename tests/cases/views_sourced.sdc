# Bad constraints view: other files sourced, one corner's library named
create_clock -name core_clk -period 889 [get_ports core_clk]
source constraints/shared.sdc
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {band0_valid}]
set_input_delay {*}$core_outside -max 355 [get_ports {band0_valid}]
