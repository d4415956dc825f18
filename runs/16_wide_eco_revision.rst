Release 1.5: the wide_eco revision, the victim-choice change in metal only
==========================================================================

The wide_eco revision is the eco revision's victim choice made on the wide revision's routed database from the
spare cells that release 1.4 placed, in the metal and via layers only. Every cell and filler of the wide layout
keeps its master, place and orientation. The specification's section "Metal-only ECO on the wide revision" gives
the plan, and the design review its cases R1 to R21. Its limits are the wide revision's, and it runs as the variant
wide_eco of ``signoff/horcajo_em_wide.toml``.

Patch and mapping
-----------------

The patch of ``flow/eco_diff.py`` between the routed wide netlist and the synthesis of the wide_eco sources adds
113 gates and the twelve pointers, rewires the data inputs of the twelve slot-select bits and of victim_slot, and
reads 29 nets of the wide netlist. Mapped for area onto the spare functions, as the spare sizing was, it needed 22
INVx1, 29 AND2x2, 8 OR2x2, 9 NOR2x1, 4 NAND2x1, 5 AO21x1, 36 AO32x1, 5 AO221x1 and 8 XOR2x2. Timed against the taps'
arrivals on the wide layout, it took 12 OR2x2 of the 9 that the layout holds. With OR2x2 barred it fits:

.. list-table::
   :header-rows: 1

   * - Cell
     - Mapped patch
     - Repeaters
     - Used
     - Held
   * - INVx1
     - 26
     -
     - 26
     - 59
   * - AND2x2
     - 24
     - 5
     - 29
     - 38
   * - OR2x2
     - 0
     - 8
     - 8
     - 9
   * - NOR2x1
     - 10
     -
     - 10
     - 21
   * - NAND2x1
     - 6
     -
     - 6
     - 9
   * - AO21x1
     - 10
     -
     - 10
     - 24
   * - AO32x1
     - 34
     -
     - 34
     - 45
   * - AO221x1
     - 5
     -
     - 5
     - 24
   * - XOR2x2
     - 10
     -
     - 10
     - 15
   * - BUFx2
     - 29 taps
     - 9
     - 38
     - 47
   * - SDFHx1
     - 12
     -
     - 12
     - 18
   * - HB1xp67, HB2xp67
     -
     -
     - 0
     - 8

188 spares are put to use (125 gates, 12 flip-flops, 29 tap buffers and 22 repeaters), against the requirement's
300 cells for an ECO, and 129 gates, buffers and delay cells and 6 flip-flops are left. A copy of the victim_slot
logic for the victim-choice group needed 11 NAND2x1 and 19 XOR2x2 and did not fit, so it was not laid out.

Assignment
----------

Each run below made the change on a copy of the wide database, routed only the nets that it touched and timed the
result by the flow's extraction at SS. Figures are the worst setup slack through the changed nets and, from the
eighth run on, their worst slew.

.. list-table::
   :header-rows: 1

   * - Run
     - Mapping and assignment
     - Setup
     - Slew
     - What it showed
   * - 1
     - Mapping for area, the plan's assignment by group
     - -235.0 ps
     -
     - The path from the late step condition to victim_slot[0] crossed between the groups of ways 0, 2 and 3 and
       back six times
   * - 2
     - Mapping timed against the taps, OR2x2 barred, assignment by group
     - -166.8 ps
     -
     - flight_valid's inverter drove all six groups at 247 ps, and the path still crossed between groups
   * - 3
     - Shared gates and all that reaches victim_slot homed at the victim-choice group
     - -325.2 ps
     -
     - That group holds one seventh of each function, so 47 gates borrowed from other groups
   * - 4
     - As run 3, refined by place
     - -25.0 ps
     -
     - The refinement cut the weighted wire from 25,673 to 18,393 um
   * - 5 to 7
     - Passes weighted by the slacks of the trials before, best of four kept
     - +113.1 ps
     -
     - The first sign-off of a wide_eco layout: setup +128.6 ps and hold +0.4 ps, but 70 pins over the 320 ps slew
       limit at SS (worst 569 ps, an INVx1 feeding all six way groups), and the equivalence paired the old counter
       with way 5's pointers
   * - 8
     - Passes weighted by slacks and slews, each net charged the wire beyond its driver's reach
     - +11.0 ps
     - 368.8 ps
     - Nets that every way needs cannot be short from one spare
   * - 9
     - As run 8, with repeaters from free x2 spares on the nets beyond reach, six passes, the best within 290 ps kept
     - +78.4 ps
     - 287.4 ps
     - The layout that is signed off (pass 4 of 6)

