Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who had only the requirements and the plan. A second review of the plan later added the cases S1 to S5, the review of the eco revision the cases E1 to E7, the review of the lp revision the cases L1 to L15, the review of the lp-eco revision the cases P1 to P11 the review of the fast grade the cases F1 to F10, the review of the wide revision the cases W1 to W9 and the review of the wide_eco revision the cases R1 to R21. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``), with the section of the run in parentheses where one section holds the case. Murphi models are run by ``make model``, which also switches off each rule that a model needs and expects a counterexample. Where no bench run shows a case, the last column says so and names what the case rests on instead: a model, a sign-off check, one of the project's own checks, a run record or the structure of the design.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A flush arrives while a chain or a write from a held row is pending. The sweep zeroes the table, and the engine then resumes from its stale row and writes flushed entries back.
     - serious
     - A flush starts its sweep only when the engine is idle. Queued requests are served after the sweep.
     - test=flush (flush_in_chain, flush_after_learn); pipeline model, which fails with ``FLUSH_WAITS_FOR_IDLE`` switched off
   * - R2
     - Clock-gate enables miss load events. Counters gated by their increment see no edge during a synchronous reset, and stage K gated by key_valid keeps the previous key when a probe is injected.
     - serious
     - Every gate's enable covers every event that loads its registers, reset included. Stage K opens on a key or a probe.
     - test=core_reset (counters_after_core_reset) for the counters; test=gate (learn_after_lookup) for a probe right after a lookup; sign-off gatesim, which repeats every run on the netlists from random starts
   * - R3
     - A management reset just after a software learn is raised resets the window while the core still sees the request, and the core queues a torn key.
     - serious
     - The core copies request data when it first sees the request and works only from the copy.
     - test=mgmt_reset (mgmt_reset_after_software_learn); message model
   * - R4
     - The kit's SRAM model ORs a write into the old word, so a delete cannot clear a valid bit and a sweep cannot clear unknown contents.
     - serious
     - The project's own model of the macro replaces the whole word, starts unknown and reads unknown with ce_in low. It is used in every simulation and named for sign-off.
     - test=update (delete) for a cleared valid bit; test=flush (sweep_full_table) for a sweep over a full table. The bench runs two-state, so clearing unknown contents rests on the own four-state check (``make xcheck``), which starts the netlist and the SRAM model unknown.
   * - R5
     - The last dropped entry and the queue level cross without a snapshot, so software can read fields of two different drops.
     - minor
     - They are copied with the counters into one holding register on a snapshot.
     - test=chains (chain_with_drop, chain_with_gaps) reads the drop fields and the queue level from a snapshot after each drop and rebuilds the dropped key from them. No run lands a second drop between a snapshot and its reads, so the tear itself rests on the structure.
   * - R6
     - The in-flight pointer is read live at M, so a moving key can return the next victim's pointer.
     - minor
     - The in-flight hit and pointer are registered at A and carried to M.
     - test=chains (moving_key, chain_with_gaps), which looks up the moving keys around each step. The ports do not show which key is in flight, so the case is hit with high probability, not for certain. Pipeline model, which fails with ``FLIGHT_COMPARE_AT_A`` switched off.
   * - R7
     - The relocation loop's wire from a row register beside the read-data pins to the farthest bank is 240 to 275 um, and SRAM hold padding lands on the loop.
     - serious
     - Row registers at the foot of each column in the middle band, columns ordered so that a step crosses at most two columns, hold padding ahead of the address mux.
     - No bench run. The loop's path group in the placed and routed timing at SS (run records First placement at five ways, and Six ways from placement to a whole sign-off run) and sign-off's slack check.
   * - R8
     - The free-running victim counter switches the slot select at idle, so the T_w trees and the write word toggle with no traffic.
     - serious
     - The counter reaches the select only during a chain, and the write word is forced to zero outside granted writes.
     - No bench run checks the select. The own check ``idle_power`` measures idle against full-load power on the netlist, with activity from test=workload's full-rate and idle windows, so it bounds the outcome, not the select itself.
   * - R9
     - No WAYS from 4 to 6 reaches 48,000 cells by the plan's own estimate, while the floorplan was drawn for five ways.
     - minor
     - Cells counted at the first synthesis per unit, WAYS chosen from it, and every script drawn for WAYS columns.
     - No bench run. Run record First synthesis and the number of ways.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reset that falls just before a clock edge leaves the synchronizer's output falling at once, so synchronously reset registers of one group see it at different edges. A software learn can then be taken with half-cleared data, and clock-gate enables driven by the reset share the hazard.
     - serious
     - The asynchronous clear stops at the reset synchronizer's first two flip-flops. Two plain flip-flops follow in each domain before any synchronous reset or clock-gate enable, so assertion follows the clock too. The scan bypass is an instantiated cell, so synthesis cannot merge the raw reset into the logic it resets.
     - The race rests on the structure and on sign-off's crossings check (reset scheme: the raw reset reaches only the synchronizer), since a zero-delay simulation cannot show it. test=mgmt_reset (mgmt_reset_after_software_learn) covers the behaviour after the reset.
   * - S2
     - A read-window access takes the next empty slot while a chain waits with its row held, overwrites the row register, and the next step writes another bucket's row back.
     - serious
     - A read is served only by an idle engine (no request, pending write or entry in flight), ahead of the next queued request.
     - test=windows (read_during_chain, read_during_sweep); pipeline model, which fails with ``READ_WAITS_FOR_IDLE`` switched off
   * - S3
     - After a management reset, a new software learn raises the request again while the core still works on the old one, so the old acknowledge is taken for the new request or the new data overwrites the old.
     - serious
     - A request withdrawn while the core works on it is finished without an acknowledge, and the core looks at the request level again only afterwards. A copy is used only if the request is still up three cycles later, since a level seen late can carry data that a second management reset has cleared.
     - test=mgmt_reset (mgmt_reset_after_software_learn, software_learn_after_mgmt_reset); message model
   * - S4
     - A core reset during a snapshot changes the holding register while the management side copies it, and done is set with torn data because news of the reset arrives later.
     - serious
     - The core holds its reset flag for at least 31 cycles and until the management side clears it. done is set only if the synchronized flag is still clear three mgmt_clk cycles after the copy, else error.
     - test=snapshot_reset (snapshot_with_core_reset at several delays); message model
   * - S5
     - The effect of clearing learn enable was not defined.
     - minor
     - Settled in the interface document: learn_ready is held at 0 for port requests, while queued requests and software requests are still served.
     - test=enables (learn_enable_off)

