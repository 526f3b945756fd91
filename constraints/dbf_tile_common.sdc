# Tile constraints for every mode

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers, loads and limits
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Keep slews within the middle of the Liberty tables, whose last index (2.507 ns) is only an edge
set_max_transition 1.263 [current_design]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Weights: SRAM output registers in the pair channels above, with long wires down to the tile
set_input_delay {*}$outside -max $weight_delay [get_ports weight_data*]
set_input_delay {*}$outside -min 0.0 [get_ports weight_data*]

# Samples: capture registers in the south strip
set_input_delay {*}$outside -max $sample_delay [get_ports {sample_load sample_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {sample_load sample_data*}]

# Partial sums in: the previous tile's output register, 1.1 ns inside it and 0.1 ns across the 20 um channel
set_input_delay {*}$outside -max $psum_in_delay [get_ports psum_in_*]
set_input_delay {*}$outside -min 0.0 [get_ports psum_in_*]

# Partial sums out: the next tile's adder takes the rest of the cycle after its 1.2 ns input budget
set_output_delay {*}$outside -max $psum_out_delay [get_ports psum_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports psum_out_*]

# Reset: the top's reset synchronizer, released synchronously
set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Test ports: 30% of the period outside, as for the slice's test ports
set test_delay [expr {0.3 * $core_period}]
set_input_delay {*}$outside -max $test_delay [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $test_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
