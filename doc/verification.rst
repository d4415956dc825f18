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
     - learns with 5% empty cycles, a full-rate window of 4,200 cycles with a key in every cycle (FIGURE lookup_mpps), then an idle window with clocks running
   * - update
     - learn, hit, refresh, delete, delete miss, the same key twice in the queue, two keys in one SRAM word
   * - chains
     - chains of several lengths and 16-move chains that end in a drop, with every moving key looked up around each step, also under random key traffic, and chains of one and three moves that end in a bucket with two free slots
   * - flush
     - a flush in the middle of a chain and right after a learn, and a sweep of a full table
   * - core_reset
     - a core reset alone in mid-traffic, a key and a learn in the first cycle after it, counters after it, management requests open across it
   * - mgmt_reset
     - a management reset alone in mid-traffic, a ring frame in the first cycle after it, a reset just after a software learn with the queue full, a flush open across it, SW_GO, SNAPSHOT and READ_GO as the first frame after a reset with the clk edges at which the core acts on them, and 24 flushes whose sweep ends around a reset
   * - enables
     - lookup enable off, learn enable off
   * - windows
     - software learn and delete, writes to a busy window, software and port order, read window, reads beyond the last way, also while a flush sweeps, a read during a chain and during a sweep, and the clk edges at which the core acts on SNAPSHOT, SW_GO and READ_GO
   * - gate, then queue_full
     - a learn in the cycle right after a lookup of another resident (probe into stage K), then the number of requests taken with no empty cycle and the drain
   * - high_fill
     - learns of distinct random keys into the empty table until the first drop, with keys in 90% of cycles, 60% of them learned keys and the rest never learned (FIGURE fill_at_first_drop)
   * - snapshot_reset
     - core resets at several delays into a snapshot, and management reset pulses shorter than a cycle after a snapshot starts
   * - registers
     - reset values, unmapped and read-only addresses, field widths, frames for other nodes, request status bits

Request timing
~~~~~~~~~~~~~~

The interface fixes the clk edges at which the core acts on SNAPSHOT, SW_GO and READ_GO, numbered from the mgmt_clk edge that takes the go frame. The bench drives a frame half a mgmt_clk period before the edge that takes it, so it sets the time of that edge in advance (one mgmt_clk period later for the first frame after a management reset) and numbers the rising edges of clk from it. A clk edge at the same instant counts as edge 1, whichever clock the simulator moves first. For the 64 clk cycles after the frame is driven, the bench records the results that it has counted, learn_ready and the cycle in which the learn port takes a request. A mgmt_clk period is 7.5 clk periods, so a frame driven in an even or an odd mgmt_clk cycle meets clk at one of two phases half a clk period apart, and every section alternates between them.

.. list-table::
   :header-rows: 1

   * - Section
     - Run
     - What is checked
   * - snapshot_point
     - windows
     - 12 snapshots with a key in every cycle, half of them resident. LOOKUPS and HITS of the copy must equal the bench's counts of the results up to edge 6, or both those up to edge 7.
   * - software_entry_point
     - windows
     - 8 SW_GO writes with room in the queue, the last four with port learns offered in about half of the cycles. learn_ready must be 0 at edge 8 or 9 and at no other edge of the 64 cycles.
   * - read_point
     - windows
     - 24 reads of way 0 slot 0 of a bucket that holds one key, each with a refresh of that key that the learn port takes at one edge from -3 to 9. READ_DATA must hold the new pointer for a refresh taken at edge 3 or before, and the old one for a refresh taken at edge 5 or later. The run fails unless refreshes were taken at edges 2 to 5.
   * - software_go_after_mgmt_reset, software_go_in_first_frame
     - mgmt_reset
     - 5 SW_GO writes as the first frame after a management reset, with the software window at its reset values (a learn of key 0), and the check of software_entry_point with the edges numbered from the next mgmt_clk edge.
   * - snapshot_in_first_frame
     - mgmt_reset
     - 4 snapshots as the first frame after a management reset, with a key in every cycle, and the check of snapshot_point numbered from the next mgmt_clk edge.
   * - read_in_first_frame
     - mgmt_reset
     - 8 reads of way 0 bucket 0 slot 0 (READ_SELECT at its reset value) as the first frame after a management reset, with refreshes taken at edges 0 to 8 from the next mgmt_clk edge, and the check of read_point.

Every request of these sections must end with done, and the counters, lookups and the table are checked after each section as in the other runs. The simulation has no delays, so the synchronizer always takes the request level at the earliest edge. Every snapshot counted the results up to edge 6 and every software request entered the queue at edge 8, so the later edge of each pair was never seen.

Each of the three mutants of the sign-off draw that move this timing was run with the bench built as the mutants check builds it, from the mutated design of the draw, with ``+signoff_mutant=N``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Failing runs
     - First message
   * - 105, request_sender (snapshot): ``!core_reset_seen`` stuck at 0
     - test=windows, 12 errors
     - ``SNAPSHOT counted results up to edge 14, expected 6 or 7``
   * - 108, request_receiver (read window): confirm count compare inverted
     - test=windows and test=mgmt_reset, 2 errors each
     - ``READ_GO read old pointer 705 with a refresh taken at edge 3, expected pointer 706 up to edge 3``
   * - 8, request_sender (software learn): stale-acknowledge flag stuck at 0
     - test=mgmt_reset, 5 errors
     - ``SW_GO in the first frame after a management reset held learn_ready at 0 at edges 1, expected at edge 8 or 9 alone, counted from the mgmt_clk edge after the one that took the frame``

``signoff run signoff/horcajo_em.toml --only lock,design,bench,mutants,coverage -j 4`` then caught all three, mutant 8 in test=mgmt_reset and mutants 105 and 108 in test=windows. ``signoff run signoff/horcajo_em.toml -D variant=eco --only design,bench,mutants,coverage -j 4`` after ``make eco-source`` gave the same in the eco revision. Mutants 5 and 93 still survive in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Eco
   * - mutants caught, all modules
     - 29 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - lines reached
     - 100% (513 of 513)
     - 100% (528 of 528)
   * - branches reached
     - 100% (211 of 211)
     - 100% (217 of 217)
   * - simulator's wall time of the twelve runs
     - 8.0 s
     - 8.6 s
   * - longest run
     - high_fill, 4.8 s
     - high_fill, 5.0 s
   * - windows and mgmt_reset
     - 0.31 s and 0.25 s
     - 0.27 s and 0.30 s

