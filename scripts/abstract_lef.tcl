# Abstract of a routed level

source flow/common.tcl

read_libraries
read_db $build/final.odb

# Block every layer up to the top one over the whole level, as the final stage does
write_abstract_lef -bloat_occupied_layers $build/$design_name.lef
puts "flow: wrote $build/$design_name.lef"
