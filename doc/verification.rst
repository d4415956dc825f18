Verification
============

The testbench ``tb/horcajo_em_tb.sv`` was written from the interface document, without the RTL, and checks every output in every cycle where the interface fixes it. It keeps its own reference of the table as a map from key to pointer, updated in queue order. The order between a lookup and a request on the same key is free while the request is queued or in progress, so the bench accepts either answer there and checks strictly once the request must have completed. A key being relocated gets no such tolerance. Dropped entries are read back through a snapshot and rebuilt into keys with the inverse way matrices.

Runs
----

Each run is selected by ``+test=NAME`` and ends with BENCH PASS or BENCH FAIL. A run given ``+then=NAME`` as well performs the second test after the first, in the same simulation, once the first has settled. The sign-off command runs all twelve in Verilator, on the RTL and, for gatesim, on the netlists.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - workload
     - learns with 5% empty cycles, a full-rate window of 4,096 cycles with a key in every cycle (FIGURE lookup_mpps), then an idle window with clocks running
   * - update
     - learn, hit, refresh, delete, delete miss, the same key twice in the queue, two keys in one SRAM word
   * - chains
     - chains of several lengths and 16-move chains that end in a drop, with every moving key looked up around each step, also under random key traffic
   * - flush
     - a flush in the middle of a chain and right after a learn, and a sweep of a full table
   * - core_reset
     - a core reset alone in mid-traffic, a key and a learn in the first cycle after it, counters after it, management requests open across it
   * - mgmt_reset
     - a management reset alone in mid-traffic, a ring frame in the first cycle after it, a reset just after a software learn with the queue full, a flush open across it
   * - enables
     - lookup enable off, learn enable off
   * - windows
     - software learn and delete, writes to a busy window, software and port order, read window, reads beyond the last way, a read during a chain and during a sweep
   * - gate, then queue_full
     - a learn in the cycle right after a lookup of another resident (probe into stage K), then the number of requests taken with no empty cycle and the drain
   * - high_fill
     - learns of distinct random keys into the empty table until the first drop, with keys in 90% of cycles, 60% of them learned keys and the rest never learned (FIGURE fill_at_first_drop)
   * - snapshot_reset
     - core resets at several delays into a snapshot, and management reset pulses shorter than a cycle after a snapshot starts
   * - registers
     - reset values, unmapped and read-only addresses, field widths, frames for other nodes, request status bits

High fill
---------

The high_fill run fills the table from empty. Learns are offered in batches, and after each batch a snapshot shows that every learn has been counted, that the queue is empty and that the engine is idle, and then gives DROPS. A batch holds one learn per 256 free slots, and a single learn once fewer than 512 slots are free, so the learn that gives the first drop is known exactly. Every lookup result is checked against the bench's table, including the hit and pointer of every resident key. Only a learned key may miss while its drop is not yet resolved, and only one. After the first drop the entry in DROP_SLOT and DROP_PLACE is rebuilt into its key, which must be a resident with the pointer read, and then every learned key is looked up once. fill_at_first_drop is the percent of the 4 x WAYS x 256 slots in use once the chain that dropped has ended. The run stops at the first drop, because the dropped entry, not the victim choice, is what the port shows, and the base revision's choice is free.

.. list-table::
   :header-rows: 1

   * - Revision
     - Learns to the first drop
     - fill_at_first_drop
     - Simulated time
   * - base
     - 5,665
     - 92.19%
     - 484 us
   * - eco
     - 5,637
     - 91.73%
     - 471 us

The base figure comes from ``signoff run signoff/horcajo_em.toml --only lock,design,bench -j 4`` (bench_fill_at_first_drop), and the eco figure from the same command with ``-D variant=eco`` after ``make eco-source``. The bench's random numbers are its own, so each figure is one fill with one set of keys, not a mean. The reference model's fill figures over 200 seeds are in the models document.

Eco revision
------------

The eco revision's bench is ``tb/horcajo_em_tb.sv`` with ``eco/horcajo_em_tb.patch`` applied, and its runs are those of ``design.json`` with ``eco/design.patch``. ``make eco-source`` applies both with the RTL patch. Every base run is kept unchanged, and the chains run is followed by the victim test (``+test=chains +then=victim``), so the revision also has twelve runs.

The patch adds a placement model to the bench. It places every request that the bench retires, in queue order, by the interface's rule for the eco revision: the first free slot in way order and then slot order, and for a chain the victim pointers P[w] with the skip of the slot filled by the step before. The pointers return to 0 at a core reset and are kept by a flush. The model gives the slot of every resident, the moves of each chain and the entry that a drop removes. These are compared with the read window, the MOVES and DROPS counters and the drop registers.

