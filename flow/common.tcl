# Layout stage set-up

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source flow/$level.tcl
if {[info exists ::env(FLOW_SETTINGS_EXTRA)]} {
    source $::env(FLOW_SETTINGS_EXTRA)
}
if {![info exists design_name]} {
    set design_name $level
}

# Technology and cell LEFs of the OpenROAD platform, which sign-off reads, and the kit's Liberty unless the
# settings name another folder
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $::env(FLOW_PLATFORM)/lef/sg13g2_tech.lef
set cell_lef $::env(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef
if {![info exists cell_liberty_dir]} {
    set cell_liberty_dir $kit/sg13g2_stdcell/lib
}
set slow_lib $cell_liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib

set_thread_count $::env(FLOW_THREADS)

proc read_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_liberty $::slow_lib
}

# Read the libraries, a stage's database and the constraints
proc load_stage {name} {
    read_libraries
    read_db $::build/$name.odb
    read_sdc $::env(FLOW_SDC)
    source $::env(FLOW_RC)
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    puts "flow: wrote $::build/$name.odb and $name.def"
}

# Ports of a bus in bit order
proc bus_ports {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set index 0
        regexp {\[([0-9]+)\]$} $name -> index
        lappend names [list $index $name]
    }
    return [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
}
