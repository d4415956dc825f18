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

write_db $::env(PLANT_DIR)/spares_planted.odb
