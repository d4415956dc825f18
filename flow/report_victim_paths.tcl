# Worst paths into and out of the victim choice's registers on the final database, by the flow's extraction, at
# both corners and in both modes: the pointers of the ECO revisions, and victim_slot and the slot selects that they
# load. The lp revision has no pointers, and its report shows the slot selects alone.
set ::clock_tree_built 1
source flow/settings.tcl
read_stage final 1 {slow fast}
time_extracted $platform/rcx_patterns.rules
file mkdir $build/reports
set report $build/reports/victim_paths.txt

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
set pointers_d [register_pins {u_engine.victim_pointer*} D]
set pointers_clk [register_pins {u_engine.victim_pointer*} CLK]
set selects_d [concat [register_pins {u_engine.slot_select*} D] [register_pins {u_engine.victim_slot*} D]]
if {![llength $selects_d]} { error "no slot select or victim_slot register found" }

set channel [open $report w]
puts $channel "victim choice: [llength $pointers_d] pointer registers, [llength $selects_d] select registers"
close $channel
report_checks -path_delay max -to $selects_d -digits 1 >> $report
report_checks -path_delay min -to $selects_d -digits 1 >> $report
if {[llength $pointers_d]} {
    report_checks -path_delay max -to $pointers_d -digits 1 >> $report
    report_checks -path_delay min -to $pointers_d -digits 1 >> $report
    report_checks -path_delay max -from $pointers_clk -digits 1 >> $report
    report_checks -path_delay min -from $pointers_clk -digits 1 >> $report
}
puts "victim paths: $report"
