Integration notes
=================

horcajo-em is delivered as one hardened block, ``horcajo_em``, with twelve SRAMs inside. Chip integration places 32 copies, two per pipe. This document lists the views, what the block expects from the chip around it, and what the chip must check at its own level.

Views
-----

Two revisions are delivered: the base and the eco revision, whose victim choice uses a pointer per way (see the specification, section "Victim choice in the eco revision"). ``make views`` builds the base's hand-off views into ``build/horcajo_em/views/`` from its routed database, and ``make views REVISION=eco BUILD=build/eco`` the eco revision's into ``build/eco/views/``, from the ECO applied to the base's routed database. ``make signoff`` builds both.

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
     - ``horcajo_em_func.sdc``, ``horcajo_em_shift.sdc``

The timing views leave out the block's internal exceptions that name a ``-through`` or ``-to`` point, as the model writer warns, so they can be pessimistic on the crossings. Each view is written from a constraint file without the port driver, so the clock port's driver is not counted into every arc.

Differences between the revisions
---------------------------------

The eco revision keeps the base's pins and pin order (``flow/horcajo_em.pins``), outline, power grid, SRAM places and clock tree, and moves no cell of the base. The LEF is therefore the same apart from its obstructions, and a chip floorplan made for one revision takes the other. The sign-off command's frozen table checks ports, pins, pin order, outline, clock tree, placement and the M8 and M9 layers against the base, and the own check ``grid_frozen`` checks every supply wire and the SRAMs.

The ECO removed the victim counter's two flip-flops and 30 cells that lost their loads, and added 124 cells: twelve pointer flip-flops, as new sinks of three existing clock leaves and in scan chain 4 (754 flip-flops instead of 744), and 112 gates. So the GDS, netlist, SPEF and timing views differ. The port timing differs by the few ps listed below, since the change is inside the engine and no port path runs through it. The scan chain list differs in chain 4, which a chip-level scan test must take from the eco revision's own list.

Layout abstract of the SRAMs
----------------------------

The kit has no layout of the SRAM, so the merged GDS holds an abstract of it in each of the twelve places: the pins and supply rails of the SRAM's LEF, with the M4 supply rails trimmed to start 40 nm past the signal pins, where the LEF draws them 24 nm away. Chip integration replaces the cell ``fakeram_256x128`` with the memory's own layout. The block's DRC and LVS were run on the GDS with this abstract, so they rest on it and must be repeated on the chip with the real memory.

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

clk (937.5 MHz) and mgmt_clk (125 MHz) enter on their own pins and are asynchronous to each other. The block has its own clock trees, with 191 to 206 ps of insertion on clk at SS in the last routed run. Port budgets count from the mean clock arrival at the block's registers, so the chip's tree must balance to that latency. Both clocks must run while the resets are held. rst_n and mgmt_rst_n are asynchronous and independent. At power-up both must be held low for at least 8 mgmt_clk cycles.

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

Every input is timed with a BUFx4_ASAP7_75t_L driver and every output with a 10 fF load. The pin order file written by the floorplan keeps the pin order between revisions.

Power
-----

VDD and VSS pins are on M9. The block was signed off with one bump per rail every 50 um, the two rails' lattices offset by 25 um. The static drop inside the block is judged against 3% of 0.7 V with each SRAM at 6 mW. The drop of the chip grid up to the bumps comes on top, so the chip budget must leave room for the block's share.

Test
----

Eight scan chains: chains 0 to 6 on clk and chain 7 on mgmt_clk, scan_in[i] to scan_out[i]. Chains invert, because the scan flip-flop has only an inverted output. Shift at 100 MHz with scan_mode = 1 and scan_en = 1. scan_mode = 1 also bypasses both reset synchronizers, so the tester drives rst_n and mgmt_rst_n directly. scan_out is 0 in functional mode.
