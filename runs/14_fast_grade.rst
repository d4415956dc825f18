Release 1.3: the fast grade at 1093.75 MHz
==========================================

The fast revision is a layout of the base RTL closed at 914.2 ps (1093.75 MHz), for a chip with seven 100GbE ports
on each pipe. It keeps the base's outline, pins, power grid and SRAM places, so that it replaces the base in the
chip's floorplan. The specification's section "Fast grade" gives its plan, and the design review its ten review
cases (F1 to F10). Its limits are the fast grade's, with clk at 0.9142 ns, the SRAMs at 7 mW for the drop and a
lookup rate of at least 1,041.7 Mpps, and its sign-off configuration is ``signoff/horcajo_em_fast.toml``.

``make signoff THREADS=8 SIGNOFF_CORES=14`` ran from an empty build folder at commit c4fe476 in a fresh clone and
took 132 minutes, alone on the machine:

::

    revision base: SIGNOFF PASS horcajo_em, own checks pass
    revision eco: SIGNOFF PASS horcajo_em-eco, own checks pass
    revision lp: SIGNOFF PASS horcajo_em-lp, own checks pass, with open items listed in tb/pending
    revision lp_eco: SIGNOFF PASS horcajo_em-lp-eco, own checks pass
    revision fast: SIGNOFF PASS horcajo_em_fast, own checks pass

The fast revision's release run compared its figures with those recorded by the run below (record check, 21 of 21
items passed), and its final DEF, netlist, chain list, SPEF and views equal those of that run's build.

The layout that is delivered was the third attempt at the power bar. Its sign-off run with ``--record`` at commit
770ab24 (``make signoff-revision REVISION=fast BUILD=build/fast SIGNOFF_ARGS=--record``) gave:

::

    PASS  slack        45 of 45 items passed, 226 s
    PASS  ir           2 of 2 items passed, 1025 s
    PASS  drc          3 of 3 items passed, 1084 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS horcajo_em_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    CHECK slvt_share PASS 3.6% SLVT (973 of 27404 standard cells, LVT 1195, RVT 25236; limit 28%)
    CHECK idle_power PASS idle 1.24 mW over full load 10.59 mW = 11.7%, leakage 0.18% of full load (standard cells,
        typical corner, ..., clk period 0.9142 ns; limits 15%, full load 10.75 mW)
    CHECK hold_buffers PASS 1064 hold buffers at final.odb (logic 2, register 123, scan 64, sram 875; no limit set),
        clock tree 350 buffers and inverters (clk 295, mgmt_clk 55)
    CHECK view_dropin PASS fast matches the base in outline, 273 pins, obstructions on 15 layers, and the cells,
        pins and arcs of slow, typical, fast
    revision fast: SIGNOFF PASS horcajo_em_fast, own checks pass