The passes of run 9 gave -31.5, -63.2, +37.7, +78.4, +30.7 and +18.7 ps with worst slews of 330.7, 283.7, 271.5,
287.4, 273.9 and 280.4 ps. Two builds of the wide_eco revision from empty build folders gave the same change list
and the same routed DEF.

The kept assignment, from ``reports/spare_dry_run.txt`` of the wide_eco build (used of held, by group):

::

    function      victim      way0      way1      way2      way3      way4      way5       total
    AND2x2           5/5       5/5       5/5       2/6       3/6       6/6       3/5   29 used, 9 left
    AO21x1           3/3       0/3       3/3       1/4       0/4       3/4       0/3   10 used, 14 left
    AO221x1          1/3       0/3       4/4       0/4       0/4       0/3       0/3   5 used, 19 left
    AO32x1           7/7       7/7       6/6       4/6       2/6       6/6       2/7   34 used, 11 left
    BUFx2            7/7       7/7       7/7       3/7       4/6       6/6       4/7   38 used, 9 left
    HB1xp67          0/1       0/0       0/0       0/0       0/1       0/1       0/1   0 used, 4 left
    HB2xp67          0/0       0/1       0/1       0/1       0/1       0/0       0/0   0 used, 4 left
    INVx1            5/9       6/9       6/9       1/8       2/8       5/8       1/8   26 used, 33 left
    NAND2x1          1/1       2/2       2/2       0/1       0/1       1/1       0/1   6 used, 3 left
    NOR2x1           3/3       3/3       2/3       0/3       0/3       2/3       0/3   10 used, 11 left
    OR2x2            2/2       1/1       1/1       1/1       0/1       1/1       2/2   8 used, 1 left
    SDFHx1           0/0       2/3       2/3       2/3       2/3       2/3       2/3   12 used, 6 left
    XOR2x2           2/2       2/2       2/2       1/2       0/2       3/3       0/2   10 used, 5 left

    gates by group of their cone: victim 75, way0 8, way1 8, way2 9, way3 9, way4 8, way5 8
    repeaters: 22, on nets _05187_, _10615_, _19250_, _19294_, _19298_, _19303_, _19305_, _19314_, _19330_,
        _19332_, _19354_, _19373_, _19397_
    borrowed: 71

The victim-choice group and the groups of ways 0 and 1 were used up in AND2x2, AO32x1, BUFx2, NAND2x1 and XOR2x2,
and way 4's group in AND2x2 and BUFx2, while the groups of ways 2 and 3 kept most of theirs. OR2x2 went to
repeaters alone. The spare plan's finding for a next layout is that the shared logic and the taps need about four
times a seventh of the gates and buffers at the victim-choice registers, and that a net which reaches every way
needs a buffer in each part of the die, where the plan counted one buffer for each tap.

Sign-off
--------

The first sign-off of a wide_eco layout (run 7 above) failed on three items. Slew: 70 pins over 320 ps at SS, which
the reach charge and the repeaters of runs 8 and 9 cleared. Equivalence: the pairing of registers by name took the
old counter's two flip-flops, which keep the engine's names, for way 5's pointers, which are spare flip-flops under
spare names. Listing the pointers under [[retimed]] left the pairing as it was, and a synthesized netlist that
names each pointer as its spare (``flow/synth_names.py``) made it right. Record: runs/signoff.csv had no row for
the new name yet.

With the pairing right, the equivalence still leaves the next states of 60 registers undecided, the eight bits of
u_engine.value_bucket and the 52 of u_engine.value_quotient. Their cones are the GF(2) transforms, which the wide
layout's synthesis built from AO32x1 and inverters (371 cells in value_quotient[0]'s cone) and the resynthesis of
the wide_eco RTL from XOR2 and XNOR2 cells (311 cells). Three attempts left the same 60 open: the pointers named as
their spares (657 s), patience 6 (1,743 s), and a resynthesis told to build its operators as the wide's run did,
which followed 8 of 8 operators and still built the same XOR2 cones, so it was not run through sign-off. The team's
equivalence checker proves the routed netlist equal to the synthesized netlist that sign-off reads, in functional
mode with scan_en at 0 and registers paired by behaviour, in about 10 s, and fails on a copy with two inputs of a
used spare swapped (no answer, exit 2, which the check counts as a failure). The item is open in ``tb/pending``
with a reason that starts with 'tool:', and ``make signoff`` runs wide_eco without ``--release``.

