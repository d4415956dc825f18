source flow/report_hold_buffers.tcl

# clock tree buffers
# The walk starts at the ports whose nets the database marks as clock and goes through every cell with one signal
# input and one output, which is a buffer or an inverter, and through every cell whose output net is marked as
# clock, which is a clock gate. Registers and SRAMs end it.
proc signal_terms {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
        if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
    list $inputs $outputs
}

set roots {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend roots [list [$bterm getName] $net]
    }
}
if {![llength $roots]} { error "no input port on a clock net" }

set buffers {}
set visited {}
foreach root $roots {
    lassign $root clock net
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            lassign [signal_terms $inst] inputs outputs
            set buffer [expr {[llength $inputs] == 1 && [llength $outputs] == 1}]
            if {$buffer} {
                dict incr buffers "$clock [[$inst getMaster] getName]"
            }
            foreach output $outputs {
                set next [$output getNet]
                if {$next eq "NULL"} continue
                if {$buffer || [$next getSigType] eq "CLOCK"} {
                    lappend pending $next
                }
            }
        }
    }
}

set total 0
foreach key [lsort [dict keys $buffers]] {
    puts [format "clock_buffers %-40s %5d" $key [dict get $buffers $key]]
    incr total [dict get $buffers $key]
}
puts "clock_buffers total $total"