xcheck, scan_shift, outline, handshake_rules and grid_frozen passed as well. ``make check-faults REVISION=fast``
on a trial build of the same layout (its final DEF, netlist, chain list and SPEF equal the delivered build's) saw
every own check fail on its planted fault and on a missing input, idle_power among them on the fast design file's
workload at 0.9142 ns (18.2% idle share with the victim counter reaching the slot selects in every cycle).

Figures
-------

From the sign-off command's figures and the own checks of that run, against the base's of record 11.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 937.5 MHz
     - Fast at 1093.75 MHz
     - Target
   * - Setup slack, worst of both modes at SS, TT, FF
     - +105.3 ps
     - +30.9 ps (func, SS)
     - at least 0
   * - Relocation loop at sign-off, SS
     - +130.9 ps
     - +33.9 ps
     - at least 0
   * - Hold slack, SS and FF, both modes
     - +2.5 ps
     - +6.0 ps (FF, both modes)
     - at least 0
   * - Lookup rate (bench_lookup_mpps)
     - 937.2 Mpps
     - 1,094.1 Mpps at +period_ns=0.9142
     - at least 1,041.7 Mpps
   * - SLVT share
     - 5.7%
     - 3.6%
     - at most 28%
   * - Static drop, worst rail
     - 1.90% (SRAMs at 6 mW)
     - 2.22% (SRAMs at 7 mW)
     - at most 3%
   * - Full-load standard-cell power
     - 9.21 mW
     - 10.59 mW
     - at most 10.75 mW
   * - Idle standard-cell power, share of full load
     - 1.22 mW, 13.2%
     - 1.24 mW, 11.7%
     - at most 15%
   * - Standard-cell area
     - 4,842 um2
     - 4,698 um2
     - record
   * - Hold buffers
     - 2,532
     - 1,064 (SRAM inputs 875, register inputs 123, scan 64, gates 2)
     - record
   * - Clock-tree buffers and inverters
     - 320 (clk 278, mgmt_clk 42)
     - 350 (clk 295, mgmt_clk 55)
     - record
   * - Port skew, clock latency at SS
     - record 11
     - 19.9 ps, 215.9 ps
     - ASAP7: 5% or 30 ps

The full-load and idle figures are estimates on the typical-only SRAM model at the typical corner, from the
workload run at 0.9142 ns. The base's hold-buffer and clock-tree counts are those of its own check ``hold_buffers`` in the release 1.2 run.

``fast_layout.png`` beside this record shows the fast revision's routed layout before fill, drawn by ``make
layout-picture REVISION=fast BUILD=build/fast LAYOUT_PICTURE=runs/fast_layout.png`` as the README's picture of the
base is drawn, with the SRAM columns in the east and the logic of the middle band and the west region between them.

Attempts
--------

Each was judged at global route or on the routed layout, on the build folder or on scratch copies of the flow
with one setting changed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Seen
     - Outcome
   * - 1. The plan: the base's density of 0.45, synthesis at high effort, delay cells for hold, chains by leaf, clock gates at x4 at most and not SLVT, the SRAMs one buffer ahead
     - Global route +43.4 ps with no edge over capacity, loop +74.8 ps. Routed +70.7 ps and hold +4.8 ps by the flow, loop +99.9 ps. Sign-off with ``--record`` at 1688fb6: SIGNOFF PASS, setup +75.0 ps, hold +3.5 ps, SLVT 11.5%, 830 hold buffers. Full load 10.85 mW, idle 1.28 mW (11.8%).
     - Timing closed. Power 0.10 mW over the bar.
   * - Placement at the lp revision's density of 0.55
     - After the tree's repair +49.1 ps and 4,666 um2. The first global route read -13.0 ps, and after the repair four gcell edges stayed over their adjusted capacity, so the stage stopped.
     - dropped
   * - 2. Attempt 1 with the lp revision's threshold swap on the routed layout (every LVT and SLVT cell off the tree to RVT where setup keeps 30 ps)
     - 3,739 of 5,440 cells swapped, routed setup +70.7 to +30.2 ps by the flow. Full load 10.77 mW, idle 1.26 mW.
     - Power still 0.02 mW over.
   * - 3. Density 0.50 and the threshold swap
     - Global route +24.9 ps with no edge over capacity and 668,186 um of wire. Routed +61.2 ps before the swap, +28.3 ps after it (3,051 of 4,792 swapped), hold +6.6 ps, loop +30.3 ps by the flow. Full load 10.59 mW, idle 1.24 mW.
     - kept

The first layout spent its slack on power. Its repairs put SLVT on 11.5% of the cells, and its clock tree of 385
buffers and inverters took 2.07 mW, where the plan counted 1.85 mW from the lp revision's tree. The lp revision's
tree was cheaper mostly through its denser placement, which shortens the clock wires, and not through the small
clock gates, whose effect at full load was 0.03 mW in its trial. The two measures that the plan held back, the
denser placement and the threshold swap, together gave 0.26 mW.

Where the power goes
--------------------

``make power-breakdown REVISION=fast BUILD=build/fast``, full-load window, typical corner, uW, against the plan's
budget (the specification's section "Fast grade"):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Budget
     - Attempt 1
     - Delivered
   * - Clock tree
     - 419
     - 1,850
     - 2,069
     - 1,944
   * - Registers
     - 5,791
     - 2,880
     - 2,925
     - 2,947
   * - Hold buffers
     - 1,064
     - 10
     - 4
     - 12
   * - Repair buffers
     - 4,040
     - 2,150
     - 2,244
     - 2,118
   * - SRAM input logic
     - 3,313
     - 80
     - 97
     - 78
   * - SRAM output and compare
     - 1,746
     - 640
     - 641
     - 640
   * - Transform and hash
     - 6,468
     - 2,700
     - 2,687
     - 2,684
   * - Other logic
     - 4,563
     - 220
     - 186
     - 172
   * - SLVT line of the budget
     -
     - 120
     - in the classes
     - in the classes
   * - Total
     - 27,404
     - 10,650
     - 10,854
     - 10,595

The clock tree stays 94 uW over its budget line, and the classes under theirs make up for it. Leakage is 19 uW at
full load, 0.2%.

Worst paths
-----------

From the sign-off command's timing reports of the ``--record`` run (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), and for the counters, which are not among its 20 worst paths at SS, from ``make grade-paths`` by the
flow's extraction. Times in ns.

The worst setup path runs from a slot-select register of the engine through the slot's select and the transform
to way 4's address, outside the relocation group because it starts at the select, not at a row register:

::

    0.2454 ^ u_engine.slot_select[3][0]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
    0.2998 v u_engine.slot_select[3][0]$_SDFF_PP0_/QN
    0.3649 ^ _28332_/Y (OR2x4_ASAP7_75t_SL)              fanout 24
    0.4209 ^ rebuffer2477/Y (BUFx3_ASAP7_75t_SL)         fanout 30
    0.6419 ^ _28377_/Y (OA331x1_ASAP7_75t_R)
    0.8880 v _28380_/SN (FAx1_ASAP7_75t_L)               transform
    1.0231 v rebuffer4273/Y (BUFx3_ASAP7_75t_L)          26.6 fF, both SRAMs of way 4
    1.0309 v gen_way[4].u_bank.u_lo.u_macro/addr_in[0]
    1.1184 ^ gen_way[4].u_bank.u_lo.u_macro/clk
    0.0309   slack (MET)

The select drives 54 loads through two stages, and the address still takes one buffer for both SRAMs of the way.
Next to try: a driver for each SRAM after the address mux, which the plan named and the repairs did not build.

The worst relocation-loop path, from way 5's row register to way 0's upper SRAM:

::

    0.2337 ^ gen_way[5].u_bank.row_q[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.3258 ^ gen_way[5].u_bank.row_q[27]$_DFF_P_/QN
    0.4014 ^ rebuffer4468/Y (BUFx2_ASAP7_75t_R)           13.2 fF
    0.5655 ^ _25739_/Y (OA331x1_ASAP7_75t_L)              slot select
    0.6177 ^ rebuffer2907/Y (BUFx3_ASAP7_75t_L)
    0.8936 ^ _25918_/Y (XOR2x1_ASAP7_75t_L)               transform, 7 XOR/XNOR levels
    0.9279 ^ _25922_/Y (AO332x1_ASAP7_75t_SL)             address mux
    0.9817 ^ rebuffer5342/Y (BUFx3_ASAP7_75t_SL)          35.5 fF, both SRAMs of way 0
    1.0114 ^ gen_way[0].u_bank.u_hi.u_macro/addr_in[6]
    1.1094 ^ gen_way[0].u_bank.u_hi.u_macro/clk
    0.0339   slack (MET)

The data path from the row register's clock pin is 777.7 ps against the base's 805.5 ps, and the SRAM's clock
comes 38.5 ps ahead of the row register's. The threshold swap took the loop from +99.9 to +30.3 ps by the flow: it
stops at 30 ps on every path. Next to try: keep the loop's cells out of the swap, which would cost little power
since the transform trees switch only during a chain.

The worst counter path, bit 0 to bit 31 of event counter 2, by the flow's extraction:

::

    0.2402 ^ u_counters.gen_counter[2].count_q[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    0.3415 v u_counters.gen_counter[2].count_q[0]$_SDFF_PP0_/QN
    0.7976 ^ _28854_/Y (AND2x2_ASAP7_75t_SL)              15 AND levels
    1.0079 v _40669_/Y (OR2x2_ASAP7_75t_L)                6 OR levels
    1.0534 ^ _40672_/Y (AO33x2_ASAP7_75t_L)
    1.1185 ^ u_counters.gen_counter[2].count_q[31]$_SDFF_PP0_/CLK
    0.0298   slack (MET)

Synthesis at 914.2 ps kept a ripple, 21 AND and OR gates with three inverters and the AO33 that selects bit 31, and the repairs made most of them SLVT. The review's
case F8 foresaw it. Next to try, if the slack were needed elsewhere: a prefix carry, which synthesis builds only
where its estimate misses the clock.

The worst hold path in functional mode at FF is a ring input into the ring's output register (+6.0 ps), which the
shift mode shares, since mgmt_clk is timed the same in both:

::

    0.1003   input external delay (mean arrival of mgmt_clk)
    0.1176 v input5655/Y (BUFx2_ASAP7_75t_R)
    0.1364 v u_ring.ring_out_valid$_SDFF_PP0_/D
    0.1193 ^ u_ring.ring_out_valid$_SDFF_PP0_/CLK
    0.0080   clock uncertainty
    0.0031   library hold time
    0.0060   slack (MET)

Its register's leaf is 19.0 ps later than the mean arrival that the input counts from. On clk the worst is
learn_key[54] into the queue's input register (+6.2 ps, the same kind, the queue's gated leaf 18.5 ps after the
mean). Next to try: the routed repair's port margin of 12 ps, which the flow gives the scan inputs, for the learn and ring
inputs as well.

Released revisions
------------------

The fast revision's settings are taken only when REVISION is fast, and the constraints read CORE_PERIOD only where
it is set. With the scripts of commit b1d5475, ``make views`` rebuilt the base, eco, lp and lp_eco revisions in the
working build folder, and their final DEF, netlist, chain list, SPEF, LEF, the three Liberty views, the written
constraints and the hand-off netlist were byte-equal to those of the release 1.2 run at 73345ba. Their GDS were
equal by KLayout's layout comparison. The later commit 770ab24 added the threshold swap and the density by
revision. The release run at c4fe476 rebuilt the four from an empty folder, and the same files were again byte-equal
to release 1.2's, with the GDS equal by KLayout's layout comparison.

Not checked
-----------

- No ECO revision of the fast grade was built. The victim-choice ECO cost the base's loop 0.1 ps (record 08), and
  the fast loop has +33.9 ps at sign-off.
- The counters and the learn path were timed only by the flow beyond the 20 worst paths of the sign-off reports.
- The sign-off bench at 0.9142 ns covered 99.5% of the branches, against 100% at 1.0667 ns. The branch left out is
  a read window's access that waits for its grant, which no read met at the faster clock. The bench is locked, so
  no run was added.
- The high-fill run's fill at the first drop is 90.3% at 0.9142 ns, against 92.19% at 1.0667 ns, with the same RTL.
  The management clock's phase against clk moves the learns' timing. It is evidence, not a target.
