set design horcajo_em
set build $::env(BUILD_DIR)
# The layout revision: base, eco (the ECO on the base's routed database, which takes the base's settings), lp,
# the low-power layout of the base RTL, whose own settings are collected at the end of this file, lp_eco (the
# same ECO on the lp revision's routed database, which takes the lp settings), or fast, the base RTL laid out for
# the 1093.75 MHz grade, or wide, the derivative with one 256 x 256 SRAM for each bank and spare cells, or wide_eco,
# the victim-choice change made in metal only on the wide revision's routed database from its spare cells.
set revision base
if {[info exists ::env(REVISION)] && $::env(REVISION) ne ""} {
    set revision $::env(REVISION)
}
set lp [expr {$revision in {lp lp_eco}}]
set fast [expr {$revision eq "fast"}]
set wide [expr {$revision eq "wide"}]
set wide_eco [expr {$revision eq "wide_eco"}]
# The lp revision's measures that cost the relocation loop nothing, which the fast grade takes as well: hold padded
# with the kit's delay cells, clock gates kept small and out of SLVT, and chains stitched again by leaf.
set hold_delay_cells [expr {$lp || $fast}]
set small_clock_gates [expr {$lp || $fast}]
set chains_by_leaf [expr {$lp || $fast}]
# The fast grade's full load came out 0.10 mW over its bar with the flavours that the repairs chose, so it swaps
# low-threshold cells to RVT on the routed layout as the lp revision does.
set threshold_swap [expr {$lp || $fast}]
# Setup repair that takes the failing paths alone, a few cells at a time, each change timed: the lp revision uses it
# on global routes and the fast grade after the tree and on global routes. The full repair sizes every cell
# together, most of them on paths that met, and in the fast layout it sized 8,284 cells after the tree, 5,168 of
# them to faster flavours, and 3,594 more on global routes, which the threshold swap on the routed layout took
# back only in part.
set setup_failing_tree $fast
set setup_failing_route [expr {$lp || $fast}]
# the layout tool's own commands, named by the make include
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
set platform $::env(FLOW_HOME)/platforms/asap7

# kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_master fakeram_256x128
if {$wide || $wide_eco} {
    set sram_master fakeram7_256x256
}
set sram_lef $platform/lef/$sram_master.lef
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend slow_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
lappend slow_libs $platform/lib/NLDM/$sram_master.lib
# The fast and typical corners take the first release of each library, as sign-off does.
foreach {corner code} {fast FF typical TT} {
    set ${corner}_libs {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend ${corner}_libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]] 0]
        }
    }
    lappend ${corner}_libs $platform/lib/NLDM/$sram_master.lib
}
set func_sdc constraints/horcajo_em_func.sdc
set shift_sdc constraints/horcajo_em_shift.sdc
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# floorplan
set utilization 0.47
set aspect_ratio 1.5
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_margin 2.160
set channel_width 9.0
# The wide revision's three columns share the 71.3 um that their SRAMs leave of the core's width.
if {$wide} {
    set channel_width 23.76
}
set sram_halo 1.08
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer(west) M4
set pin_layer(east) M4
set pin_layer(north) M5
set pin_layer(south) M5

# routing
# M1 holds the cell pins and rails, so signal routing starts on M2 and reaches M1 only at pins.
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# power grid
set supply_pin_layer M9

# placement
# At 0.62 the placer packed the hash, transform and compare trees into one cluster in the west half of the
# middle band, and global routing overflowed there with any reserve. At 0.45 they spread over the band.
set place_density 0.45
set strap_layer M5
set strap_pair_width 0.192
set screen_margin 0.5
set screen_density 20
set buffer_cell BUFx4_ASAP7_75t_L

# scan
set scan_chains 8
set mgmt_chain 7

# room for the victim-choice ECO: a square of this side, in um, around the engine's victim-choice registers
set eco_room_size 20.0
set eco_leaf_sinks 4

