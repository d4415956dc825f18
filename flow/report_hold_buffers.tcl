# Hold buffers of the routed block by the pin class that they delay: SRAM inputs, scan inputs (SI, timed in
# shift mode) and functional register inputs. A buffer is counted once, by the sink that its chain of buffers
# reaches.
source flow/settings.tcl
read_db $build/$::env(REPORT_STAGE).odb
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
    regexp {^(sram_hold|hold|loop_scan_hold|port_scan_hold)[0-9]*$} [$inst getName]
}

proc sink_class {inst} {
    set pending [list [[$inst findITerm Y] getNet]]
    set seen {}
    set classes {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]]} { dict set classes port 1 }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            set master [[$sink getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_hold_buffer $sink]} {
                lappend pending [[$sink findITerm Y] getNet]
            } elseif {$master eq $::sram_master} {
                dict set classes sram 1
            } elseif {[string match SDF* $master] && $pin eq "SI"} {
                dict set classes scan 1
            } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                dict set classes register 1
            } else {
                dict set classes logic 1
            }
        }
    }
    return [join [lsort [dict keys $classes]] +]
}

set counts {}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    set origin [expr {[string match sram_hold* [$inst getName]] ? "sram_pass" : "hold_repair"}]
    dict incr counts "$origin [sink_class $inst] [[$inst getMaster] getName]"
}
set total 0
foreach key [lsort [dict keys $counts]] {
    puts [format "hold_buffers %-50s %5d" $key [dict get $counts $key]]
    incr total [dict get $counts $key]
}
puts "hold_buffers total $total"
