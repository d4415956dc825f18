# The wide revision's spare cells on the routed layout before fill: the gates, buffers, delay and tie cells in one
# highlight colour and the spare flip-flops in another, over the whole die. With SPARE_CHANGES, the change list of
# the metal-only ECO, the used spares take one colour and the others another, on the ECO's database, and with
# PICTURE_NETS=1 the nets that the change wires are drawn as well. Runs in the layout viewer's own mode, which the
# highlights need, and writes PICTURE_FILE. An error ends the session, which would otherwise wait for the viewer.
if {[catch {
    source flow/settings.tcl

    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $sram_lef
    set used {}
    set nets {}
    set changes [expr {[info exists ::env(SPARE_CHANGES)] ? $::env(SPARE_CHANGES) : ""}]
    if {$changes ne ""} {
        set channel [open $changes]
        foreach line [split [read $channel] \n] {
            switch [lindex $line 0] {
                use { dict set used [lindex $line 1] 1 }
                pin { dict set nets [lindex $line 3] 1 }
            }
        }
        close $channel
        read_def $build/eco.def
    } else {
        read_def $build/detail_route.def
    }

    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {$changes ne ""} {
            set group [expr {[dict exists $used [$inst getName]] ? 0 : 1}]
        } else {
            set group [expr {[string match SDF* [[$inst getMaster] getName]] ? 1 : 0}]
        }
        select -type Inst -name [$inst getName] -highlight $group
        incr count
    }
    if {!$count} { error "picture: no spare cells in the layout" }
    if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS)} {
        dict for {name unused} $nets {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            if {$net eq "NULL"} { set net [$block findNet $name] }
            if {$net eq "NULL"} { error "picture: no net $name" }
            select -type Net -name [$net getName] -highlight 2
        }
    }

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
