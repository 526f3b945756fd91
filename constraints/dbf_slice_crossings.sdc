# Slice clock-domain crossings and asynchronous resets

# Bound the control handshake and its held fields to one core period, and leave their hold unchecked, because both ends are synchronized
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]

# Bound both reset inputs, which reach only synchronizers in functional mode
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n ctrl_rst_n}]
