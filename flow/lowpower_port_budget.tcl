# The tile's output budget at the slow corner on the final database, with the constraints read before and after
# the wires. The budgets count from a register near the mean clock arrival, which the constraints choose when
# they are read; the flow's sessions read them before the extracted wires.

source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
read_corner_libraries slow
read_db $::env(FLOW_DATABASE)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
set_propagated_clock [all_clocks]

proc show_budget {when} {
    puts "port_budget: $when: mean clock arrival [format %.3f [mean_clock_arrival core_clk]] ns"
    report_checks -path_delay max -to [all_outputs] -format full -digits 3 -group_path_count 1
}

show_budget "constraints read before the wires, wires not read"
read_spef $::env(FLOW_SPEF)
show_budget "constraints read before the wires, wires read after"
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
show_budget "constraints read again after the wires"
