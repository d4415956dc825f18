Release 1.1: the lp revision, a low-power layout of the base
=============================================================

The lp revision is a third layout of the frozen base RTL, built beside the base and eco revisions for a die that
holds 32 pools. The specification's section "Low-power layout" gives its plan and the design review its fifteen
review cases. ``make signoff THREADS=6 SIGNOFF_CORES=8`` ran from an empty build folder at commit 315c0d9 in a
fresh clone and took 100 minutes, with CI's dry run beside it for the first 16:

::

    revision base: SIGNOFF PASS horcajo_em, own checks pass
    revision eco: SIGNOFF PASS horcajo_em-eco, own checks pass
    revision lp: SIGNOFF PASS horcajo_em-lp, own checks pass, with open items listed in tb/pending

The lp revision's part of that run:

::

    PASS  slack        45 of 45 items passed, 186 s
    PASS  frozen       7 of 7 items passed, 198 s
    PASS  lvs          7 of 7 items passed, 357 s
    PASS  ir           2 of 2 items passed, 972 s
    PASS  gatesim      24 of 24 items passed, 1158 s
    PASS  drc          3 of 3 items passed, 1607 s
    PASS  mutants      2 of 2 items passed, 1621 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS horcajo_em-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CHECK xcheck PASS rtl 0 unknown in 4385+585 cycles, netlist 0 unknown in 4385+585 cycles
    CHECK scan_shift PASS 8 chains of 743, 743, 744, 743, 744, 743, 744, 583 flops, 933 bits compared
    CHECK slvt_share PASS 2.2% SLVT (592 of 26649 standard cells, LVT 970, RVT 25087; limit 28%)
    CHECK outline PASS utilization 47.3% at pdn.def, die 175.4 x 262.4 um
    CHECK idle_power FAIL idle 0.94 mW over full load 8.97 mW = 10.5%, leakage 0.15% of full load (...;
        limits 15%, full load 8.75 mW, idle 1.16 mW); over the limit: full load 8.97 mW
    OPEN idle_power: full_load over the bar, listed for lp in tb/pending
    CHECK hold_buffers PASS 459 hold buffers at final.odb (logic 4, register 90, scan 25, sram 340; limit 1266),
        clock tree 268 buffers and inverters (clk 241, mgmt_clk 27)
    CHECK handshake_rules PASS 12 of 12 runs pass with the rules
    CHECK grid_frozen PASS unchanged: 96036 supply wire and via lines on M1, M2, M3, M4, M5, M6, M7, M8, M9, 12 SRAMs
    CHECK view_dropin PASS lp matches the base in outline, 273 pins, obstructions on 15 layers, and the cells, pins
        and arcs of slow, typical, fast
    revision lp: SIGNOFF PASS horcajo_em-lp, own checks pass, with open items listed in tb/pending

An earlier whole run at commit 7435965 gave the same verdicts for the base and the eco revision, but the sign-off
command stopped the lp revision's run with SIGNOFF ERROR before any check: the open row of ``tb/pending`` was keyed
by its configuration's name (``horcajo_em-lp:idle_power:full_load``), and idle_power is not one of its checks.
Commit c46faea keys the own checks' rows by the revision's name (``lp:idle_power:full_load``), and the lp revision's
sign-off at c46faea on that run's build gave SIGNOFF PASS. The run at 315c0d9 then built all three revisions again
from an empty folder. Its lp layout equals the 7435965 run's: final DEF, netlist, SPEF, chain list, abstract and
the three timing views byte for byte, the GDS by KLayout's layout comparison, and the sign-off command's setup reports at SS
and hold reports at SS and FF, in both modes, byte for byte. Between the two runs only the documents,
the records, the key of that row with the rule that reads it (``scripts/pending_check.py`` and its make
recipes), a comment of the sign-off configuration and CI's steps changed.

The lp revision's sign-off figures had been recorded into ``signoff.csv`` by a run of its own with ``--record`` on
a build of the same flow scripts, whose final DEF, netlist, SPEF, chain list and slow Liberty view equal the
release run's byte for byte, and the release run's record check compared them.

What changed and why
--------------------

