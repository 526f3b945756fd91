# Slice constraints for the layout flow, 166.7 MHz grade

set core_period 6.0
set ctrl_period 20.0
set sample_delay 2.7
set psum_delay 3.3
set control_delay 9.0

# Leave scan_en and test_mode free, so that shift paths get repaired too
source constraints/dbf_slice_common.sdc
source constraints/dbf_slice_crossings.sdc

# Time the reset inputs' hold as scan shift does, where test mode takes them past the synchronizers, so that
# the flow repairs it. Functional mode leaves it unchecked.
set_input_delay {*}$core_outside -min 0.0 [get_ports {core_rst_n ctrl_rst_n}]

# Time scan_en and test_mode over six core periods, one shift period, because they change only between scan
# operations. Sign-off holds them constant in func mode and times them at the shift clock in shift mode.
set_multicycle_path -setup 6 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 5 -from [get_ports {scan_en test_mode}]

# Give the same six core periods to scan_en and test_mode where they reach the control clock's registers
# through the crossing limit, which counts the core clock's whole insertion delay against them
set_max_delay -ignore_clock_latency [expr {6 * $core_period}] -from [get_ports {scan_en test_mode}] -to [get_clocks ctrl_clk]

# In test mode the reset ports pass the synchronizers through their bypass multiplexers and reach every flip-flop.
# That is a shift-mode path, which sign-off times at the shift period, so it gets the six core periods of scan_en
# here. The bound of one core period above is meant for the synchronizers' inputs, and at 6.0 ns it sent the
# repair buffering the whole reset tree.
set_max_delay -ignore_clock_latency [expr {6 * $core_period}] -from [get_ports {core_rst_n ctrl_rst_n}] \
    -through [get_pins {*u_bypass/A1}]
