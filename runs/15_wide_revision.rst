Release 1.4: the wide-SRAM derivative
=====================================

The wide revision is the base RTL of the netlist freeze with one fakeram7_256x256 for each bank in place of the pair
of 256 x 128 SRAMs, laid out at 937.5 MHz as a drop-in for the base in the chip's floorplan, with spare cells for
the victim-choice change in metal only. The specification's section "Wide-SRAM derivative" gives its plan, and the
design review its nine review cases (W1 to W9). Its limits are the base's with each SRAM taken as 12 mW for the drop
and the base's outline as a goal, and its sign-off configuration is ``signoff/horcajo_em_wide.toml``.

The layout that is delivered is the first floorplan of the plan, and it met every target at its first sign-off. Its
sign-off run with ``--record`` at commit ee15c24 (``make signoff-revision REVISION=wide BUILD=build/wide
SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_CORES=14``, 21 minutes) gave:

::

    PASS  slack        45 of 45 items passed, 207 s
    PASS  frozen       7 of 7 items passed, 240 s
    PASS  ir           2 of 2 items passed, 924 s
    PASS  drc          3 of 3 items passed, 1029 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS horcajo_em_wide: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    CHECK slvt_share PASS 4.9% SLVT (1414 of 29113 standard cells, LVT 2707, RVT 24992; limit 28%)
    CHECK outline PASS utilization 47.0% at pdn.def, die 175.4 x 262.4 um
    CHECK hold_buffers PASS 1993 hold buffers at final.odb (logic 57, logic+scan 2, register 167, scan 478,
        sram 1289; no limit set), clock tree 279 buffers and inverters (clk 243, mgmt_clk 36)
    CHECK view_dropin PASS wide matches the base in outline, 273 pins, obstructions on 15 layers, and the cells,
        pins and arcs of slow, typical, fast
    CHECK spares PASS 366 spare cells held, tied and placed, 18 flip-flops on ungated leaves of clk and in the chains

xcheck, scan_shift (seven chains of 746 flip-flops on clk and 583 on mgmt_clk) and handshake_rules passed as well.
idle_power could not run in that pass: it counted the spare cells' open outputs as loaded nets without
parasitics. The check now passes over an output that the netlist leaves open on a known cell, and still fails on an
unknown driver (commit 4b1840e). Run again on the same build it gave ``CHECK idle_power PASS idle 1.14 mW over full
load 9.04 mW = 12.6%, leakage 0.30% of full load``. ``make check-faults REVISION=wide BUILD=build/wide`` on the same
build saw every own check fail on its planted fault and on a missing input, the spare check among them on a copy
with a spare removed, one freed from dont_touch, one input untied and a spare flip-flop moved behind a clock gate
(six faults found), and idle_power at 18.6% with the victim counter reaching the slot selects in every cycle.

Figures
-------

From the sign-off command's figures and the own checks of that run, against the base's of records 11 and 13.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, twelve 256 x 128
     - Wide, six 256 x 256
     - Target
   * - Setup slack, worst of both modes at SS, TT, FF
     - +105.3 ps
     - +131.4 ps (func, SS)
     - at least 0
   * - Relocation loop at sign-off, SS
     - +130.9 ps
     - +144.5 ps (+138.1 ps by the flow)
     - at least 0
   * - Hold slack, SS and FF, both modes
     - +2.5 ps
     - +0.6 ps (FF, both modes, ring_in_addr[3])
     - at least 0
   * - Lookup rate (bench_lookup_mpps)
     - 937.2 Mpps
     - 937.2 Mpps
     - at least 893 Mpps
   * - SLVT share
     - 5.7%
     - 4.9%
     - at most 28%
   * - Static IR drop per rail
     - 1.90% (SRAMs at 6 mW)
     - 1.89% VDD, 1.30% VSS (SRAMs at 12 mW)
     - at most 3%
   * - Utilization at the floorplan
     - 47.4%
     - 47.0% (outline check), 46.7% in the floorplan's log before the scan swap
     - 47%, outline as the base
   * - Idle standard-cell power, share of full load
     - 1.22 mW of 9.21 mW, 13.2%
     - 1.14 mW of 9.04 mW, 12.6%
     - at most 15%
   * - Spare cells
     - none
     - 366 (244 logic, 47 BUFx2, 8 delay cells, 18 scan flip-flops, 49 tie cells), 35.2 um2, in seven groups
     - the mapped patch and at least half again, by function
   * - Standard-cell area
     - 4,842 um2
     - 4,929 um2, the spares included
     - record
   * - Hold buffers by class
     - 2,532
     - 1,993 (SRAM inputs 1,289, scan 478, registers 167, logic 57, logic and scan 2)
     - record
   * - Clock-tree buffers and inverters
     - 320 (clk 278, mgmt_clk 42)
     - 279 (clk 243, mgmt_clk 36)
     - record
   * - Full-load standard-cell power
     - 9.21 mW
     - 9.04 mW
     - record
   * - Wire length, routed signal nets
     - 602,693 um
     - 517,533 um
     - record
   * - Global route
     - no edge over capacity, 683,336 um
     - no edge over capacity, 593,632 um
     - record

The power figures are estimates on the typical-only SRAM model at the typical corner, from the workload run at
1.0667 ns. The clock reaches the row registers at 210.2 to 226.7 ps and the SRAMs at 178.0 to 210.3 ps at SS by the
flow's extraction (``make grade-paths``).

Floorplan
---------

