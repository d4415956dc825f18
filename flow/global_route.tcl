set ::clock_tree_built 1
source flow/settings.tcl
read_stage tree_repair 1 {slow fast}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build/reports
file delete $build/reports/global_route_congestion.rpt
global_route -congestion_iterations $route_iterations -congestion_report_file $build/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_first

# repair on the global routes, with the same care for the loop as after the tree
source flow/sram_hold.tcl
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# On global routes the repair sizes every cell together, most of them on paths that met. The lp revision and the
# fast grade repair setup there only if an end misses the margin, and then the failing paths alone.
if {!$setup_failing_route} {
    repair_timing -setup -setup_margin $route_setup_margin
} elseif {[sta::worst_slack_cmd max] * 1e12 < $route_setup_margin} {
    repair_setup_failing $route_setup_margin
}
set loop [relocation_nets]
pad_sram_hold $loop $route_hold_margin $hold_setup_reserve 6
hold_loop $loop 1
free_hold_cells 1
repair_hold_missed $route_hold_margin
free_hold_cells 0
hold_loop $loop 0
detailed_placement
check_placement -verbose

# Routed again in full: an incremental update after the repairs left edges over their adjusted capacity.
# The router writes its report only where edges overflow, and it would write the first route's markers again, so
# those are cleared.
file delete $build/reports/global_route_congestion.rpt
set first_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$first_markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $first_markers
}
global_route -congestion_iterations $route_iterations -congestion_report_file $build/reports/global_route_congestion.rpt
estimate_parasitics -global_routing

# Edges still over their adjusted capacity, with free tracks, came from dense logic in the channel between a
# bank column's pins and the next column. The cells within a gcell of such an edge get a site of padding on each
# side and are legalized again, and the block is routed again, for at most three rounds.
proc congested_boxes {report} {
    set boxes {}
    if {[file exists $report]} {
        set channel [open $report]
        foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $channel]] {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
        close $channel
    }
    return $boxes
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gcell_margin 0.6
set report $build/reports/global_route_congestion.rpt
for {set round 1} {$round <= 3 && [llength [congested_boxes $report]] > 0} {incr round} {
    set padded {}
    foreach box [congested_boxes $report] {
        lassign $box x0 y0 x1 y1
        set x0 [expr {($x0 - $gcell_margin) * $dbu}]
        set y0 [expr {($y0 - $gcell_margin) * $dbu}]
        set x1 [expr {($x1 + $gcell_margin) * $dbu}]
        set y1 [expr {($y1 + $gcell_margin) * $dbu}]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
                lappend padded $inst
            }
        }
    }
    set padded [lsort -unique $padded]
    puts "global route: round $round, [llength [congested_boxes $report]] edges over capacity, [llength $padded] cells padded"
    foreach inst $padded {
        dpl::set_padding_inst $inst 1 1
    }
    detailed_placement
    foreach inst $padded {
        dpl::set_padding_inst $inst 0 0
    }
    check_placement -verbose
    file delete $report
    set markers [$block findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    global_route -congestion_iterations $route_iterations -congestion_report_file $report
    estimate_parasitics -global_routing
}

# no overflow before detailed routing
set overflow [llength [congested_boxes $report]]
if {$overflow} {
    error "global route: $overflow gcell edges over their capacity, see $build/reports/global_route_congestion.rpt"
}

report_stage global_route
report_checks -path_delay max -path_group relocation -digits 1
write_stage global_route
write_guides $build/global_route.guide
