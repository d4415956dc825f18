ECO revision on the frozen base
===============================

The eco revision replaces the shared victim counter by a two-bit pointer per way that skips the slot index filled
by the previous step of the chain. ``make signoff`` builds it after the base: ``make eco-source`` applies the
patches in ``eco/`` to a copy of the sources, synthesis runs on the copy, ``flow/eco_diff.py`` compares that
netlist with the routed base netlist, and ``flow/eco.tcl`` applies the difference to the base's routed database.
Fill, GDS and views then follow the base's own stages.

Patch
-----

The two netlists share no gate names, and synthesis mapped the unchanged logic to other cells and pin orders, so a
first comparison gate by gate matched only a few hundred of 24,000 gates. Nets are now matched by value: both
netlists are simulated on 4,096 random patterns, with the registers, clock gates and SRAMs, which keep their names,
and the ports as shared inputs. A second fault showed up in the first trial on an earlier base: equivalence failed
on the pointers of way 4 and its slot select, because the patch named a base net by its synthesized driver, and
repair in the layout had moved that gate to the other polarity of the signal (an inverter it had inserted took the
old one). The patch therefore matches against the routed base netlist itself. A third fault, seen by the structure
check, was a tie cell that the patch copied onto the scan outputs, which the RTL ties low and the chains drive in
the layout; the scan outputs are now left out.

On the frozen base the patch holds 112 gates and 12 registers to add, the data inputs of the six ways' slot
selects and of victim_slot (14 registers) to rewire, and the counter's two registers to remove.

::

    eco: 124 cells added, 12 of them registers, 14 registers rewired, 2 registers removed
    eco: 30 dead cells removed
    eco: 12 registers join scan chain 4 ahead of gen_way\[1\].u_bank.row_q\[71\]$_DFF_P_
    eco: 191 nets routed again
    stage eco: setup_wns_ps 97.1 setup_tns_ps 0.0 hold_wns_ps 2.7 cell_area_um2 4854
    eco figures: cells added 124, moved 0, removed 32 (fill left out)

The new registers are scan flops on three ungated leaves of clk beside the engine, four on each, and join chain 4,
which the counter's two flops leave (744 to 754 flops). New cells are placed at the mean of their nets' pins and
legalized with every base cell held, so none moved. Only the 191 nets with a new or rewired pin were routed again,
globally and in detail, and the routed repair then found nothing to mend. Fill was taken out for the new cells and
put back by the finish stage.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen base
     - Eco revision
   * - Cells added, moved, removed, resized (sign-off frozen); registers rewired
     - 
     - 124, 0, 32, 0; 14
   * - Setup, hold (flow, routed, SS and FF)
     - +96.7, +4.2 ps
     - +97.0, +2.8 ps
   * - Relocation loop slack (flow, routed, SS)
     - +116.2 ps
     - +116.0 ps
   * - Cells, routed
     - 30,455
     - 30,547
   * - Setup, hold at sign-off
     - +105.3, +2.5 ps
     - +105.3, +2.8 ps
   * - Static drop (VDD), power on the workload, idle share
     - 1.90%, 113.0 mW, 13.2%
     - 1.90%, 113.0 mW, 13.3%
   * - Mutants, control mutants; lines, branches
     - 90%, 85%; 99.6%, 99.5%
     - 90%, 85%; 99.6%, 99.5%
   * - Router violations
     - 0
     - 0

Not checked by the sign-off command's frozen table and checked by the own check ``grid_frozen`` instead: every
supply wire and via of the base, on all layers, and the place and orientation of every SRAM.

Sign-off
--------

The eco revision's layout stages were built by ``make views REVISION=eco BUILD=build/eco`` at commit 7a0ed53 on
the base of record 07, and a second build from an empty folder at 7667b1b gave the same DEF, netlist, chain list,
SPEF and Liberty. In the ``make signoff`` run at 7667b1b its release run passed every check but the record: the
goal's figure cells_changed was not yet in runs/signoff.csv, since the recording run had left the goals out. A
recording run of the frozen table, the goals and the figures they read added it, and ``make signoff-revision
REVISION=eco BUILD=build/eco`` at 48d591d then ran the sign-off command with ``--release`` and the own checks:

::

    PASS  structure    6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS horcajo_em-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CHECK xcheck PASS rtl 0 unknown in 4385+585 cycles, netlist 0 unknown in 4385+585 cycles
    CHECK scan_shift PASS 8 chains of 743, 743, 744, 743, 754, 743, 744, 583 flops, 1003 bits compared
    CHECK slvt_share PASS 5.7% SLVT (1745 of 30535 standard cells, LVT 2284, RVT 26506; limit 28%)
    CHECK outline PASS utilization 47.4% at pdn.def, die 175.4 x 262.4 um
    CHECK idle_power PASS idle 1.23 mW over full load 9.23 mW = 13.3% (standard cells, typical corner, ...)
    CHECK grid_frozen PASS unchanged: 96036 supply wire and via lines on M1, M2, M3, M4, M5, M6, M7, M8, M9, 12 SRAMs

The worst hold, +2.8 ps, is in functional mode at FF, against +4.4 ps there in the base; the ECO's repair found
no miss under its 2 ps margin on top of the constraints' 8 ps. The frozen table passed with the exceptions listed
in the configuration (the counter's and the pointers' flops, and the 30 cells removed as dead logic), and the goal
cells_changed (added plus moved) is 124 against 300. Not run for this revision: the planted faults of the own
checks (``make check-faults``), which were shown on the base; ``make grid-frozen-fault`` on this layout planted a
dropped M5 supply wire and an SRAM moved by one site, and the grid check failed on both, as it must.

Pin order
---------

After these runs ``flow/eco.tcl`` gained a check that every signal pin of the base's database, and again of the
ECO's, stands at the edge and place that the committed pin order file ``flow/horcajo_em.pins`` gives (within
0.1 um), and stops otherwise. Run on its own against the frozen base, it passed with the committed file (271 pins)
and stopped on a copy in which key_valid was moved to 120 um. The eco revision was then built again with it, by ``make views
REVISION=eco BUILD=build/eco`` at the same thread count, and its final DEF, netlist, chain list, SPEF, LEF and
Liberty at all three corners were the same as those of the signed-off layout, so the sign-off run at 48d591d
stands for it. No sign-off run was repeated at the commit that adds the check.
