source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
load_libraries
read_verilog $build/synth/$design.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc snap {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

# SRAMs by way and half
set srams {}
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] ne $sram_master} {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set sram_area [expr {$sram_area + $area}]
    if {$wide} {
        if {![regexp {gen_way\\?\[(\d+)\\?\]\.u_bank\.u_sram\.} [$inst getName] -> way]} {
            error "SRAM [$inst getName] is not named by way, as gen_way\[w\].u_bank.u_sram"
        }
        dict set srams $way whole $inst
        continue
    }
    if {![regexp {gen_way\\?\[(\d+)\\?\]\.u_bank\.u_(?:sram_)?(lo|hi)\.} [$inst getName] -> way half]} {
        error "SRAM [$inst getName] is not named by way and half, as gen_way\[w\].u_bank.u_sram_lo"
    }
    dict set srams $way $half $inst
}
set ways [dict size $srams]
set per_way [expr {$wide ? 1 : 2}]
dict for {way halves} $srams {
    if {[dict size $halves] != $per_way} { error "way $way has [dict size $halves] SRAMs, not $per_way" }
}
set sram [[lindex [dict values [dict get $srams 0]] 0] getMaster]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
puts [format "floorplan: %d ways, cells %.1f um2, SRAMs %.1f um2" $ways $cell_area $sram_area]

# outline, fixed at RTL freeze
# At the freeze, 47% of (cells + SRAMs) over the core at 1.5:1 gave 171.072 x 258.120 um. The core height is 8k+4
# rows so that the mirrored north SRAMs have their M4 pins on track, like the south ones.
set core_width 171.072
set rows 956
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
    [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

# SRAM columns
# Columns run 0, W-1, 1, W-2 and so on from west to east, so that a step from way w to w+1 crosses at most two
# columns. Each column keeps a channel on its west side, where the pins are, for the slot compares.
set order {}
for {set low 0; set high [expr {$ways - 1}]} {$low <= $high} {incr low; incr high -1} {
    lappend order $low
    if {$high != $low} { lappend order $high }
}
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set column_pitch [snap [expr {$sram_width + $channel_width}] $site_width]
if {$wide} {
    # Three columns take two ways each in that order, the first in the south row and the second in the north
    # row, so a step from way w to w+1 stays in its column or moves to the next one.
    set columns [expr {$ways / 2}]
    set west_edge [expr {$core_right - $sram_width - ($columns - 1) * $column_pitch - $channel_width}]
    if {$west_edge - $core_left < -$site_width} {
        error "the SRAM columns leave [format %.2f [expr {$west_edge - $core_left}]] um of the core in the west"
    }
    set placements {}
    for {set column 0} {$column < $columns} {incr column} {
        set x [snap [expr {$core_right - $sram_width - ($columns - 1 - $column) * $column_pitch}] $site_width]
        set south_way [lindex $order [expr {2 * $column}]]
        set north_way [lindex $order [expr {2 * $column + 1}]]
        lappend placements $x [dict get $srams $south_way whole] [dict get $srams $north_way whole]
        puts [format "floorplan: column %d at x %.3f um, way %d south and way %d north" $column $x $south_way $north_way]
    }
} else {
    set west_edge [expr {$core_right - $sram_width - ($ways - 1) * $column_pitch - $channel_width}]
    if {$west_edge - $core_left < $channel_width} {
        error "the SRAM columns leave [format %.1f [expr {$west_edge - $core_left}]] um of the core in the west"
    }
    set placements {}
    set column 0
    foreach way $order {
        set x [snap [expr {$core_right - $sram_width - ($ways - 1 - $column) * $column_pitch}] $site_width]
        lappend placements $x [dict get $srams $way hi] [dict get $srams $way lo]
        incr column
    }
}
foreach {x south north} $placements {
    place_macro -macro_name [$south getName] -location [list $x $core_bottom] -orientation R0 -exact
    place_macro -macro_name [$north getName] -location [list $x [expr {$core_top - $sram_height}]] -orientation MX -exact
    foreach inst [list $south $north] {
        $inst setPlacementStatus FIRM
        set halo [expr {round($sram_halo * $dbu)}]
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}
set band_bottom [expr {$core_bottom + $sram_height + $sram_halo}]
set band_top [expr {$core_top - $sram_height - $sram_halo}]

# rows and taps
# The channels are too narrow for a tap of their own; the end caps, which are tap cells too, serve them.
cut_rows -endcap_master $tap_master -halo_width_x $sram_halo -halo_width_y $sram_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# pins
# The committed pin order file places every pin, one a line with its edge and its place along that edge. The
# floorplan also writes what the generator gives for this outline, which CI compares with the committed file.
source flow/pin_order.tcl
write_pin_order $build/pin_order_generated.txt
set pin_file $pin_order_file
if {[info exists ::env(PIN_ORDER)] && $::env(PIN_ORDER) ne ""} {
    set pin_file $::env(PIN_ORDER)
}
set channel [open $pin_file]
set placed 0
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lassign $line pin edge offset
    set layer $pin_layer($edge)
    switch $edge {
        west  { set location [list 0 $offset];  set size {0.200 0.024} }
        east  { set location [list $die_width $offset]; set size {0.200 0.024} }
        north { set location [list $offset $die_height]; set size {0.024 0.200} }
        south { set location [list $offset 0]; set size {0.024 0.200} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr placed
}
close $channel
set ports [llength [$block getBTerms]]
if {$placed != $ports} { error "the pin order file places $placed of $ports ports" }

# routing layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

write_stage floorplan
