set ::clock_tree_built 1
source flow/settings.tcl

set part $::env(VIEW_PART)
set folder $::env(ARCS_DIR)
set limit_ps 5.0
file mkdir $folder

# Port arcs of the design in memory, in ps, as {port kind} {value clock end type}. A setup or hold arc is taken from the
# port to the capture register's check, less the capture clock's edge, so it does not depend on how the input delay
# is referenced. Ends without a capture clock belong to a max delay exception and are kept apart.
proc port_arcs {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
    }
    set arcs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        foreach min_max {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
                set kind [expr {$min_max eq "max" ? "setup" : "hold"}]
            } else {
                set ends [find_timing_paths -to $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
                set kind [expr {$min_max eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
            }
            foreach end $ends {
                if {[$end is_unconstrained]} continue
                set arrival [expr {[$end data_arrival_time] * 1e12}]
                set required [expr {[$end data_required_time] * 1e12}]
                set clock [$end target_clk]
                set end_name [get_full_name [$end pin]]
                if {$direction eq "input"} {
                    if {$clock eq "NULL"} {
                        set delay [format %.1f [expr {$arrival - [port_arrival $end]}]]
                        dict set arcs [list $name max_delay] [list $delay - $end_name path_delay]
                        continue
                    }
                    set capture [expr {$required - [$end target_clk_time] * 1e12}]
                    set path [expr {$arrival - [port_arrival $end]}]
                    set value [expr {$kind eq "setup" ? $path - $capture : $capture - $path}]
                } else {
                    set clock [$end source_clk]
                    if {$clock eq "NULL"} {
                        dict set arcs [list $name unclocked_$min_max] [list - - [get_full_name [$end startpoint]] -]
                        continue
                    }
                    set value [expr {$arrival - [lindex [$clock waveform] 0] * 1e12}]
                }
                set key [list $name $kind]
                set worse [expr {$kind eq "clock_to_output_min" ? {<} : {>}}]
                if {![dict exists $arcs $key] || [expr "$value $worse [lindex [dict get $arcs $key] 0]"]} {
                    set type [expr {[$end is_path_delay] ? "path_delay" : "check"}]
                    dict set arcs $key [list [format %.1f $value] [get_name $clock] $end_name $type]
                }
            }
        }
        foreach kind [expr {$direction eq "input" ? {setup hold} : {clock_to_output_max clock_to_output_min}}] {
            if {![dict exists $arcs [list $name $kind]]} {
                dict set arcs [list $name $kind] [list none - - -]
            }
        }
    }
    return $arcs
}

proc port_arrival {end} {
    expr {[[lindex [$end points] 0] arrival] * 1e12}
}

proc write_arcs {arcs file} {
    set channel [open $file w]
    dict for {key value} $arcs {
        puts $channel [concat $key $value]
    }
    close $channel
}

proc read_arcs {file} {
    set arcs {}
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
        dict set arcs [lrange $line 0 1] [lrange $line 2 end]
    }
    close $channel
    return $arcs
}

# routed block
if {$part eq "block"} {
    set corner $::env(VIEW_CORNER)
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    read_db $build/final.odb
    read_sdc $func_sdc
    read_spef $build/views/$design.spef
    report_worst_slack -max
    report_worst_slack -min
    write_arcs [port_arcs] $folder/block_$corner.txt

    # a top that holds the view alone, for the second session
    set buses {}
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set direction [string tolower [$bterm getIoType]]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            set range [expr {[dict exists $buses $base] ? [lindex [dict get $buses $base] 1] : [list $index $index]}]
            set range [list [tcl::mathfunc::max $index [lindex $range 0]] [tcl::mathfunc::min $index [lindex $range 1]]]
            dict set buses $base [list $direction $range]
        } else {
            dict set buses $name [list $direction {}]
        }
    }
    set channel [open $folder/view_top.v w]
    puts $channel "module view_top ([join [dict keys $buses] {, }]);"
    dict for {name value} $buses {
        lassign $value direction range
        set width [expr {[llength $range] ? "\[[join $range :]\] " : ""}]
        puts $channel "  $direction $width$name;"
    }
    puts $channel "  $design u_view ([join [lmap name [dict keys $buses] { string cat .$name ($name) }] {, }]);"
    puts $channel "endmodule"
    close $channel
}

