# Functional ECO on a routed database, the base's or the lp revision's: the patch from flow/eco_diff.py is applied
# in place, the new registers become scan flops on an existing clock leaf and in a scan chain beside them, new cells
# are placed beside their loads and drivers, only touched nets are routed again, and misses are repaired before fill.
set ::clock_tree_built 1
source flow/settings.tcl
source flow/scan_trace.tcl
set base $::env(BASE_BUILD)
file mkdir $build/reports
file copy -force $base/final.odb $build/eco_start.odb
read_stage eco_start 1 {slow fast}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# pins against the committed pin order file, before and after the ECO
source flow/pin_order.tcl
proc check_pins {when} {
    set dbu [$::block getDbUnitsPerMicron]
    set die [$::block getDieArea]
    set channel [open $::pin_order_file]
    set checked 0
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        lassign $line pin edge offset
        set bterm [$::block findBTerm $pin]
        if {$bterm eq "NULL"} { error "eco: pin $pin of the pin order file is not in the database ($when)" }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        switch $edge {
            west  { set ok [expr {[$box xMin] == [$die xMin] && abs($y - $offset) < 0.1}] }
            east  { set ok [expr {[$box xMax] == [$die xMax] && abs($y - $offset) < 0.1}] }
            north { set ok [expr {[$box yMax] == [$die yMax] && abs($x - $offset) < 0.1}] }
            south { set ok [expr {[$box yMin] == [$die yMin] && abs($x - $offset) < 0.1}] }
            default { set ok 0 }
        }
        if {!$ok} { error "eco: pin $pin is not at $edge $offset of the pin order file ($when)" }
        incr checked
    }
    close $channel
    set signals [llength [lmap bterm [$::block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1} }]]
    if {$checked != $signals} { error "eco: the pin order file places $checked of $signals signal pins" }
    puts "eco: $checked pins at their places in $::pin_order_file ($when)"
}
check_pins "start"

# the start database's places and cells, for the figures at the end
set start_places {}
set start_masters {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    if {$inst eq "NULL"} { error "eco: no instance $name in the start database" }
    return $inst
}

# a net of the patch: the base net behind a driver pin, a port's buffered net, or a new net
set new_nets {}
proc patch_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        driver {
            # Repair may have removed the driver; its net then keeps the synthesized name.
            set inst [$::block findInst [db_name $name]]
            if {$inst ne "NULL"} {
                set net [[$inst findITerm $pin] getNet]
                if {$net eq "NULL"} { error "eco: $name/$pin drives no net" }
                return $net
            }
            set net [$::block findNet [db_name [lindex $reference 3]]]
            if {$net eq "NULL"} { error "eco: neither the driver $name nor the net [lindex $reference 3] is in the start database" }
            return $net
        }
        port {
            set net [[$::block findBTerm $name] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match *port_buffer* [[$iterm getInst] getName]]} {
                    return [[[$iterm getInst] findITerm Y] getNet]
                }
            }
            return $net
        }
        new {
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create $::block $name]
            }
            return [dict get $::new_nets $name]
        }
    }
    error "eco: unknown net reference $reference"
}

# incremental routing covers every edit up to the end of placement
remove_fillers
global_route -start_incremental

# patch
set patch [open $build/eco_patch.txt]
set added {}
set new_registers {}
set rewired {}
set removed_registers {}
foreach line [split [read $patch] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set action [lindex $line 0]
    switch $action {
        add {
            lassign $line action name master pins
            if {[regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
                set master SDF${edge}${drive}_ASAP7_75t_$vt
                set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
                lappend new_registers $inst
            } else {
                set inst [odb::dbInst_create $block [$db findMaster $master] eco$name]
            }
            if {$inst eq "NULL"} { error "eco: cannot create $name of $master" }
            foreach {pin reference} $pins {
                [$inst findITerm $pin] connect [patch_net $reference]
            }
            lappend added $inst
        }
        rewire {
            lassign $line action name pin reference
            set iterm [[find_inst $name] findITerm $pin]
            $iterm disconnect
            $iterm connect [patch_net $reference]
            lappend rewired [find_inst $name]
        }
        remove {
            lappend removed_registers [find_inst [lindex $line 1]]
        }
        default { error "eco: cannot read the patch line: $line" }
    }
}
close $patch
puts "eco: [llength $added] cells added, [llength $new_registers] of them registers, [llength $rewired] registers rewired, [llength $removed_registers] registers removed"

# scan chains of the start database
set chains {}
set chain_clock {}
set channel [open $base/scan_chains.txt]
foreach line [split [read $channel] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4} continue
    lassign $fields chain position clock name
    dict lappend chains $chain $name
    dict set chain_clock $chain $clock
}
close $channel

