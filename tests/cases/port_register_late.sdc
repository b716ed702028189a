# Band 0's valid port register clocked 60 ps behind the rest of core_clk

set_clock_latency 60 [get_pins {u_band0.in_valid$_DFF_P_/CLK}]
