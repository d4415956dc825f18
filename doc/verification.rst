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
     - chains of several lengths and 16-move chains that end in a drop, with every moving key looked up around each step, also under random key traffic, and a chain that ends in a bucket with two free slots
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

Chain end with two free slots
-----------------------------

The chains run ends with the section chain_end_two_free, in which a chain of one move ends in a bucket of way 1 whose slots 1 and 3 are free. The four residents of the new key's bucket in way 0 share their bucket in every way, and in way 1 that bucket is not the new key's. Each of them is a key with the same bucket in every way, XORed with the difference between a share-1 key and a cluster key. Whichever resident the chain displaces therefore ends in the same bucket, so the case needs no knowledge of the victim choice and holds for both revisions.

The bench learns the four residents, then keys of the same bucket in every way for ways 1 to WAYS - 1, then four keys for the bucket of way 1, and deletes the second and fourth of these. Before the chain it reads both buckets through the read window: way 0 with its four residents in slots 0 to 3 in learning order, and way 1 with slots 0 and 2 taken and slots 1 and 3 free. After the chain the new key must stand in exactly one slot of way 0, where one of the residents stood, that resident must stand in slot 1 of way 1, and slot 3 must still be free. MOVES must have advanced by one, and every key of the case is looked up during and after the chain.

The section was seen to fail on a copy of the RTL in which the chain end takes the highest free slot instead of the lowest (the slot loop of ``chain_free_slot`` in ``update_engine.sv`` reversed). Its chains run, alone in a configuration in the build folder, then ended with BENCH FAIL and these two errors only:

::

   way 1 bucket 209 slot 1 reads be049070093fd367, expected cbbf1b2681e65f2b
   way 1 bucket 209 slot 3 reads cbbf1b2681e65f2b, but the chain must end in the lower free slot 1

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

Across these sections 13 steps skip the slot filled before. Two of them go from slot 3 to slot 0, and two are steps in way 0 of pointers_of_every_way that follow a step in way 5, where the way before a step wraps round. The run fails if any of these three counts is 0. The high_fill run also uses the placement model in the eco revision. DROPS after each batch must equal the number of drops that the pointers give, and the first dropped entry must be the one that they give, after about 5,600 learns and every chain on the way.

The skip in way 0 was seen to be checked on a copy of the eco revision's RTL in which way 0 never skips (``(way != 0)`` added to the term of ``victim_skip``). The chains and victim run, alone, then passed the first two 16-move chains of pointers_of_every_way and failed after the third, which holds both skips in way 0, with 15 errors. The first two were:

::

   key 008a261b8e34505 was dropped, the victim pointers drop key 0066619235ccab0
   way 0 bucket 60 slot 0 reads fadfb91fbc3548f2, the victim pointers place key 013c7a015df40f9 there

Eco bench on the base RTL
-------------------------

To see that the checks of the eco revision fail where the victim choice is the base revision's, the eco revision's sources (``make eco-source``) were copied with ``rtl/update_engine.sv`` replaced by the base revision's file, and the copy's design.json was pointed at it. A configuration in the build folder, kept out of the repository, includes the specification's limits file, names that design.json and the SRAM model, and was run with ``signoff run CONFIG --only design,bench``. It is not part of CI.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - First message
   * - test=chains, then victim
     - BENCH FAIL, 160 errors
     - ``way 1 bucket 65 slot 1 reads c23cee218bae1f0d, the victim pointers place key f89f4a32308e406 there``, in skip_of_the_slot_filled
   * - test=high_fill
     - BENCH FAIL, 2 errors
     - ``DROPS reads 1 after 5665 learns, the victim pointers give 0``, then ``key 87a8e45c781e3e5 was dropped, the victim pointers drop key 000000000000000``
   * - the other ten
     - BENCH PASS
     -

The chains part of the first run passed, chain_end_two_free included, and so did pointers_after_core_reset, which fills the cluster without a chain. The errors start at the first chain of skip_of_the_slot_filled, where the base revision's counter takes slot 0 of way 1. The bench prints its first 40 errors only, so the same run was repeated from a copy of the bench that prints them all, which gave the errors of each section:

.. list-table::
   :header-rows: 1

   * - Section of the victim test
     - Errors on the base RTL
   * - pointers_after_core_reset
     - 0
   * - skip_of_the_slot_filled
     - 15
   * - pointers_after_flush
     - 46
   * - pointers_of_every_way
     - 84
   * - core_reset_in_chain
     - 15

