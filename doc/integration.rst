Integration notes
=================

horcajo-em is delivered as one hardened block, ``horcajo_em``, with twelve SRAMs inside, or six in the wide revision. Chip integration places 32 copies, two per pipe. This document lists the views, what the block expects from the chip around it, and what the chip must check at its own level.

Views
-----

Seven revisions are built: two pairs of a layout and its next stepping at 937.5 MHz, the fast grade at 1093.75 MHz, and the wide revision for the chip's memory plan with one 256 x 256 SRAM for each bank with its next stepping made in metal only. The wide_eco revision is not signed off (runs/ record 16):

.. list-table::
   :header-rows: 1

   * - Pair
     - Revision
     - Views, from ``make views``
   * - Base layout
     - base: the frozen base revision
     - ``build/horcajo_em/views/``
   * -
     - eco: the victim-choice ECO on the base's routed database (specification, section "Victim choice in the eco revision")
     - ``build/eco/views/``, with ``REVISION=eco BUILD=build/eco``
   * - Low-power layout
     - lp: a low-power layout of the base RTL that replaces the base in the chip's floorplan (specification, section "Low-power layout")
     - ``build/lp/views/``, with ``REVISION=lp BUILD=build/lp``
   * -
     - lp_eco: the same ECO on the lp revision's routed database (specification, section "ECO on the low-power layout")
     - ``build/lp_eco/views/``, with ``REVISION=lp_eco BUILD=build/lp_eco BASE_BUILD=build/lp``
   * - Fast grade
     - fast: a layout of the base RTL closed at 1093.75 MHz for a pipe of seven 100GbE ports, which replaces the base in the chip's floorplan (specification, section "Fast grade")
     - ``build/fast/views/``, with ``REVISION=fast BUILD=build/fast``
   * - Wide-SRAM derivative
     - wide: the base RTL with one fakeram7_256x256 for each bank, laid out at 937.5 MHz with spare cells for the victim-choice change in metal only, which replaces the base in the chip's floorplan (specification, section "Wide-SRAM derivative")
     - ``build/wide/views/``, with ``REVISION=wide BUILD=build/wide``
   * -
     - wide_eco: the eco revision's victim choice made on the wide revision's routed database from its spare cells, in the metal and via layers only (specification, section "Metal-only ECO on the wide revision")
     - ``build/wide_eco/views/``, with ``REVISION=wide_eco BUILD=build/wide_eco BASE_BUILD=build/wide``, the mask list among them

A chip that tapes out the base layout changes to the eco revision at the next stepping, and one that tapes out the lp layout changes to the lp_eco revision. The fast grade is for a chip with seven ports on each pipe instead of six, whose clk runs at 1093.75 MHz (914.2 ps). It has no next stepping: the victim-choice ECO has not been applied to it. The wide revision is for a chip whose memory plan gives each bank one 256 x 256 SRAM. It carries the base's victim choice, and its spare cells let that choice be changed in the metal layers only, which the wide_eco revision does: a chip that tapes out the wide layout changes to wide_eco at the next stepping with new masks for the metal and via layers alone. Each revision's views go with that revision alone: the netlists, parasitics, timing views and chain lists of the layouts differ, while their abstracts, pins and outline are equal. ``make signoff`` builds all seven.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``horcajo_em.gds`` (cells and SRAM abstracts merged)
   * - Abstract
     - ``horcajo_em.lef``
   * - Timing, by corner
     - ``horcajo_em_slow.lib``, ``horcajo_em_typical.lib``, ``horcajo_em_fast.lib``, each written in a session with that corner alone
   * - Netlist
     - ``horcajo_em.v`` (final, scan stitched)
   * - Parasitics
     - ``horcajo_em.spef``
   * - Constraints
     - ``horcajo_em_func.sdc``, ``horcajo_em_shift.sdc``, as read for the revision (the fast grade's with clk at 914.2 ps)
   * - Scan chains
     - ``horcajo_em_scan_chains.txt``: chain, position from scan_in, clock and flip-flop of every scan flip-flop

Since release 1.1 the abstract of every revision blocks each layer that the block uses over the whole die, apart from the pins, so it no longer follows the routing and the revisions' abstracts are equal. The abstracts of release 1.0.2 drew the obstructions from the routed shapes.

The timing views leave out the block's internal exceptions that name a ``-through`` or ``-to`` point, as the model writer warns, so they can be pessimistic on the crossings. Each view is written from a constraint file without the port driver, so the clock port's driver is not counted into every arc.

Differences between the revisions
---------------------------------

The eco revision keeps the base's pins and pin order (``flow/horcajo_em.pins``), outline, power grid, SRAM places and clock tree, and moves no cell of the base. The LEF is therefore the same apart from its obstructions, and a chip floorplan made for one revision takes the other. The sign-off command's frozen table checks ports, pins, pin order, outline, clock tree, placement and the M8 and M9 layers against the base, and the own check ``grid_frozen`` checks every supply wire and the SRAMs.

The ECO removed the victim counter's two flip-flops and 30 cells that lost their loads, and added 124 cells: twelve pointer flip-flops, as new sinks of three existing clock leaves and in scan chain 4 (754 flip-flops instead of 744), and 112 gates. So the GDS, netlist, SPEF and timing views differ. The port timing differs by the few ps listed below, since the change is inside the engine and no port path runs through it. The scan chain list differs in chain 4, which a chip-level scan test must take from the eco revision's own list.

The lp revision keeps the base's pins and pin order, outline, power grid and SRAM places, so a chip floorplan made for the base takes it. The sign-off command's frozen table checks its ports, pins, pin order, outline and the M8 and M9 layers against the base's routed database, and the own checks ``grid_frozen`` and ``view_dropin`` check every supply wire and SRAM, and compare its abstract and timing views with the base's (``make view-dropin REVISION=lp BUILD=build/lp``). Everything inside differs: the netlist, the clock tree and its latency, the scan chain order, the parasitics and the timing views' values. The chip's scan patterns must come from the lp revision's own chain list, because the chains were stitched again after the clock tree and about half of the flip-flops changed the parity of their position.

The lp_eco revision is to the lp revision what the eco revision is to the base. The ECO script that made the eco revision runs on the lp revision's routed database, with SRAMs, pins, power grid and clock tree frozen. It removed the counter's two flip-flops and 19 cells that lost their loads and added 119 cells: twelve pointer flip-flops, four each as new sinks of three existing clock leaves, and 107 gates. Its repair swapped four cells of the lp layout to LVT and sized one register up, which moved it in its row. The sign-off command's frozen table checks ports, pins, pin order, outline, clock tree, placement and the M8 and M9 layers against the lp revision's routed database, and the own checks ``grid_frozen``, ``frozen_except`` and ``view_dropin`` check every supply wire and SRAM, the table's exceptions against the ECO's cell report, and the abstract and timing views against the base's. The pointers joined scan chain 3 (745 flip-flops instead of 743 with the counter's two gone) and chain 4 twice (752 instead of 744), so the chip's scan patterns for the lp_eco revision come from its own chain list.