The sign-off run with ``--record`` at commit 44d76ea (``make signoff-revision REVISION=wide_eco BUILD=build/wide_eco
BASE_BUILD=build/wide DROPIN_BUILD=build/horcajo_em SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_CORES=14``, 25
minutes) gave:

::

    PASS  electrical   13 of 13 items passed, 104 s
    PASS  slack        45 of 45 items passed, 106 s
    PASS  frozen       9 of 9 items passed, 115 s
    PASS  rtl          7 of 7 items passed, 362 s
            note: not a full proof: 426 of 19075 compare points rest on 20000 random cycles (...)
    PASS  ir           2 of 2 items passed, 573 s
    PASS  drc          3 of 3 items passed, 578 s
    PASS  mutants      2 of 2 items passed, 610 s
    OPEN  equiv        5 of 6 items passed, 750 s
            error registers: 60 of 5809 registers' next states are undecided: u_engine.value_bucket[0], ...
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN horcajo_em_wide-eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt,
        levels, faults, record
    CHECK spares PASS 366 spare cells held and placed: 188 wired as the change list gives, 129 still tied and open,
        49 tie cells (9 left with no load), 18 flip-flops on ungated leaves of clk and in the chains
    CHECK route_changes PASS 279 nets of the change list routed again, 6 other nets ripped up, 0 clock nets
        changed, +9648 um of wire
    CHECK layout_equivalence PASS the routed netlist proved equal to horcajo_em_named.v in functional mode,
        registers paired by behaviour
    CHECK grid_frozen PASS unchanged: 96480 supply wire and via lines on M1, M2, M3, M4, M5, M6, M7, M8, M9, 6 SRAMs
    CHECK view_dropin PASS wide_eco matches the base in outline, 273 pins, obstructions on 15 layers, and the cells,
        pins and arcs of slow, typical, fast
    revision wide_eco: SIGNOFF OPEN horcajo_em_wide-eco (not signed off), own checks pass

