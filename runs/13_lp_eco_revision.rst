Release 1.2: the lp_eco revision, the functional ECO on the lp layout
======================================================================

The lp_eco revision is the victim-choice ECO of the eco revision, applied by the same script to the lp revision's
routed database, so that a chip that tapes out the lp layout has its next stepping. The specification's section "ECO
on the low-power layout" gives its plan and the design review its eleven review cases (P1 to P11).

``make signoff THREADS=6 SIGNOFF_CORES=8`` ran from an empty build folder at commit 73345ba in a fresh clone and
took 159 minutes, with CI's dry run beside it for the first 24:

::

    revision base: SIGNOFF PASS horcajo_em, own checks pass
    revision eco: SIGNOFF PASS horcajo_em-eco, own checks pass
    revision lp: SIGNOFF PASS horcajo_em-lp, own checks pass, with open items listed in tb/pending
    revision lp_eco: SIGNOFF PASS horcajo_em-lp-eco, own checks pass

The lp_eco revision's part of that run:

::

    PASS  slack        45 of 45 items passed, 233 s
    PASS  frozen       10 of 10 items passed, 283 s
            note: clock_tree: frozen.except allows 14 changes
            note: placement: frozen.except allows 22 changes
    PASS  lvs          7 of 7 items passed, 420 s
    PASS  gatesim      24 of 24 items passed, 1446 s
    PASS  ir           2 of 2 items passed, 1558 s
    PASS  drc          3 of 3 items passed, 1744 s
    PASS  mutants      2 of 2 items passed, 1793 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS horcajo_em-lp-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CHECK xcheck PASS rtl 0 unknown in 4385+585 cycles, netlist 0 unknown in 4385+585 cycles
    CHECK scan_shift PASS 8 chains of 743, 743, 744, 745, 752, 743, 744, 583 flops, 987 bits compared
    CHECK slvt_share PASS 2.2% SLVT (591 of 26747 standard cells, LVT 985, RVT 25171; limit 28%)
    CHECK outline PASS utilization 47.3% at pdn.def, die 175.4 x 262.4 um
    CHECK idle_power PASS idle 0.95 mW over full load 8.98 mW = 10.6%, leakage 0.15% of full load (...; limit 15%)
    CHECK hold_buffers PASS 459 hold buffers at final.odb (logic 4, register 90, scan 25, sram 340; no limit set),
        clock tree 268 buffers and inverters (clk 241, mgmt_clk 27)
    CHECK handshake_rules PASS 12 of 12 runs pass with the rules
    CHECK grid_frozen PASS unchanged: 96036 supply wire and via lines on M1, M2, M3, M4, M5, M6, M7, M8, M9, 12 SRAMs
    CHECK frozen_except PASS 22 entries cover the 21 removed cells and 12 new registers
    CHECK view_dropin PASS lp_eco matches the base in outline, 273 pins, obstructions on 15 layers, and the cells,
        pins and arcs of slow, typical, fast
    revision lp_eco: SIGNOFF PASS horcajo_em-lp-eco, own checks pass

The lp_eco revision's sign-off figures had been recorded into ``signoff.csv`` by a run of its own with ``--record``
on a build of the same scripts (SIGNOFF PASS, 29 passed), whose final DEF, netlist, SPEF, chain list, timing views
and GDS equal the release run's, and the release run's record check compared them. A first sign-off run with
``--release`` and ``--record`` together stopped with SIGNOFF ERROR before any check, because the command writes the
record only in a run of its own.

Figures
-------

