# The ECO's cells on the routed layout before fill, around the victim choice: the added gates in one highlight
# colour, the new registers in another, and the cells of the database it started from in outline. Runs in the
# layout viewer's own mode, which the highlights need, and writes PICTURE_FILE. An error ends the session, which
# would otherwise wait for the viewer.
if {[catch {
    source flow/settings.tcl

    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $sram_lef
    read_def $build/eco.def

    # the added cells, from the ECO's report, and the box around them with a margin of 10 um
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box {}
    set channel [open $build/reports/eco_cells.txt]
    foreach line [split [read $channel] \n] {
        lassign [regexp -all -inline {\S+} $line] kind name master
        if {$kind ne "added"} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "picture: no instance $name" }
        set group [expr {[string match SDF* $master] ? 1 : 0}]
        select -type Inst -name [$inst getName] -highlight $group
        lassign [$inst getLocation] x y
        if {![llength $box]} {
            set box [list $x $y $x $y]
        } else {
            lassign $box left bottom right top
            set box [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x)}] [expr {max($top, $y)}]]
        }
    }
    close $channel
    if {![llength $box]} { error "picture: the ECO's report lists no added cell" }
    lassign $box left bottom right top
    set area [list [expr {$left / $dbu - 10.0}] [expr {$bottom / $dbu - 10.0}] [expr {$right / $dbu + 10.0}] [expr {$top / $dbu + 10.0}]]

    set options {}
    foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
        lappend options -display_option [list $control false]
    }
    save_image -width 700 -area $area {*}$options $::env(PICTURE_FILE)
} message]} {
    puts "picture: $message"
    exit 1
}
exit
