source flow/scan_trace.tcl

# nets in the fan-out of the row registers and in the fan-in of the address pins
proc relocation_nets {} {
    set block [ord::get_db_block]
    set forward {}
    set pending {}
    set addresses {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $::sram_master} {
            foreach iterm [$inst getITerms] {
                if {[string match addr_in* [[$iterm getMTerm] getName]]} { lappend addresses [$iterm getNet] }
            }
        } elseif {[regexp {\.u_bank\.row_q} [$inst getName]] && [is_register $inst]} {
            lappend pending [[$inst findITerm QN] getNet]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $forward [$net getName]]} continue
        dict set forward [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] || [[$inst getMaster] isBlock]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend pending [$out getNet] }
            }
        }
    }
    set loop {}
    set seen {}
    set pending $addresses
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {![dict exists $forward [$net getName]]} continue
        dict set loop [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { lappend pending [$term getNet] }
        }
    }
    return $loop
}

# the pin to pad for one SRAM input: the last one on its shortest path that is off the loop and has setup slack
# to spare, else the one off the loop with the most
proc hold_pad_pin {pin loop setup_reserve} {
    set path [lindex [lsort -real -index 0 [lmap end [find_timing_paths -to $pin -path_delay min] {
        list [get_property $end slack] $end
    }]] 0 1]
    set best ""
    set best_slack -1e9
    foreach point [lreverse [get_property $path points]] {
        set candidate [get_property $point pin]
        if {[get_property $candidate direction] ne "input"} continue
        set net [get_property [get_property $candidate net] full_name]
        if {[dict exists $loop $net]} continue
        set slack [get_property $candidate slack_max]
        if {$slack >= $setup_reserve} { return $candidate }
        if {$slack > $best_slack} {
            set best $candidate
            set best_slack $slack
        }
    }
    return $best
}

# The cell that pads a hold miss of deficit ps at a pin. The base pads with
# hold_buffer. The lp and fast revisions take the shortest of its delay cells that covers the deficit at the fast corner,
# unless its delay at the slow corner would take the pin's setup slack under the reserve; then the longest that
# keeps the reserve, and at least the shortest.
proc hold_pad_cell {deficit pin reserve} {
    if {!$::hold_delay_cells} { return $::hold_buffer }
    set setup_slack [get_property $pin slack_max]
    if {![string is double -strict $setup_slack]} { set setup_slack 1e9 }
    set chosen ""
    foreach {cell fast slow} $::hold_cells {
        if {$chosen ne "" && $slow > $setup_slack - $reserve} break
        set chosen $cell
        if {$fast >= $deficit} break
    }
    return $chosen
}

# In the lp and fast revisions the delay cells are free for the hold repairs, and barred again after them.
proc free_hold_cells {free} {
    if {!$::hold_delay_cells} return
    set cells {}
    foreach {cell fast slow} $::hold_cells { lappend cells $cell }
    if {$free} {
        unset_dont_use $cells
    } else {
        set_dont_use $cells
    }
}

# hold into the SRAMs
# Each buffer goes on the first pin of the short path, counted back from the SRAM, that is off the relocation loop,
# so that the loop from the row registers to the address pins keeps its time. The write data and enables are padded
# at the SRAM, and the lookup, sweep and engine addresses ahead of the address mux.
proc pad_sram_hold {loop margin setup_reserve rounds} {
    set block [ord::get_db_block]
    puts "sram hold: [dict size $loop] nets on the relocation loop"
    set inserted 0
    for {set round 0} {$round < $rounds} {incr round} {
        set targets {}
        set deficits {}
        set missing 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $::sram_master} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
                set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
                if {[get_property $pin slack_min] >= $margin} continue
                incr missing
                set target [hold_pad_pin $pin $loop $setup_reserve]
                if {$target eq ""} {
                    puts "sram hold: no pin off the loop to pad for [get_full_name $pin]"
                    continue
                }
                set name [get_full_name $target]
                set deficit [expr {$margin - [get_property $pin slack_min]}]
                if {![dict exists $targets $name] || [dict get $deficits $name] < $deficit} {
                    dict set deficits $name $deficit
                }
                dict set targets $name $target
            }
        }
        puts "sram hold: round $round, $missing SRAM pins under $margin ps, [dict size $targets] pads"
        if {![dict size $targets]} break
        dict for {name target} $targets {
            set cell [hold_pad_cell [dict get $deficits $name] $target $setup_reserve]
            insert_buffer -buffer_cell $cell -load_pins [list $target] -buffer_name sram_hold -net_name sram_hold
            incr inserted
        }
        estimate_parasitics -placement
    }
    puts "sram hold: $inserted buffers"
}

# Other hold repairs would pad the row registers' outputs, which feed the loop as well, so its nets are held
# while they run.
proc hold_loop {loop value} {
    set block [ord::get_db_block]
    foreach name [dict keys $loop] {
        [$block findNet $name] setDoNotTouch $value
    }
}

# Scan inputs on the loop's nets
# A chain may pass from a row register to the next flop, and the held loop net then takes no hold buffer from the
# repairs. Such a scan input gets its buffer here, on its own branch of the net, which leaves the loop's path alone.
proc pad_loop_scan_hold {loop margin} {
    set block [ord::get_db_block]
    set padded 0
    foreach name [dict keys $loop] {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "SI"} continue
            set pin [sta::find_pin [[$iterm getInst] getName]/SI]
            set slack [get_property $pin slack_min]
            if {$slack >= $margin} continue
            set cell [hold_pad_cell [expr {$margin - $slack}] $pin 0]
            insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name loop_scan_hold -net_name loop_scan_hold
            incr padded
        }
    }
    puts "loop scan hold: $padded scan inputs padded"
}

# Scan inputs from the ports
# The hold of a chain's first flop rests on the skew between the input's reference register and that flop, which
# sign-off's extraction read 6 ps below the flow's, so these few paths are padded to a wider margin.
proc pad_port_scan_hold {margin} {
    set block [ord::get_db_block]
    set padded 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        set pending [list [$bterm getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set pin [sta::find_pin [$inst getName]/SI]
                    set slack [get_property $pin slack_min]
                    if {$slack < $margin} {
                        set cell [hold_pad_cell [expr {$margin - $slack}] $pin 0]
                        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name port_scan_hold -net_name port_scan_hold
                        incr padded
                    }
                } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
    }
    puts "port scan hold: $padded scan inputs padded"
}