The fast grade keeps the base's pins and pin order, outline, power grid and SRAM places, as the lp revision does, and the sign-off command's frozen table and the own checks ``grid_frozen`` and ``view_dropin`` check them against the base. Everything inside differs, and its timing views are those of a 914.2 ps clock, so a chip at 1093.75 MHz must take its netlist, parasitics, timing views, constraints and chain list from ``build/fast/views/``. The written constraints ``horcajo_em_func.sdc`` hold clk at 914.2 ps. The constraint files of the repository give the same period only with CORE_PERIOD=914.2 in the environment, as make sets it for ``REVISION=fast``. Its chains were stitched again after the tree, as in the lp revision.

The wide revision keeps the base's pins and pin order, outline and M8 and M9 straps, and the sign-off command's frozen table checks them against the base's routed database. Its SRAMs are six fakeram7_256x256 in three columns instead of twelve fakeram_256x128 in six, so its rows, lower straps, cells, clock tree and chains are its own, and ``grid_frozen`` does not apply. ``view_dropin`` compares its abstract and timing views with the base's. It runs at 937.5 MHz with the base's constraints, and its netlist, parasitics, timing views and chain list come from ``build/wide/views/``. Its chains on clk hold 746 flip-flops each, the 18 spare flip-flops among them.

The wide revision carries 366 spare cells for the victim-choice change in metal only, all LVT and marked dont_touch: 244 logic gates (INVx1, AND2x2, OR2x2, NOR2x1, NAND2x1, AO21x1, AO32x1, AO221x1, XOR2x2), 47 BUFx2 to isolate the nets that the change taps, 8 delay cells for hold (HB1xp67, HB2xp67), 18 scan flip-flops SDFHx1 on ungated leaves of clk and 49 tie-low cells that hold their inputs. Their instances are named ``spare_GROUP_FUNCTION_N``. They stand in seven groups: ``spare_victim_*`` at the engine's victim-choice registers, near the centre of the middle band, and ``spare_wayW_*`` at the slot selects of way W, by the foot of that way's SRAM column, each way's group with three of the flip-flops (``runs/wide_spares.png``). Their outputs are open, and the spare flip-flops' outputs reach only the next scan input. A change made from them must keep every placed cell, fill included, where it is, and rewires the spares' inputs and outputs in the metal layers; the chains and the clock tree stay as they are.