``make handshake-rules`` passed with 12 of 12 runs. The bench was also built in Verilator on the synthesized netlist and on the final netlist of the base revision, each flattened and with the cell models of the sign-off gatesim check, and all twelve runs passed on both from a random start (``+verilator+rand+reset+2``), with windows and mgmt_reset also from all ones and from two more seeds. The eco revision's netlists were not run.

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

The chains run ends with two sections in which a chain ends in a bucket with two free slots. The keys that each chain moves belong to a column, a set of keys that share their bucket in every way, each being a key with the same bucket in every way XORed with the difference between a share-1 key and a cluster key. That difference is 0 in way 0 and not 0 in every other way, so a column's bucket is the new key's in way 0 and differs from it in the other ways. Whichever key of a full column bucket a step displaces, it moves to the column's bucket in the next way, so neither section needs knowledge of the victim choice, and both hold for both revisions.

In chain_end_two_free, a chain of one move ends in a bucket of way 1 whose slots 1 and 3 are free. The bench learns four keys of the column, then keys of the same bucket in every way for ways 1 to WAYS - 1, then four more keys of the column for the bucket of way 1, and deletes the second and fourth of these. Before the chain it reads both buckets through the read window: way 0 with its four residents in slots 0 to 3 in learning order, and way 1 with slots 0 and 2 taken and slots 1 and 3 free. After the chain the new key must stand in exactly one slot of way 0, where one of the residents stood, that resident must stand in slot 1 of way 1, and slot 3 must still be free. MOVES must have advanced by one.

In chain_of_three_end_two_free, a chain of three moves ends in a bucket of way 3 whose slots 0 and 2 are free. Its column is made with another share-1 key and cluster key. The bench learns four keys of the column, the keys that fill the new key's bucket in ways 1 to WAYS - 1, and then twelve more keys of the column, which fill the column's buckets of ways 1, 2 and 3 in learning order, and deletes the keys in slots 0 and 2 of way 3. Before the chain the read window must show the buckets of ways 0 to 2 full in learning order and the bucket of way 3 with slots 1 and 3 taken and slots 0 and 2 free. After the chain each bucket of ways 0 to 2 must hold the key that entered it in exactly one slot (the new key in way 0, and in each later way the key displaced from the way before), with its other three slots unchanged. The key displaced from way 2 must stand in slot 0 of way 3, slot 2 must still be free, and MOVES must have advanced by three.

In both sections every key of the case is looked up during and after the chain.

With both sections the simulator's wall time of the chains run was 0.47 s in the base revision, and that of the chains and victim run 0.69 s in the eco revision. The twelve runs took 8.4 s together in the base revision and 8.0 s in the eco revision, against 40 s. The base figures come from ``signoff run signoff/horcajo_em.toml --only lock,design,bench -j 3``, and the eco figures from ``signoff run signoff/horcajo_em.toml -D variant=eco --only design,bench,mutants,coverage -j 3`` after ``make eco-source``.

Both sections fail on copies of the RTL of either revision in which the chain end takes the highest free slot instead of the lowest. ``tests/cases/chain_end_highest_slot.patch`` reverses the slot loop of ``chain_free_slot`` in ``update_engine.sv``. ``make chain-end-reversed`` copies the sources of each revision into a folder of its own under ``NEGATIVE`` (``build/negative`` by default) with ``make eco-source ECO_SOURCE=FOLDER``, the base with no patch and the eco revision with its own patches, applies the reversing patch and writes a configuration that includes the specification's limits and names the copy's design.json and the SRAM model. It then runs the chains run alone (in the eco revision with the victim test after it) with ``signoff run CONFIG --only design,bench``, and fails unless that run fails with errors in chain_of_three_end_two_free. It is not part of CI. ``make chain-end-reversed NEGATIVE=FOLDER THREADS=3`` passed at commit c3f1de2, and the run of each revision ended with BENCH FAIL:

.. list-table::
   :header-rows: 1

   * - Revision and run
     - Errors
     - Errors by section
   * - base, test=chains
     - 4
     - chain_end_two_free 2, chain_of_three_end_two_free 2
   * - eco, test=chains, then victim
     - 20
     - chain_end_two_free 2, chain_of_three_end_two_free 2, skip_of_the_slot_filled 3, pointers_after_flush 10, core_reset_in_chain 3

The errors of the two sections were, in the base revision:

::

   way 1 bucket 209 slot 1 reads be049070093fd367, expected cbbf1b2681e65f2b
   way 1 bucket 209 slot 3 reads cbbf1b2681e65f2b, but the chain must end in the lower free slot 1
   way 3 bucket 247 slot 0 reads b616061b703593fd, expected 6c1b364e06b48af2
   way 3 bucket 247 slot 2 reads 6c1b364e06b48af2, but the chain must end in the lower free slot 0

The eco revision gave the same four messages, except that chain_end_two_free displaced another resident, so the first two show ac959a7fcc42afba where the base shows cbbf1b2681e65f2b. Its victim test failed as well, because each short chain there ends in an empty bucket of way 2, where the placement model expects slot 0.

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

lp revision
-----------

The lp revision is a layout of the base RTL, so its bench runs, mutants and coverage are the base's, and the locked bench is used unchanged. What the lp layout can break is covered on its own netlists: sign-off's gatesim runs every bench run on the synthesized and the final netlist of the lp revision (24 of 24 items passed on the build of record 12), sign-off's equiv and rtl compare its netlist with its synthesis and with the RTL, the own check xcheck runs the four-state reset check on it, and scan_shift shifts every chain of the lp revision's own chain list, which differs from the base's. The handshake rules run on the RTL and are the base's. CI builds the lp revision through scan stitching with its own synthesis settings, runs the stage, floorplan and pin order checks and the equivalence of that netlist with the RTL on it, and runs the sign-off command's early checks on its placed layout (steps lp_flow, lp_equivalence and lp_signoff_early of ``make ci``).

lp_eco revision
---------------

The lp_eco revision is a layout of the eco revision's RTL, so its bench runs, mutants and coverage are the eco revision's, with the locked bench and its patch in ``eco/`` unchanged. Sign-off's gatesim runs every bench run on its synthesized and final netlists (24 of 24 items passed on the build of record 13), equiv and rtl compare its netlist with its synthesis and with the patched RTL, xcheck and scan_shift run on it as on every revision, and frozen_except holds the sign-off configuration's exceptions to the ECO's cell report. ``make eco-bench-on-lp`` shows that the ECO changes the lp layout's function. It runs the eco bench's victim and high_fill runs through gatesim, with the lp revision's final netlist as both netlists of a configuration of its own, and then with the lp_eco revision's. The target passes only when both runs fail from every start on both of the lp revision's netlists and pass on both of the lp_eco revision's. It is not part of CI, and it passed on the build of record 13. CI does not build the lp_eco revision.

