# Setup slack of the paths through the registers whose outputs the victim-choice change taps, on the final
# database by the flow's extraction at the slow corner: value_way, flight_valid, victim_slot, the phase and move
# count behind step_move, and the core reset. value_way_next is the logic into value_way, so its paths are those
# into value_way's data pins.
set ::clock_tree_built 1
source flow/settings.tcl
read_stage final
time_extracted $platform/rcx_patterns.rules
file mkdir $build/reports
set report $build/reports/spare_taps.txt

set block [ord::get_db_block]
proc register_pins {pattern pin} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm $pin] ne "NULL"} {
            lappend found [sta::find_pin "[$inst getName]/$pin"]
        }
    }
    return $found
}

set channel [open $report w]
foreach {tap pattern pin side} {
    value_way u_engine.value_way* CLK from
    value_way_next u_engine.value_way* D to
    flight_valid u_engine.flight_valid* CLK from
    victim_slot u_engine.victim_slot* CLK from
    step_move u_engine.phase* CLK from
    step_move u_engine.moves* CLK from
    core_reset u_core_reset.fourth_q* CLK from
} {
    set pins [register_pins $pattern $pin]
    if {![llength $pins]} { error "no register pins for $tap ($pattern/$pin)" }
    set path [find_timing_paths -$side $pins -path_delay max]
    set slack [format %.1f [get_property $path slack]]
    set line "spare tap $tap $pattern $side [llength $pins] pins, worst setup slack $slack ps"
    puts $line
    puts $channel $line
    report_checks -$side $pins -path_delay max -digits 1 >> $report
}
close $channel
