source flow/settings.tcl
source flow/scan_trace.tcl
read_db $build/final.odb
set block [ord::get_db_block]

# one hold buffer more than the limit, each ahead of a register's data pin
# The buffers take free names of the hold repair (hold<N>), which the report counts, and are left unplaced.
set wanted [expr {$::env(HOLD_BUFFERS_MAX) + 1}]
set master [[ord::get_db] findMaster $hold_buffer]
set serial 0
set planted 0
foreach inst [$block getInsts] {
    if {$planted == $wanted} break
    set data [$inst findITerm D]
    if {![is_register $inst] || $data eq "NULL" || [$data getNet] eq "NULL"} continue
    while {[$block findInst hold$serial] ne "NULL"} {
        incr serial
    }
    set buffer [odb::dbInst_create $block $master hold$serial]
    set net [odb::dbNet_create $block hold_planted_$serial]
    [$buffer findITerm A] connect [$data getNet]
    $data disconnect
    $data connect $net
    [$buffer findITerm Y] connect $net
    incr planted
}
if {$planted < $wanted} { error "only $planted register data pins for $wanted buffers" }
puts "plant_hold_buffers: $planted buffers ahead of register data pins"

write_db $::env(PLANT_DIR)/hold_planted.odb
