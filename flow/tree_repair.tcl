# Port budgets count from the mean arrival at the registers once the tree stands, so the constraints are read
# with the tree marked built.
set ::clock_tree_built 1
source flow/settings.tcl
read_stage clock_tree 1 {slow fast}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# chain outputs
# buffer_ports passed over the scan outputs, which func holds at 0. They switch in shift, so each gets a buffer.
set block [ord::get_db_block]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    insert_buffer -net [[$block findBTerm "scan_out\[$chain\]"] getNet] -buffer_cell $buffer_cell \
        -buffer_name scan_out_port_buffer -net_name scan_out_buffered
}

# scan_mode fan-out
# Both modes hold scan_mode by case analysis, so no repair sees a slew on its net, which sign-off checks all the
# same. Each of its loads gets a buffer of its own beside it, behind a strong port buffer, and the repairs are
# kept off them.
set dbu [$block getDbUnitsPerMicron]
set port_buffer [[lindex [[[$block findBTerm scan_mode] getNet] getITerms] 0] getInst]
$port_buffer swapMaster [[ord::get_db] findMaster $scan_mode_driver]
set trunk [[$port_buffer findITerm Y] getNet]
set held [list [get_cells [$port_buffer getName]]]
foreach iterm [$trunk getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend held [insert_buffer -buffer_cell $buffer_cell -load_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name scan_mode_leaf -net_name scan_mode_leaf]
}
set_dont_touch $held

# The wide revision's spare flip-flops stayed free while the tree was built and are held from here on.
if {$wide} {
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# hold into the SRAMs first, so that no later repair pads the loop for them
source flow/sram_hold.tcl
set loop [relocation_nets]
pad_sram_hold $loop $tree_hold_margin $hold_setup_reserve 12

if {$setup_failing_tree} {
    repair_setup_failing $tree_setup_margin
} else {
    repair_timing -setup -setup_margin $tree_setup_margin
}
set loop [relocation_nets]
hold_loop $loop 1
free_hold_cells 1
repair_timing -hold -hold_margin $tree_hold_margin
free_hold_cells 0
hold_loop $loop 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage tree_repair
report_checks -path_delay max -path_group relocation -format full_clock_expanded -digits 1
write_stage tree_repair