Hold buffers. The base's 1,100 SRAM-input pads and 412 pads ahead of the address muxes answer the SRAMs' 50 ps
input hold against flip-flops launched at nearly the same edge. Synthesis at high effort left the relocation loop
+168 ps after global routing in a trial (+88 ps in the base), so the lp revision's SRAMs take their edge two buffers ahead of
their registers instead of one, and the SRAM pass then pads 190 pins, once each, against 1,512 pads in the base. The 952 scan-input pads came from chains
stitched before the tree: the lp chains are stitched again once the tree stands, leaf by leaf in order of falling
arrival, and 25 scan inputs remain padded. What still needs hold is padded with the kit's delay cells, which the
platform bars except during hold repair, each chosen by its pin's shortfall.

Area. Synthesis at high effort gives 1,635 fewer cells (55 um2), the delay cells and the SRAM clock remove most of
the hold buffers' 192 um2, the clock gates are kept at x4 at most instead of the tree builder's x8, and global
routing's setup repair, which sized 5,783 cells for one end 3 ps short in a trial, is limited to the failing paths.
The placement density rises from 0.45 to 0.55, with the same global-route reserve and a screen that keeps the ECO
room at the base's density.

Power. At the typical corner leakage is 0.3% of the power, so the gain is in switching and internal energy. The
tree builder had chosen SLVT clock gates, which switch at every edge, idle or not: barring them took the idle power
of a trial from 1.14 to 1.03 mW. On the routed layout 2,491 LVT and SLVT cells with setup slack to spare were
swapped to RVT, keeping 30 ps of setup by the flow's extraction. The denser placement shortens the wires, whose
switching is over half of the power.

Before and after
----------------

The base's figures are those of record 11 (commit c7c832a), which the release run reproduced. The lp figures are
those of the release run. Power is the own check idle_power, measured as in record 11 with the same script, harness
and workload windows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - lp
     - lp target
   * - Hold buffers (``flow/report_hold_buffers.tcl``)
     - 2,532
     - 459
     - at most 1,266
   * - Standard-cell area, sign-off cell_area_um2
     - 4,842.5 um2
     - 4,597 um2
     - at most 4,600 um2
   * - Standard-cell power at full load
     - 9.21 mW
     - 8.97 mW
     - at most 8.75 mW, missed (tb/pending)
   * - Idle standard-cell power, share of full load
     - 1.22 mW, 13.2%
     - 0.94 mW, 10.5%
     - at most 1.16 mW and 15%
   * - Leakage share at full load
     - 0.31%
     - 0.15%
     -
   * - Sign-off power_mw (SRAMs included)
     - 113.0 mW
     - 112.8 mW
     -
   * - Clock tree buffers and inverters
     - 320
     - 268
     -
   * - Cells (standard cells), SLVT, LVT, RVT
     - 30,443: 1,745 (5.7%), 2,283, 26,415
     - 26,649: 592 (2.2%), 970, 25,087
     - SLVT at most 28%
   * - Setup slack at sign-off (worst of both modes, SS, TT, FF)
     - +105.3 ps
     - +29.8 ps
     - at least 0
   * - Relocation loop slack at sign-off, SS
     - +130.9 ps
     - +43.7 ps
     - at least 0
   * - Hold slack at sign-off
     - +2.5 ps (shift, FF)
     - +3.8 ps (FF, both modes)
     - at least 0
   * - Static drop, VDD
     - 1.90%
     - 1.90%
     - at most 3%
   * - Routed wire length
     - 602,693 um
     - 569,365 um
     -
   * - Scan chain links (Manhattan, flip-flop to flip-flop)
     - 28,955 um, 215 over 20 um
     - 19,250 um, 132 over 20 um
     -
   * - ECO room: free area in the 20 x 20 um square
     - 279.2 um2 (19,146 sites), density 30.2%
     - 281.2 um2 (19,290 sites), density 29.7%
     - at least the base's
   * - Global route edges over the adjusted capacity
     - 0
     - 0
     - 0

``lp_layout.png`` beside this record shows the lp revision's routed layout before fill, drawn as ``make
layout-picture`` draws the base's, with the SRAM columns in the east and the denser logic of the middle band and the
west region between them.

Hold buffers by class, as the own check hold_buffers prints them (each buffer counted once, by the sink that its
chain of buffers reaches):

.. list-table::
   :header-rows: 1

   * - Class
     - Base
     - lp
   * - SRAM inputs
     - 1,100
     - 340
   * - Scan inputs
     - 953
     - 25
   * - Gates ahead of registers or SRAMs
     - 409
     - 4
   * - Register inputs
     - 68
     - 90
   * - Scan and gate inputs together
     - 2
     - 0
   * - Total
     - 2,532
     - 459

