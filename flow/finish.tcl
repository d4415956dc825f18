source flow/settings.tcl
# the base fills route_eco's database, the ECO revisions that of their ECO stage
set from route_eco
if {[info exists ::env(FINISH_FROM)]} {
    set from $::env(FINISH_FROM)
}
read_stage $from 0

# fill, after routing
# The wide_eco revision keeps the fill of the database that its change was made on.
if {!$wide_eco} {
    filler_placement $fill_cells
}
global_connect
check_placement -verbose
check_routed $build/reports/finish_drc.rpt

# Sign-off reads the DEF, so the database and the DEF are written before any extraction.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical_cells $build/final.v
report_design_area