Fast grade
----------

The fast revision is a layout of the base RTL, so its RTL, bench and mutants are the base's. Its design file runs every bench run at +period_ns=0.9142, so the bench, sign-off's gatesim on the fast netlists, the workload's activity for power and the lookup rate are at the fast clock. On the build of record 14 the sign-off run passed 16 of 16 bench items and 24 of 24 gatesim items, with 1,094.1 Mpps. The mutants check caught 29 of 30 and 19 of 20 control mutants, as at 1.0667 ns. Coverage was 100% of lines and 99.5% of branches, against 100% of both at 1.0667 ns. The branch left out is a read window's access that waits for its grant (the update engine's READ_ACCESS phase in a cycle without a grant): at the faster clock the management side's read requests reach the core in other clk cycles, and in these runs every read found its grant at once. No run was added for it, because the bench is locked. handshake_rules passed its 12 runs at 0.9142 ns, and the high-fill run's fill at the first drop was 90.3%, against 92.19% at 1.0667 ns. CI runs the bench at 1.0667 ns only.

Wide-SRAM derivative
--------------------

The wide revision's RTL is the base's with ``wide/design.patch`` applied to a copy (``make wide-source``), and its design file lists that copy, so the locked bench, sign-off's gatesim on the wide netlists, coverage and mutants run on the wide RTL. A sign-off run of lock, design, bench, mutants and coverage on that copy passed 16 of 16 bench items with 937.2 Mpps and 92.19% fill at the first drop, as in the base. Coverage was 100% of lines and branches. The mutants check caught 29 of 30 mutants and 19 of 20 control mutants. The two survivors are those of the base (number 5, the flush request's withdrawal, and number 92, the step end's phase term). The draw's mutants in ``bank.sv`` touched the new enables and the row gate, and all were caught.

The draw does not reach every fault of the new write path, so eight more mutants of the wide ``bank.sv`` were run through the same design and bench checks, one changed line each, on copies outside the repository:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
     - Runs that failed first
   * - The write mask removed, so a sweep writes the held row
     - caught
     - flush, core_reset (a hit on a stale entry in the first cycle after the reset), chains, mgmt_reset, windows, snapshot_reset
   * - The write mask taken from write_enable instead of the engine's write (the same fault as above)
     - caught
     - the same six runs
   * - The merge selecting by the low bit of write_slot only, as the base's halves do
     - caught
     - chains, flush, windows
   * - The merge with the bits of write_slot swapped
     - caught
     - nine runs, workload and update first
   * - The chip enable without the engine's write
     - caught
     - eleven of the twelve runs
   * - The new slot ORed into the held one instead of replacing it
     - caught
     - update (a refresh), workload, chains, flush, windows, high_fill and others
   * - The write enable without the sweep, so a sweep writes nothing
     - caught
     - flush, core_reset, mgmt_reset, windows, snapshot_reset
   * - The merge taking the held row from the SRAM's read data instead of the row register
     - caught
     - every run but snapshot_reset and registers

No mutant survived, so the wide revision has no own bench beyond the locked one. CI runs the locked bench and the handshake rules on the wide RTL. ``tests/cases/negative_run.py`` wrote configurations for the base's SRAM and limits only until release 1.5, so the eight copies took the wide limits and SRAM model by hand.

The wide_eco revision's RTL is the wide revision's with the patches of ``eco/`` applied as well (``make wide-eco-source``), so the locked bench with the locked eco bench patch, the handshake rules, sign-off's gatesim on the wide_eco netlist, coverage and mutants run on it through its design file. Its sign-off run with ``--record`` at 44d76ea passed 16 of 16 bench items with 937.2 Mpps and 91.73% fill at the first drop, 24 of 24 gatesim items on the routed netlist, 100% of lines and branches, and caught 29 of 30 mutants and 19 of 20 control mutants, the survivors being the eco revision's. CI runs the eco bench and the handshake rules on the wide_eco RTL. The change itself is tested by the layout's own checks: the spare check against the change list, route_changes, grid_frozen, the mask list and layout_equivalence, each with a planted fault (runs/ record 16). No bench of its own was added. ``make eco-bench-on-wide`` shows that the metal-only change changes the wide layout's function, as ``make eco-bench-on-lp`` does for the lp layout: it runs the eco bench's victim and high_fill runs through gatesim on the wide_eco sources, with the wide limits and the 256 x 256 SRAM's model, with the wide revision's final netlist as both netlists of a configuration of its own, and then with the wide_eco revision's. On the builds of the first release run at 49fafe5 both runs failed from every start on both of the wide revision's netlists and passed on both of the wide_eco revision's, so the target passed (321 and 328 s of gatesim at four threads). It is not part of CI.

Eco bench on the base RTL
-------------------------

The checks of the eco revision must fail where the victim choice is the base revision's. ``make eco-bench-on-base`` makes the eco revision's sources with ``make eco-source`` in a folder of its own under ``NEGATIVE`` (``build/negative`` by default), replaces the copy's ``rtl/update_engine.sv`` by the base revision's file, and writes a configuration beside it that includes the specification's limits and names the copy's design.json and the SRAM model. ``tests/cases/negative_run.py`` writes the configuration and judges the report. The target runs ``signoff run CONFIG --only design,bench`` and passes only when the design check passes, the chains and victim run and the high_fill run fail, and the other ten runs pass. It is not part of CI.

``make eco-bench-on-base NEGATIVE=FOLDER THREADS=3`` passed at commit c3f1de2. The sign-off run ended with SIGNOFF FAIL, the design check passing and the bench failing, and the target printed these outcomes:

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - First message
   * - test=chains, then victim
     - BENCH FAIL, 156 errors
     - ``way 1 bucket 65 slot 1 reads c23cee218bae1f0d, the victim pointers place key f89f4a32308e406 there``, in skip_of_the_slot_filled
   * - test=high_fill
     - BENCH FAIL, 2 errors
     - ``DROPS reads 1 after 5665 learns, the victim pointers give 0``, then ``key 87a8e45c781e3e5 was dropped, the victim pointers drop key 000000000000000``
   * - the other ten
     - BENCH PASS
     -

The chains part of the first run passed, both chain-end sections included, and so did pointers_after_core_reset, which fills the cluster without a chain. The errors start at the first chain of skip_of_the_slot_filled, where the base revision's counter takes slot 0 of way 1. The base revision's counter advances in every cycle, so the number of errors changes with the length of the runs before the victim test. The bench prints its first 40 errors only, so the same run was repeated by hand from the target's copy, with a bench that prints every error, which gave the errors of each section:

.. list-table::
   :header-rows: 1

   * - Section of the victim test
     - Errors on the base RTL
   * - pointers_after_core_reset
     - 0
   * - skip_of_the_slot_filled
     - 15
   * - pointers_after_flush
     - 44
   * - pointers_of_every_way
     - 82
   * - core_reset_in_chain
     - 15

In high_fill the base revision dropped its first entry after 5,665 learns, at a fill where the eco revision's pointers give no drop yet.

Handshake rules
---------------

``tb/horcajo_em_handshake_rules.sv`` checks the four rules of the request handshake that the specification gives (Request handshake). Its checker modules are bound to request_sender and request_receiver, so every instance of the four requests carries them, and a broken rule prints an error. The sign-off command's design check refuses a bind in the bench, so the file is not among the bench files in design.json and the sign-off runs do not carry it. The own check ``handshake_rules`` (``make handshake-rules``) runs each of the twelve runs in the four-state simulator with the RTL, the kit's cell models, the SRAM model, the bench files of the revision's design.json and the rules file, and passes only when every run ends with BENCH PASS and exit 0. CI runs it for both revisions, and ``make signoff`` among each revision's own checks.

On a netlist the binds find no target. The bench with the rules file was built in Verilator on the synthesized netlist, flattened, with cell models from the kit's Liberty, as the sign-off gatesim check builds it. The model held no checker instance, and all twelve runs passed from a random start (``+verilator+rand+reset+2``).

Two sections at the end of the mgmt_reset run give the handshake a stimulus that the other runs lack. In software_go_after_mgmt_reset the first frame after a management reset writes SW_GO with the software window at its reset values, a learn of key 0. In flush_end_at_mgmt_reset, 24 flushes are each held behind a learn until the keys stop, one clk cycle later in each round, and a management reset comes 33 mgmt_clk cycles after each round's start. The end of the sweep therefore passes the cycle in which the core sees the flush request fall, from 8 cycles before it in round 0 to 15 after it in round 23, and meets it in round 9 (measured on the base revision). Neither section changes what the ports show when a rule breaks, so they are checked by the rules and by the interface's outcomes (the software learn's done, key 0 resident, counters and lookups).

Each surviving handshake mutant of the sign-off draw was applied by hand to a copy of the RTL, in its own instance only, and run through the twelve runs of each revision with the two sections and the rules. Each broke its rule, with the same runs and first messages in both revisions:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Rule that fails
     - Failing runs
     - First message
   * - request_receiver (flush): request stuck at 1 in the acknowledge
     - an acknowledge rises only if its request has stayed high since the copy
     - test=mgmt_reset, in flush_end_at_mgmt_reset_9
     - ``acknowledge rose for a request that fell after its copy``
   * - request_sender (software learn): stale-acknowledge flag stuck at 0
     - a request rises only after its acknowledge was low in the two cycles before
     - test=mgmt_reset, in software_go_after_mgmt_reset
     - ``request rose without its acknowledge low in the two cycles before, or with the core reset flag set``
   * - request_sender (snapshot): ``!core_reset_seen`` stuck at 0
     - a request rises at the first edge that its acknowledge allows
     - all twelve, at their first snapshot
     - ``request held back although its acknowledge was low in the two cycles before``
   * - request_receiver (read window): confirm count compare inverted
     - work on a copy starts only after three cycles of confirmation
     - chains, flush, core_reset, windows and registers, at their first read
     - ``work started after 2 cycles of the request high from its copy, not 4``

``make handshake-rules-fault`` repeats this from the repository with the four changes as patches in ``tests/cases`` (``handshake_*.patch``), each applied to the module and so to every instance of it, and fails unless the check fails on each and reports a missing input as unable to run. In CI the check failed on all four, with 11 of 12 runs passing for the acknowledge and stale-acknowledge faults (test=mgmt_reset failing) and none of the 12 for the late request and early confirmation.

Learn port across core resets
-----------------------------

``tb/learn_reset_tb.sv`` is a second bench of horcajo_em, written from the interface document like the first, for the rule that the learn port takes no request while the core is in reset (Resets). The locked bench already has the twelve runs that the sign-off command allows, so this test is a file of its own. After power-up the bench offers a learn in every cycle, with a new key and pointer each time one is taken, and makes 48 core resets alone. Each reset falls after one to six learns have been taken since the previous release, at a phase that steps by 1/48 of the clk period, and lasts 2.2 to 4.8 ns. learn_ready must be 0 at the third clk edge after rst_n falls and at every later edge up to the edge after the one at which the core leaves reset, and 1 at the edge after that. The run also fails unless learn_ready was 1 at edge 2 in at least a quarter of the resets, so that the edge at which the queue is cleared is exercised. The bench reads learn_ready just before it raises clk, so it sees the value that each edge samples, on the RTL and on a netlist without delays.

The own check learn_reset (``make learn-reset``) runs it in the four-state simulator on the revision's RTL and on its routed netlist, from unknown state, with the kit's cell models and the revision's SRAM model. It passes only on BENCH PASS with no failing sample in at least 24 resets. It is among every revision's own checks, and CI runs it on the RTL of the base, eco, wide and wide_eco sources (step learn_reset). ``make learn-reset-fault`` runs it on a copy of the RTL with ``tests/cases/learn_ready_late.patch``, whose ready register is cleared by the core reset alone, one edge late. There learn_ready was 1 at edge 3 in all 48 resets, and the check failed. On the mended RTL learn_ready was 1 at edge 2 and 0 at edge 3 in all 48.

Counters and the last dropped entry across resets
-------------------------------------------------

``tb/snapshot_reset_tb.sv`` is a third bench of horcajo_em, written from the interface document, for what a SNAPSHOT gives after each reset (Resets). A core reset clears the counters, drop_seen and the last dropped entry, so a snapshot taken after the core leaves reset and before the next drop must read 0 in every bit of the counters, STATUS.queue_level, STATUS.drop_seen, DROP_SLOT_LO, DROP_SLOT_HI and DROP_PLACE. A management reset leaves them in the core. The registers at 0x08 to 0x12 must then read 0 until the next snapshot, which must give again the values from before the reset. The locked bench reads the drop registers only after a drop, so it cannot tell what a core reset leaves in them.

After power-up the bench reads ID for WAYS, takes a snapshot and checks the cleared fields. It then runs seven rounds, each of which learns the 4 x WAYS + 1 keys of the crafted cluster (``tests/cases/clusters_waysN.hex``), whose last learn moves 16 residents and drops one.

.. list-table::
   :header-rows: 1

   * - Rounds
     - Learns
     - Checked
   * - 1, 3, 5, 7
     - The whole cluster, back to back or with the last key after the engine has gone idle
     - DROPS 1, MOVES 16, LEARNS 4 x WAYS + 1 and the other counters 0; drop_seen 1; the valid bit of DROP_SLOT_LO; DROP_PLACE's way 15 modulo WAYS and the cluster's bucket in that way; a pointer of that round's keys, not the last key's at four and six ways; then a management reset, the registers at 0 and the same values from the next snapshot; then a core reset
   * - 2, 4, 6
     - The cluster but its last key, then the last key
     - LEARNS 4 x WAYS with every other field 0 before the last key; rst_n falls 6, 17 or 28 clk cycles after the last key is taken, while its chain moves
   * - Every round
     - 
     - After the core reset, STATUS.core_reset back to 0, a snapshot that ends with done, and every cleared field 0, as after power-up

Each core reset falls at another phase of clk and lasts 4.2 to 6.9 clk periods, with its rise kept a tenth of a period away from an edge. Every input is driven from time 0, and an unknown bit in a checked field is a failure. The bench prints a failing read as a FAIL line, then its figures and BENCH PASS or BENCH FAIL.

The own check snapshot_reset (``make snapshot-reset``) runs it in the four-state simulator on the revision's RTL and on its routed netlist, from unknown state, with the kit's cell models and the revision's SRAM model. It passes only on BENCH PASS with no failing read, in a run with at least four core resets, one management reset and two drops. It is among every revision's own checks, and CI runs it on the RTL of the base, eco, wide and wide_eco sources (step snapshot_reset). On each of these RTL sources, and on the routed netlists of the seven revisions as make builds them at commit 98c62fd, the run took 37 snapshots with 7 core resets, 4 management resets and 4 drops, and found no failing read.

``make snapshot-reset-fault`` runs the check on a copy of the RTL with ``tests/cases/drop_entry_reset_ones.patch``, in which the core reset sets the last dropped entry to all ones in place of zeros. On a copy of the sources with that patch, written by ``make eco-source`` and judged with a configuration from ``tests/cases/negative_run.py config``, ``signoff run --only design,bench -j 4`` passed all 16 bench items of the locked bench at commit 86a40e5, so no bench before this one sees the fault. The check failed on it with 39 failing reads, the first being the snapshot after power-up:

.. code-block:: text

   FAIL power-up DROP_SLOT_LO (0x10 mask 0xffffffff): got 0xffffffff, expected 0x00000000
   CHECK snapshot_reset FAIL rtl 39 failures in 37 snapshots, 7 core resets, 4 management resets, 4 drops

The same target shows that the check fails as unable to run when its sources are missing.

Sign-off function checks
------------------------

The figures below come from the whole sign-off run of each revision in ``make signoff THREADS=6 SIGNOFF_CORES=8`` at commit c7c832a (runs/ record 11). The simulator's wall times of the twelve runs add up to 5.3 s in both revisions, the longest being high_fill at 3.3 s (base) and 3.0 s (eco), against 40 s for all runs. The bench check took 626 s (base) and 721 s (eco) of the sign-off run, and the mutants check 1,300 s and 1,521 s, with the other checks running beside them.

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
     - 29 of 30
     - 29 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20
     - 14 of 20
   * - lines reached
     - 100% (513 of 513)
     - 100% (528 of 528)
     - 90%
   * - branches reached
     - 100% (211 of 211)
     - 100% (217 of 217)
     - 90%
   * - bench_lookup_mpps
     - 937.2
     - 937.2
     - 893
   * - bench_fill_at_first_drop
     - 92.19
     - 91.73
     -

In both revisions the report gives "29 of 30 caught (1 others proved equivalent, 1 set aside)" over all modules and "19 of 20 caught (3 others proved equivalent)" in control logic, and notes 20 mutants (21 in the eco revision) set aside and redrawn because each changes only the SRAMs' idle pins, unused reads or the order of words, or scan mode. One mutant of the eco revision fell in the ECO's new logic, a bit of the pointer's increment in ``update_engine.sv`` inverted, and test=chains,then=victim caught it. The line and branch of request_sender that raise a request which had to wait at its start for the previous acknowledge to fall, unreached in release 1.0, are now reached by software_go_after_mgmt_reset.

Of the six mutants that survived in release 1.0, the read-range mutant is caught by test=windows (Read beyond the last way), and the snapshot, read-confirm and stale-acknowledge mutants by the request timing sections (Request timing). Two survive the check in both revisions. Each changes no port, and each is proved equivalent to the design by open tools, because the equivalence checker gave no answer on either:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run fails
     - Proof
   * - request_receiver (flush): request stuck at 1 in the acknowledge
     - an extra acknowledge pulse for a flush whose work ends in the cycle in which the core sees its request fall at a management reset, which ends before the next mgmt_clk edge
     - ``make handshake-proof``, for the flush handshake under the interface's clocks, with the rest of the design argued from the RTL's connections (Flush acknowledge)
   * - update_engine: ``phase == STEP`` stuck at 1 in the step's end
     - outside STEP the term reaches only the clear of flight_valid, which is 1 only in ADVANCE, where the row register still holds a full row
     - ``make mutant-proof-open``, at the top, in both revisions (Step end)

The sign-off mutants check cannot count a proof, and a proof that it makes itself is one of about a minute, which neither mutant finished. It still lists both as survivors.

The handshake rules (Handshake rules) break on all four handshake mutants, but the sign-off mutants check cannot count a broken rule: it simulates a flattened copy of the design with its internal nets renamed and its assertions left out, and its design check refuses a bind in the bench (bench/inside). A run of ``signoff run signoff/horcajo_em.toml --only lock,design,bench,mutants,coverage -j 2`` with ``tb/horcajo_em_handshake_rules.sv`` added to the bench files in design.json failed the design check on the two bind statements. Three of the four are now caught at the ports, where the interface fixes the timing that they move.

Read beyond the last way
~~~~~~~~~~~~~~~~~~~~~~~~

A read of a way number of WAYS or more is answered with 0 by the request logic of the core and never reaches the engine, and the interface states that it completes without waiting for the engine. With way bit 1 stuck at 0 in the range check, ways 6 and 7 pass the check as ways 4 and 5 and go to the engine, which reads no bank for them and still returns 0, but only once it is idle. The section read_beyond_last_way_during_sweep of the windows run starts a flush for each way from WAYS to 7, waits until STATUS.sweep reads 1, reads that way of bucket 0x5a and requires READ_GO to end with done while FLUSH is still busy. The sweep lasts 256 clk cycles, about 34 mgmt_clk cycles.

The bench was built as the sign-off command builds its mutant bench, from the mutated design of the draw, and run with ``+test=windows +signoff_mutant=6``. It ended with BENCH FAIL and two errors:

::

   READ_GO of way 6 ended with status 010 and FLUSH status 010, expected done during the sweep
   READ_GO of way 7 ended with status 010 and FLUSH status 010, expected done during the sweep

The mutants check of ``signoff run signoff/horcajo_em.toml --only lock,design,bench,mutants,coverage -j 3`` then gave mutant 6 as caught by test=windows, with 28 of 30 caught over all modules and 17 of 20 in control logic. The eco revision's run (``-D variant=eco --only design,bench,mutants,coverage -j 3`` after ``make eco-source``) gave the same. Both runs ended with SIGNOFF PARTIAL, every check that they ran having passed.

Step end
~~~~~~~~

With ``phase == STEP`` stuck at 1 in step_end, the term also acts outside STEP, where it reaches only the clear of flight_valid. flight_valid is set by a step that moves, which needs a full row and is followed by one cycle of ADVANCE, and it is cleared at the chain's end or drop in STEP and by a core reset. In ADVANCE the row register of the way that has just stepped is not loaded again, because the step reads only the next bank and no probe is in flight during a chain. The row is therefore still full and the extra clear never acts. No port and no rule of the specification can tell the mutant from the design, and an assertion bound into update_engine would not take part in the mutants check, which simulates each mutant in one flattened module.

``make mutant-proof`` compares the RTL with a copy to which ``MUTANT_PATCH`` (by default ``tests/cases/step_end_mutant.patch``, this mutant as an RTL change) has been applied, from the same reset, in a folder ``PROOF_DIR`` (``build/mutant_proof`` by default). It passes only when the equivalence checker proves the two equal, within ``PROOF_SECONDS`` (3,600 by default). The tools document gives the job. It is not part of CI.

.. list-table::
   :header-rows: 1

   * - Patch
     - Outcome of ``make mutant-proof THREADS=3``
   * - ``tests/cases/step_end_mutant.patch``
     - no answer after 2,410 s of search (exit 2), target failed
   * - ``tests/cases/read_range_mutant.patch`` (mutant 6), with ``PROOF_SECONDS=1800``
     - no answer after 1,280 s of search (exit 2), target failed
   * - ``phase == STEP`` stuck at 1 in step_move, a patch in the build folder
     - not equivalent (exit 1) after 21 s, first difference at the chip enable of way 0's lo SRAM, target failed

The proof of the step-end mutant gave no answer. The checker found no relation between the registers of the two copies under which the next value of flight_valid agrees, and it named flight_valid's register as the only point that differs. Such a relation has to hold the reason above, which ties flight_valid to the phase, value_way and the valid bits of six row registers. An undecided result is no proof. The table gives the base revision. ``make mutant-proof REVISION=eco THREADS=3`` after ``make eco-source`` gave no answer for the eco revision either, after 2,397 s of search.

Because the equivalence checker gave no answer, Yosys and ABC stand in for it at this step. ``make mutant-proof-open`` takes the same ``MUTANT_PATCH``, ``PROOF_DIR`` and ``PROOF_SECONDS`` and runs ``scripts/mutant_proof.py``, on one thread. Each copy is flattened at the top, with scan_en and scan_mode at 0, and turned into a model of a global step. In every step each clock may tick or not, so the edges of clk and mgmt_clk come in any order, alone or together, which covers every phase and ratio of the two asynchronous clocks and more. A register loads only in a step in which its clock ticks and the enable of its clock gate (ENA or SE) is 1. Where edges of both clocks fall in one step, each register samples the other domain's value from before the step, as a synchronizer that resolves to the old level does. The asynchronous clear of the reset synchronizers acts within the step. The twelve SRAM macros are cut at their pins. Chip enable, write enable, address and write data of both copies are compared at every step, and each read data bit is a free input that both copies share, which is sound because both memories take the same operations as long as the pins agree. The way transforms stay as logic. The first state is the one that three-valued simulation of each copy gives after both resets have been held low for 8 and for 11 edges of both clocks together. A bit that is 0 or 1 after both runs starts there (1,893 bits in the base revision), and every other bit starts free and equal in both copies (4,750 bits, the row registers among them). From then on both resets are free inputs, so either may be asserted alone at any step. Every port and every macro pin is compared.

The script first merges the register pairs of the two copies, by name, into the largest set whose next values agree, by SAT sweeping, whenever every pair of the set agrees, which from equal first states holds at every step. The pairs that part first are proved equal by PDR on the two copies with the merged pairs shared, and the merging is then repeated with them. The target passes when every compared output is then constant 0 and a simulation of the model from the first state, with every read returning all ones and one learn request after the sweep, reaches ADVANCE with flight_valid set, which shows that the model moves entries. Otherwise PDR searches the outputs that are still open. The last line is ``PROOF patch EQUIVALENT``, ``DIFFERENT`` or ``UNDECIDED``, and only EQUIVALENT gives exit status 0. A time-out or an undecided search fails. The not-equivalent patch is ``tests/cases/step_move_mutant.patch``.

.. list-table::
   :header-rows: 1

   * - ``make mutant-proof-open PROOF_SECONDS=2700`` with
     - Outcome
     - Wall time
   * - ``tests/cases/step_end_mutant.patch``
     - EQUIVALENT (exit 0). 5,636 of 5,791 pairs merged, flight_valid parts first, PDR proved it (invariant of 294 clauses over 2,117 latches), then all pairs merged. ADVANCE with flight_valid at step 309
     - 83 s
   * - ``tests/cases/step_end_mutant.patch``, ``REVISION=eco`` after ``make eco-source``
     - EQUIVALENT (exit 0). 5,115 of 5,801 pairs merged, flight_valid parts first, PDR proved it (294 clauses over 2,117 latches), then all pairs merged
     - 81 s
   * - ``tests/cases/step_move_mutant.patch``
     - DIFFERENT (exit 1) at the chip enable of way 0's hi SRAM in step 0
     - 107 s
   * - ``tests/cases/step_move_mutant.patch``, ``REVISION=eco``
     - DIFFERENT (exit 1) at the chip enable of way 0's hi SRAM in step 0
     - 102 s
   * - ``tests/cases/step_end_grant_mutant.patch``, with ``PROOF_SECONDS=900``
     - UNDECIDED (exit 1). phase, flight_valid and five other registers part first, and PDR gave no answer on them
     - 900 s

The step-move mutant parts from the first state itself, because a row register may already hold a full row there, as it does after a core reset alone in mid-traffic, and the mutant then reads the next bank while idle. The grant mutant leaves ``granted`` out of step_end, so a chain that meets a lookup ends without writing its entry. It differs only after a chain has started, which the model reaches only after the sweep of 256 clk cycles that follows reset, and PDR did not get that deep. A difference that shows only late in a chain may therefore end undecided rather than as a trace. The step-end mutant is equivalent to the design in both revisions, in the model above. It still survives the sign-off mutants check, which cannot count a proof.

Flush acknowledge
~~~~~~~~~~~~~~~~~

With the request stuck at 1 in the acknowledge of the flush instance of request_receiver, the core acknowledges a flush whose work ends at the clk edge at which the core first samples its request low. The design gives no acknowledge there. During the work the request falls only at the mgmt_clk edge at which a management reset clears the management side's registers. The extra acknowledge rises at the third clk edge after it, or at the fourth where the first synchronizer flip-flop resolves to the old level, so at most four clk periods (4.3 ns) after that mgmt_clk edge. It falls one clk period later, because the request is still low. It has therefore ended within 5.3 ns of the edge, and the next mgmt_clk edge, 8 ns after it, does not sample it. ``tests/cases/flush_ack_mutant.patch`` makes the change in the flush instance alone. It adds a copy of the module with the one term changed, request_receiver_flush, and lets u_flush of core_requests instantiate it.

``make mutant-proof MUTANT_PATCH=tests/cases/flush_ack_mutant.patch PROOF_SECONDS=1800 THREADS=4`` gave no answer (exit 2) after 1,264 s of search and 1,275 s of wall time. The equivalence checker named ack_q of the flush instance as the only point that differs and found no run in which a port showed it. The checker cannot be told how the two clocks relate, so the proof below stands in for it.

``make handshake-proof`` compares the flush handshake of the RTL with that of a copy to which ``FLUSH_PROOF_PATCHES`` (by default the patch above) has been applied, in a folder ``FLUSH_PROOF_DIR`` (``build/handshake_proof`` by default). Each side is the subsystem of ``scripts/flush_handshake.sv``: both reset synchronizers, request_sender, the synchronizer bits of the request and of the acknowledge, and request_receiver, each sender and receiver being the module that u_flush instantiates in that copy's mgmt_ring and core_requests. ``scripts/flush_handshake_miter.sv`` drives both sides from the same inputs and asserts, from the end of power-up, that start, flush_go, the busy, done and error bits of FLUSH, both resets, the request on both sides of its synchronizer and the acknowledge that the management side sees are equal. ``scripts/handshake_proof.tcl`` builds the miter with Yosys and writes the SymbiYosys job, which ABC's PDR proves with each clock as a signal of a global step. The target passes only on a proof within ``FLUSH_PROOF_SECONDS`` (2,700 by default). It is not part of CI.

The model makes these assumptions. go, the core reset flag on either side and flush_done are otherwise free, so they cover whatever the rest of the design can drive.

.. list-table::
   :header-rows: 1

   * - Model
     - Interface
   * - A step is half a clk period, and clk toggles at every step
     - clk runs at 937.5 MHz (Ports)
   * - Each level of mgmt_clk lasts 7 or 8 steps, chosen anew at every toggle, from any starting phase, so its period is 7 to 8 clk periods (7.5 to 8.5 ns)
     - mgmt_clk runs at 125 MHz, asynchronous to clk (Ports)
   * - go and the flag as the management side sees it change only at a rising edge of mgmt_clk, and the flag and flush_done only at a rising edge of clk
     - Every port is sampled or driven at the rising edge of its clock (Ports). go comes from the ring's input ports, the others from registers of their own domain
   * - rst_n and mgmt_rst_n may change at any step and act through the RTL's reset synchronizers
     - Resets are asserted asynchronously and released through a reset synchronizer in their own domain (Resets)
   * - Both clocks run at every step
     - Both clocks must run during reset (Resets)
   * - Registers start at any value, and both resets are low up to the eighth rising edge of mgmt_clk
     - At power-up both resets are held low for at least 8 mgmt_clk cycles (Resets)
   * - scan_mode is 0
     - scan_mode is 0 in functional mode (Ports)

Only the order of the two clocks' edges matters to the registers. A step of half a clk period puts each mgmt_clk edge on a clk edge or between two, which gives every order, and an edge that meets an edge of the other clock samples the value from before it, which also stands for a synchronizer that resolves to the old value.

The mutant differs from the RTL only in the flush receiver. Its acknowledge reaches only bit 0 of u_core_sync in mgmt_ring and, through it, request_sender u_flush, whose request reaches only bit 0 of u_request_sync in core_requests and the flush receiver. All of these are in the subsystem. It drives the rest of the design only through flush_go, the bits of FLUSH and the resets (the flush receiver's start is left open), and it takes from the rest only the inputs that the model leaves free. The rest of the design is the same in both, so from power-up on the two designs take the same states outside the subsystem at every step, and every port shows the same values under the interface's clocks. The mutant is therefore equivalent to the design. ``make handshake-proof FLUSH_PROOF_PATCHES=tests/cases/handshake_ack_without_request.patch``, which changes every instance of the module, was also proved (13 s). The other three instances differ only in what drives go and done, which the model leaves free, so the proof covers each of them in the same way.

The proof was seen to fail on four bad inputs. ``make handshake-proof-fault`` runs them in ``FLUSH_FAULT_DIR`` (``build/handshake_proof_fault`` by default) and passes only when each ends with a trace, not with a pass or a time-out. With clk free, and with withdrawn_q removed, only the outputs that reach the rest of the design are compared (``FLUSH_PROOF_COMPARE=leaving``). The figures are those of the base revision, with the time that each proof took (the last line of the target). The traces, and so their lengths and times, change from one run to the next.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - Wall time
   * - ``make handshake-proof``
     - proved (PASS, exit 0)
     - 14 s
   * - clk free to stop or run slower after power-up (``FLUSH_PROOF_CLOCKS=free``)
     - trace, flush_go differs at step 228
     - 35 s
   * - stale-acknowledge flag of request_sender also stuck at 0 (``handshake_stale_ack_ignored.patch``)
     - trace, the request differs at step 173
     - 8 s
   * - acknowledge without withdrawn_q as well (``flush_ack_withdrawn_mutant.patch``)
     - trace, flush_go differs at step 257
     - 39 s
   * - core's acknowledge compared as well (``FLUSH_PROOF_COMPARE=core_ack``)
     - trace, flush_ack differs at step 209
     - 13 s

With clk free, clk runs so slowly that the core samples the request low for a single cycle between a withdrawn request and the next, and the mutant's acknowledge then stays up for the new request and holds back its start. The stale-acknowledge fault fails on its own earlier request after a management reset, not on the extra acknowledge. Without withdrawn_q, the copy also acknowledges when work that a management reset cut comes to its end, which can be long after the request fell, so the management side samples that acknowledge and raises its next request later than the design does. The last trace shows that the extra acknowledge does occur under the interface's clocks, 6 steps (3 clk periods) after the mgmt_clk edge at which a management reset took the request down, so the proof is not vacuous. The eco revision was not run. It has the same request logic, since the patches in eco/ change only design.json, the testbench and update_engine.sv (``grep -l request_ eco/*.patch`` finds none), and flush_done, which its engine drives, is free in the model.

Weaknesses
----------

- A key in flight is picked for lookup by chance, since the ports do not show which key the engine carries. Design review case R6 is therefore covered with high probability, not for certain.
- The bench does not test counter wrap at 2^32, the absence of table reads while lookups are disabled (not visible at the ports), or scan mode. Scan shift is covered by the own check ``scan_shift`` on the final netlist.
- A request started in the short window after the core leaves reset, while STATUS.core_reset is still 1, is not tested, since its timing cannot be pinned at the ports.
- The bench was run at five and six ways only. The eco revision's bench was run at six ways only, so the skip in way 0 after the last way was seen only after way 5.
- Two chains end in a bucket with two free slots: one of one move that ends in way 1 with slots 1 and 3 free, and one of three moves that ends in way 3 with slots 0 and 2 free. The other four pairs of free slots, and a chain that ends with two free slots in way 2, 4 or 5, or in way 0 after it has wrapped round, are not tested, in the bench or in the reference model's test, which has the one-move case only.
- Two mutants of the sign-off draw survive the check in both revisions, and stand on proofs that open tools made outside CI. The handshake faults of ``make handshake-rules-fault`` change every instance of a module, not the one instance of the draw, and the hand-applied mutants of one instance were run from a build folder.
- The step-end mutant of update_engine has no test. Its proof (``make mutant-proof-open``) was made by open tools, because the equivalence checker gave no answer, and holds in a model that sees the synchronizers at zero delay, takes any memory read as possible and starts both copies from the same state after reset. Registers that no reset sets start equal in both copies there, so a difference that the two copies could take into them in the two clk edges before the core reset reaches them is not covered. The not-equivalent patch parts the copies in the first step. A patch that parts them only during a chain (``step_end_grant_mutant.patch``) ended undecided after 900 s, so that the proof was not seen to find a difference that lies deeper than the sweep after reset.
- The flush acknowledge mutant is proved equivalent for the flush handshake subsystem only. That nothing outside it differs rests on the RTL's connections, read by hand. The proof's clock model places edges on half clk periods and takes a synchronizer as resolving to the old or the new value, and ``make handshake-proof`` is not part of CI.
- A read beyond the last way is checked against the sweep of a flush only, not against a chain, and STATUS.engine_busy is not read during it.
- flush_end_at_mgmt_reset finds the cycle in which a sweep ends as the core sees its request fall by stepping the end one cycle per round, with timing measured on the base revision. No port shows whether the two met, so a change of the engine's timing could move the meeting out of the 24 rounds without any run failing.
- The handshake rules look at the ports of request_sender and request_receiver, so they take the two-flop synchronizers between them as correct.
- The request timing sections see only the earlier edge of each pair in the interface's table, since the simulation has no delays, so the bench's acceptance of the later edge has never been exercised. The read point is checked with refreshes of one resident key in way 0, not with learns of new keys or deletes, and a refresh taken at edge 4 may go either way. The bench takes the time of the edge that takes a frame from its own clock generator, half a mgmt_clk period after the frame is driven, and does not read it from mgmt_clk.
- The eco bench on the base RTL (``make eco-bench-on-base``) and the chains run on the copies with the chain end reversed (``make chain-end-reversed``) are make targets outside CI, so CI does not repeat them. The errors of each section of the victim test on the base RTL come from a copy of the bench changed by hand to print every error. The copy of the eco revision's RTL in which way 0 never skips was run from a configuration in the build folder and has no make target.
- fill_at_first_drop comes from one fill with the bench's own random keys, so it is one sample and not a mean.
- The base revision's victim choice is not checked, since the interface leaves it free. Only the dropped entry and the table after the drop are checked there.
- The victim test reads back the buckets of the chains that it makes. The high_fill run compares only the drop count and the first dropped entry with the placement model, not every slot of the full table.
- The learn_reset bench is not among the bench files of design.json, so the sign-off command's bench, gatesim, coverage and mutants checks do not run it. Its resets all fall during the sweep after the previous reset, with a few requests queued, so a reset with a full queue or while a request is being applied is not covered. It does not check that the learns taken at edges 1 and 2 are discarded, and it keeps the rise of rst_n a tenth of a clk period away from an edge.
- The snapshot_reset bench is not among the bench files of design.json either, so the sign-off command's mutants check does not count it, and the drop register fault that it catches is not in that check's draw. It drives no key, so LOOKUPS and HITS are only seen at 0. It rebuilds no dropped key from the way matrices, and checks the dropped quotient only against the same key's drop in an earlier round. No request is open when a reset falls, and no ring access falls in the first cycle after a reset. That the core resets of rounds 2, 4 and 6 fall while the chain still moves rests on a timing measured once on the base RTL with a probe outside the repository (about 5, 12 and all 16 moves done 15, 29 and 45 clk cycles after the last learn is taken), and no run fails if a change of the engine's timing moves them out of the chain.
- The S1 race (reset assertion just before an edge) cannot be shown in a zero-delay simulation. It is covered by structure: the sign-off crossings check holds the raw reset to the synchronizers.