From the sign-off command's figures and the own checks. The eco column is record 11's, the lp column record 12's.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco on base (record 11)
     - lp (record 12)
     - lp_eco
   * - Cells added, moved (goal cells_changed, at most 300)
     - 124, 0
     -
     - 119, 1 (cells_changed 120)
   * - Setup slack, worst of both modes at SS, TT, FF
     - +105.3 ps
     - +29.8 ps
     - +29.2 ps (func, SS)
   * - Relocation loop at sign-off, SS
     - +130.8 ps
     - +43.7 ps
     - +44.2 ps
   * - Hold slack, SS and FF, both modes
     - +2.8 ps
     - +3.8 ps
     - +3.9 ps (FF, both modes)
   * - Standard-cell area
     - 4,854 um2 (+11.8 on the base)
     - 4,597 um2
     - 4,609 um2 (+12.1 on lp)
   * - Hold buffers by class
     - 2,531
     - 459 (logic 4, register 90, scan 25, SRAM 340)
     - 459 (the same classes, none added)
   * - Full-load and idle standard-cell power, idle share
     - 9.23 mW, 1.23 mW, 13.3%
     - 8.97 mW, 0.94 mW, 10.5%
     - 8.98 mW, 0.95 mW, 10.6%
   * - SLVT share
     - 5.7%
     - 2.2%
     - 2.2% (591 of 26,747 cells)
   * - High-fill run, fill at first drop
     - 91.73%
     - 92.19% (the base's RTL)
     - 91.73%

The lp revision's own bars do not bind the lp_eco revision. Its area rose by 12.1 um2, about what the eco revision
added to the base (11.8 um2) for the same logic, and its power by 0.01 mW, as the ECO's 107 gates and 12 flip-flops
explain. No hold buffer was added.

The ECO's cells
---------------

From the ECO's report ``reports/eco_cells.txt`` of the lp_eco build, against the lp revision's final database,
fill left out.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Which
   * - Added
     - 119
     - 12 pointer flip-flops (SDFHx1) and 107 gates of the patch: 31 INVx1, 20 AO32x1, 18 AO33x2, 12 AND2x2 and 26 others
   * - Removed
     - 21
     - the counter's 2 flip-flops and 19 gates that drove nothing once the selects were rewired (AO32, NOR2, AND4, NAND2, OA211, AND2)
   * - Resized in place
     - 4
     - threshold swaps RVT to LVT by the routed repair (_26695_, _26894_, _28831_, rebuffer4159)
   * - Resized and moved
     - 1
     - u_engine.value_way[5], SDFHx1 SLVT to SDFHx4 LVT, which shifted it in its row
   * - Moved otherwise
     - 0
     -

The patch found by matching the two netlists by simulation had 107 gates and 12 registers, rewired the data inputs
of 14 registers (the slot selects and victim_slot) and removed 2, as on the base. The 107 gates against the base's
112 come from the patched RTL's synthesis at high effort. The sign-off command's frozen check passed with 14 changes
allowed in the clock tree (the 12 pointers and the counter's 2 flip-flops) and 22 in the placement (the 21 removed
cells and value_way[5]). The threshold swaps keep the footprint and did not count.

``lp_eco_cells.png`` beside this record, drawn by ``make eco-picture REVISION=lp_eco BUILD=build/lp_eco
BASE_BUILD=build/lp``, shows the routed layout before fill around the added cells, with the 107 gates in green, the
12 pointers in yellow and the lp revision's cells in outline. The gates lie in and around the ECO room beside the
engine's registers, and a few reach out to the nets that they tap.

What happened
-------------

The first ECO run on the lp database added 226 cells, moved 1 and resized 43. After the ECO's routing the flow's
extraction read setup at +2.2 ps and hold at +5.9 ps. Setup below the repair's 20 ps margin made the routed repair
run, and its hold step then padded 152 ends that met hold but narrowly, as the repair does by default: 107 delay
cells and 38 resized cells, among them 35 of the lp revision's input buffers turned into delay cells. None of these
ends had been touched by the ECO, and the lp revision's own routed repair had left them as they were, because its
layout met both margins and no repair ran. The repair for frozen databases (commit 00853d2) pads hold only at ends
that miss the margin. The second run added no hold cell and its hold stayed at +5.9 ps by the flow's extraction.

The setup loss after the ECO's routing is at its cause a load. The patch taps an existing net for the inverted
value-way bit of way 2, which an INVx1 of the lp layout drives, and adds three pins and about 7 fF to it. That
stage went from 25.3 to 78.2 ps, and the write-data paths into the SRAMs through it lost 53 ps:

::

    lp, u_engine.value_way[2] to gen_way[3].u_bank.u_lo.u_macro/wd_in[43], SS, flow extraction
         2    1.1   25.3  318.2 v _26032_/Y (INVx1_ASAP7_75t_R)
                                76.7   slack (MET)
    lp_eco, the same ends, after the routed repair
         5    8.1   78.2  371.4 ^ _26032_/Y (INVx1_ASAP7_75t_R)
                                24.2   slack (MET)

The routed repair took the paths back above the margin with four threshold swaps and one larger register
(value_way[5]), and ended at +24.2 ps by the flow's extraction and +29.2 ps at sign-off. A fix at the tap itself
would drive the new loads from a buffer of their own, off the write-data paths. It was not tried, since the repair's
five cells met every margin.

Clock leaves and scan
---------------------

The pointers joined three ungated leaves of clk, four each. Slew and arrival at SS on the views' parasitics, by the
flow's timing (two of leaf 27's former sinks were the counter's flip-flops):

.. list-table::
   :header-rows: 1

   * - Leaf
     - Sinks, lp to lp_eco
     - Worst sink slew (ps)
     - Arrival at the sinks (ps)
   * - clknet_leaf_27_clk
     - 19 to 21
     - 25.2 to 29.5
     - 253.1-254.5 to 255.2-257.1
   * - clknet_leaf_26_clk
     - 18 to 22
     - 26.0 to 30.7
     - 253.7-255.1 to 255.7-257.3
   * - clknet_leaf_23_clk
     - 14 to 18
     - 28.8 to 32.8
     - 257.9-261.6 to 260.0-263.5

Each group went in after the last flip-flop of a run of its leaf: leaf 27's four into chain 4 ahead of
gen_way[1].u_bank.r_slot_hits[1], leaf 26's into chain 3 ahead of u_key_stage.a_lookup_read, and leaf 23's into
chain 4 ahead of u_engine.flight_way[1]. The counter's two flip-flops left chain 3. The chains are 743, 743, 744, 745,
752, 743, 744 and 583 flip-flops long (lp: chain 3 743, chain 4 744), and the scan shift check shifted every chain
at its listed length, with every scan flip-flop of the netlist in the list once.

Worst paths
-----------

Setup and hold are from the sign-off command's timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``)
of the release run, which equal those of the --record run byte for byte in both modes at SS, TT and FF. The paths into and out of the victim choice are
from ``make victim-paths`` on the --record run's build, by the flow's extraction, since the sign-off reports list the 20 worst
ends of each group and none of them is a victim-choice register. Times in ps.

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
     - gen_way[4].u_bank.u_lo.u_macro (addr_in)
     - +29.2
     - 259.1, 179.6
     - As in the lp revision (+29.8): the SRAM's clock two buffers ahead costs the path 80 ps of skew. Holding the cones into the SRAM addresses out of the threshold swap would give it back, at some cost in power.
   * - Setup, func, SS, relocation group
     - gen_way[1].u_bank.row_q[30]
     - gen_way[2].u_bank.u_lo.u_macro (addr_in[6])
     - +44.2
     - 255.0, 182.0
     - The same. The ECO added no cell to the loop, and the loop's worst path moved from row_q[18] (+43.7 in lp, +45.0 here).
   * - Setup into the victim choice, func, SS (flow)
     - u_requests.select_copy_q[11]
     - u_engine.slot_select[3][0] (D)
     - +61.6
     -
     - This is the read window's slot into the select, not the new logic. The worst path into a pointer has +385.6 (from u_key_stage.h_probe), and out of a pointer +279.6 (victim_pointer[3][0] to slot_select[3][1]). Nothing needed.
   * - Hold into and out of the pointers, FF (flow)
     - u_engine.value_way[5]; u_engine.victim_pointer[0][1]
     - victim_pointer[5][0] (D); victim_pointer[1][0] (SI)
     - +53.9; +30.9
     -
     - Nothing needed: the hop between pointers is a scan hop within one leaf.
   * - Hold, func and shift, FF
     - learn_key[38] (input port)
     - u_queue.input_entry_q[38] (D)
     - +3.9
     - 118.1 (the input's reference register), 139.2
     - The lp revision's path, untouched by the ECO. Padding the learn inputs to a wider margin, as the flow does for scan_in, would cover a difference in sign-off's extraction.
   * - Hold, func, FF, between registers
     - u_queue.gen_entry[7].entry_q[65]
     - gen_way[0].u_bank.row_q[145] (SI)
     - +8.1
     -
     - The lp revision's chain step between a queue leaf and a row leaf, untouched by the ECO.

The ECO changes the function
----------------------------

``make eco-bench-on-lp`` runs the eco bench's victim and high_fill runs (``test=chains,then=victim`` and
``test=high_fill``) through the sign-off command's gatesim on a routed netlist, as both its synthesis and its final
netlist, from three random starts and from all ones. On the lp revision's netlist both runs failed from every start
on both netlists, as they fail on the base RTL (``make eco-bench-on-base``); on the lp_eco revision's netlist both
passed:

::

    synth  test=chains,then=victim            fail      fail
    synth  test=high_fill                     fail      fail
    final  test=chains,then=victim            fail      fail
    final  test=high_fill                     fail      fail
    eco-bench-on-netlist-lp: the victim and high_fill runs end as expected on the lp netlist
        (first error: way 1 bucket 65 slot 1 reads c23cee218bae1f0d, the victim pointers place key
        f89f4a32308e406 there; DROPS reads 1 after 5665 learns, the victim pointers give 0)
    synth  test=chains,then=victim            pass      pass
    ...
    eco-bench-on-netlist-lp_eco: the victim and high_fill runs end as expected on the lp_eco netlist

Base, eco and lp rebuilt
------------------------

The release run rebuilt the base, eco and lp revisions from an empty folder with the changed ECO script, settings,
synthesis script and layout hooks. Their final DEF, netlist, SPEF, scan chain list, abstract and three timing views
were compared byte for byte with those of the release 1.1 run at 315c0d9 (record 12) and were equal, and so were
their GDS by KLayout's layout comparison, which found the base's and the eco revision's GDS of the same run
different. The lp_eco revision's final DEF, netlist, SPEF, chain list, abstract, timing views, patch and cell
report equal those of the --record run's build byte for byte, and its GDS by the same comparison.

Checks seen failing
-------------------

``make check-faults`` and ``make frozen-except-fault`` ran with the targets of commit 8f1251c on the lp_eco build of
the --record run, whose database the release run reproduced. Each check failed on its planted fault and failed, not
passed, on a missing input:

::

    CHECK xcheck FAIL rtl 0 unknown in 4385+585 cycles, netlist 4645 unknown in 4385+585 cycles (exit 1); ...
    CHECK scan_shift FAIL 8 chains of 743, 743, 744, 745, 752, 743, 744, 583 flops, 987 bits compared; wrong on chain 3
    CHECK scan_shift FAIL the chain list and the netlist's scan flops differ: scan flop
        gen_way[5].u_bank.r_slot_hits[0]$_DFF_P_ in no chain; listed gen_way[5].u_bank.r_slot_hits[0]$_DFF_P__unlisted
        is no scan flop of the netlist
    CHECK slvt_share FAIL 96.3% SLVT (25762 of 26747 standard cells, LVT 985, RVT 0; limit 28%)
    CHECK outline FAIL utilization 39.4% at wider_outline.def, die 210.5 x 262.4 um; ...
    idle_power: no planted fault in an ECO revision (no victim counter)
    CHECK hold_buffers FAIL 1726 hold buffers at hold_planted.odb (...; limit 1266), ...
    CHECK frozen_except FAIL 1 differences: entry _00000_ names no removed, moved or resized cell or new register

The idle fault plants the base's victim counter on every slot select, and the ECO revisions have none. Two other
faults were tried for them and dropped: each select fed from its own inverted output stays unknown in the
four-state simulation, since it bypasses the reset, so idle power did not move (0.95 mW); and every clock gate held
open broke the workload run, so the check could not run. The idle power check was seen failing on the base's and
the lp revision's planted faults in earlier releases, and runs unchanged on the ECO revisions.

CI
--

CI is unchanged. A dry run of ``.ci/run`` in a fresh clone at 8f1251c, with an empty HOME and THREADS=6, beside the
release run, passed 10 of 10 steps in 1,433 seconds, over the 20 minutes that CI aims at. The dry run at 8babe54,
alone on the machine with the default threads, had taken 1,018 seconds for the same steps.

What was not run or not checked
-------------------------------

- The review ran on the plan before the ECO ran on the lp database. The plan's leaf and chain figures came from
  queries of the lp build. Its reviewer's case of a run end that is a chain's last flip-flop was not worked.
- The tap on the INVx1 was left to the routed repair. The ECO script does not buffer new loads off existing nets.
- The paths into and out of the victim choice were timed by the flow's extraction, not by the sign-off command.
- The power figures rest on zero-delay simulation of the bench's workload at the typical corner.
- CI does not build the lp_eco revision, which starts from a routed database.