proc chain_of {name} {
    dict for {chain members} $::chains {
        set index [lsearch -exact $members $name]
        if {$index >= 0} { return [list $chain $index] }
    }
    return {}
}

# Removed registers leave their chain: the next flop's scan input takes the removed one's.
foreach inst $removed_registers {
    set name [$inst getName]
    lassign [chain_of $name] chain index
    if {$chain eq ""} { error "eco: removed register $name is in no scan chain" }
    set members [dict get $chains $chain]
    set scan_in [[$inst findITerm SI] getNet]
    if {$index + 1 < [llength $members]} {
        set next [$block findInst [lindex $members [expr {$index + 1}]]]
        [$next findITerm SI] disconnect
        [$next findITerm SI] connect $scan_in
    } else {
        set port [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach iterm [$port getITerms] {
            if {[$iterm isInputSignal]} { error "eco: removing the last flop of chain $chain is not handled" }
        }
    }
    dict set chains $chain [lreplace $members $index $index]
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
}

# dead logic: cells whose outputs reach nothing, repeated until none is left
proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}
set swept 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [is_register $inst]} continue
        if {[string match ICG* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
        if {![drives_nothing $inst]} continue
        set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
        foreach iterm [$inst getITerms] { $iterm disconnect }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
        incr swept
        set changed 1
    }
}
puts "eco: $swept dead cells removed"

# places: each new cell at the mean of the placed pins on its nets, twice over so that chains of new cells settle
proc pin_mean {inst places} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {[dict exists $places $neighbour]} {
                lassign [dict get $places $neighbour] x y
            } elseif {[$neighbour isPlaced]} {
                lassign [$neighbour getLocation] x y
            } else {
                continue
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {!$count} { return {} }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}
set places {}
for {set round 0} {$round < 3} {incr round} {
    foreach inst $added {
        set place [pin_mean $inst $places]
        if {[llength $place]} { dict set places $inst $place }
    }
}
foreach inst $added {
    if {![dict exists $places $inst]} { error "eco: [$inst getName] has no placed neighbour" }
    $inst setLocation {*}[dict get $places $inst]
    $inst setPlacementStatus PLACED
}

# clock: each new register joins the nearest ungated leaf of the core clock that already drives registers of the
# engine, since the pointers load at evictions and at core reset, which no clock gate of the engine covers both
proc behind_gate {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
        set net [[$inst findITerm A] getNet]
    }
    return 1
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match u_engine.* [$inst getName]] || ![is_register $inst] || [lsearch $new_registers $inst] >= 0} continue
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[clock_root [$inst findITerm CLK]] ne "clk" || [behind_gate $net]} continue
    lassign [$driver getAvgXY] found x y
    dict set leaves [$net getName] [list $net $x $y]
}
if {![dict size $leaves]} { error "eco: no ungated leaf of clk drives the engine's registers" }
set scan_enable [[$block findBTerm scan_en] getNet]
# A leaf takes at most eco_leaf_sinks of them, so that no leaf's load grows by more than a few sinks.
set joined {}
set joined_registers {}
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    dict for {name leaf} $leaves {
        lassign $leaf net leaf_x leaf_y
        if {[dict exists $joined $name] && [dict get $joined $name] >= $eco_leaf_sinks} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no clock leaf left for [$inst getName]" }
    dict incr joined [$best getName]
    dict lappend joined_registers [$best getName] $inst
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $best
    puts "eco: [$inst getName] on clock leaf [$best getName]"
}

