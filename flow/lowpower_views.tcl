# Timing view at one corner, on the wires extracted at that corner

source flow/common.tcl
source flow/corners.tcl

# Load one corner only, because with several the fast view takes the slow clock-to-output delays
set corner $::env(FLOW_CORNER)
read_corner_libraries $corner
read_db $build/final.odb
read_sdc $views_sdc
source $::env(FLOW_RC)
read_spef $build/final_$corner.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $build/${design_name}_$corner.lib
puts "flow: wrote $build/${design_name}_$corner.lib"
