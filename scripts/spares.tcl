source flow/settings.tcl
source flow/scan_trace.tcl
read_db $::env(SPARE_DATABASE)

set block [ord::get_db_block]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "spares: FAULT $text"
}

# chain list
set chained {}
set channel [open $::env(SPARE_CHAINS)]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 4} { dict set chained [lindex $line 3] [lindex $line 0] }
}
close $channel

# the change list of a metal-only ECO: the spares that it uses and every pin that it moved
set used {}
set listed {}
if {[info exists ::env(SPARE_CHANGES)] && $::env(SPARE_CHANGES) ne ""} {
    set channel [open $::env(SPARE_CHANGES)]
    foreach line [split [read $channel] \n] {
        switch [lindex $line 0] {
            use { dict set used [lindex $line 1] [lindex $line 2] }
            pin { dict set listed [list [lindex $line 1] [lindex $line 2]] [lindex $line 3] }
        }
    }
    close $channel
    if {![dict size $used] || ![dict size $listed]} { fault "the change list $::env(SPARE_CHANGES) names no spare or no pin" }
}
proc plain {name} { string map {\\ {}} $name }
dict for {key net_name} $listed {
    lassign $key name pin
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    if {$inst eq "NULL"} {
        fault "$name of the change list is not in the layout"
        continue
    }
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [plain [$net getName]] ne [plain $net_name]} {
        fault "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], the change list gives $net_name"
    }
}

# every spare by master
set found [dict create]
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lappend spares $inst
    dict incr found [[$inst getMaster] getName]
}
set expected $spare_cells
lappend expected $spare_flop [expr {6 * $spare_flops_per_way}]
foreach {master count} $expected {
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    puts "spares: $master $have of $count"
    if {$have != $count} { fault "$master: $have spares, the list gives $count" }
}
if {![dict exists $found $spare_tie]} { fault "no tie cells" }

# A gate behind a clock gate on the way to the port, through buffers and inverters.
proc gated {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 1 }
        if {[llength [$net getBTerms]]} { return 0 }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 1 }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
        set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $inputs] != 1} { return 1 }
        set iterm [lindex $inputs 0]
    }
    return 1
}

# each spare: held, placed, inputs tied, outputs open; flip-flops on an ungated leaf of clk and in a chain
set flops 0
set used_found 0
set idle_ties 0
foreach inst $spares {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![$inst isDoNotTouch]} { fault "$name is not dont_touch" }
    if {![$inst isPlaced]} { fault "$name is not placed" }
    if {$master eq $spare_tie} {
        set net [[$inst findITerm L] getNet]
        # A change may take every spare off a tie cell.
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
            if {[dict size $used]} { incr idle_ties } else { fault "$name ties nothing" }
        }
        continue
    }
    set flop [string match SDF* $master]
    if {[dict exists $used $name]} {
        # a used spare: every signal pin that the change wires is listed, and was checked above
        incr used_found
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            if {$flop && $pin in {CLK SE SI QN}} continue
            if {![dict exists $listed [list $name $pin]]} { fault "used spare $name/$pin is not in the change list" }
        }
    }
    foreach iterm [$inst getITerms] {
        if {[dict exists $used $name]} break
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$flop && $pin in {CLK SE SI}} continue
            set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $spare_tie} {
                fault "$name/$pin is not tied"
            }
        } elseif {[$iterm isOutputSignal] && !$flop && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            fault "$name/$pin drives [expr {[llength [$net getITerms]] - 1}] pins"
        }
    }
    if {!$flop} continue
    incr flops
    set clock [$inst findITerm CLK]
    set leaf [driver_of [$clock getNet]]
    if {[clock_root $clock] ne "clk"} {
        fault "$name is not clocked from clk"
    } elseif {[gated $clock]} {
        fault "$name is behind a clock gate"
    } elseif {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
        fault "$name is not on a leaf buffer of the tree"
    }
    if {![dict exists $chained $name]} {
        fault "$name is in no scan chain"
    } else {
        puts "spares: $name on leaf [[$leaf getInst] getName], chain [dict get $chained $name]"
    }
}
puts "spares: [llength $spares] cells, $flops flip-flops, $used_found used, $idle_ties tie cells left with no load"
if {$used_found != [dict size $used]} { fault "the change list uses [dict size $used] spares, the layout holds $used_found of them" }

if {[llength $faults]} {
    puts "CHECK spares FAIL [llength $faults] faults, first: [lindex $faults 0]"
} else {
    if {[dict size $used]} {
        set ties [dict get $found $spare_tie]
        puts "CHECK spares PASS [llength $spares] spare cells held and placed: $used_found wired as the change list gives, [expr {[llength $spares] - $used_found - $ties}] still tied and open, $ties tie cells ($idle_ties left with no load), $flops flip-flops on ungated leaves of clk and in the chains"
    } else {
        puts "CHECK spares PASS [llength $spares] spare cells held, tied and placed, $flops flip-flops on ungated leaves of clk and in the chains"
    }
}
