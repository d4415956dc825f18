# lp and fast revisions: the chains stitched again once the clock tree stands
# The chains are stitched after global placement, before the tree exists, so neighbours in a chain sit on
# different leaves of the tree, and the skew between those leaves is what most scan inputs were padded for. Each
# chain keeps its flops, its clock and its last flop (which captures from no other clock). The other flops are
# taken leaf by leaf, the leaves in order of falling clock arrival, so that each scan input between leaves is
# clocked no later than the flop that launches into it, give or take the arrival step (ps at the slow corner).
# Needs scan_trace.tcl, propagated clocks and parasitics. Rewrites $build/scan_chains.txt.

# The scan input or the chain's output gate that a net reaches, through the buffers that repair put on the net:
# a list of the pin and the net that it sits on, or an empty list.
proc scan_load {block chain net} {
    set pending [list $net]
    set found {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ([$inst getName] eq "scan_out_gate_$chain" && $pin eq "A")} {
                lappend found [list $iterm $net]
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] > 1} { error "scan reorder: chain $chain branches at net [[lindex $found 0 1] getName]" }
    return [lindex $found 0]
}

# The chain's flops in order, and for each the net that its successor's scan input sits on; the first of these
# nets is the one that the chain's first scan input sits on.
proc chain_members {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set nets {}
    while {1} {
        set found [scan_load $block $chain $net]
        if {![llength $found]} { error "scan reorder: chain $chain ends at net [$net getName], not at its output gate" }
        lassign $found iterm link
        lappend nets $link
        if {[[$iterm getMTerm] getName] ne "SI"} break
        lappend members [$iterm getInst]
        if {[llength $members] > 100000} { error "scan reorder: chain $chain does not end" }
        set net [[[$iterm getInst] findITerm QN] getNet]
    }
    return [list $members $nets]
}

proc flop_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The row registers launch the relocation loop, so a long scan wire on their output would slow the loop. Within
# a leaf the flops go nearest first, and a leaf ends on another register where it has one, so that only short
# wires join a row register's output. Leaves whose arrivals lie within one step of each other count as equal, and
# the nearest of them comes next.
proc is_row_register {inst} {
    regexp {\.u_bank\.row_q} [$inst getName]
}

proc nearest_first {flops here} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance -1
        set index 0
        foreach inst $flops {
            lassign [flop_point $inst] x y
            set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $inst
        set here [flop_point $inst]
    }
    if {[is_row_register [lindex $order end]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            set inst [lindex $order $index]
            if {![is_row_register $inst]} {
                set order [concat [lreplace $order $index $index] [list $inst]]
                break
            }
        }
    }
    return $order
}

proc reorder_chain {members arrival_step} {
    set last [lindex $members end]
    set leaves {}
    foreach inst [lrange $members 0 end-1] {
        set leaf [[driver_of [[$inst findITerm CLK] getNet]] getInst]
        dict lappend leaves [$leaf getName] $inst
    }

    # leaves by their flops' mean clock arrival, latest first, in steps
    set steps {}
    dict for {leaf flops} $leaves {
        set sum 0.0
        foreach inst $flops {
            set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
        }
        set step [expr {int(floor($sum / [llength $flops] / $arrival_step))}]
        dict lappend steps $step $leaf
    }

    set order {}
    set here [flop_point [lindex $members 0]]
    foreach step [lsort -integer -decreasing [dict keys $steps]] {
        set pending [dict get $steps $step]
        while {[llength $pending]} {
            set best 0
            set best_distance -1
            set index 0
            foreach leaf $pending {
                foreach inst [dict get $leaves $leaf] {
                    lassign [flop_point $inst] x y
                    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                    if {$best_distance < 0 || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                }
                incr index
            }
            set leaf [lindex $pending $best]
            set pending [lreplace $pending $best $best]
            set flops [nearest_first [dict get $leaves $leaf] $here]
            lappend order {*}$flops
            set here [flop_point [lindex $flops end]]
        }
    }
    lappend order $last
    return $order
}

proc reorder_chains {block chains clocks record_file arrival_step} {
    set record [open $record_file w]
    set moved 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        lassign [chain_members $block $chain] members nets
        set order [reorder_chain $members $arrival_step]
        if {[llength $order] != [llength $members]} { error "scan reorder: chain $chain lost flops" }
        # each flop's successor joins the net that the flop's old successor sat on
        set links [dict create]
        foreach inst $members link [lrange $nets 1 end] {
            dict set links [$inst getName] $link
        }
        set previous [lindex $nets 0]
        set position 0
        foreach inst $order {
            set si [$inst findITerm SI]
            if {[$si getNet] ne $previous} {
                $si disconnect
                $si connect $previous
                incr moved
            }
            set previous [dict get $links [$inst getName]]
            puts $record "$chain $position [lindex $clocks $chain] [$inst getName]"
            incr position
        }
        puts "scan reorder: chain $chain, [llength $order] flops"
    }
    close $record
    puts "scan reorder: $moved scan inputs joined to another flop"
}
