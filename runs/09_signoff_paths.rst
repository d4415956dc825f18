Worst paths of the released layouts
===================================

This record shows the paths behind the slack figures of release 1.0. They come from the sign-off command's timing
reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` in its output folder) of a ``make signoff`` from an empty
build folder, with the RTL, constraints and flow scripts of commit d3e0f06. It rebuilt both layouts as records 07
and 08 describe and gave SIGNOFF PASS (--release) for both revisions, with every own check passing. The testbench
was being extended in the same working tree during that run, so its function checks are not quoted here. The slack
of each path equals the released figure. Times are in ps. A clock latency is the arrival of the edge at the
register's clock pin, measured from the clk port's edge.

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
     - Latency at start, end
   * - Setup, func, SS
     - u_counters.gen_counter[4].count_q[0]
     - u_counters.gen_counter[4].count_q[31]
     - +105.3
     - 209.7, 175.8
   * - Setup, func, SS, relocation group
     - gen_way[5].u_bank.row_q[40]
     - gen_way[0].u_bank.u_hi.u_macro (addr_in[2])
     - +130.9
     - 219.9, 161.7
   * - Removal (hold group), shift, FF
     - rst_n
     - u_core_reset.first_q (RESETN)
     - +2.5
     - 108.7 (the input's reference), 136.2
   * - Hold, func, FF
     - gen_way[0].u_bank.r_slot_hits[3]
     - gen_way[1].u_bank.r_pointer[7] (SI)
     - +4.4
     - 110.8, 137.1

Event counter carry chain
-------------------------

The worst setup path of the block is the increment of the 32-bit event counter 4, from bit 0 to bit 31. Synthesis
built the carry as a ripple of 28 AND2, OR2 and OR3 gates with four inverters between the polarities, and an AO33
that selects the new bit 31. Each gate adds about 25 ps.

::

    0.2097 ^ u_counters.gen_counter[4].count_q[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    0.3050 v u_counters.gen_counter[4].count_q[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
    0.3591 ^ _44432_/Y (AND2x2_ASAP7_75t_L)
    0.5301 ^ _44450_/Y (AND2x2_ASAP7_75t_L)            8 AND2 levels
    0.7395 v _44474_/Y (OR2x2_ASAP7_75t_SL)            8 OR2 levels
    0.9790 v _44507_/Y (OR2x2_ASAP7_75t_SL)            OR3, 5 OR2, OR3, 2 OR2
    1.0617 ^ _44515_/Y (AND2x2_ASAP7_75t_L)            3 AND2
    1.1150 v u_counters.gen_counter[4].count_q[31]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)
    1.2425 ^ u_counters.gen_counter[4].count_q[31]$_SDFF_PP0_/CLK
   -0.0300   clock uncertainty
    0.0292   clock reconvergence pessimism
   -0.0214   library setup time
    0.1053   slack (MET)

Both flops hang on the counter's own clock gate. The capture leaf is 34 ps earlier than the launch leaf, most of
which the shared part of the tree returns as reconvergence pessimism. Next to try, if the period had to shrink: a
carry built as a prefix tree of about five levels instead of a ripple, asked of synthesis for the counters'
increments, so that the RTL stays as it is.

Relocation loop
---------------

The worst path of the relocation group runs from the row register of way 5 to the address of way 0's upper SRAM,
the one-cycle step of the specification. It arrives at 1,025.4 ps against 1,156.3 ps required.

::

    0.2199 ^ gen_way[5].u_bank.row_q[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.3164 v gen_way[5].u_bank.row_q[40]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    0.4040 ^ _31758_/Y (INVx1_ASAP7_75t_R)             fanout 3, 10.6 fF, slew 165 ps
    0.4998 v rebuffer620/Y (INVx1_ASAP7_75t_L)
    0.6046 v _27714_/Y (OA331x2_ASAP7_75t_L)           slot select
    0.6766 v _27715_/Y (XOR2x2_ASAP7_75t_R)            transform, 6 XOR/XNOR levels
    0.9014 v _27773_/Y (XOR2x1_ASAP7_75t_R)
    0.9481 v _27774_/Y (AO332x1_ASAP7_75t_L)           address mux
    0.9935 v rebuffer4364/Y (BUFx3_ASAP7_75t_SL)       40.5 fF, both SRAMs of way 0
    1.0254 v gen_way[0].u_bank.u_hi.u_macro/addr_in[2] (fakeram_256x128)
    1.2284 ^ gen_way[0].u_bank.u_hi.u_macro/clk
   -0.0300   clock uncertainty
    0.0078   clock reconvergence pessimism
   -0.0500   library setup time
    0.1309   slack (MET)

The SRAM's clock arrives 58 ps before the row register's, because the SRAMs hang one level above the leaves to cut
their hold buffers (record 07), and the SRAM's setup is 50 ps. The first inverter after the row register drives
three loads with a slew of 165 ps, and the last buffer drives the address pins of both SRAMs of way 0 over 32 ps
of wire. The two inverters and the last buffer with its wire take 261 ps of the path. Next to try: one driver for each of
the two SRAMs after the address mux, and a larger first inverter, which shorten the path without moving the SRAMs'
clock.

Reset removal in shift mode
---------------------------

In shift mode scan_mode bypasses the reset synchronizer, so rst_n is timed as data into the first synchronizer
flop. The shift-mode SDC gives rst_n a minimum input delay of 0 from the clock's mean arrival at the registers, which
is 108.7 ps at FF.

::

    0.1087   input external delay (mean clock arrival)
    0.1094 ^ rst_n (in)
    0.1230 ^ rebuffer444/Y (BUFx2_ASAP7_75t_R)
    0.1366 ^ load_slew5255/Y (BUFx2_ASAP7_75t_L)
    0.1518 ^ load_slew6777/Y (BUFx3_ASAP7_75t_R)
    0.1673 ^ hold8002/Y (BUFx2_ASAP7_75t_R)
    0.1674 ^ u_core_reset.first_q$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)
    0.1362 ^ u_core_reset.first_q$_DFF_PN0_/CLK       leaf clkbuf_leaf_34_clk
    0.0080   clock uncertainty
    0.0207   library removal time
    0.0025   slack (MET)

The synchronizer's leaf is 27.5 ps later than the mean arrival, and the hold repair's one buffer (hold8002) covers
it with 2.5 ps to spare. Next to try: hang both synchronizer flops on a leaf near the mean arrival, which returns
about 25 ps of margin without buffers, or raise the repair's margin for this one endpoint.

Hold in functional mode
-----------------------

The worst hold path in functional mode is the scan path between two chain neighbours, from the QN of a slot-hit
register of way 0 to the SI pin of a pointer register of way 1. It is one short wire. In functional mode scan_en is
held at 0 by case analysis and the path carries no data, but the flop's hold check on SI still applies.

::

    0.1108 ^ gen_way[0].u_bank.r_slot_hits[3]$_DFF_P_/CLK   compare gate of way 0
    0.1506 v gen_way[0].u_bank.r_slot_hits[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    0.1507 v gen_way[1].u_bank.r_pointer[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    0.1371 ^ gen_way[1].u_bank.r_pointer[7]$_DFF_P_/CLK     compare gate of way 1
    0.0080   clock uncertainty
   -0.0041   clock reconvergence pessimism
    0.0054   library hold time
    0.0044   slack (MET)

The neighbours hang on the compare gates of two ways, whose leaves differ by 26 ps. The chain order is stitched by
place after global placement, before the tree exists, so it does not know the leaves (record 07, scan class of the
hold buffers). Next to try: a chain order that keeps neighbours on one leaf where it can, which would also cut the
952 scan hold buffers of the base.

Eco revision
------------

The eco revision's run in the same ``make signoff`` (SIGNOFF PASS, --release) gave the same setup paths: the counter
path at +105.3 ps and the relocation path from row_q[40] of way 5 to way 0's upper SRAM at +130.8 ps, since the
ECO leaves both cones alone. Its worst hold path, in both modes at FF, is one that the ECO made:

::

    0.1083 ^ gen_way[1].u_bank.row_q[0]$_DFF_P_/CLK                row gate of way 1
    0.1493 v gen_way[1].u_bank.row_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    0.1494 v u_engine.victim_pointer[3][1]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
    0.1376 ^ u_engine.victim_pointer[3][1]$_SDFFE_PP0P_/CLK        clkbuf_leaf_31_clk
    0.0080   clock uncertainty
   -0.0041   clock reconvergence pessimism
    0.0050   library hold time
    0.0028   slack (MET)

The twelve pointer flops join scan chain 4 behind row_q[0] of way 1, whose leaf is 29 ps earlier than the leaf
that the ECO hung these pointers on. The path is one wire with no hold buffer. Next to try, in a later stepping:
link the pointers into the chain behind a flop of their own leaf.