# timing view in a top of its own
if {$part eq "view"} {
    set corner $::env(VIEW_CORNER)
    read_lef $tech_lef
    read_lef $build/views/$design.lef
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    read_liberty $build/views/${design}_$corner.lib
    read_verilog $folder/view_top.v
    link_design view_top

    # The path group of the relocation loop names cells inside the block, which the view does not have.
    file mkdir $folder/constraints
    foreach file [glob constraints/*.sdc] {
        set channel [open $file]
        set text [regsub -all {\\\n\s*} [read $channel] " "]
        close $channel
        set channel [open $folder/constraints/[file tail $file] w]
        puts -nonewline $channel [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*group_path\s}] \n]
        close $channel
    }
    read_sdc $folder/constraints/[file tail $func_sdc]
    report_worst_slack -max
    report_worst_slack -min
    write_arcs [port_arcs] $folder/view_$corner.txt
}

# comparison of all three corners
# A difference over the limit fails where the view is optimistic, since the top would then pass a path that the
# block misses. A pessimistic difference, or one that comes from a max delay exception on the port, is listed only.
if {$part eq "compare"} {
    set failed {}
    set listed 0
    set summary {}
    puts [format "%-8s %-18s %-20s %9s %9s %8s  %s" corner port arc block_ps view_ps diff_ps reason]
    foreach corner {slow typical fast} {
        unset -nocomplain block view
        foreach side {block view} {
            if {![file readable $folder/${side}_$corner.txt]} {
                lappend failed "$side arcs of $corner missing"
                continue
            }
            set $side [read_arcs $folder/${side}_$corner.txt]
        }
        if {![info exists block] || ![info exists view]} continue
        set compared 0
        set untimed 0
        foreach key [lsort -unique [concat [dict keys $block] [dict keys $view]]] {
            lassign $key port kind
            set block_value [expr {[dict exists $block $key] ? [lindex [dict get $block $key] 0] : "missing"}]
            set view_value [expr {[dict exists $view $key] ? [lindex [dict get $view $key] 0] : "missing"}]
            set block_type [expr {[dict exists $block $key] ? [lindex [dict get $block $key] 3] : "-"}]
            set numbers [expr {[string is double -strict $block_value] && [string is double -strict $view_value]}]
            if {$kind eq "max_delay"} {
                set reason "max delay exception to [lindex [dict get $block $key] 2], the view has no such arc"
            } elseif {[string match unclocked_* $kind]} {
                set reason "output not launched by a clock"
                lappend failed "$corner $port $kind"
            } elseif {$block_value eq "none" && $view_value eq "none"} {
                incr untimed
                continue
            } elseif {!$numbers} {
                set reason "arc found on one side only"
                lappend failed "$corner $port $kind"
            } elseif {abs($view_value - $block_value) <= $limit_ps} {
                incr compared
                continue
            } elseif {$block_type eq "path_delay"} {
                incr compared
                set reason "max delay exception on the port times it without the capture clock's latency,\
                    the view has a plain setup arc"
            } else {
                incr compared
                if {$kind eq "clock_to_output_min"} {
                    set optimistic [expr {$view_value > $block_value}]
                } else {
                    set optimistic [expr {$view_value < $block_value}]
                }
                set reason "model difference, view [expr {$optimistic ? {optimistic} : {pessimistic}}]"
                if {$optimistic} {
                    lappend failed "$corner $port $kind"
                }
            }
            incr listed
            set diff [expr {$numbers ? [format %.1f [expr {$view_value - $block_value}]] : "-"}]
            puts [format "%-8s %-18s %-20s %9s %9s %8s  %s" $corner $port $kind $block_value $view_value $diff $reason]
        }
        lappend summary "$corner $compared arcs compared, $untimed untimed in func mode on both sides"
    }
    foreach line $summary {
        puts $line
    }
    if {[llength $failed]} {
        puts "CHECK view_arcs FAIL [llength $failed] findings: [join [lrange $failed 0 9] {, }]"
        exit 1
    }
    puts "CHECK view_arcs PASS $listed differences over $limit_ps ps listed, none missing or optimistic from the model"
}
