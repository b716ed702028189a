# Bad functional constraints for the flow's checks

source constraints/func.sdc

# Drop one output budget, leaving its endpoint unconstrained
unset_output_delay -clock core_clk [get_ports {out_data[0]}]

# Name a port that the design lacks
set_input_delay 100 -clock core_clk [get_ports no_such_port]
