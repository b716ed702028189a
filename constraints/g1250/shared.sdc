# Coosa-BRC 1.25 GHz grade, derates and port electrical context

# Derate every cell and net by 5% each way
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories by 10%, because their Liberty is a typical view only
set memory_cells [get_lib_cells {*/fakeregfile_* */fakeram7_*}]
set_timing_derate -cell_delay -early 0.90 $memory_cells
set_timing_derate -cell_delay -late 1.10 $memory_cells
set_timing_derate -cell_check -early 1.10 $memory_cells
set_timing_derate -cell_check -late 1.10 $memory_cells

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Both resets are asynchronous and enter through two-flop synchronizers, so only
# their wire to the first stage is bounded, to one core period.
set reset_inputs [get_ports {core_rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency 800 -from $reset_inputs
set_false_path -hold -from $reset_inputs