The message model also found that a clear left high from an earlier core reset could drop a later reset's flag at once, and, once that was fixed by taking only a rising clear, that the rule deadlocked while the management side held the clear for as long as it saw the flag. The clear is now a pulse (doc/models.rst).

Review of the eco revision
--------------------------

The functional ECO's victim choice (a two-bit pointer per way) changes the architecture, so it was reviewed in the same way, against the requirements, the specification, the interface document, the RTL and the ECO's RTL patch. Bench runs of the eco revision are those of its own bench. Its victim test runs after the chains test in one simulation (``+test=chains +then=victim``) and is named test=victim below. Model tests are those of the reference model, run by ``pytest model``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A chain step finds two free slots in its bucket. Neither document said which one it writes, so the eco rule predicted the slot index of each later eviction but not the resident that it moves.
     - medium
     - Both documents name the slot: the lowest-numbered free slot, as the RTL writes in both revisions.
     - Model test test_chain_end_takes_lowest_free_slot, with both rules, in which the chain ends in a bucket whose slots 1 and 3 are free. test=chains (chain_end_two_free) in both revisions, where a chain of one move ends in a bucket of way 1 whose slots 1 and 3 are free, and the read window must show the displaced resident in slot 1 and slot 3 still free, and chain_of_three_end_two_free, where a chain of three moves ends in a bucket of way 3 whose slots 0 and 2 are free. Both fail on a copy whose chain end takes the highest free slot (``make chain-end-reversed``).
   * - E2
     - After a drop, "its place and pointer are kept" could name the way that displaced the entry (w) or the way whose full bucket refused it (w+1).
     - low
     - The interface document names the way and bucket from which the sixteenth move displaced the entry, with its quotient in that way, which is what the drop registers take from the entry in flight. The specification says the same of the step.
     - Model tests test_chain_of_sixteen_moves_ends_in_drop and test_eco_chain_of_sixteen_moves_at_six_ways (way 3, and the entry that was in slot 3 before the sixteenth move). test=chains (chain_with_drop) rebuilds the dropped key from DROP_PLACE and DROP_SLOT with the inverse of the named way, and test=victim (pointers_of_every_way) compares the dropped entry with the one that the pointers give.
   * - E3
     - The specification wrote P[w-1] without "modulo WAYS", and the models document's 16-move chain is at five ways, where no skip falls at the wrap. At six ways, from every pointer at 0 and every bucket full, step 7 is in way 0 and skips because P[5] = 2 = P[0] + 1.
     - low
     - Both documents write the way before as (w - 1) modulo WAYS, and the specification gives the six-way chain as an example. The reference model already gave that chain, so the rule was not changed.
     - Model test test_eco_chain_of_sixteen_moves_at_six_ways checks the slots 0, 1, 0, 1, 0, 1, 2, 3, 1, 2, 1, 2, 3, 0, 2, 3, the skips at steps 2, 4, 6, 7 and 8, the pointers 0, 1, 3, 0, 2, 3 and the drop at step 17. test=victim (pointers_of_every_way) passes from way 5 to way 0 twice in each of its three 16-move chains, reads every slot back, and counts the steps in way 0 that skip after a step in way 5 (two in the last run of the eco revision), failing if there are none.
   * - E4
     - "A step into a full bucket of way w displaces slot P[w]" includes, read literally, the step that drops after 16 moves, which displaces nothing.
     - low
     - Both documents limit the rule to the first 16 steps of a chain and say that the drop changes no pointer.
     - Model test test_eco_chain_of_sixteen_moves_at_six_ways (P[4] is 2 after the drop in way 4). test=victim (pointers_of_every_way), whose next chain starts from the pointer that the drop left.
   * - E5
     - Neither document said which scan chain the twelve pointer flip-flops join, nor that every flip-flop inverts, so the inversion of a chain follows its length.
     - low
     - The specification says that the ECO script links the pointers, in order of x, into one chain of clk ahead of that chain's nearest flip-flop, that the counter's two flip-flops leave their chains, and that the scan shift check reads the eco revision's chain lengths. The interface document gives the inversion by length. The chain and its lengths are figures of the ECO run.
     - Own check scan_shift of the eco revision, in its ``make signoff``, not yet run on the eco revision.
   * - E6
     - No derivation of the ECO's cell count against the limit of 300 cells added or moved.
     - low
     - The specification estimates 92 cells added and about 4 removed, and gives a trial of the ECO script on an earlier base layout (127 added, 14 registers rewired, 28 removed, none moved). The figures of the ECO run are in its run record.
     - Sign-off goal cells_changed (cells added plus cells moved, at most 300) of the eco revision's sign-off configuration, not yet run on the released base.
   * - E7
     - Read literally, "skips the slot that the previous step filled" names a slot of the bank before, which a step can never choose, so the rule is empty. The specification took the slot-index reading without saying that it chose one.
     - low
     - The specification says that it reads the slot as a slot index and why: it is the reading under which the skip changes a choice, the slot that the chain filled in the same way on its previous pass is not chosen at the next pass anyway, and its state is held in the pointers.
     - No test decides a reading. The documents, the model tests above and the victim test all apply the slot-index reading.

