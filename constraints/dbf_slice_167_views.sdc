# Slice constraints for its timing views, 166.7 MHz grade

# The views leave out port delays, loads, drivers and uncertainty, which the chip gives. A driving cell
# here would be counted into every arc of the views.
create_clock -name core_clk -period 6.0 [get_ports core_clk]
create_clock -name ctrl_clk -period 20.0 [get_ports ctrl_clk]

# On-chip variation, so that the setup and hold checks at the pins match flat timing
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Crossings and reset inputs, bounded as in the slice's own constraints
set core_period 6.0
source constraints/dbf_slice_crossings.sdc
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]

# Limits at the pins
set_max_fanout 8 [current_design]
set_max_transition 1.263 [current_design]
