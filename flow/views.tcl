set ::clock_tree_built 1
source flow/settings.tcl
load_libraries
read_db $build/final.odb
file mkdir $build/views

# abstract, netlist and parasitics
# Each layer in use is blocked over the whole die, so that the abstract does not follow the routing and the
# revisions that replace one another at the chip have the same obstructions.
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
write_verilog -remove_cells $physical_cells $build/views/$design.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/$design.spef

# constraints of both modes, as timed after the tree
foreach mode {func shift} {
    set_mode $mode
    read_sdc constraints/horcajo_em_$mode.sdc
    write_sdc -mode $mode $build/views/${design}_$mode.sdc
}