# spare cells of the wide revision
# Logic spares are half again the victim-choice patch mapped onto these functions alone (make spare-map), one
# buffer for each net that the patch taps and half again, and delay cells for hold. All are LVT, because a
# metal-only change cannot swap a flavour. They stand in a group at the victim-choice registers and one at each
# way's slot selects, and each way's group holds three of the scan flip-flops.
set spare_cells {
    INVx1_ASAP7_75t_L 59
    AND2x2_ASAP7_75t_L 38
    OR2x2_ASAP7_75t_L 9
    NOR2x1_ASAP7_75t_L 21
    NAND2x1_ASAP7_75t_L 9
    AO21x1_ASAP7_75t_L 24
    AO32x1_ASAP7_75t_L 45
    AO221x1_ASAP7_75t_L 24
    XOR2x2_ASAP7_75t_L 15
    BUFx2_ASAP7_75t_L 47
    HB1xp67_ASAP7_75t_L 4
    HB2xp67_ASAP7_75t_L 4
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_flops_per_way 3
set spare_tie TIELOx1_ASAP7_75t_L
set spare_cells_per_tie 8
set spare_pitch {2.16 1.35}

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 40

# repair after the tree
set scan_mode_driver BUFx12f_ASAP7_75t_L
set tree_setup_margin 20
set tree_hold_margin 10
set hold_buffer BUFx2_ASAP7_75t_R
set hold_setup_reserve 60
# Sign-off's extraction read slews a few ps above the flow's, so the limits keep a margin.
set slew_margin 10
set cap_margin 10

# global route
# A share of each layer's tracks is held back for detailed routing and later changes: 30% on M2 and M3, which take
# the cell pins' access, and 10% on M4 and M5. M6 and M7 carry the relocation loop's long wires from the engine to
# the bank columns, which fill their tracks beside the engine.
set route_adjustments {M2 0.30 M3 0.30 M4 0.10 M5 0.10 M6 0.0 M7 0.0}
set route_iterations 100
set route_setup_margin 15
set route_hold_margin 8

# repair on the routed layout
set eco_setup_margin 20
# The constraints' 8 ps of hold uncertainty stand; a margin of 5 ps on top cost a thousand buffers here for one ps.
set eco_hold_margin 2
set port_hold_margin 12

# finish
# Each threshold flavour has its own implant, so its gaps take fillers of that flavour. Decap cells fill the
# wide gaps, which keeps the count of fillers near a tenth of what one-site fillers alone would need.
set fill_cells [concat {*}[lmap vt {L R SL} {
    list DECAPx10_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}]]
set physical_cells [concat $fill_cells TAPCELL_ASAP7_75t_L]

# hold delay cells of the lp and fast revisions
# Hold is padded with the kit's delay cells, which give two to three times a BUFx2's delay for each cell and
# about twice for each um2; the platform's bar on *xp* cells is lifted for them during hold repair only.
# The hold cells are listed from the shortest delay to the longest, with each one's delay in ps for a light load
# at the fast and the slow corner, from the kit's Liberty tables.
if {$hold_delay_cells} {
    set hold_cells {
        HB1xp67_ASAP7_75t_R 13 27
        HB2xp67_ASAP7_75t_R 20 41
        HB3xp67_ASAP7_75t_R 28 57
        HB4xp67_ASAP7_75t_R 37 74
    }
}

proc load_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# The SRAM has a typical view only, which serves both corners under the derates of the constraints.
proc load_corners {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

# With both corners, both modes are read as well: shift times the chains and scan_en, which func holds still.
proc read_stage {name {constraints 1} {corners slow}} {
    if {$corners eq "slow"} {
        load_libraries
    } else {
        load_corners
    }
    read_db $::build/$name.odb
    if {$constraints && $corners eq "slow"} {
        read_sdc $::func_sdc
    } elseif {$constraints} {
        set_mode func
        read_sdc $::func_sdc
        set_mode shift
        read_sdc $::shift_sdc
        define_scene shift_slow -mode shift -liberty $::slow_libs
        define_scene shift_fast -mode shift -liberty $::fast_libs
        set_mode func
    }
    source $::platform/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops the drop analysis; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::dont_use
}

# one line of figures for the run table; cell area leaves fillers, taps and SRAMs out
proc report_stage {name} {
    set area 0.0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [lsearch -exact $::physical_cells [$master getName]] >= 0} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "stage %s: setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f cell_area_um2 %.0f" $name \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] $area]
}

proc write_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