The SRAM pass padded 190 pins after the tree, one delay cell each, and none on global routes. The other 150
SRAM-input buffers are those of the hold repairs.

Where the lp revision's power goes (``make power-breakdown`` on the lp build, full load and idle, uW):

.. list-table::
   :header-rows: 1

   * - Class
     - Base, full
     - lp, full
     - Base, idle
     - lp, idle
   * - Clock tree
     - 1,783
     - 1,568
     - 979
     - 714
   * - Registers
     - 2,468
     - 2,469
     - 214
     - 215
   * - Hold buffers
     - 17
     - 4
     - 1
     - 0
   * - Repair buffers
     - 1,775
     - 1,879
     - 5
     - 3
   * - SRAM input logic
     - 85
     - 50
     - 4
     - 1
   * - SRAM output and compare
     - 545
     - 552
     - 0
     - 0
   * - Transform and hash
     - 2,347
     - 2,275
     - 7
     - 2
   * - Other logic
     - 192
     - 169
     - 6
     - 2
   * - Total
     - 9,212
     - 8,965
     - 1,216
     - 938

The full-load target is missed by 0.22 mW. The registers' clock pins, the hash and transform trees and the nets
behind the repair buffers switch as the RTL and the workload make them, and the lp revision gained mostly in the
clock tree. The repair buffers' nets grew by about 100 uW with the denser placement's repairs. The miss is listed in
``tb/pending`` with this figure, and the own check counts it as open.

Attempts
--------

Each was judged at the stage where it shows, on scratch copies of the flow. Those kept are in the table above.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Seen
     - Outcome
   * - Delay cells for hold, chains stitched again by leaf
     - Hold buffers 2,419 to 491 after the tree's repair, 634 routed; area 4,700 um2; full load 9.25 mW (longer
       repair nets), idle 1.21 mW
     - kept
   * - Threshold swap on the routed layout
     - 2,164 of 3,181 low-threshold cells swapped; full load 9.25 to 9.21 mW, idle 1.21 to 1.20 mW
     - kept
   * - Synthesis at high effort, density 0.52
     - Routed setup +140 ps before the swap; area 4,670 um2; full load 9.05 mW, idle 1.14 mW
     - kept, with the density raised later
   * - SLVT clock gates barred
     - Idle 1.14 to 1.03 mW, full load 9.02 mW, hold buffers after global routing 881 to 735, area 4,637 um2
     - kept
   * - Whole tree from RVT buffers
     - Hold buffers after global routing 631 to 1,295
     - dropped
   * - Placement and repairs told to spend their spare slack on area and power, or a cheaper price of area
     - Area after global routing 4,711 and 4,671 um2, against 4,700 and 4,638 um2 without
     - dropped
   * - Global placement without timing
     - Setup -456 ps after the tree; 4,903 um2 after its repair
     - dropped
   * - Area recovery in the repairs (on the placement, on global routes, on the routed layout)
     - 5 to 28 um2, each taken back by the repair or undone for the hold pads that followed
     - dropped
   * - Placement buffers taken out before the tree
     - 1,401 buffers out; 4,620 um2 after the tree's repair, against 4,614 um2 with them
     - dropped
   * - Tree of BUFx12 alone
     - 4,610 um2 after the tree, against 4,593 um2
     - dropped
   * - Synthesis at maximum effort, or with a price on power
     - The same cell count and area as at high effort; 20,345 um2 with the price on power, against 20,284 um2
     - dropped
   * - Density 0.55
     - One M3 edge of a strap column over its adjusted capacity in two trials, clean in the third with the clock
       gates at x4 at most; 4,597 um2
     - kept
   * - SRAM clock two levels above the leaves
     - At 0.52, no SRAM pin padded by the SRAM pass (597 one level up, in a trial with SLVT gates); area 4,614 um2 after the tree's repair,
       against 4,635 um2
     - kept
   * - Setup repair on global routes limited to failing paths
     - 4,597 um2 after global routing, against 4,618 um2
     - kept

Worst paths of the lp revision
------------------------------

