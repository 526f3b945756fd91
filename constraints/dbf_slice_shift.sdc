# Slice constraints, scan shift

set core_period 40.0
set ctrl_period 40.0

# Every functional port has 30% of the shift period outside
set sample_delay 12.0
set psum_delay 12.0
set control_delay 12.0

# Shift mode: every flip-flop takes its scan input and the clock gates are held open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset synchronizers bypassed, so the reset ports reach the flip-flops directly
set_case_analysis 1 [get_ports test_mode]

source constraints/dbf_slice_common.sdc

# Time the reset ports as ordinary inputs, because test mode takes them past the synchronizers
set_input_delay {*}$core_outside -max 12.0 [get_ports {core_rst_n ctrl_rst_n}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {core_rst_n ctrl_rst_n}]

# Keep the two scan clocks apart, because each chain holds one clock domain and both run from one tester clock
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
