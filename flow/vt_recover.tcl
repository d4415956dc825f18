# lp and fast revisions: cells of the low-threshold flavours swapped to RVT where the setup slack allows
# An SLVT cell takes about half as much again of internal energy for each edge as its RVT twin, and an LVT cell a
# tenth more, with the same footprint and pins, so a swap needs no new placement or wiring. Cells are taken in
# order of falling setup slack through them and timed again after each swap. Clock tree cells stay as they are.

proc rvt_twin {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master_name -> stem flavour]} { return "" }
    return ${stem}_ASAP7_75t_R
}

# the worst setup and hold slack at a cell's signal pins
proc cell_slacks {inst} {
    set setup 1e9
    set hold 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set value [get_property $pin slack_max]
        if {[string is double -strict $value] && $value < $setup} { set setup $value }
        if {[$iterm isInputSignal]} {
            set value [get_property $pin slack_min]
            if {[string is double -strict $value] && $value < $hold} { set hold $value }
        }
    }
    list $setup $hold
}

proc recover_vt {setup_target hold_target} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [lsearch -exact $::physical_cells [$master getName]] >= 0} continue
        if {[string match ICG* [$master getName]] || [$inst isDoNotTouch]} continue
        set twin [rvt_twin [$master getName]]
        if {$twin eq "" || [$db findMaster $twin] eq "NULL"} continue
        set clocked 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
        }
        if {$clocked} continue
        lappend candidates [list $inst [lindex [cell_slacks $inst] 0]]
    }
    puts "vt recovery: [llength $candidates] LVT and SLVT cells outside the clock tree"

    # each swap is kept only if the cell's paths keep the targets once it is timed in its new flavour
    set swapped 0
    set undone 0
    foreach entry [lsort -real -decreasing -index 1 $candidates] {
        set inst [lindex $entry 0]
        lassign [cell_slacks $inst] setup hold
        if {$setup < $setup_target} continue
        set name [[$inst getMaster] getName]
        if {[catch {$inst swapMaster [$db findMaster [rvt_twin $name]]} message]} {
            puts "vt recovery: [$inst getName] ($name) kept: $message"
            continue
        }
        lassign [cell_slacks $inst] setup_after hold_after
        if {$setup_after < $setup_target || ($hold_after < $hold_target && $hold_after < $hold)} {
            $inst swapMaster [$db findMaster $name]
            incr undone
        } else {
            incr swapped
        }
    }
    puts [format "vt recovery: %d cells swapped to RVT, %d swaps undone, worst setup %.1f ps, hold %.1f ps" \
        $swapped $undone [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
