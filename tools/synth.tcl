# gatesyn script; make passes the sources, constraints and output folder through the environment
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(THREADS)

# slow corner, LVT first for the time unit, the SRAM last
# The wide revision and its metal-only ECO have one 256 x 256 SRAM for each bank.
set sram fakeram_256x128
if {[info exists ::env(REVISION)] && $::env(REVISION) in {wide wide_eco}} {
    set sram fakeram7_256x256
}
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
lappend libraries $platform/lib/NLDM/$sram.lib
read_liberty {*}$libraries

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram.lef

# cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan swap after the floorplan needs a QN flop for every register.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# registers
# Keep every register of the RTL under its own name, in its own polarity, for the register-by-register checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, also those whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# The lp revision is built at high effort, which gave 1,635 fewer cells and 55 um2 less area for the same RTL. The
# ECO on the lp layout synthesizes the patched RTL alike, so that its cones resemble the lp netlist's. The fast
# grade takes high effort for its relocation loop, which it left 80 ps shorter after global routing in the lp trial.
if {[info exists ::env(REVISION)] && $::env(REVISION) in {lp lp_eco fast}} {
    synthesize -effort high -stages $out/stages
} else {
    synthesize -stages $out/stages
}
write_netlist $out/horcajo_em.v

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
