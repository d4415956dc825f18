source flow/settings.tcl
read_stage scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# density screens along the M5 straps
# The stacked vias from the rails to each M5 strap take about half of M2's tracks across the strap's column, and
# global routing overflowed there under the hash and probe trees. Cells stay below a density cap in a strip over
# each strap pair while they are spread, and the screens are taken off before legalization.
set screens {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
        set left [expr {double([$box xMin]) / $dbu - $screen_margin}]
        set right [expr {double([$box xMax]) / $dbu + $strap_pair_width + $screen_margin}]
        lappend screens [create_blockage -region [list $left [expr {double([$box yMin]) / $dbu}] $right \
            [expr {double([$box yMax]) / $dbu}]] -max_density $screen_density]
    }
}
puts "global place: [llength $screens] density screens at $screen_density%"

# The lp revision packs its cells closer, for shorter wires: wire capacitance switching is over half the block's
# power. The fast grade packs them to 0.50, since at 0.55 global routing left four edges over their adjusted
# capacity and at 0.45 its full load stayed over the bar.
if {$lp} {
    set place_density 0.55
} elseif {$fast} {
    set place_density 0.50
}
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# room for the victim-choice ECO
# The denser placement would crowd the square around the engine's victim-choice registers that is kept for the
# ECO, so the lp revision places again with a screen 1 um wider than that square on each side, held to 30%, the
# base's density there.
if {$lp} {
    set anchors [lmap inst [$block getInsts] {
        expr {[regexp {^u_engine\.(victim_slot|phase)} [$inst getName]] ? $inst : [continue]}
    }]
    if {![llength $anchors]} { error "no victim-choice registers (u_engine.victim_slot, u_engine.phase) found" }
    set centre_x 0.0
    set centre_y 0.0
    foreach inst $anchors {
        lassign [$inst getLocation] x y
        set centre_x [expr {$centre_x + double($x) / $dbu / [llength $anchors]}]
        set centre_y [expr {$centre_y + double($y) / $dbu / [llength $anchors]}]
    }
    set half [expr {$eco_room_size / 2.0 + 1.0}]
    create_blockage -region [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] \
        [expr {$centre_y + $half}]] -max_density 30
    puts [format "global place: ECO room screen around (%.1f, %.1f)" $centre_x $centre_y]
    global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
}

foreach screen [$block getBlockages] {
    odb::dbBlockage_destroy $screen
}
write_stage global_place
