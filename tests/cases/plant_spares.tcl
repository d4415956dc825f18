source flow/settings.tcl
read_db $build/final.odb
set block [ord::get_db_block]

# Four faults in a copy of the routed database: a spare gate removed, one no longer dont_touch, one input of
# another taken off its tie, and a spare flip-flop's clock moved behind a clock gate of the engine.
foreach net [$block getNets] {
    if {[string match spare_*_tie_*_low [$net getName]]} { $net setDoNotTouch 0 }
}
set gates [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_AO32x1_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $gates] < 3} { error "only [llength $gates] AO32x1 spares" }
set removed [$block findInst [lindex $gates 0]]
$removed setDoNotTouch 0
odb::dbInst_destroy $removed
[$block findInst [lindex $gates 1]] setDoNotTouch 0
set untied [$block findInst [lindex $gates 2]]
$untied setDoNotTouch 0
[$untied findITerm A1] disconnect

set flop [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_SDFHx1_* [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set gated_clock NULL
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated_clock [[$inst findITerm GCLK] getNet]
        break
    }
}
if {$flop eq "" || $gated_clock eq "NULL"} { error "no spare flip-flop or no clock gate to plant" }
set flop [$block findInst $flop]
$flop setDoNotTouch 0
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $gated_clock
puts "plant_spares: removed [lindex $gates 0], freed [lindex $gates 1], untied [lindex $gates 2]/A1, [$flop getName] behind a gate"

# After a metal-only change, two more: a used spare with an input put back on a tie net, and an unused spare with
# an input taken onto a net of the change.
if {[info exists ::env(SPARE_CHANGES)] && $::env(SPARE_CHANGES) ne ""} {
    set used {}
    set channel [open $::env(SPARE_CHANGES)]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq "use" && [lindex $line 2] eq "logic"} { lappend used [lindex $line 1] }
    }
    close $channel
    set used [lsort [lmap name $used { expr {$name in $gates ? [continue] : $name} }]]
    set unused [lsort [lmap inst [$block getInsts] {
        set name [$inst getName]
        expr {[string match spare_*_INVx1_* $name] && $name ni $used ? $name : [continue]}
    }]]
    if {![llength $used] || ![llength $unused]} { error "no used or no unused spare to plant" }
    set retied [$block findInst [lindex $used 0]]
    set wired [$block findInst [lindex $unused 0]]
    set tie_net [[[lindex [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $spare_tie ? $inst : [continue]}
    }] 0] findITerm L] getNet]
    set input [lindex [lmap iterm [$retied getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set signal [$input getNet]
    foreach inst [list $retied $wired] { $inst setDoNotTouch 0 }
    $input disconnect
    $input connect $tie_net
    [$wired findITerm A] disconnect
    [$wired findITerm A] connect $signal
    puts "plant_spares: [$retied getName]/[[$input getMTerm] getName] tied again, [$wired getName]/A on [$signal getName]"
}

write_db $::env(PLANT_DIR)/spares_planted.odb
