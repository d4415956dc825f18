Release 1.7: the fast grade's full-load power back under its bar
================================================================

The fast layout made again for the learn port's mend (record 17) drew 10.78 mW of standard-cell power at full load
against the fast grade's bar of 10.75 mW, where the layout of release 1.5 drew 10.59 mW. The mend changes the reset
of one register and adds one cell, and it must not cost the grade a target that it met before. The fast grade now
repairs setup on the failing paths alone after the tree and on global routes, and its full load is 10.69 mW with
the mend in place. The base, eco, lp, lp_eco, wide and wide_eco layouts are unchanged.

Cause
-----

``make idle-power REVISION=fast`` was run at 288ec54 (release 1.5's RTL and flow) and at 8c08aca (release 1.6.1),
each from an empty build folder on this machine: 10.59 mW and 1.24 mW idle at 288ec54, and 10.78 mW and 1.25 mW at
8c08aca, over the 10.75 mW bar. ``make power-breakdown`` on both put all of the growth in the repair buffers: 4,313
cells drawing 2.44 mW against 4,040 drawing 2.12 mW. The clock tree drew 1.94 mW in both, the registers 2.90
against 2.95 mW, and the transform and hash trees 2.60 against 2.68 mW.

Synthesis of the mended RTL at high effort mapped the transform and hash trees otherwise: 154 fewer full adders and
297 fewer OAI22 cells, 330 more XOR and XNOR cells, 298 more AO32 cells and 314 more inverters, 22,613 cells
against 22,125. The stages' logs of the two builds then differ in the setup repairs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.5's RTL (288ec54)
     - The mended RTL (8c08aca)
   * - Timing-driven placement
     - 4,234 buffers and inverters kept
     - 4,018 kept
   * - Setup repair after the tree, from
     - -217.7 ps
     - -135.7 ps
   * - Its changes
     - 801 buffers removed, 356 inserted, 4,949 cells resized (2,901 to another flavour)
     - no buffer removed or inserted, 8,284 cells resized (5,168 to another flavour)
   * - Setup repair on global routes, from
     - -5.2 ps
     - +24.5 ps, above the 15 ps margin
   * - Its changes
     - 280 buffers removed, 182 inserted, 9,151 resized
     - 3,594 cells resized (2,290 to another flavour)
   * - Threshold swap on the routed layout
     - 3,051 cells to RVT
     - 4,634 cells to RVT
   * - Cell area after the routed repair
     - 4,698 um2
     - 4,765 um2

The full repair sizes every cell together, most of them on paths that met, and on the mended RTL it removed no
buffer that placement had kept. The threshold swap took part of its flavours back, not its sizes.

Measure
-------

The fast grade now repairs setup after the tree with the repair that takes the failing paths alone, a few cells at
a time with each change timed, and on global routes only if an end misses the margin, and then the failing paths
alone, which the lp revision already did there (``flow/settings.tcl``, ``flow/tree_repair.tcl``,
``flow/global_route.tcl``, commit 015f2b6). The other revisions take the same settings as before.

Each trial below was a layout of the fast grade from the stage that changed to ``make idle-power``, at four threads
beside the others:

.. list-table::
   :header-rows: 1

   * - Trial
     - Full load, mW
     - Outcome
   * - Global-route repair only on failing paths
     - 10.74
     - under the bar by 0.01 mW; setup +28.8 ps by the flow
   * - The same, and power recovery on global routes
     - 10.74
     - the recovery was taken back by the repair itself (no area saved), so nothing changed
   * - Failing paths alone after the tree and on global routes
     - 10.69
     - kept; setup +27.9 ps and hold +5.5 ps by the flow after the routed repair
   * - Timing-driven placement without keeping its buffers, with the global-route rule
     - not reached
     - 1,900 fewer buffers after the tree at 4,663 um2 and setup +43.7 ps, but global routing left one to four edges
       over capacity beside the M5 strap at x = 56.7 um, y = 108 to 114 um, after three rounds of padding, and after
       five rounds with a wider or the same padding; dropped
   * - The same with failing paths alone after the tree
     - not reached
     - setup -302 ps after the tree was beyond a repair of failing paths; global routing overflowed as well

The kept layout came out byte-equal at four and at eight threads. Built with the new scripts at four threads, the
base, lp and wide layouts' routed and final DEF and final netlist are byte-equal to those of a rebuild of 8c08aca by
make from an empty build folder on this machine.

Sign-off
--------

``make signoff-revision REVISION=fast BUILD=build/fast BASE_BUILD=build/horcajo_em THREADS=8 SIGNOFF_CORES=12
SIGNOFF_ARGS=--record`` at 015f2b6, followed by the own checks:

::

    SIGNOFF PASS horcajo_em_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    CHECK slvt_share PASS 3.3% SLVT (926 of 28016 standard cells, LVT 1612, RVT 25478; limit 28%)
    CHECK idle_power PASS idle 1.24 mW over full load 10.69 mW = 11.6%, leakage 0.17% of full load (standard cells,
        typical corner, windows 87638 to 91477 ns and 91496 to 93415 ns, clk period 0.9142 ns; limits 15%, full load
        10.75 mW)
    CHECK hold_buffers PASS 799 hold buffers at final.odb (logic 3, register 59, scan 55, sram 682; no limit set),
        clock tree 323 buffers and inverters (clk 283, mgmt_clk 40)
    CHECK learn_reset PASS rtl 0 failures in 48 resets, learn_ready 1 at edge 2 in 48, netlist 0 failures in 48
        resets, learn_ready 1 at edge 2 in 48
    revision fast: SIGNOFF PASS horcajo_em_fast, own checks pass

Every other own check passed as well (xcheck, scan_shift, outline, handshake_rules, grid_frozen, view_dropin).
Figures against record 17:

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 17 (b2a228b)
     - This run (015f2b6)
   * - Setup at SS, both modes
     - +28.6 ps
     - +29.4 ps, gen_way[3].u_bank.row_q[181] to gen_way[4]'s SRAM addr_in[5]
   * - Hold at FF, both modes
     - +4.8 ps
     - +6.1 ps, learn_key[52] to the queue's input register
   * - Relocation loop by the flow (``make final_report``)
     - +30.0 ps
     - +28.7 ps
   * - Standard-cell area
     - 4,765 um2
     - 4,701 um2
   * - Full load and idle
     - 10.78 and 1.25 mW
     - 10.69 and 1.24 mW
   * - Hold buffers
     - 800
     - 799
   * - SLVT share
     - 3.6%
     - 3.3%
   * - Static drop, VDD
     - 2.22%
     - 2.22% (2.2153%)
   * - Lookup rate
     - 1,094.1 Mpps
     - 1,094.1 Mpps

The power by class (``make power-breakdown``) at 015f2b6: clock tree 1.94 mW, registers 2.86 mW, repair buffers
2.42 mW (4,361 cells), transform and hash 2.59 mW, SRAM output and compare 0.64 mW, the rest 0.25 mW. The registers
and the transform and hash trees draw less than in either earlier layout, and the repair buffers still draw 0.30 mW
more than in release 1.5's. 29 of 30 and 19 of 20 mutants were caught with the two known survivors, 100% of lines
and 99.5% of branches were covered, and the router and the DRC deck left no marker.

What failed or went unchecked
-----------------------------

- The full load is 0.06 mW under the bar. The repair buffers that timing-driven placement keeps are the largest
  difference from release 1.5's layout, and the one trial that removed them did not route.
- The fast grade's setup and loop slack stay at about 30 ps, where the threshold swap leaves every path that it
  touches.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_CORES=10`` from an empty build folder at ad2359b, in a fresh clone beside the
project's folder, took 135 minutes:

::

    revision base: SIGNOFF PASS horcajo_em, own checks pass
    revision eco: SIGNOFF PASS horcajo_em-eco, own checks pass
    revision lp: SIGNOFF PASS horcajo_em-lp, own checks pass, with open items listed in tb/pending
    revision lp_eco: SIGNOFF PASS horcajo_em-lp-eco, own checks pass
    revision fast: SIGNOFF PASS horcajo_em_fast, own checks pass
    revision wide: SIGNOFF PASS horcajo_em_wide, own checks pass
    revision wide_eco: SIGNOFF OPEN horcajo_em_wide-eco (not signed off), own checks pass

Every revision passed the lock comparison and its record check (21 or 22 items), and the six were run with
``--release``. The fast grade's idle_power check passed at 10.69 mW. The fast layout's final DEF, netlist and SPEF
are byte-equal to those of the run above, and the other six revisions' to those of a rebuild of 8c08aca (release
1.6.1) by make from an empty build folder on this machine; the builds of release 1.6's own run were not kept.
wide_eco's equivalence, the listed 'tool:' row, was run again and stayed open on the same 60 registers after
750 s. A dry run of ``.ci/run`` on a fresh clone of ad2359b with an empty HOME and THREADS=4, beside the release
run, passed 13 of 13 steps in 961 s.