.. list-table::
   :header-rows: 1

   * - Section of the victim test
     - What is checked
   * - pointers_after_core_reset
     - A core reset after the chains run, which has moved the pointers, then every slot of the cluster's buckets after the fill (share-2 keys in ways 0 and 1, cluster keys in the others).
   * - skip_of_the_slot_filled
     - Two chains of two moves. In the first, way 0 gives up slot 0 and way 1 then takes slot 1, not slot 0, which the base revision's counter may take. The second starts at P[0] = 1, although the step before filled slot index 1. Each displaced share-2 key is read back where the chain leaves it.
   * - pointers_after_flush
     - A flush, the same fill again and four chains of two moves that go on from the pointers left before the flush. The second is a software learn.
   * - pointers_of_every_way
     - Three chains of 16 moves through every way of one bucket, each ending in a drop, with every key looked up around each step. All 24 slots are read back after each chain, and the dropped entry must be the one that the pointers give. The drop leaves the pointer of its way as it was, which the next chain shows.
   * - core_reset_in_chain
     - A core reset in the middle of a 16-move chain, with P[0] and P[1] not 0 before it, then the fill and two chains of two moves that must start from pointers at 0.

Across these sections 13 steps skip the slot filled before, 2 of them from slot 3 to slot 0. The run fails if either count is 0. The high_fill run also uses the placement model in the eco revision. DROPS after each batch must equal the number of drops that the pointers give, and the first dropped entry must be the one that they give, after about 5,600 learns and every chain on the way.

The eco bench has not yet been run on the base RTL (the eco revision's sources with ``rtl/update_engine.sv`` of the base revision), so it has not been seen that the new checks fail there.


In the last run of the sign-off command's function checks on the bench of commit 620c5a4, the bench caught 27 of 30 mutants over all modules and 17 of 20 in control logic, and covered 99.6% of the RTL's lines and 99.5% of its branches. Six mutants survived. Each was applied by hand to a copy of the RTL and run through all twelve runs, and in each case the change either does not show at the ports or changes only what the interface leaves free:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run fails
   * - request_receiver: flush request stuck at 1 in the acknowledge
     - the extra acknowledge pulse can occur only while the management side is in reset, which never sees it
   * - core_requests: way bit 1 stuck at 0 in the read range check
     - a read of way 6 or 7 still returns 0, only after waiting for an idle engine, which the interface allows
   * - request_sender: stale-acknowledge flag stuck at 0
     - the next request rises one management cycle earlier, after the acknowledge has already been seen low
   * - update_engine: ``phase == STEP`` stuck at 1 in the step's end
     - while a step advances the row register still holds a full row, so the step cannot end early
   * - request_sender: snapshot request raised despite the core-reset flag
     - the capture happens one cycle later, which the interface does not fix
   * - request_receiver: confirm count compare inverted on the read window
     - a read withdrawn by a management reset is performed without an answer, which changes nothing at the ports

The reasons for all but the read-range mutant come from reading the RTL and from these runs, not from a proof.

The figures above are for the bench of commit 620c5a4. The high_fill run, the joined gate and queue_full run and the eco revision's victim test have not yet been through a finished run of the mutants and coverage checks on either revision. In ``signoff run signoff/horcajo_em.toml -D variant=eco --only mutants,coverage`` on the eco revision, coverage passed (90% of lines and branches reached), and the only line left in uncovered.txt is the branch of request_sender that sees the request low while its acknowledge is still high. The line and branch percentages were not yet written out, and the mutants check had not ended, when this was written. The same check on the base revision was not started.

Weaknesses
----------

- A key in flight is picked for lookup by chance, since the ports do not show which key the engine carries. Design review case R6 is therefore covered with high probability, not for certain.
- The bench does not test counter wrap at 2^32, the absence of table reads while lookups are disabled (not visible at the ports), or scan mode. Scan shift is covered by the own check ``scan_shift`` on the final netlist.
- A request started in the short window after the core leaves reset, while STATUS.core_reset is still 1, is not tested, since its timing cannot be pinned at the ports.
- The bench was run at five and six ways only. The eco revision's bench was run at six ways only.
- fill_at_first_drop comes from one fill with the bench's own random keys, so it is one sample and not a mean.
- The base revision's victim choice is not checked, since the interface leaves it free. Only the dropped entry and the table after the drop are checked there.
- The victim test reads back the buckets of the chains that it makes. The high_fill run compares only the drop count and the first dropped entry with the placement model, not every slot of the full table.
- The S1 race (reset assertion just before an edge) cannot be shown in a zero-delay simulation. It is covered by structure: the sign-off crossings check holds the raw reset to the synchronizers.
