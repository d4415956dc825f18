source flow/settings.tcl
read_stage detail_place

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers that drive
# their inputs. Their clock pins are taken off now and hung on the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
foreach sram $srams {
    [$sram findITerm clk] disconnect
}

# The tree builder sizes the clock gates to drive their branches, up to x8, and takes SLVT ones where it can. A
# gate switches at every edge of its clock, and an SLVT cell takes about half as much again of internal energy for
# each edge as an LVT one, so the lp and fast revisions keep their gates out of SLVT and at x4 at most, with
# buffers behind them.
if {$small_clock_gates} {
    set_dont_use {ICG*_ASAP7_75t_SL ICGx5* ICGx6* ICGx8* ICGx*DC*}
}
build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew

# SRAMs one level above the leaves
# Each SRAM gets a buffer of its own beside its clock pin, driven from the net one level above the nearest leaf of
# ungated registers. The SRAMs then see the edge one buffer ahead of the registers around them: the SRAMs' 50 ps
# input hold, which padded more than a thousand of their pins at the leaves' depth, gains that buffer's delay, and
# the relocation loop into the address pins gives up the same.
source flow/scan_trace.tcl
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
# The lp revision's relocation loop has room to spare after synthesis at high effort, so its SRAMs take their
# edge one level higher still, two buffers ahead of the registers, which pads fewer SRAM inputs for hold.
set sram_clock_levels [expr {$lp ? 2 : 1}]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set registers [lmap term [$output getITerms] { expr {[[$term getMTerm] getName] eq "CLK" && [is_register [$term getInst]] ? $term : [continue]} }]
    if {![llength $registers]} continue
    set input [[$inst findITerm A] getNet]
    if {[behind_gate $input] || [clock_root [$inst findITerm A]] ne "clk"} continue
    lassign [[driver_of $input] getAvgXY] found x y
    lappend leaves [list $inst $x $y]
}
if {![llength $leaves]} { error "the core clock has no ungated leaf" }
set dbu [$block getDbUnitsPerMicron]
foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest [lindex [lsort -integer -index 1 [lmap leaf $leaves {
        lassign $leaf inst x y
        list $inst [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }]] 0 0]
    set feed [[$nearest findITerm A] getNet]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        set parent [driver_of $feed]
        if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} break
        set feed [[[$parent getInst] findITerm A] getNet]
    }
    $pin connect $feed
    set name [string map {\\ {} [ _ ] _ . _} [regsub {\.u_macro$} [$sram getName] {}]]
    insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [sta::find_pin [$sram getName]/clk] \
        -location [list [expr {double($pin_x) / $dbu - 2.0}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name ${name}_clock -net_name ${name}_clock
}
detailed_placement
check_placement -verbose

# the lp and fast revisions' chains, stitched again by leaf
if {$chains_by_leaf} {
    set scan_arrival_step 4.0
    source flow/scan_reorder.tcl
    estimate_parasitics -placement
    reorder_chains $block $scan_chains [concat [lrepeat [expr {$scan_chains - 1}] clk] mgmt_clk] $build/scan_chains.txt \
        $scan_arrival_step
}

report_clock_skew
report_clock_latency
report_stage clock_tree
write_stage clock_tree
