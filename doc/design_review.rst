Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who had only the requirements and the plan. A second review of the plan later added the cases S1 to S5. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``), with the section of the run in parentheses where one section holds the case. Murphi models are run by ``make model``, which also switches off each rule that a model needs and expects a counterexample. Where no bench run shows a case, the last column says so and names what the case rests on instead: a model, a sign-off check, one of the project's own checks, a run record or the structure of the design.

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