From the sign-off command's timing reports of the release run (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``). Times in ps; a clock latency is the arrival at the register's clock pin.

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
     - Latency at start, end
     - Next to try
   * - Setup, func, SS
     - u_engine.slot_select[3][0]
     - gen_way[4].u_bank.u_lo.u_macro (addr_in[0])
     - +29.8
     - 258.4, 179.6
     - The slot select reaches the SRAM address through a transform, as the loop does, and the SRAM's clock two buffers ahead costs it 79 ps of skew. Holding the cones into the SRAM addresses out of the threshold swap would give back slack to these paths and to the loop, at some cost in power.
   * - Setup, func, SS, relocation group
     - gen_way[0].u_bank.row_q[18]
     - gen_way[1].u_bank.u_lo.u_macro (addr_in[3])
     - +43.7
     - 234.8, 176.4
     - The same. The base's +130.9 ps came with the SRAMs' clock one buffer ahead and no swap.
   * - Hold, func and shift, FF
     - learn_key[38] (input port)
     - u_queue.input_entry_q[38] (D)
     - +3.8
     - 118.0 (the input's reference register), 139.2
     - The port's hold rests on the skew between a counter's gated leaf, which the constraints take as the input's reference, and the queue's gated leaf. Padding the learn inputs to a wider margin, as the flow does for scan_in, would cover the difference that sign-off's extraction may read.
   * - Hold, func, FF, between registers
     - u_queue.gen_entry[7].entry_q[65]
     - gen_way[0].u_bank.row_q[145] (SI)
     - +8.1
     - 108.3, 140.8
     - A step of a chain between a queue leaf and a row leaf, timed in functional mode with 32 ps of skew against it. Weighing each step's skew at FF in the chain order would shorten such steps.
   * - Setup, shift, SS
     - mgmt_rst_n (input port)
     - u_ring.snapshot_q[274]
     - +4,636.9
     -
     - Nothing: the shift clock's 10 ns period.

Base and eco rebuilt
--------------------

The release run rebuilt the base and the eco revision from an empty folder with the lp settings in the stage
scripts. Their final DEF, netlist, SPEF, scan chain list and three timing views were compared byte for byte with
those of the release 1.0.2 run at c7c832a (record 11) and were equal, and so were their GDS by KLayout's layout
comparison, which found the base's and the eco revision's GDS of the same run different. The run at 7435965 had
given the same result, with the eco revision's GDS not compared. Their abstracts differ by design: every
revision's abstract now blocks each layer in use over the whole die.

.. list-table::
   :header-rows: 1

   * - File
     - Base
     - Eco
   * - ``final.def``, ``final.v``, ``views/horcajo_em.spef``
     - equal
     - equal
   * - ``scan_chains.txt``, the three timing views
     - equal
     - equal
   * - ``final.gds``
     - equal geometry (KLayout's layout comparison), different file
     - equal geometry, different file
   * - ``views/horcajo_em.lef``
     - different: every layer in use blocked over the die
     - different, the same way

Their sign-off figures stayed within the record check's 2% (21 of 21 items in the base, 22 of 22 in the eco
revision), and their own checks printed the figures of record 11, with the hold buffers (2,532 and 2,531), the
clock tree's buffers (320) and the leakage share (0.31%) added.

CI
--

From commit 315c0d9 CI builds the lp revision through scan stitching with its own synthesis and placement
settings, runs the stage, floorplan and pin order checks and the equivalence of that netlist with the RTL on it,
and runs the sign-off command's early checks on its placed layout. A dry run of ``.ci/run`` in a fresh clone at
315c0d9, with an empty HOME and THREADS=6, beside the release run, passed 10 of 10 steps in 969 seconds; the lp
steps took 47, 13 and 112 seconds, and the early run ended SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passing. CI does not route the lp revision.

What was not run or not checked
-------------------------------

- The trials ran on scratch copies of the flow in the same session as the plan and before its review. The lp
  revision's build by make and its sign-off came after the review.
- The power figures rest on zero-delay simulation of the bench's workload, so glitches are not counted, and on the
  typical corner only.
- The chains' hold at each hop between leaves is covered by sign-off's hold in shift mode and by the scan shift
  simulation. No separate report of the hops' skew was made.
- The lp revision has no functional ECO. The ECO room is kept and measured, but the ECO script was not run on it.
- The delay cells' pin access rests on the router's clean result and on sign-off's DRC and LVS.