# scan: each group of new registers, ordered by x, goes into a chain of clk ahead of a target flop
proc clock_net_name {name} {
    set net [[[$::block findInst $name] findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    return [$net getName]
}
proc group_centre {registers} {
    set sum_x 0
    set sum_y 0
    foreach inst $registers {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
}
proc distance_to {name centre} {
    lassign [[$::block findInst $name] getLocation] x y
    expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}
}
set groups {}
if {[llength $new_registers] && $lp} {
    # The lp chains run leaf by leaf in order of falling clock arrival. The registers of each leaf go in after the
    # last flop of a run of that leaf, ahead of the first flop of the next leaf, so that the hop into them is
    # within the leaf and the hop out of them keeps the arrival order that the chain had there.
    set new_names [lmap inst $new_registers { $inst getName }]
    dict for {leaf registers} $joined_registers {
        set centre [group_centre $registers]
        set target ""
        set best_distance 1e18
        dict for {chain members} $chains {
            if {[dict get $chain_clock $chain] ne "clk"} continue
            for {set index 0} {$index + 1 < [llength $members]} {incr index} {
                set name [lindex $members $index]
                set next [lindex $members [expr {$index + 1}]]
                if {[lsearch -exact $new_names $name] >= 0 || [clock_net_name $name] ne $leaf} continue
                if {[clock_net_name $next] eq $leaf} continue
                set distance [distance_to $name $centre]
                if {$distance < $best_distance} {
                    set target $next
                    set best_distance $distance
                }
            }
        }
        if {$target eq ""} { error "eco: no chain has a run of leaf $leaf with a flop after it" }
        lappend groups $target $registers
    }
} elseif {[llength $new_registers]} {
    # the base's chains are stitched by place: ahead of the flop of clk nearest to the registers' centre
    set centre [group_centre $new_registers]
    set target ""
    set best_distance 1e18
    dict for {chain members} $chains {
        if {[dict get $chain_clock $chain] ne "clk"} continue
        foreach name [lrange $members 1 end] {
            set distance [distance_to $name $centre]
            if {$distance < $best_distance} {
                set target $name
                set best_distance $distance
            }
        }
    }
    lappend groups $target $new_registers
}
foreach {target registers} $groups {
    lassign [chain_of $target] chain index
    set next [$block findInst $target]
    set scan_in [[$next findITerm SI] getNet]
    set ordered [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $registers]
    foreach inst $ordered {
        [$inst findITerm SI] connect $scan_in
        [$inst findITerm SE] connect [[$next findITerm SE] getNet]
        set scan_in [[$inst findITerm QN] getNet]
    }
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $scan_in
    set members [dict get $chains $chain]
    dict set chains $chain [linsert $members $index {*}[lmap inst $ordered { $inst getName }]]
    puts "eco: [llength $ordered] registers join scan chain $chain at position $index, ahead of $target"
}
set channel [open $build/scan_chains.txt w]
dict for {chain members} $chains {
    set position 0
    foreach name $members {
        puts $channel "$chain $position [dict get $chain_clock $chain] $name"
        incr position
    }
}
close $channel
global_connect

# legal places for the new cells alone
set held {}
foreach inst [$block getInsts] {
    if {[lsearch $added $inst] >= 0 || ![$inst isPlaced] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net with a new, moved or rewired pin are routed again
set touched {}
foreach inst [concat $added $rewired] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] || [dict get $start_places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1]

# repair on extracted wires, with the loop held as in the base
# Hold is padded only where it misses the margin. The routed repair would also pad ends of the frozen layout that
# meet it narrowly, which the ECO did not touch, and count them as changed cells.
set rules $platform/rcx_patterns.rules
time_extracted $rules
report_stage eco_route
source flow/sram_hold.tcl
set loop [relocation_nets]
hold_loop $loop 1
free_hold_cells 1
repair_routed_frozen $rules $eco_setup_margin $eco_hold_margin $slew_margin $cap_margin {*}$signal_layers
free_hold_cells 0
hold_loop $loop 0
check_routed $build/reports/eco_drc.rpt
check_antennas -report_file $build/reports/eco_antennas.rpt
time_extracted $rules
report_stage eco
report_checks -path_delay max -path_group relocation -digits 1
write_stage eco

# figures against the start database, and the ECO's cells by kind in reports/eco_cells.txt
set now {}
set now_masters {}
foreach inst [$block getInsts] {
    dict set now [$inst getName] [$inst getLocation]
    dict set now_masters [$inst getName] [[$inst getMaster] getName]
}
set physical {}
foreach name [dict keys $start_places] {
    if {[regexp {^(FILLER|DECAP)} [dict get $start_masters $name]]} { dict set physical $name 1 }
}
foreach name [dict keys $now] {
    if {[dict exists $physical $name] || [regexp {^FILLER} $name]} { dict unset now $name }
}
foreach name [dict keys $physical] { dict unset start_places $name }
set counts {added 0 moved 0 removed 0 resized 0}
set cells_report [open $build/reports/eco_cells.txt w]
dict for {name place} $now {
    if {![dict exists $start_places $name]} {
        dict incr counts added
        puts $cells_report "added $name [dict get $now_masters $name]"
        continue
    }
    if {[dict get $start_places $name] ne $place} {
        dict incr counts moved
        puts $cells_report "moved $name [dict get $now_masters $name]"
    }
    if {[dict get $start_masters $name] ne [dict get $now_masters $name]} {
        dict incr counts resized
        puts $cells_report "resized $name [dict get $start_masters $name] [dict get $now_masters $name]"
    }
}
dict for {name place} $start_places {
    if {![dict exists $now $name]} {
        dict incr counts removed
        puts $cells_report "removed $name [dict get $start_masters $name]"
    }
}
close $cells_report
puts "eco figures: cells added [dict get $counts added], moved [dict get $counts moved],\
    removed [dict get $counts removed], resized in place [dict get $counts resized] (fill left out)"
check_pins "eco"
