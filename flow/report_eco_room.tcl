# Room for the victim-choice ECO beside the engine: local density and free sites around the victim-choice
# registers, the clock leaf that drives them, and the scan chains that pass through.
set ::clock_tree_built 1
source flow/settings.tcl
source flow/scan_trace.tcl
read_stage $::env(REPORT_STAGE) 1 slow
if {[file exists $build/views/$design.spef]} {
    read_spef $build/views/$design.spef
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the room: a square of eco_room_size um centred on the victim-choice registers
set centre_x 0.0
set centre_y 0.0
set anchors {}
foreach inst [$block getInsts] {
    if {![regexp {^u_engine\.(victim_slot|phase)} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set centre_x [expr {$centre_x + double($x) / $dbu}]
    set centre_y [expr {$centre_y + double($y) / $dbu}]
    lappend anchors $inst
}
if {![llength $anchors]} { error "no victim-choice registers (u_engine.victim_slot, u_engine.phase) found" }
set centre_x [expr {$centre_x / [llength $anchors]}]
set centre_y [expr {$centre_y / [llength $anchors]}]
set half [expr {$eco_room_size / 2.0}]
set room [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
lassign $room left bottom right top
puts [format "eco_room box %.2f %.2f %.2f %.2f um" {*}$room]

# density: cell area over row area inside the room, fill left out
proc overlap {a0 a1 b0 b1} { expr {max(0.0, min($a1, $b1) - max($a0, $b0))} }
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set width [overlap [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] $left $right]
    set height [overlap [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $bottom $top]
    set row_area [expr {$row_area + $width * $height}]
}
set cell_area 0.0
set cells 0
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [lsearch -exact $fill_cells [$master getName]] >= 0} continue
    set box [$inst getBBox]
    set width [overlap [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] $left $right]
    set height [overlap [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $bottom $top]
    if {$width * $height <= 0} continue
    set cell_area [expr {$cell_area + $width * $height}]
    incr cells
    if {[is_register $inst]} { lappend flops $inst }
}
set free [expr {$row_area - $cell_area}]
puts [format "eco_room rows %.1f um2, cells %d, cell area %.1f um2, density %.1f%%, free %.1f um2 (%d sites)" \
    $row_area $cells $cell_area [expr {100.0 * $cell_area / $row_area}] $free [expr {int($free / ($site_width * $row_height))}]]

# clock leaves of the victim-choice registers, which the ECO's flops join
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^u_engine\.(victim_slot|slot_select|phase)} [$inst getName]] || ![is_register $inst]} continue
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL"} { dict lappend leaves [[$driver getInst] getName] [$inst getName] }
}
if {![dict size $leaves]} { error "no clock leaf drives the victim-choice registers" }
dict for {name members} $leaves {
    set inst [$block findInst $name]
    set out [[$inst findITerm Y] getNet]
    set sinks 0
    set slew 0.0
    foreach term [$out getITerms] {
        if {![$term isInputSignal]} continue
        incr sinks
        set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
        set slew [expr {max($slew, [sta::Pin_slew $pin max])}]
    }
    lassign [$inst getLocation] x y
    puts [format "eco_room leaf %s (%s at %.1f %.1f, clock %s) sinks %d, victim-choice registers %d, worst sink slew %.1f ps" \
        $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [clock_root [$inst findITerm A]] $sinks [llength $members] [expr {$slew * 1e12}]]
    report_net -digits 1 [$out getName]
}

# scan chains through the room
set chain_of {}
set channel [open $build/scan_chains.txt]
foreach line [split [read $channel] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4} continue
    lassign $fields chain position clock name
    dict set chain_of $name $chain
}
close $channel
set chains {}
foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $chain_of $name]} { dict incr chains [dict get $chain_of $name] }
}
dict for {chain count} $chains {
    puts "eco_room scan chain $chain: $count flops in the room"
}
