# Slice constraints for every mode

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.6 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctrl_clk]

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
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# Samples
set_input_delay {*}$core_outside -max $sample_delay [get_ports smp_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports smp_*]

# Partial sums from the upstream slice
set_input_delay {*}$core_outside -max $psum_delay [get_ports psi_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports psi_*]

# Partial sums to the downstream slice
set_output_delay {*}$core_outside -max $psum_delay [get_ports pso_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports pso_*]

# Control port
set_input_delay {*}$ctrl_outside -max $control_delay [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata*}]
set_input_delay {*}$ctrl_outside -min 0.0 [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata*}]
set_output_delay {*}$ctrl_outside -max $control_delay [get_ports {ctl_ack ctl_err ctl_rdata*}]
set_output_delay {*}$ctrl_outside -min 0.0 [get_ports {ctl_ack ctl_err ctl_rdata*}]

# Test ports, 30% of the period outside; the control chain is on ctrl_clk
set core_test_delay [expr {0.3 * $core_period}]
set ctrl_test_delay [expr {0.3 * $ctrl_period}]
set_input_delay {*}$core_outside -max $core_test_delay [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$ctrl_outside -max $ctrl_test_delay [get_ports {scan_in[7]}]
set_input_delay {*}$ctrl_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max $core_test_delay [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$ctrl_outside -max $ctrl_test_delay [get_ports {scan_out[7]}]
set_output_delay {*}$ctrl_outside -min 0.0 [get_ports {scan_out[7]}]