The wide_eco revision keeps every cell and filler of the wide layout where it is, with its master, and the wide revision's pins, pin order, outline, clock tree, power grid and SRAM places. The sign-off command's frozen table checks ports, pins, pin order, outline, clock tree, base layers and the M8, V8 and M9 layers against the wide revision's routed database, and the own checks ``grid_frozen``, ``route_changes`` and ``view_dropin`` check every supply wire and SRAM, every net's wires and the abstract and timing views against the base's. The masks that change are listed in ``horcajo_em_masks.txt`` among its views, from a comparison of the wide and wide_eco GDS layer by layer: M1 to M7 and V1 to V6, with every layer below M1 and V7, M8, V8 and M9 unchanged (``runs/wide_eco_masks.txt``). The change put 188 of the 366 spare cells to use: 125 gates, the twelve victim pointers on spare flip-flops, 29 buffers on the nets that it taps and 22 repeaters. Their instances keep their spare names (``spare_GROUP_FUNCTION_N``), and ``spare_changes.txt`` of the build folder, the change list, names the pointer that each spare flip-flop holds and every pin that the change moved. The old counter's two flip-flops and 26 gates drive nothing and stay placed, the counter held at 0 by its tied data inputs. The scan chains and the chain list are the wide revision's. The counter and the dead gates now capture constants, so their faults cannot be observed in capture, and a chip's scan patterns for wide_eco must be generated from its own netlist. The timing views differ from the wide revision's by the change's loads on the engine's nets, and the port timing by what ``view_dropin`` lists.

``view_dropin`` compares, for the abstract, the macro's name, class, size and origin, every pin's direction, use and port shapes by layer, and the obstruction area on each layer, and for each corner's timing view the library's units and conditions, the cells, pins, directions and every pin's arcs by related pin, timing type, sense and condition. These must be equal. The values of the arcs, the pin capacitances and limits and the cell area may differ, and the check lists the largest change of each kind. On the lp build that ``runs/`` record 12 describes, everything that must be equal was equal (273 pins, obstructions on 15 layers, 524 arcs in each corner), and the largest changes, lp less base, were:

.. list-table::
   :header-rows: 1

   * - Kind
     - Slow
     - Typical
     - Fast
     - Port
   * - Clock latency, late (ps)
     - +29.2
     - +15.5
     - +7.9
     - clk
   * - Clock to output, late (ps)
     - +149.5
     - +95.5
     - +65.2
     - ring_out_data[23], on mgmt_clk
   * - Output transition (ps)
     - +132.3
     - +65.4
     - +32.7
     - result_hit
   * - Setup (ps)
     - -394.7
     - -255.7
     - -179.7
     - ring_in_addr[0], on mgmt_clk
   * - Hold (ps)
     - -114.3
     - -78.2
     - -56.8
     - ring_in_data[0], on mgmt_clk
   * - Pin capacitance (fF)
     - +3.7
     - +3.7
     - +3.7
     - scan_out[1]

The ring's ports keep their 3.6 ns budget with these changes. result_hit's output buffer is a BUFx2 of RVT in the lp revision, as result_ptr's are in both, where the base's repair had made it LVT, so its output transition at a load above the specification's 10 fF is slower. The chip's timing must therefore be run with each revision's own views.

