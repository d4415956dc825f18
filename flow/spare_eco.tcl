# Victim-choice change in metal only on the wide revision's routed database: the change list of
# flow/spare_assign.py moves pins of placed cells, spares for the most part, from net to net, and only the nets that
# it touches are routed again. No cell is placed, moved, sized or removed, and the fill stays.
set ::clock_tree_built 1
source flow/settings.tcl
set start $::env(BASE_BUILD)
set stage $::env(SPARE_STAGE)
file mkdir $build/reports
file copy -force $start/final.odb $build/eco_start.odb
read_stage eco_start 1 {slow fast}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# start state
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    if {$inst eq "NULL"} { error "spare_eco: no instance $name in the start database" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} { set net [$::block findNet $name] }
    if {$net eq "NULL" && [string match eco_* $name]} { set net [odb::dbNet_create $::block $name] }
    if {$net eq "NULL"} { error "spare_eco: no net $name in the start database" }
    return $net
}

global_route -start_incremental

# change list
# Spares, their tie nets and the tap nets' drivers may be dont_touch; the hold is lifted for each edit and put back.
set touched {}
set held_nets {}
set used {}
set dead 0
set moved_pins 0
set channel [open $build/$::env(SPARE_CHANGE_LIST)]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch [lindex $line 0] {
        use { dict set used [lindex $line 1] [lindex $line 2] }
        dead { incr dead }
        pin {
            lassign $line action name pin net_name
            set inst [find_inst $name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "spare_eco: $name has no pin $pin" }
            set net [find_net $net_name]
            set old [$iterm getNet]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            foreach other [list $old $net] {
                if {$other eq "NULL"} continue
                dict set touched [$other getName] $other
                if {![dict exists $held_nets [$other getName]]} {
                    dict set held_nets [$other getName] [list $other [$other isDoNotTouch]]
                }
                $other setDoNotTouch 0
            }
            if {$old ne "NULL"} { $iterm disconnect }
            $iterm connect $net
            $inst setDoNotTouch $held
            incr moved_pins
        }
        default { error "spare_eco: cannot read the change line: $line" }
    }
}
close $channel
dict for {name entry} $held_nets {
    lassign $entry net held
    $net setDoNotTouch $held
}
puts "spare_eco: [dict size $used] spares used, $moved_pins pins moved, $dead dead cells left in place"

# wires of every touched net are routed again
set rerouted 0
dict for {name net} $touched {
    if {[$net getSigType] in {POWER GROUND}} { error "spare_eco: supply net $name in the change list" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "spare_eco: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/${stage}_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1]
check_routed $build/reports/${stage}_drc.rpt
check_antennas -report_file $build/reports/${stage}_antennas.rpt

# every cell where it was, as it was
set counts {added 0 removed 0 moved 0 resized 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        dict incr counts added
        puts "spare_eco: added $name"
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} { dict incr counts resized }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { dict incr counts moved }
    dict unset start_cells $name
}
dict set counts removed [dict size $start_cells]
puts "spare_eco figures: cells added [dict get $counts added], removed [dict get $counts removed],\
    moved [dict get $counts moved], resized [dict get $counts resized] (fill included)"
if {[dict get $counts added] || [dict get $counts removed] || [dict get $counts moved] || [dict get $counts resized]} {
    error "spare_eco: the change altered the cells of the start database"
}

write_stage $stage
file copy -force $start/scan_chains.txt $build/scan_chains.txt

time_extracted $platform/rcx_patterns.rules
report_stage $stage
report_checks -path_delay max -path_group relocation -digits 1