One floorplan was laid out, the plan's: three columns of two ways, (0, 5), (1, 4) and (2, 3) from west to east,
south SRAMs at R0 and north SRAMs at MX, 23.7 to 23.9 um channels on the pin side, and the base's middle band. The
floorplan and placement scripts first ran while the review was open, to find their faults, and the plan was fixed
after the review before the runs that decided anything. At detailed placement the run read setup +27.4 ps, the
relocation group +123.1 ps and hold +28.2 ps with ideal clocks, and the row registers sat in their channels
between the write pins and the band, a median of 60 um from the band for way 0 (review case W1). Global routing
ended with no edge over its adjusted capacity, so the run went on to detailed routing without a region for the row
registers.

The first sign-off of that layout failed on the spare cells alone: each tie cell's net had the cell's own name,
which the sign-off netlist reader refused, and the frozen table could not read the base's database without the
256 x 128 SRAM's views. The tie nets were renamed, the configuration loads those views, and the layout was routed
again from the spare stage with no other change. It gave the figures above.

``wide_layout.png`` beside this record shows the routed layout before fill (``make layout-picture REVISION=wide
BUILD=build/wide LAYOUT_PICTURE=runs/wide_layout.png``), and ``wide_spares.png`` the spare cells over the die, gates
in green and flip-flops in yellow (``make spare-picture REVISION=wide BUILD=build/wide``). The groups sit at the
victim-choice registers near the centre of the band and at each way's slot selects, by the foot of that way's
column.

Paths
-----

Times in ps, from the sign-off command's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), except the
compare path, which is the flow's extraction at SS (``make grade-paths``).

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
     - Next to try
   * - Setup, func, SS
     - u_engine.slot_select[0][0]
     - gen_way[1].u_bank.u_sram.u_macro (addr_in[4])
     - +131.4
     - The select drives 52 loads through one BUFx12f, 48 ps; a select register copied for each half of the slot mux
   * - Setup, func, SS, relocation group
     - gen_way[0].u_bank.row_q[30]
     - gen_way[1].u_bank.u_sram.u_macro (addr_in[4])
     - +144.5
     - Four full-adder cells of the transform rows take 366 ps; synthesis at high effort, as in the fast grade
   * - Setup into a compare register, SS, flow
     - gen_way[1].u_bank.a_quotient[12]
     - gen_way[1].u_bank.r_pointer[5]
     - +192.5
     - none needed
   * - Hold, func, FF
     - ring_in_addr[3]
     - u_ring.ring_out_addr[3]
     - +0.6
     - The port hold margin that scan_in gets, extended to the ring inputs
   * - Hold, shift, FF
     - ring_in_addr[3]
     - u_ring.ring_out_addr[3]
     - +0.6
     - as above

The worst setup path and the worst loop path share their last eight cells: from the slot mux of way 0 through the
transform rows to way 1's address. The select's path starts at a register that loads the cycle before a step, so
it counts in the clk group. The relocation step ends at way 1's address pin 1.039 ns after the edge, against the
SRAM's 1.183 ns.

The paths through the registers whose outputs the victim-choice change taps (``make spare-taps``, flow's extraction
at SS) keep at least +179.7 ps: value_way +183.8, value_way_next into value_way +386.1, flight_valid +649.5,
victim_slot +333.5, the phase behind step_move +179.7, the move count +249.3 and the core reset +263.0 ps, against
the plan's 50 ps.

Released revisions
------------------

The base built again from an empty build folder with this change (``make views BUILD=build/check_base``) gave a
final DEF, netlist, chain list, SPEF, LEF, three timing views and written constraints byte-equal to those of the
release run at c4fe476. The copy of ``horcajo_em_common.sdc`` among its views differs, because the SRAM
constraints of that file now match either memory (``*/fakeram*``); the written constraints that hold the derates
are equal.

The release run, ``make signoff THREADS=8 SIGNOFF_CORES=10`` from an empty build folder at commit 63f5d8a in a
fresh clone, took 184 minutes and gave:

::

    revision base: SIGNOFF PASS horcajo_em, own checks pass
    revision eco: SIGNOFF PASS horcajo_em-eco, own checks pass
    revision lp: SIGNOFF PASS horcajo_em-lp, own checks pass, with open items listed in tb/pending
    revision lp_eco: SIGNOFF PASS horcajo_em-lp-eco, own checks pass
    revision fast: SIGNOFF PASS horcajo_em_fast, own checks pass
    revision wide: SIGNOFF PASS horcajo_em_wide, own checks pass

The wide revision's run passed 30 checks, its record check 21 of 21 against the figures of the run with
``--record`` at ee15c24, and its own checks gave the figures above again (idle 1.14 mW of 9.04 mW, 12.6%; 1,993
hold buffers; 366 spares). The builds of release 1.3's own run were not kept on this machine, so release 1.3 was
built again by make at c4fe476 from an empty build folder (base, eco, lp, lp_eco and fast, to views), at four
threads beside the release run. The release run's five released revisions have a final DEF, netlist, chain list,
SPEF, LEF, netlist view, three timing views and written constraints byte-equal to that rebuild's, and GDS equal by
KLayout's layout comparison (a comparison of two different layouts was seen to report a difference). Only the
copy of ``horcajo_em_common.sdc`` among the views differs, as above.

Not run or not checked
----------------------

- A trial of the victim-choice change on the wide layout's spares (review case W6) was not made.
- The spare flip-flops were held with dont_touch after the tree. Hold repair still padded the scan inputs of two of
  them (hold8553 ahead of spare_way2_SDFHx1_0 and hold8814 ahead of spare_way4_SDFHx1_1) without a stop, so the
  stop that review case W7 foresaw did not arise.
- The port hold of the ring inputs is the thinnest hold in the block (+0.6 ps).