The review found no fault in the claim that the skip needs no register of the slot filled (worked by hand, and compared with a model that keeps that slot in a register over 20,000 random sequences at each of four, five and six ways), in the timing of the select, or in requests that arrive during a chain. The model test test_eco_skip_needs_no_register makes the same comparison in the project, between the reference model's rule and the pointer-only form of the RTL, over random fills to 20 drops at four, five and six ways.

Review of the lp revision
-------------------------

The plan of the low-power layout (the specification's section Low-power layout) was reviewed against the requirements alone, before the lp revision's layout was built by make. Figures from trial stages on scratch copies of the flow stood in the plan where it was reviewed. The lp revision has no bench of its own: the locked bench runs on the RTL, which is the base's, and sign-off's gatesim runs it on the lp netlists.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The chains are ordered by the leaves' clock arrival at SS, but shift-mode hold is tightest at FF, where a hop between leaves must also cover the 8 ps uncertainty, the routed margin and the derate on the clock path that the two leaves do not share. Gated leaves, which scan_en opens in shift mode, scale differently from buffer leaves.
     - medium
     - The order stands, and every hop that misses hold at either corner is padded by the routed hold repair, which counts in the scan class of the hold buffers.
     - Sign-off slack (hold in shift mode at SS and FF). Own check hold_buffers, scan class. Own check scan_shift on the lp netlist.
   * - L2
     - The latest leaf comes first in each chain, so the first flip-flop after scan_in, anywhere in the core, has the latest clock, and its hold from the port is short by most of that leaf's insertion delay. The hop into the kept last flip-flop can run from an early leaf to a later one.
     - high
     - The first flip-flop of each chain is padded by the pass for scan inputs from the ports, with the delay cell that its shortfall needs, and the routed repair pads what remains. The last flip-flop stays, so that no chain ends on a synchronizer's first stage.
     - Sign-off slack (hold in shift mode at FF on the paths from scan_in). The route_eco stage's log, which counts the port scan pads.
   * - L3
     - Every hop inverts, so a flip-flop's value relative to scan_in depends on the parity of its position. The reorder moves most flip-flops, and the base's chain list or patterns would load about half of the lp revision's flip-flops inverted, with nothing at the ports to show it.
     - high
     - The lp revision writes its own chain list (chain, position, clock and instance, in the base's format) once the chains are stitched again, and make copies it into the views as ``horcajo_em_scan_chains.txt``. The integration notes say that each revision's patterns come from its own list.
     - Own check scan_shift on the lp netlist, which shifts every chain and compares every bit against the list's order.
   * - L4
     - Arrival order has little to do with place, so the hops between leaves could cross the core, add some 40 to 60 mm of wire on the flip-flops' functional outputs, and cost up to 0.5 mW at full load.
     - high
     - Within an arrival step of 4 ps the nearest leaf comes next, and within a leaf the nearest flip-flop. Measured on a trial layout, the chains' links add up to 19,145 um against 28,955 um for the base's strips, with 107 links over 20 um against 215.
     - The run record of the lp revision, which gives the chains' wire length for both revisions.
   * - L5
     - Padding at an SRAM address pin after the address mux would sit inside the relocation loop, and one delay cell may not cover a 40 ps shortfall.
     - high
     - The SRAM pass never pads a net of the loop: it pads the first pin of the short path, counted back from the SRAM, that is off the loop, as in the base. Only the cell is chosen anew, with the setup reserve of 60 ps at that pin. A pin that is still short is padded again in the next round, and the repairs hold the loop's nets while they run.
     - Sign-off slack, relocation path group at SS, and hold at SS and FF on every SRAM input in both modes.
   * - L6
     - The threshold swap leaves many paths at 30 ps by the flow's extraction, and sign-off's extraction and derates read differently. The relocation loop is the path that the functional ECO lengthens.
     - high
     - Each swap is timed after it is made, in both corners, and undone if its paths fall under 30 ps or its hold under the routed margin or under what it was. The constraints that the flow times carry the specification's derates. The relocation loop's slack is reported for both revisions. The ECO is not carried onto the lp revision in this release.
     - Sign-off slack at SS, TT and FF in both modes. The run record, with the relocation loop's slack of both revisions.
   * - L7
     - The twelve SRAM clock buffers are placed by the flow's own script, not by the tree builder, and a swap to RVT would delay every SRAM's edge and take hold from every SRAM input.
     - high
     - The swap leaves out every cell that drives a clock net, which includes the SRAM clock buffers, and every clock gate.
     - The lp netlist, whose twelve SRAM clock buffers are BUFx12 LVT as in the base (run record). Sign-off slack, hold at FF.
   * - L8
     - Barring SLVT clock gates makes the gated leaves later than the ungated ones and the SRAMs, which costs hold on paths into gated registers and moves the loop's launch.
     - medium
     - The bar was built and timed on its own in a trial. The tree builder balances the gated branches, and the hold buffers after global routing fell from 881 to 735.
     - The run record of the lp revision: hold buffers by class, skew and latency, and the idle power.
   * - L9
     - The platform bars the kit's delay cells for a reason that the plan does not name: pin access, a rule class, a corner without Liberty, LVS, or a weak drive against the limits. A later resize can turn a delay cell into a buffer.
     - medium
     - The delay cells have Liberty at SS, TT and FF and layouts in the kit. They are placed only by hold repair and the SRAM pass, and the report counts hold buffers by the name of the pass that placed them, whatever cell they became.
     - Sign-off drc, lvs and electrical on the lp layout. Router violations after detailed routing and after the routed repair. Own check hold_buffers.
   * - L10
     - Synthesis at high effort could merge, duplicate or remove registers or recode state machines, which breaks register matching and the ECO script's queries.
     - high
     - The synthesis script keeps every register under its RTL name in its own polarity in both efforts. No functional ECO is built on the lp revision in this release.
     - Sign-off equiv and rtl on the lp netlist. The ECO room report on the lp layout.
   * - L11
     - The denser placement crowds the 20 x 20 um square kept for the metal ECO below the base's 279 um2 free.
     - medium
     - The lp revision places a second time with a screen over the square, 1 um wider on each side, held to 30%.
     - ``flow/report_eco_room.tcl`` on the lp layout, against the base's free area, with the leaves' sinks and slew.
   * - L12
     - The denser placement can overflow global routing and raise the cells' current per rail in the middle band.
     - medium
     - The reserve stays as in the base, and the global route stage fails on any edge over its adjusted capacity. Trials at 0.52 and 0.55 ended with none or with one or two edges over, depending on the other settings, so the density is taken only with the settings of a layout that routed clean.
     - The global route stage of the lp build. Sign-off ir with the base's bump sources.
   * - L13
     - The abstract's obstructions follow the routing, so the lp revision's would differ from the base's and the chip's router could route over its metal.
     - medium
     - Every revision's abstract blocks each layer in use over the whole die, so the abstracts do not follow the routing. An own check compares the lp revision's abstract and timing views with the base's.
     - Own check view_dropin. Sign-off frozen, which compares ports, pin shapes and order, outline and the M8 and M9 wiring with the base's routed database.
   * - L14
     - The lp settings are chosen inside the stage scripts of the frozen base, so a wrong branch would change the base's database and the ground that the ECO stands on.
     - medium
     - Every lp setting is taken only when the revision is lp. The base and eco revisions are rebuilt and compared with their release.
     - The run record of the lp revision, which compares the base's and the eco revision's DEF, netlist and SPEF with those of release 1.0.2.
   * - L15
     - The area and power budgets do not add up from separate trials.
     - medium
     - The figures are those of one lp build by make, with power simulated on its routed netlist over the bench's windows.
     - Own checks idle_power and hold_buffers, sign-off goals (cell_area_um2), and ``make power-breakdown`` on the lp build.

Review of the lp-eco revision
-----------------------------

The plan of the ECO on the low-power layout (the specification's section ECO on the low-power layout) was reviewed against the requirements alone, before the ECO script ran on the lp revision's database. Its figures came from queries of the lp build's final database. Each fix below is in the specification's section, in the ECO script or in the own checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - An exceptions check that compares the frozen table with every cell of the ECO's report fails on the added gates, which need no exception. Narrowed until it passes, it would leave a cell that the repair resizes or moves without one.
     - high
     - The exceptions are the removed cells and the new registers. The own check frozen_except fails on an entry that names neither and on a removed cell or new register without an entry. Resized and moved cells are listed in the report, count as changed, and are excepted only where the sign-off command's frozen check names them.
     - Own check frozen_except in both ECO revisions, which fails on a planted stale entry (``make frozen-except-fault``). Sign-off frozen and goals.
   * - P2
     - Four more sinks raise leaf 23's pin count by 29%, not a sixth, and pointers on leaves 23 and 25 add 14 to 31 um of clock wire, which moves the arrival of the leaf's other sinks.
     - medium
     - The plan gives the true figures. Every leaf is judged by the sign-off command's slew and capacitance checks, and the new sinks' paths by its setup and hold.
     - Sign-off electrical and timing of the lp-eco revision. The run record of the lp-eco revision, with each joined leaf's slew and arrival.
   * - P3
     - The leaves arrive within 7.3 ps, not 7 ps, before the new clock wire, and no hold budget is worked for a short path from victim_slot on leaf 27 to a pointer on leaf 23.
     - low
     - The plan states the skew. The routed repair pads short paths into the pointers with the lp revision's delay cells.
     - Sign-off hold at SS and FF in both modes. The run record's hold paths.
   * - P4
     - The leaf rule does not make groups of four. A group of one or three flips its chain's inversion, so a chain list whose polarity is carried over from the lp revision would be wrong.
     - medium
     - The ECO script writes the chain list from the chains that it stitched, and the scan shift check takes each chain's length and inversion from it.
     - Own check scan_shift, which shifts every chain of the lp-eco netlist at its listed length.
   * - P5
     - The scan shift check follows the chain list, so a pointer left out of the chains and out of the list would pass.
     - medium
     - The scan shift check fails when the list does not name every scan flip-flop of the netlist exactly once.
     - Own check scan_shift in every revision, which fails on a list that names one flop by another name (``make check-faults``).
   * - P6
     - In chain 2 a leaf at 254.0 ps precedes one at 254.4 ps, so the stitch order is no proof of hold on the new scan hops.
     - low
     - The lp stitch counts leaves within 4 ps as equal, as the plan now says. Hold of the new hops is left to repair and sign-off.
     - Sign-off hold in shift mode at SS and FF.
   * - P7
     - The routed repair is not limited to the ECO's paths, so paths of the lp layout under the margins would become repair work and changed cells.
     - medium
     - None needed: before the ECO the lp layout has +29.6 ps of setup and +6.1 ps of hold by the flow's extraction, above the 20 ps and 2 ps margins. The plan states it.
     - The lp revision's route_eco figures (runs/ record 12). The lp-eco ECO stage's repair log and cell report.
   * - P8
     - A resize to a wider cell with every other cell held cannot stay in place, and the plan left resizes out of the 300-cell count.
     - medium
     - A resize that shifts a cell counts as a move. Resizes in place are reported beside the count.
     - Sign-off goal cells_changed. The ECO's cell report, by kind.
   * - P9
     - The value-way registers' outputs lie on the loop, and the pointers' load enables add a pin to each. The loop has 11.3 ps above the repair's 20 ps setup margin by the flow, and the repair holds the loop's nets.
     - medium
     - The plan names the loop's nets that gain a load. The loop is reported before and after the ECO by the flow and at sign-off. If it missed, the fix would be to drive the new load from a buffer off the loop.
     - Sign-off slack of the relocation group. The run record of the lp-eco revision, with the loop before and after.
   * - P10
     - Per-way pointers give ten flip-flops at five ways, not twelve.
     - low
     - None needed: WAYS is 6 (section Size and number of ways), so twelve. The plan states it.
     - Sign-off rtl and equiv. The ECO's cell report, with 12 new registers.
   * - P11
     - The requirement lets new flops join clock-gate leaves, and the plan puts them on ungated leaves.
     - low
     - The plan keeps the eco revision's reading: the pointers load at evictions and at a core reset, and no gate of the engine opens for both, so they join existing ungated leaves of the tree.
     - Test=chains (then=victim) and test=core_reset on the netlists by sign-off gatesim.

The review found no fault in the room's capacity (281 um2 free against about 0.1 um2 for each of the eco revision's 124 cells) or in chain 3's parity after the counter's two flip-flops leave it. A run end that is a chain's last flip-flop was not worked, because the plan gives no chain lengths. The ECO script takes only a run end with a flip-flop after it.

Review of the fast grade
------------------------

The plan of the fast grade (the specification's section Fast grade) was reviewed against the requirements alone, before the first layout of the fast revision. Its figures came from the base's routed database timed at 914.2 ps by the flow's extraction, from runs/ records 09 and 12, and from a bench run of the sign-off command at +period_ns=0.9142. The review found the loop table, the power table and the drop estimate to add up as printed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The lp measures that the power table counts saved 224 uW at the fast clock in the lp trial (9.21 to 9.02 mW at 937.5 MHz), not 311 uW. With the table's own increases the total is 10,707 uW, 43 uW under the bar, and the table has no line for the SLVT cells that the speed adds. At 60% more internal energy, SLVT cells carrying more than 72 uW would take the block over 10.75 mW.
     - high
     - The table starts from the lp trial's 10,523 uW and has a line for the SLVT cells. The plan holds SLVT to 10% of cells and names the measure that pays for any excess: the lp revision's threshold swap to RVT on the routed layout, where setup keeps the routed margin and 10 ps more.
     - Own check idle_power at 0.9142 ns with the 10.75 mW bar. The run record's power by class.
   * - F2
     - Reading CORE_PERIOD in the functional constraints leaves the base, eco, lp and lp_eco revisions and CI without a period, and the workload arguments of idle_power change for every revision.
     - high
     - None needed for the period: the constraints set 1066.7 ps and take CORE_PERIOD only where it is set, which make does by revision and the fast grade's sign-off configuration does for its func mode. The plan now says so. The released revisions' power check runs the base's design file, whose workload run has the same arguments as before.
     - The four released revisions rebuilt by make after the change and compared with release 1.2's build, file by file (run record of the fast grade). CI's bench and early runs on the base.
   * - F3
     - An SRAM address pin ends both the loop and the short lookup path through the address mux. A hold pad after the mux that buys 14 ps at FF costs about 28 ps at SS, the whole gain of split drivers, and no setup pass follows the last hold pass.
     - medium
     - The flow holds the loop's nets during every hold repair, so the pads go on the lookup, sweep and engine address paths ahead of the mux and on the write data at the SRAM, as in the base. The plan now says so.
     - The loop's slack after the routed repair by the flow and at sign-off. The hold buffers by class in the run record.
   * - F4
     - The worst path at 914.2 ps on the base's layout is learn_valid into the queue's level counter (-55.8 ps), a five-bit count whose carry restructuring saves 25 to 50 ps. The plan offers no measure for the rest of the path.
     - medium
     - The plan names the path and its budget: 914.2 - 480 - 30 ps from the mean clock arrival, with the input buffer, the wire from the west edge and the count. Synthesis at the fast period and the timing repairs work on it as on the loop. A miss after layout is recorded with its path and listed.
     - The first placed run's report from learn_valid. Sign-off port budgets and setup.
   * - F5
     - Seven ports need 1,041.67 Mpps. With one cycle in 21 given to updates, 1,093.75 MHz gives 1,041.67 Mpps, below the 1,041.7 target, and the target is met only through rounding.
     - low
     - None needed: the bench's workload presents a key in every cycle of its full-rate window and measures the lookups, so the figure is the clock rate. At +period_ns=0.9142 it gave 1,094.1 Mpps. The updates use the cycles that the ports leave empty, which the period's derivation keeps at 4.8%.
     - The sign-off bench's figure bench_lookup_mpps at 0.9142 ns (goal at least 1,041.7).
   * - F6
     - The drop estimate of about 2.2% is judged against the whole 3%, but the limit is shared between the block and the chip, whose grid also carries 7/6 of its current at the fast clock.
     - medium
     - The locked limit is 3% for the block, as for the base. The integration notes give the fast grade's drop beside the base's, so that the chip can keep its own drop within what remains.
     - Sign-off ir at 7 mW per SRAM. The integration notes.
   * - F7
     - The loop and port budgets take the base tree's latencies, but the fast revision builds its own tree with x4 clock gates. The result port has 51.7 ps in the base, and the result registers' leaf latency costs it ps for ps.
     - low
     - The run record gives the fast tree's latencies at the row, result, key and SRAM clock pins, and the port budgets are judged on them.
     - Sign-off port budgets and port skew. The run record.
   * - F8
     - The synthesis estimate has ideal clocks, so it can pass the ripple carry, which then misses by 54.5 ps after routing.
     - low
     - The run record gives the logic depth of the counters' bits 28 to 31 in the fast netlist and their routed slack.
     - Sign-off setup. The run record's counter path.
   * - F9
     - SLVT rises about 2.6 times, and no corner is given for the idle bar. At SS and 100 C, leakage above 0.23 mW would take the idle share over 15%.
     - low
     - The idle share is judged at the typical corner, as in every revision (section "Where the base's area and power go"). The plan now says so.
     - Own check idle_power, which reports the leakage share at the typical corner.
   * - F10
     - The fast grade has no ECO revision and keeps no loop margin for the victim-choice ECO, which would add about 50 ps to the loop.
     - low
     - The fast grade is released without the ECO, as the plan now says. The ECO keeps the slot select a register, so the loop gains loads and no gate: on the base it cost the loop 0.1 ps (runs/ record 08). An ECO revision of the fast grade would be a job of its own.
     - None in this release.

The review found no fault in the loop table's sums, in the drop scaling or in the key input's and result output's slack on the base's layout.


Review of the wide-SRAM derivative
----------------------------------

The plan of the wide revision (the specification's section Wide-SRAM derivative) was reviewed against the requirements alone, before the first layout that decided anything. Its figures came from the kit's LEF and Liberty of fakeram7_256x256, the technology LEF and its track grid, and the base's records. The review worked the whole-row write through a delete and a learn that hits after a relocation step, a flush and the clear after a core reset, and found the held row current and the sweep's zeros masked as the plan says. It recomputed the channel tracks, the loop span with the row registers at the column feet, the current per strap, the spare counts and the SRAM orientations, and found them as printed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The plan places the row registers at the column feet for the loop but in the channels for the channel count. A row register of way 0 beside its read pins (x 14, y 2 to 39 um) is 166 to 203 um from the engine, and the loop then spans 267 to 304 um, not the 220 um on which the +100 ps rests.
     - medium
     - The plan now says where the placer puts them, in the channels between the write pins and the band, counts the channel's wires at the line between the write and the address pins, and adds 45 um to the loop's span for a register at the write pins' middle. The placed run decides whether a region at the column feet is needed.
     - The placed loop slack (+100 ps or more planned) and the row registers' places in the first placed run. Sign-off relocation slack.
   * - W2
     - The columns' x positions printed to two decimals (26.03, 83.00, 139.97 um) are not a whole number of sites from the core's west edge.
     - low
     - The plan gives the floorplan's positions, 26.028, 82.998 and 139.968 um, each a whole number of sites from 2.160 um.
     - The floorplan log. Sign-off macros and placement.
   * - W3
     - The drop estimate is judged against the whole 3%, which is shared between the block and the chip's grid above the bumps.
     - medium
     - The locked limit is 3% for the block, as for the base. The integration notes give the block's measured drop, so that the chip keeps its own within what remains.
     - Sign-off ir at 12 mW per SRAM. The integration notes.
   * - W4
     - A view, setting or step of the wide revision on a path that every revision takes, such as the 256 x 256 SRAM's LEF in a shared list, changes the released revisions' databases although no instance uses it.
     - medium
     - Every setting of the wide revision is taken by revision (REVISION=wide), with the released path as the default, and its spare stage runs only in its own build.
     - The five released revisions rebuilt by make after the change and compared with release 1.3's build (run record of the wide revision).
   * - W5
     - Sign-off's equivalence reads the synthesized netlist, before the spares, the chains and the repairs, so a stitching fault on a functional pin would pass.
     - medium
     - The stitched netlist with its spares is proved equal to the RTL with scan_en held at 0 (make equivalence), as for the base, with the spare registers left unmatched. The routed netlist is checked by sign-off's gate-level bench runs, as in every revision.
     - make equivalence on the wide revision. Sign-off gatesim.
   * - W6
     - No budget is given for the change's own logic, built later from fixed LVT spares up to 10 um from their loads.
     - medium
     - The plan now gives it: the change is register to register, from the pointers to the slot selects and victim_slot, and adds no gate to the loop, as in the eco revision. About seven levels take about 350 ps of the period. A trial of the change on the wide layout is a job of its own.
     - None in this release. The slack of the paths through the tapped registers in the run record.
   * - W7
     - The spare flip-flops are dont_touch after the tree while every later repair runs. A hold repair that must buffer a scan input of a dont_touch flip-flop stops or leaves the violation.
     - low
     - Hold repair pads a chain hop ahead of its load, and the run shows whether a spare's scan input needed it. A stop of the repair fails its stage.
     - Sign-off hold in shift mode, the own checks scan_shift and spares.
   * - W8
     - A core reset asserted during a write does not leave that write whole, because the reset is asynchronous to the write's edge, as the plan said it would.
     - low
     - The plan now states the outcome as every row reading zero after the clear, and leaves that write's own effect open.
     - The bench's core reset test, on the wide RTL and netlists.
   * - W9
     - The SRAM's 218 ps read delay and 50 ps hold come from one typical table, used at every corner, and the plan's figures on them were not marked as estimates.
     - low
     - The plan now marks them as estimates.
     - None; a document change.

Review of the wide_eco revision
-------------------------------

The plan of the metal-only ECO on the wide revision (the specification's section Metal-only ECO on the wide revision) was reviewed against the requirements alone. Its figures came from the flow's trial layouts on copies of the wide revision's routed database, which ran while the assignment was written, and the first sign-off run of a wide_eco layout ran beside the review. The layout that is signed off was made after the fixes below. The cases R17 to R21 were found before the review, while the job was planned, and are listed with their fixes. The review found the plan's handling of the pointers' clock leaves (every spare flip-flop on an ungated leaf of clk), of the grid below M8 (grid_frozen against the wide revision) and of the mapping's counts to hold.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The victim-choice group holds one seventh of each function while 75 of the 125 gates belong to it. The gates that borrow from the groups of ways 0 and 1 send the latest paths out to another group and back, each crossing 60 to 120 ps at SS, against about 310 ps after the latest tap. The plan's assignment by group missed setup by 235 ps into victim_slot[0].
     - high
     - The assignment is refined by place: gates move to free spares of their function, or trade them, while that shortens the weighted wires. It runs in passes, each routed and timed by the flow on a copy of the wide database, and each pass weights the nets by the slacks and slews of all trials before it. The pass with the best setup slack among those within the slew target is kept.
     - The pass lines of ``make eco`` and ``reports/spare_paths.txt``. Sign-off slack at SS, TT and FF, both modes.
   * - R2
     - A tap buffer chosen only by its distance to the tapped net can lie far from the patch's loads of that net, and its output then runs back across the die.
     - medium
     - The refinement counts both the buffer's distance to the nearest pin of the tapped net and the length of its output net, each weighted by its trial slack and slew.
     - ``reports/spare_paths.txt`` gives, for each tap, the worst setup slack through the tapped net's driver and through its buffer. Sign-off slack.
   * - R3
     - A patch net that reaches every way's group from one x1 or x2 spare runs several hundred um. The first sign-off of a wide_eco layout failed on slew at SS: 70 pins over 320 ps, the worst 569 ps at the loads of an INVx1 that fed all six way groups.
     - high
     - The refinement charges each net the wire beyond what its driver can take (200 um for an x1 spare, 350 um for an x2 one, estimated from its half-perimeter and pin count) and weights nets by their trial slews. A net that still runs beyond its driver's reach is split into branches by direction, each driven by a free x2 spare (BUFx2, or OR2x2 or AND2x2 with both inputs on the net) between the driver and the branch. The assignment with its repeaters is proved equal to the synthesized patch. The pass kept is the one with the best setup slack among those whose worst slew stays under 290 ps by the flow.
     - Sign-off electrical (slew and capacitance at SS and TT, both modes). The assigned patch's equivalence in ``make eco``.
   * - R4
     - A constant 1 has no spare tie, since every tie is a TIELO. An input left off its net during the rewiring floats. A tie cell can be left with no load.
     - medium
     - The patch needs no constant: its only port is clk, which the spare flip-flops already take. The counter's data inputs are tied low, so the counter register holds 0 and its QN output 1. Each pin moves in one edit, and the spare check fails when a pin of a used spare is not on the net that the change list gives, or a signal pin of a used spare is not in the list. Tie cells left with no load are counted in the check's figure.
     - Own check spares, with its planted faults (a used spare's input tied again, a used spare's input taken off its net). Sign-off structure (no undriven net).
   * - R5
     - A tapped net of the step or grant decode inside the relocation loop would gain a buffer input and a branch of wire.
     - medium
     - All 29 tapped nets were looked up in the flow's list of relocation loop nets (5,154 nets on the wide database), and none is in it.
     - Sign-off relocation slack against the wide revision's +144.5 ps (run record).
   * - R6
     - The read window's slot register, which the patch taps, could be the ring's register on mgmt_clk, and the new path an unsynchronized crossing.
     - medium
     - The tapped register is u_requests.select_copy_q on clk, the core's copy that a synchronized request loads once. No fix needed.
     - Sign-off crossings on wide_eco, 12 of 12 passed as on the wide revision.
   * - R7
     - The dead counter's flip-flops still take the clock at idle, and at full load the engine's step nets still switch the dead gates' inputs. A power figure from the wide revision's activity would not show the change.
     - low
     - The dead cone is left as it is, with the counter held. The idle and full-load power are measured on the routed wide_eco netlist with the workload of its own bench run.
     - Own check idle_power on wide_eco (run record).
   * - R8
     - A pointer's hold path back to itself through the load choice is one or two gates long, and its leaves' skew counts against it at FF with 8 ps of uncertainty.
     - medium
     - Hold at SS and FF is timed in every trial, and the eight spare delay cells are held back for a path that misses. No path of the change missed hold.
     - Sign-off hold at SS and FF, both modes. The worst hold through the changed nets in ``reports/spare_paths.txt``.
   * - R9
     - The spare check shows each spare flip-flop in a chain but not the chain's order, and a rewire by pin name could move a scan input.
     - medium
     - The change list moves only data inputs and logic pins, no SI, SE or CLK pin, and the chain list is the wide revision's. The scan shift check shifts every chain of the routed wide_eco netlist in the listed order with its parity, so a moved scan input fails it. The dead counter now captures a constant, so the faults of the dead cone cannot be observed in capture, which the integration notes state.
     - Own checks scan_shift and spares. Own check route_changes lists every net whose wires differ.
   * - R10
     - The ECO route can rip up nets outside the change, a clock leaf or a loop net among them.
     - high
     - The own check route_changes compares every net's pins and wires with the wide revision's final.def, counts the nets that the change list moves pins onto or off and the other nets that the router ripped up, and fails when a clock net differs. Holding the other nets' wires as fixed was not tried, because fixed wires stall the router on this machine.
     - Own check route_changes, with its planted fault (a clock wire moved). Sign-off frozen clock_tree and slack.
   * - R11
     - The pointers keep their spare names in the routed netlist and the dead counter keeps the engine's names, so the equivalence's pairing of registers can go wrong.
     - medium
     - It did: the first sign-off's equivalence paired the counter with way 5's pointers and failed on 8 registers, and listing the pointers under [[retimed]] did not change the pairing. The synthesized netlist that sign-off reads names each pointer as the spare flip-flop that holds it, from the change list (``flow/synth_names.py``), and the patch as assigned to the spares is proved equal to the synthesized patch. The pairing is then right, but 60 registers of the transform cones, which the resynthesis built differently from the wide layout's synthesis, stay undecided. That item is open in ``tb/pending``, and the own check layout_equivalence proves the routed netlist equal to the synthesized one.
     - Sign-off rtl, and equiv open as listed. Own check layout_equivalence, with its planted fault (two inputs of a used spare swapped). The assigned patch's equivalence in ``make eco``.
   * - R12
     - A shared script or setting changed for wide_eco moves the released databases, and the frozen table, grid_frozen and the mask list then compare against a wide revision that is not the released one.
     - high
     - The change touches shared files only by revision: the wide_eco flag in ``flow/settings.tcl``, the fill that ``flow/finish.tcl`` skips for wide_eco alone, and the SRAM choice of ``flow/gds.py``, ``tools/synth.tcl`` and the own checks. The release run rebuilds the six released revisions and compares them with the builds of the release before.
     - The six released revisions built at f931a6d, equal to a build at 63f5d8a in DEF, netlist, SPEF, chain list and views, and in every GDS layer (runs/ record 16). The release run at 49fafe5 rebuilt the six to the same files and GDS layers as a rebuild at 63f5d8a (runs/ record 16).
   * - R13
     - Ties between spares at equal distance, the iteration order of sets and the router's threads could make two builds keep different passes and masks.
     - medium
     - Candidates are sorted by distance and name, the assignment runs with a fixed hash seed and the router with the thread count that make pins.
     - Two builds of wide_eco from empty build folders gave the same change list and the same routed DEF (run record).
   * - R14
     - Long new wires end on the inputs of small spares, and no diode can be added.
     - medium
     - The kit has no antenna rules, and the flow's antenna check on the ECO's routed database found no violation.
     - ``reports/eco_antennas.rpt``. Sign-off antenna is not applicable to the kit.
   * - R15
     - A mask list that only lists the layers would pass a change on a base layer or on M8 to M9, and the used spares are cells put to use that the requirement's 300 cells of an ECO should count.
     - medium
     - ``scripts/mask_list.py`` fails when a layer outside M1 to M7 and V1 to V7 differs, and errs on a missing GDS or an unnamed layer. The run record counts the used spares against 300.
     - ``make mask-list`` on wide_eco, and ``make mask-list-fault`` (a cell shifted by one site fails, a moved M3 wire passes, a missing GDS errs).
   * - R16
     - A bench that checks only hits and pointers lets mutants of the pointer logic survive, and a pointer could stay unknown after reset in four-state simulation.
     - medium
     - The locked bench and its eco patch run on the wide_eco RTL (the victim test among them), and sign-off runs the mutants, coverage and gate-level runs on it. The bench is locked and is not changed.
     - Sign-off bench, mutants and gatesim on wide_eco. Own check xcheck on the routed netlist.
   * - R17
     - The power grid below M8 lies on the layers that the change routes on, while [frozen] holds only M8, V8 and M9 and base_layers holds cells and fill.
     - high
     - The own check grid_frozen compares every supply wire and SRAM of wide_eco with the wide revision's final.def.
     - Own check grid_frozen, with its planted fault on the wide_eco layout.
   * - R18
     - The mapping that sized the spares allowed AO33x2 and every threshold flavour, which the layout does not hold.
     - high
     - The mapping frees only the LVT cells of the spare list's functions, and the assignment stops when a function needs more cells than the layout holds.
     - The mapping's counts and the dry run in ``make eco``.
   * - R19
     - The groups hold too few of a function where the shared logic sits, at the victim-choice registers.
     - medium
     - A gate borrows from the nearest group with a free cell of its function, and the refinement by place settles the borrowed cells (R1).
     - The dry run's counts by group and the borrowed cells (run record).
   * - R20
     - A tap list fixed by register names can miss a net that the patch matches by value, as one such tap cost the lp revision 53 ps.
     - medium
     - The taps are the patch's own, and every tapped net is timed with its buffer in place in each trial.
     - ``reports/spare_paths.txt``. Sign-off slack.
   * - R21
     - The wide top configuration set its design and [frozen] table itself, which a variant's included file cannot override.
     - medium
     - Those settings moved to a file for each variant, with wide as the default under its own name and figures.
     - Sign-off record check of the wide revision (21 of 21). The wide_eco sign-off run.