xcheck, scan_shift (the wide revision's chains), slvt_share, outline, idle_power, hold_buffers and handshake_rules
passed as well. The frozen table found 0 changes in ports, pins, pin order, outline, clock tree, base layers, M8, V8
and M9, with cells added, removed, moved and resized all 0 and 285 nets routed again. ``make check-faults
REVISION=wide_eco BUILD=build/wide_eco BASE_BUILD=build/wide``, on this build and on a second build from an empty
folder whose final DEF equals this one, saw every own check fail on its planted fault and on a missing input: the spare check on 17 faults with a used spare
tied again and an unused one wired, grid_frozen on a dropped M5 wire and a moved SRAM, route_changes on a moved clock
wire, layout_equivalence on two swapped inputs of a used spare, idle_power at 18.7% with the counter freed and
feeding the slot selects, and the mask list on a cell shifted by one site.

Figures
-------

From the sign-off run with ``--record`` and the own checks above, beside the eco revision's (records 08 and 11)
and the wide revision's (record 15).

.. list-table::
   :header-rows: 1

   * - Figure
     - eco
     - wide
     - wide_eco
     - Target
   * - Setup slack, worst of both modes at SS, TT, FF
     - +105.3 ps
     - +131.4 ps
     - +90.4 ps (func, SS, into the pointer spare_way0_SDFHx1_1)
     - at least 0
   * - Relocation loop at sign-off, SS
     - +130.8 ps
     - +144.5 ps
     - +143.3 ps
     - at least 0
   * - Hold slack, SS and FF, both modes
     - +2.8 ps
     - +0.6 ps
     - +0.5 ps (FF, both modes, ring_in_addr[3])
     - at least 0
   * - Lookup rate (bench_lookup_mpps)
     - 937.2 Mpps
     - 937.2 Mpps
     - 937.2 Mpps
     - at least 893 Mpps
   * - SLVT share
     - 5.7%
     - 4.9%
     - 4.9%
     - at most 28%
   * - Static IR drop per rail
     - 1.90% (6 mW)
     - 1.89% (12 mW)
     - 1.89% VDD, 1.30% VSS (12 mW)
     - at most 3%
   * - Idle standard-cell power, share of full load
     - 13.3%
     - 12.6%
     - 1.13 mW of 9.03 mW, 12.6%
     - at most 15%
   * - Cells added, removed, moved, resized (sign-off frozen)
     - 124, 32, 0, 0
     -
     - 0, 0, 0, 0, fill included
     - 0, 0, 0, 0
   * - Spares used by function and group, and left
     -
     - 366 spares
     - 188 used (125 gates, 12 flip-flops, 29 tap buffers, 22 repeaters), 129 and 6 flip-flops left, by group above
     - record
   * - Worst setup through the new logic, and through each tapped register
     -
     - taps at least +179.7 ps (flow)
     - +90.4 ps at sign-off (new logic); taps at least +78.4 ps by the flow (net3098, below)
     - at least 0 at sign-off
   * - Nets routed again, nets ripped up, wire added
     - 191 nets
     -
     - 279 nets of the change, 6 others ripped up (one, net4687, a relocation loop net), +9,648 um; 517,533 to
       527,180 um of routed wire
     - record
   * - Masks that change
     -
     -
     - M1 to M7 and V1 to V6; V7, M8, V8, M9 and every layer below M1 unchanged (``wide_eco_masks.txt``)
     - record

The worst setup path at sign-off runs from gen_way[3].u_bank.row_q[75] through the tapped net net3098 and its
buffer in the victim-choice group, then through gates in the groups of ways 4, 1 and 0 and back, into way 0's
pointer. The relocation loop kept its slack within 1.2 ps, with one of its nets routed again. The ring input hold
path is the wide revision's, untouched by the change, and 0.1 ps thinner. The hold into slot_select[2][0] from
gen_way[2].u_bank.row_q[61] is +2.0 ps at FF.

The taps by the flow's extraction at SS, worst first (``reports/spare_paths.txt``): every path through the tapped
net at its driver, and the new paths through its buffer.

::

    net3098  rebuffer3098/Y                          +78.4 ps  buffer spare_victim_BUFx2_3  +78.4 ps
    _13214_  _32035_/Y                              +110.2 ps  buffer spare_way1_BUFx2_5   +110.2 ps
    _19270_  _36893_/Y                              +110.7 ps  buffer spare_way1_BUFx2_3   +141.5 ps
    _19280_  _36903_/Y                              +110.7 ps  buffer spare_way4_BUFx2_0   +110.7 ps
    _05780_  u_engine.flight_valid/QN               +114.1 ps  buffer spare_victim_BUFx2_1 +114.1 ps
    _19286_  _36909_/Y                              +119.3 ps  buffer spare_way1_BUFx2_0   +119.3 ps

The 23 other taps keep +130 ps or more. The flow's worst setup through the changed nets is +78.4 ps, its worst hold
+18.5 ps and its worst slew 287.4 ps, against +90.4 ps and a slew of 277 ps at SS at sign-off.

Paths
-----

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
     - Next to try
   * - Setup, func, SS, new logic
     - gen_way[3].u_bank.row_q[75]
     - spare_way0_SDFHx1_1 (way 0's pointer)
     - +90.4
     - The pointer's next-state gates in way 0's group, which the weights left in the groups of ways 4 and 1
   * - Setup, func, SS, relocation group
     - gen_way[0].u_bank.row_q[30]
     - gen_way[1].u_bank.u_sram.u_macro
     - +143.3
     - none needed
   * - Setup, func, SS, into victim_slot
     - u_engine.phase[1]
     - u_engine.victim_slot[0]
     - +132.3
     - none needed
   * - Setup, shift, SS
     - scan_en
     - gen_way[3].u_bank.row_q[209]
     - +4,608.1
     - none needed
   * - Hold, func and shift, FF
     - ring_in_addr[3]
     - u_ring.ring_out_addr[3]
     - +0.5
     - The scan_in port hold margin, extended to the ring inputs, as for the wide revision
   * - Hold, func, FF, into a rewired register
     - gen_way[2].u_bank.row_q[61]
     - u_engine.slot_select[2][0]
     - +2.0
     - A spare delay cell of way 2's group, if a later change thins it

Release run
-----------

``make signoff THREADS=8 SIGNOFF_CORES=10`` from an empty build folder at commit 49fafe5, in a fresh clone beside
the project's folder, took 117 minutes and gave:

::

    revision base: SIGNOFF PASS horcajo_em, own checks pass
    revision eco: SIGNOFF PASS horcajo_em-eco, own checks pass
    revision lp: SIGNOFF PASS horcajo_em-lp, own checks pass, with open items listed in tb/pending
    revision lp_eco: SIGNOFF PASS horcajo_em-lp-eco, own checks pass
    revision fast: SIGNOFF PASS horcajo_em_fast, own checks pass
    revision wide: SIGNOFF PASS horcajo_em_wide, own checks pass
    revision wide_eco: SIGNOFF OPEN horcajo_em_wide-eco (not signed off), own checks pass

Each of the six released revisions passed the lock comparison and its record check (21 of 21 items for the base,
lp, fast and wide revisions, 22 of 22 for the eco and lp_eco revisions). The wide_eco revision passed 29 checks,
the lock and its record check among them (22 of 22 against the figures of the run with ``--record`` at 44d76ea),
and left the equivalence open on the same 60 registers, after 860 s (825 s in the first run below). Its own
checks gave the figures above again: 188 spares wired as the change list gives, 129 still tied and open; 279 nets
of the change routed again, 6 others ripped up, no clock net changed, +9,648 um of wire; M1 to M7 and V1 to V6
changed and no other layer; idle 1.13 mW of 9.03 mW (12.6%). The spare_eco stage printed the same figures as in
the builds above (setup through the changed nets +78.4 ps, slew 287.4 ps).

A first whole run at 49fafe5, from a clone outside the project's folder, took 114 minutes and gave the same seven
verdicts and own checks, with the lock comparison not applicable there, as the sign-off command found no locked
files from that folder; the run above was made for that reason. The builds of release 1.4's run were not kept on this machine, so
release 1.4 was built again by make at 63f5d8a from an empty build folder (base, eco, lp, lp_eco, fast and wide,
to views, at four threads) beside the first run. The six released revisions of both runs at 49fafe5 have a final
DEF, netlist, chain list, SPEF, LEF, netlist view, three timing views, written constraints and views' copies of the
constraints byte-equal to that rebuild's, 15 files each, and a GDS with no layer that differs
(``scripts/mask_list.py``).

``make eco-bench-on-wide`` at 435e397, on the wide and wide_eco builds of the first run, ran the eco bench's victim
and high_fill runs through gatesim with the wide revision's final netlist as both netlists, where both failed from
every start (4 of 4 items failed, as the target expects), and with the wide_eco revision's, where both passed (4 of
4), so the target passed.

Pictures
--------

``wide_eco_spares.png`` shows the spares over the die, the used ones in the first highlight colour and the unused
in the second, and ``wide_eco_layout.png`` the same with the nets of the change drawn (``make spare-picture
REVISION=wide_eco BUILD=build/wide_eco BASE_BUILD=build/wide``). The nets run between the victim-choice group at
the middle of the band and the groups of ways 0, 1, 4 and 5, with fewer to ways 2 and 3. ``wide_eco_masks.txt``
is the mask list of the hand-off views (``make mask-list``), written by ``scripts/mask_list.py``.

Not run or not checked
----------------------

- Sign-off's equivalence is open on 60 registers, as above. It stands on the own check layout_equivalence and on
  sign-off's rtl check, whose 426 compare points rest on random runs.
- The eight spare delay cells were not needed, and no hold repair ran.
- Six nets outside the change were ripped up and routed again by the router, one of them a relocation loop net.
  Holding other nets' wires fixed was not tried, since fixed wires stall the router on this machine.
- The change was not tried on the lp or fast layouts, which have no spares.
- Of the shared files, ``flow/settings.tcl``, ``flow/finish.tcl``, ``flow/gds.py``, ``tools/synth.tcl`` and the own
  checks changed only for wide_eco; the release run above rebuilt the six released revisions to the same files.
- CI's dry run at bf750cc with an empty HOME, alone on the machine, passed 12 of 12 steps in 664 s with the wide_eco
  bench step (88 s); at 731ce69, with an equivalence run beside it on one core, 859 s. The estimate before the step was added was about 1,640 s, from the 1,442 s
  at b28012a, and the machine ran the same steps faster this time.
