# gatesyn script for the spare cell mapping of an ECO patch, from the module that scripts/spare_patch.py writes
set out $::env(SPARE_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(THREADS)

# slow corner, every Vt, since the patch holds cells of every flavour; only LVT cells are freed for the mapping
# below, because the spares are LVT and a metal-only change cannot swap a flavour
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
read_liberty {*}$libraries

# cell functions
# Under -rebuild cells a cell that is set dont_use stays as placed, so the patch's cells outside the spare set
# would survive. The logic cells are read as modules built from their Liberty functions instead. Flip-flops
# are left out of these models, so the registers keep their cell, name and polarity.
write_cell_models $out/cell_models.v
set models [open $out/cell_models.v]
set text [read $models]
close $models
set logic_models {}
foreach module [regexp -all -inline {module .*?endmodule} $text] {
    if {![string match "*always*" $module]} {
        append logic_models $module \n
    }
}
set models [open $out/logic_models.v w]
puts $models $logic_models
close $models

# spare set: the logic functions of the spare list in flow/settings.tcl, less those that SPARE_BARRED names
# BUFx2 is freed only because mapping refuses a library without a buffer; the check below fails if one is used.
set spare_functions {INVx1 AND2x2 OR2x2 NOR2x1 NAND2x1 AO21x1 AO32x1 AO221x1 XOR2x2}
set spare_registers {DFFHQNx1}
set barred {}
if {[info exists ::env(SPARE_BARRED)]} {
    set barred $::env(SPARE_BARRED)
}
set_dont_use *
foreach function [concat $spare_functions $spare_registers BUFx2] {
    if {$function ni $barred} {
        unset_dont_use ${function}_ASAP7_75t_L
    }
}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -library kit -build_library kit $out/logic_models.v
read_rtl -top spare_patch $out/patch.v

# Where the patch's taps arrive late, the mapping is timed against their arrivals on the start layout.
if {[file exists $out/patch.sdc]} {
    read_sdc $out/patch.sdc
}
synthesize
write_netlist $out/spare_mapped.v
report_cell_usage > $out/cell_usage.txt

# count by function, Vt suffix dropped
set counts {}
foreach cell [get_cells -hierarchical *] {
    regsub {_ASAP7_75t_[A-Z]+$} [get_property $cell ref_name] {} function
    dict incr counts $function
}
set report [open $out/spare_counts.txt w]
set outside {}
foreach group [list $spare_functions $spare_registers] {
    set total 0
    foreach function $group {
        set count [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
        puts $report [format "%-10s %4d" $function $count]
        incr total $count
        dict unset counts $function
    }
    puts $report [format "%-10s %4d\n" total $total]
}
dict for {function count} $counts {
    puts $report [format "%-10s %4d  outside the spare set" $function $count]
    lappend outside $function
}
close $report

if {[llength $outside]} {
    error "spare mapping used cells outside the spare set: $outside"
}
