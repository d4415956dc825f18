set ::clock_tree_built 1
source flow/settings.tcl
read_stage detail_route 1 {slow fast}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set rules $platform/rcx_patterns.rules
time_extracted $rules
report_stage detail_route

# The lp and fast revisions' cells of the low-threshold flavours go to RVT where setup keeps the routed repair's
# margin and 10 ps more.
if {$threshold_swap} {
    source flow/vt_recover.tcl
    recover_vt [expr {$eco_setup_margin + 10}] $eco_hold_margin
    report_stage vt_recovery
}

# timing and limits on extracted wires
# The loop's nets are held, so that this round's hold buffers land off the loop as well.
source flow/sram_hold.tcl
set loop [relocation_nets]
pad_loop_scan_hold $loop $eco_hold_margin
pad_port_scan_hold $port_hold_margin
hold_loop $loop 1
free_hold_cells 1
repair_routed $rules $eco_setup_margin $eco_hold_margin $slew_margin $cap_margin {*}$signal_layers
free_hold_cells 0
hold_loop $loop 0

check_routed $build/reports/route_eco_drc.rpt
check_antennas -report_file $build/reports/route_eco_antennas.rpt
write_stage route_eco

time_extracted $rules
report_stage route_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -path_group relocation -digits 1
