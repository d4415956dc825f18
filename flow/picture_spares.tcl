# The wide revision's spare cells on the routed layout before fill: the gates, buffers, delay and tie cells in one
# highlight colour and the spare flip-flops in another, over the whole die. Runs in the layout viewer's own mode,
# which the highlights need, and writes PICTURE_FILE. An error ends the session, which would otherwise wait for
# the viewer.
if {[catch {
    source flow/settings.tcl

    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $sram_lef
    read_def $build/detail_route.def

    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set group [expr {[string match SDF* [[$inst getMaster] getName]] ? 1 : 0}]
        select -type Inst -name [$inst getName] -highlight $group
        incr count
    }
    if {!$count} { error "picture: no spare cells in the layout" }

    set options {}
    foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
        lappend options -display_option [list $control false]
    }
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
    save_image -width 480 -area $area {*}$options $::env(PICTURE_FILE)
} message]} {
    puts "picture: $message"
    exit 1
}
exit
