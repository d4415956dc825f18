source flow/settings.tcl
source flow/scan_trace.tcl
# the wide revision's spare flip-flops are placed after global placement and join the chains here
read_stage [expr {$wide ? "spares" : "global_place"}] 0

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$::block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

# removes a driver and whatever then drives nothing
proc remove_dead {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getBTerms]]} continue
        set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $loads]} continue
        set driver [driver_of $net]
        if {$driver ne "NULL"} { remove_dead [$driver getInst] }
    }
}

# scan flops by clock
set flops [dict create clk {} mgmt_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} { error "scan flop [$inst getName] is clocked from '$clock'" }
    set box [$inst getBBox]
    dict lappend flops $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# Each chain takes one strip of its clock's flops, sorted west to east, and runs north through the west half of the
# strip and back south through the east half, so both of its ends are near its pins on the south edge.
proc strips {flops count} {
    set flops [lsort -real -index 0 $flops]
    set total [llength $flops]
    set chains {}
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        set half [expr {[llength $members] / 2}]
        set up [lsort -real -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set down [lsort -real -decreasing -index 1 [lrange $members $half end]]
        lappend chains [lmap flop [concat $up $down] { lindex $flop 2 }]
    }
    return $chains
}
set chains [strips [dict get $flops clk] [expr {$scan_chains - 1}]]
lappend chains {*}[strips [dict get $flops mgmt_clk] 1]

# no chain ends on a register that captures from the other clock
set clocks [concat [lrepeat [expr {$scan_chains - 1}] clk] mgmt_clk]
set index 0
foreach chain $chains clock $clocks {
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
        if {![captures_other_clock [lindex $chain $position] $clock]} break
    }
    if {$position < 0} { error "chain $index holds only crossing registers" }
    set last [lindex $chain $position]
    lset chains $index [concat [lreplace $chain $position $position] [list $last]]
    incr index
}

# stitch
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set scan_mode [port_net scan_mode]
set record [open $build/scan_chains.txt w]
set chain 0
foreach members $chains clock $clocks {
    set previous [port_net "scan_in\[$chain\]"]
    set last [lindex $members end]
    set position 0
    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
        puts $record "$chain $position $clock [$inst getName]"
        incr position
    }

    # scan_out was tied low in the RTL; the chain's gated output replaces that driver
    set out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out getNet]
    set driver [driver_of $out_net]
    if {$driver ne "NULL"} { remove_dead [$driver getInst] }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm Y] connect $out_net
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED
    puts "scan stitch: chain $chain on $clock, [llength $members] flops"
    incr chain
}
close $record
global_connect

write_stage scan_stitch
write_verilog $build/scan_stitch.v
