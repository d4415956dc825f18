source flow/settings.tcl

foreach lib $typical_libs {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $design

set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $::env(POWER_SPEF)
report_parasitic_annotation -report_unannotated

read_vcd -scope activity/dut $::env(POWER_ACTIVITY)
report_activity_annotation
report_power -digits 6
report_power -instances [get_cells *] -format json -digits 6 > $::env(POWER_INSTANCES)

# library cells of the netlist
set masters {}
foreach cell [get_lib_cells -of_objects [get_cells *]] {
    set name [get_name $cell]
    if {[dict exists $masters $name]} continue
    dict set masters $name 1
    puts [format "cell %s %s %d %d %d %d %d" $name [get_property $cell area] [get_property $cell is_buffer] \
        [get_property $cell is_inverter] [get_property $cell is_clock_gate] [get_property $cell is_sequential] \
        [get_property $cell is_memory]]
    foreach port [get_lib_pins -of_objects $cell] {
        puts [format "port %s %s %s %d" $name [get_name $port] [get_property $port direction] \
            [get_property $port is_clock]]
    }
}

foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        puts "clock_source [get_full_name $source]"
    }
}
