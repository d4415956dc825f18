# Paths that the core period binds, on the final database by the flow's extraction at both corners: the event
# counters' increments into their top bits, the learn, key and result ports, the SRAMs' read data into the
# compare registers, and the late clock arrival at the row, result, key and SRAM clock pins.
set ::clock_tree_built 1
source flow/settings.tcl
read_stage final 1 {slow fast}
time_extracted $platform/rcx_patterns.rules
file mkdir $build/reports
set report $build/reports/grade_paths.txt

set block [ord::get_db_block]
# pins of the cells whose names, without escapes, match an expression
proc register_pins {pattern pin} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]] && [$inst findITerm $pin] ne "NULL"} {
            lappend found [sta::find_pin "[$inst getName]/$pin"]
        }
    }
    if {![llength $found]} { error "no $pin pin of $pattern found" }
    return $found
}

set channel [open $report w]
puts $channel "core period [get_property [get_clocks clk] period] ps"
close $channel

# counters
set counter_tops [register_pins {^u_counters\.gen_counter\[\d+\]\.count_q\[3[01]\]} D]
report_checks -path_delay max -to $counter_tops -format full_clock_expanded -digits 1 >> $report

# ports
report_checks -path_delay max -from [get_ports {learn_*}] -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -from [get_ports {key_*}] -digits 1 >> $report
report_checks -path_delay max -to [get_ports {result_* learn_ready}] -format full_clock_expanded -digits 1 >> $report

# compares
set compares [register_pins {^gen_way\[\d\]\.u_bank\.r_(slot_hits|hit|pointer)} D]
report_checks -path_delay max -to $compares -format full_clock_expanded -digits 1 >> $report

# clock arrival
set channel [open $report a]
foreach {label pattern} {
    "row registers" {^gen_way\[\d\]\.u_bank\.row_q\[}
    "result registers" {^u_merge\.result_}
    "key registers" {^u_key_stage\.k_key\[}
} {
    set arrivals [lmap pin [register_pins $pattern CLK] { get_property $pin arrival_max_rise }]
    puts $channel [format "late clock arrival at the %s, SS: %.1f to %.1f ps over %d pins" $label \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}
set arrivals [lmap pin [register_pins {^gen_way\[\d\]\.u_bank\.u_(hi|lo|sram)\.u_macro$} clk] { get_property $pin arrival_max_rise }]
puts $channel [format "late clock arrival at the SRAMs, SS: %.1f to %.1f ps over %d pins" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
close $channel
puts "grade paths: $report"