On the lp_eco build that ``runs/`` record 13 describes, ``view_dropin`` found everything that must be equal equal as well. Its largest changes against the base are those of the lp revision within 0.05 ps, apart from the late clock latency (+30.7, +16.7 and +8.8 ps at slow, typical and fast), which the four new sinks on each of three leaves add to, and the cell area (233.4 um2 under the base's instead of 245.6).

On the wide build that ``runs/`` record 15 describes, ``view_dropin`` found everything that must be equal equal. Its largest changes against the base at the slow corner are -15.0 ps of early clock latency at clk, +100.8 ps of clock to output at ring_out_data[17] on mgmt_clk, -501.4 ps of setup at ring_in_addr[0], -132.3 ps of output transition at result_valid and 86.3 um2 more cell area, the spare cells' 35.2 um2 among it.

On the fast build that ``runs/`` record 14 describes, ``view_dropin`` found everything that must be equal equal. Its largest changes against the base at the slow corner are +26.6 ps of late clock latency at clk, +125.3 ps of clock to output at ring_out_data[30] on mgmt_clk, -417.5 ps of setup at ring_in_addr[0], +132.4 ps of output transition at result_hit, +14.9 fF of pin capacitance at scan_out[7], and 144.4 um2 less cell area. The minimum pulse width at clk is 42.8 ps shorter.

Layout abstract of the SRAMs
----------------------------

The kit has no layout of the SRAM, so the merged GDS holds an abstract of it in each of the twelve places: the pins and supply rails of the SRAM's LEF, with the M4 supply rails trimmed to start 40 nm past the signal pins, where the LEF draws them 24 nm away. Chip integration replaces the cell ``fakeram_256x128`` with the memory's own layout, and in the wide revision the cell ``fakeram7_256x256`` in each of its six places, drawn in the same way. The block's DRC and LVS were run on the GDS with this abstract, so they rest on it and must be repeated on the chip with the real memory.

Timing views against the block
------------------------------

``make view-arcs`` compares each corner's timing view with the routed block. For each corner one session times the routed database with its SPEF, the functional constraints and the corner's Liberty, and a second session times the view alone in an empty top under the same constraints. The arcs compared are the setup and hold of every input and the late and early clock to output delay of every output. An input arc runs from the port to the register's check and is taken against the capture clock's edge, so it does not depend on how the input delay is referenced. A difference over 5 ps is listed with its reason. The check fails when an arc is found on one side only, or when the view is more than 5 ps optimistic for a reason other than an exception of the constraints.

``make view-arcs`` ran on the routed base, built from an empty folder at commit a362e50, and on the eco revision built on it at commit 7a0ed53 (runs/ records 07 and 08). In both, each corner gave 516 arcs on both sides, and 22 port arcs had no timing path in functional mode on either side (scan_en, scan_mode, scan_out, and the hold of both resets, which is a false path). Every other arc agreed within 5 ps, except the setup arcs of the two resets and their bounds to the scan bypass, which the view does not carry. The base's figures (the eco revision's differ by at most 0.2 ps):

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow, block / view (ps)
     - Typical, block / view (ps)
     - Fast, block / view (ps)
   * - rst_n setup
     - 109.4 / -70.6
     - 75.9 / -59.7
     - 55.7 / -55.0
   * - mgmt_rst_n setup
     - 184.2 / 50.4
     - 127.4 / 24.7
     - 93.8 / 8.8

The block bounds each reset to one period of its clock with the clock's latency ignored (``set_max_delay -ignore_clock_latency``), and it also times the reset to the scan bypass gate of the synchronizer, which has no clock. The view carries neither exception. It gives a setup arc against the clock pin, which counts the clock's latency to the synchronizer, so it allows the reset to arrive 85 to 180 ps later than the block's own bound. The chip must constrain the release of both resets at its own level.

Clocks and resets
-----------------

clk (937.5 MHz, and 1093.75 MHz in the fast grade) and mgmt_clk (125 MHz) enter on their own pins and are asynchronous to each other. The block has its own clock trees, with 191 to 206 ps of insertion on clk at SS in the last routed run. Port budgets count from the mean clock arrival at the block's registers, so the chip's tree must balance to that latency. Both clocks must run while the resets are held. rst_n and mgmt_rst_n are asynchronous and independent. At power-up both must be held low for at least 8 mgmt_clk cycles.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget at the pin
   * - key_valid, key_data
     - west
     - input arrives by 430 ps after the clock
   * - learn_valid, learn_op, learn_key, learn_ptr, learn_ready
     - west
     - input by 480 ps, output needed with 530 ps left
   * - result_valid, result_hit, result_ptr
     - east
     - output needed with 530 ps left
   * - ring_*, ring_node_id, mgmt_clk, mgmt_rst_n
     - north
     - 3.6 ns each way on mgmt_clk; ring_node_id is static
   * - clk, rst_n
     - west, between key and learn
     -
   * - scan_en, scan_mode, scan_in, scan_out
     - south
     - 4.0 ns each way at the 100 MHz scan clock

The fast grade keeps the same budgets at the pins in ps, so the neighbours keep their share of its shorter period. Every input is timed with a BUFx4_ASAP7_75t_L driver and every output with a 10 fF load. The pin order file written by the floorplan keeps the pin order between revisions.

Power
-----

VDD and VSS pins are on M9. The block was signed off with one bump per rail every 50 um, the two rails' lattices offset by 25 um. The static drop inside the block is judged against 3% of 0.7 V with each SRAM at 6 mW, and at 7 mW in the fast grade, whose cells also draw more at its faster clock. The worst rail dropped 1.90% in the 937.5 MHz revisions and 2.22% in the fast grade (runs/ record 14). The wide revision's six SRAMs are taken as 12 mW each, the same 72 mW in all, and its worst rail dropped 1.89% (VDD, runs/ record 15). The drop of the chip grid up to the bumps comes on top, so the chip budget must leave room for the block's share.

Test
----

Eight scan chains: chains 0 to 6 on clk and chain 7 on mgmt_clk, scan_in[i] to scan_out[i]. The order of each chain is given by the revision's ``horcajo_em_scan_chains.txt``. Chains invert, because the scan flip-flop has only an inverted output. Shift at 100 MHz with scan_mode = 1 and scan_en = 1. scan_mode = 1 also bypasses both reset synchronizers, so the tester drives rst_n and mgmt_rst_n directly. scan_out is 0 in functional mode.
