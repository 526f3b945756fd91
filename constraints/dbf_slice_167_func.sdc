# Slice constraints, functional mode, 166.7 MHz grade

set core_period 6.0
set ctrl_period 20.0
set sample_delay 2.7
set psum_delay 3.3
set control_delay 9.0

# Functional mode: scan shift off, clock gates on their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers in use, SRAM enables free
set_case_analysis 0 [get_ports test_mode]

source constraints/dbf_slice_common.sdc
source constraints/dbf_slice_crossings.sdc

# Leave the reset inputs' hold unchecked, because they reach only synchronizers in functional mode
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]
