# Clock tree

source flow/common.tcl
source flow/corners.tcl

load_corner_stage 4_place $setup_corner
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Put a buffer on every signal port, so that no port meets logic directly
if {$port_buffers} {
    buffer_ports -inputs -outputs
    detailed_placement
}

# Build the tree through the clock gates, with leaf clusters inside the Liberty fanout limit
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew -max_slew $cts_max_slew -apply_ndr none
report_cts -out_file $build/5_1_cts_tree.rpt

# Count port budgets from the tree's mean arrival, so the constraints are read again once it stands
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair slew and load on the new nets, then setup and hold
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Check that no clock net drives more than the fanout limit
set widest 0
set clock_nets 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![sta::is_clock [get_pins [$driver getName /]]]} {
        continue
    }
    incr clock_nets
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $widest} {
        set widest $loads
        set widest_net [$net getName]
    }
}
puts "flow: $clock_nets clock nets, the widest $widest_net with $widest loads"
if {$widest > $fanout_limit} {
    error "flow: clock net $widest_net drives $widest loads, over the limit of $fanout_limit"
}

# Check the scan enable tree level by level, through its buffers and inverters
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set next {}
    set widest 0
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                lappend next [[[$iterm getInst] findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts "flow: scan_en level $level: [llength $nets] nets, at most $widest loads"
    if {$widest > $fanout_limit} {
        error "flow: a scan_en net at level $level drives $widest loads, over the limit of $fanout_limit"
    }
    set nets $next
    incr level
}

# Reports
estimate_parasitics -placement
report_design_area
report_clock_skew > $build/5_1_cts_skew.rpt
report_corner 5_1_cts $setup_corner

save_stage 5_1_cts