In high_fill the base revision dropped its first entry after 5,665 learns, at a fill where the eco revision's pointers give no drop yet.


Sign-off function checks
------------------------

Both revisions were run through the sign-off command's function checks with the bench described here. The base revision's figures come from ``signoff run signoff/horcajo_em.toml --only lock,design,bench,mutants,coverage -j 4``, and the eco revision's from the same command with ``-D variant=eco`` after ``make eco-source``. Both runs ended with SIGNOFF PARTIAL, every check that they ran having passed. The simulator's wall times of the twelve runs add up to 8.7 s in the base revision and 8.3 s in the eco revision, the longest being high_fill at 5.6 s and 5.3 s, against 40 s for all runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Eco
     - Bar
   * - bench runs with BENCH PASS
     - 12 of 12
     - 12 of 12
     - every run
   * - mutants caught, all modules
     - 27 of 30
     - 27 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 17 of 20
     - 14 of 20
   * - lines reached
     - 99.61% (511 of 513)
     - 99.62% (526 of 528)
     - 90%
   * - branches reached
     - 99.53% (210 of 211)
     - 99.54% (216 of 217)
     - 90%
   * - bench_lookup_mpps
     - 937.2
     - 937.2
     - 893
   * - bench_fill_at_first_drop
     - 92.19
     - 91.73
     -

In both revisions the report gives "27 of 30 caught (1 others proved equivalent, 1 set aside)" over all modules and "17 of 20 caught (3 others proved equivalent)" in control logic, and notes 20 mutants (21 in the eco revision) set aside and redrawn because each changes only the SRAMs' idle pins, unused reads or the order of words, or scan mode. One mutant of the eco revision fell in the ECO's new logic, a bit of the pointer's increment in ``update_engine.sv`` inverted, and test=chains,then=victim caught it. The line and branch left unreached in both revisions are those of request_sender that raise a request which had to wait at its start for the previous acknowledge to fall. The management side's timing in these runs never starts a request that early.

Six mutants survived, the same six in both revisions. The change of each either does not show at the ports or changes only what the interface leaves free, so no test at the ports can catch it, and none was written:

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
     - outside STEP the term reaches only the clear of flight_valid, which is 1 only in ADVANCE, where the row register still holds a full row
   * - request_sender: snapshot request raised despite the core-reset flag
     - the capture happens one cycle later, which the interface does not fix
   * - request_receiver: confirm count compare inverted on the read window
     - a read withdrawn by a management reset is performed without an answer, which changes nothing at the ports

The reasons come from reading the RTL, and each mutant was also applied by hand to a copy of the base revision's RTL and run through all twelve runs of an earlier bench, which passed. Only the read-range reason rests on a proof. The mutants were not applied by hand to the eco revision.

Weaknesses
----------

- A key in flight is picked for lookup by chance, since the ports do not show which key the engine carries. Design review case R6 is therefore covered with high probability, not for certain.
- The bench does not test counter wrap at 2^32, the absence of table reads while lookups are disabled (not visible at the ports), or scan mode. Scan shift is covered by the own check ``scan_shift`` on the final netlist.
- A request started in the short window after the core leaves reset, while STATUS.core_reset is still 1, is not tested, since its timing cannot be pinned at the ports.
- The bench was run at five and six ways only. The eco revision's bench was run at six ways only, so the skip in way 0 after the last way was seen only after way 5.
- chain_end_two_free covers a chain of one move that ends in way 1, with slots 1 and 3 free. A longer chain that ends in a bucket with two free slots, and other pairs of free slots, are covered only by the reference model's test.
- The six surviving mutants have no test, because their changes do not show at the ports or fall within what the interface leaves free. Their reasons rest on reading the RTL and, for the base revision, on runs of an earlier bench.
- The eco bench was run on the base RTL from a configuration in the build folder, and CI does not repeat it. The mutated copies that showed the two new cases failing were run the same way.
- fill_at_first_drop comes from one fill with the bench's own random keys, so it is one sample and not a mean.
- The base revision's victim choice is not checked, since the interface leaves it free. Only the dropped entry and the table after the drop are checked there.
- The victim test reads back the buckets of the chains that it makes. The high_fill run compares only the drop count and the first dropped entry with the placement model, not every slot of the full table.
- The S1 race (reset assertion just before an edge) cannot be shown in a zero-delay simulation. It is covered by structure: the sign-off crossings check holds the raw reset to the synchronizers.
