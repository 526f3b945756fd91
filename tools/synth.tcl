# Synthesis script

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_libs [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set resets [expr {[info exists ::env(SYNTH_RESETS)] ? $::env(SYNTH_RESETS) : ""}]
set defines [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}]
set cell_lib [expr {[info exists ::env(SYNTH_CELL_LIBERTY)] ? $::env(SYNTH_CELL_LIBERTY) : "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"}]
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last
read_liberty $cell_lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)

# Bar cells that the layout adds or that must never be inferred
set_dont_use {
    sg13g2_IOPad* sg13g2_sighold sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*
    sg13g2_sdf* sg13g2_dfrbp_2
    sg13g2_lgcp_1
    sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
    sg13g2_ebufn_* sg13g2_einvn_*
}

# Keep every register of the RTL for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
if {[llength $resets]} {
    set_reset_inputs $resets
}

set read_args [list -top $top]
foreach box $blackboxes {
    lappend read_args -blackbox $box
}
foreach define $defines {
    lappend read_args -define $define
}
read_rtl {*}$read_args {*}$::env(SYNTH_FILES)

# Constraints may source the sign-off helper
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so inputs must not gain the depth of the tree
set_clock_latency 0 [all_clocks]

# Keep the instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

synthesize -effort high -stages $out/1_synth_stages

# Reports
report_results > $out/1_synth_results.rpt
report_cell_usage > $out/1_synth_cells.rpt
report_estimate -path_count 4 > $out/1_synth_estimate.rpt
report_checks -path_count 5 > $out/1_synth_checks.rpt
report_check_types > $out/1_synth_limits.rpt

# Count logic, buffers and ties. SRAMs and tiles are counted apart and left out of the area, since a tile
# without a timing view is a black box that has no area.
set logic 0
set buffers 0
set ties 0
set flops 0
set gates_left 0
set macros 0
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {![string match sg13g2_* $name]} {
        incr macros
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[string match sg13g2_tie* $name]} {
        incr ties
    } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
        incr buffers
    } else {
        incr logic
        if {[string match sg13g2_*df* $name]} {
            incr flops
        } elseif {$name eq "sg13g2_slgcp_1"} {
            incr gates_left
        }
    }
}
set wns [worst_slack -max]
set tns [total_negative_slack -max]

# Take the estimated slack of the layout from the latest path of the estimate
set estimate [open $out/1_synth_estimate.rpt]
set estimated_slack none
regexp {slack (-?[0-9.]+)} [read $estimate] -> estimated_slack
close $estimate
set summary [open $out/1_synth_summary.txt w]
puts $summary "top $top"
puts $summary "logic_cells $logic"
puts $summary "buffer_cells $buffers"
puts $summary "tie_cells $ties"
puts $summary "flip_flops $flops"
puts $summary "clock_gates $gates_left"
puts $summary "macros $macros"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "estimated_slack_ns $estimated_slack"
puts $summary "ideal_worst_slack_ns [format %.3f $wns]"
puts $summary "ideal_tns_ns [format %.3f $tns]"
close $summary
puts "synth: logic $logic, buffers and inverters $buffers, ties $ties, flip-flops $flops, clock gates $gates_left, macros $macros"
puts "synth: area [format %.1f $area] um2, estimated slack $estimated_slack ns"
puts "synth: ideal clocks and fan-out wires before repair: worst slack [format %.3f $wns] ns, TNS [format %.3f $tns] ns"

# Netlist, register record and reference for the equivalence check
write_netlist $out/1_synth.v
write_register_record $out/1_synth_registers.tsv
write_reference -findings $out/1_synth_ref.findings $out/1_synth_ref.v

# Write the equivalence job; it runs from the build folder with its inputs one level below
set level [file tail $out]
set libs [concat [list $cell_lib] $macro_libs]
set job [open $out/1_synth_eqcheck.yaml w]
puts $job "input_paths:"
puts $job "  - \['$level/1_synth_ref.v', '$level/1_synth_ref.v.boxes'\]"
puts $job "  - \['$level/1_synth.v', '$level/1_synth_ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $::env(SYNTH_CLOCKS) {, }]\]"
puts $job "hints: \['$level/1_synth_stages'\]"
puts $job "report_json: '$level/1_synth_eqcheck.json'"
puts $job "log_file: '$level/1_synth_eqcheck.log'"
puts $job "budget_wall_s: 900"
close $job
