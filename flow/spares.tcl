source flow/settings.tcl
read_stage global_place 0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# groups by their registers
# One group sits at the victim-choice registers and one at each way's slot selects, where the patch's cells
# landed in the eco and lp_eco layouts.
set anchors [dict create victim {}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_engine\.(victim_slot|phase|flight_valid)} $name]} {
        dict lappend anchors victim $inst
    } elseif {[regexp {^u_engine\.slot_select\\?\[(\d+)\\?\]} $name -> way]} {
        dict lappend anchors way$way $inst
    }
}
set groups [lsort [dict keys $anchors]]
if {[llength $groups] != 7} { error "spare groups found: $groups, not victim and six ways" }
set centres {}
foreach group $groups {
    set members [dict get $anchors $group]
    if {![llength $members]} { error "no registers for spare group $group" }
    set x 0.0
    set y 0.0
    foreach inst $members {
        lassign [$inst getLocation] left bottom
        set x [expr {$x + double($left) / $dbu / [llength $members]}]
        set y [expr {$y + double($bottom) / $dbu / [llength $members]}]
    }
    dict set centres $group [list $x $y]
    puts [format "spares: group %s at (%.1f, %.1f) um, by %d registers" $group $x $y [llength $members]]
}

# cells dealt round the groups
set members [dict create]
set turn 0
foreach {master count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
        dict lappend members [lindex $groups [expr {$turn % [llength $groups]}]] $master
        incr turn
    }
}
foreach group $groups {
    if {$group ne "victim"} {
        dict lappend members $group {*}[lrepeat $spare_flops_per_way $spare_flop]
    }
}

# Each group is a block of cells on a grid around its centre, for the legalizer to settle. Inputs go to the
# group's tie cells, outputs stay open, and the flip-flops take clk straight from the port so that the tree
# builder hangs them on ungated leaves.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster $spare_tie]
lassign $spare_pitch pitch_x pitch_y
set placed 0
set tie_nets [dict create]
foreach group $groups {
    lassign [dict get $centres $group] centre_x centre_y
    set list [dict get $members $group]
    set side [expr {int(ceil(sqrt([llength $list] + [llength $list] / $spare_cells_per_tie + 1)))}]
    set slot 0
    set tie_net NULL
    set counts [dict create]
    foreach master_name $list {
        if {$slot % ($spare_cells_per_tie + 1) == 0} {
            set tie_name spare_${group}_tie_[expr {$slot / ($spare_cells_per_tie + 1)}]
            set tie [odb::dbInst_create $block $tie_master $tie_name]
            set tie_net [odb::dbNet_create $block ${tie_name}_low]
            [$tie findITerm L] connect $tie_net
            set instances [list $tie]
            incr slot
        } else {
            set instances {}
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "no spare cell $master_name in the kit" }
        regsub {_ASAP7_75t_\w+$} $master_name {} function
        set index [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
        dict set counts $function [expr {$index + 1}]
        set inst [odb::dbInst_create $block $master spare_${group}_${function}_$index]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $clock_net }
                SE { $iterm connect $scan_enable }
                SI { }
                default { $iterm connect $tie_net }
            }
        }
        lappend instances $inst
        foreach cell $instances {
            set row [expr {$slot / $side - $side / 2}]
            set column [expr {$slot % $side - $side / 2}]
            set x [expr {round(($centre_x + $column * $pitch_x) * $dbu)}]
            set y [expr {round(($centre_y + $row * $pitch_y) * $dbu)}]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            if {![string match SDF* [[$cell getMaster] getName]]} {
                $cell setDoNotTouch 1
            }
            incr slot
            incr placed
        }
        dict set tie_nets [$tie_net getName] $tie_net
    }
}
dict for {name net} $tie_nets {
    $net setDoNotTouch 1
}
global_connect
puts "spares: $placed cells placed"

write_stage spares
