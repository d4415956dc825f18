# laypnr's own commands and options, called by name from the flow's scripts

# The tree builder spends skew on timing unless -max_skew bounds it, and would copy the RTL's clock gates.
proc build_clock_tree {root_buffer buffers max_skew} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew -no_gate_clones
}

# setup repair of the failing paths alone, a few cells at a time, each change timed
proc repair_setup_failing {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}

# hold repair that pads only the ends under the margin
proc repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# extraction handed to the timer in the same session
proc time_extracted {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# repair on extracted wires, with the router's rounds and a new extraction after each
proc repair_routed {rules setup_margin hold_margin slew_margin cap_margin bottom_layer top_layer} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# router markers and open wires on a routed layout, without routing
proc check_routed {report} {
    detailed_route -check_only -output_drc $report
    check_wiring
}

# The same on a frozen database, where hold is padded only at ends that miss the margin: the ends that meet it
# narrowly, which the routed repair would pad as well, are left as the frozen layout has them.
proc repair_routed_frozen {rules setup_margin hold_margin slew_margin cap_margin bottom_layer top_layer} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -hold_args [list -hold_missed_only] \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
