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

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

foreach screen [$block getBlockages] {
    odb::dbBlockage_destroy $screen
}
write_stage global_place
