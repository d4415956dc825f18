Models
======

Two Murphi models check the protocols of the pool before and beside the RTL, and a Python model gives the expected table contents, results and counters at transaction level. The pipeline model (``murphi/pipeline.m``) runs the lookup pipeline against the update engine cycle by cycle. The message model (``murphi/messages.m``) runs the request and acknowledge handshakes between the management side and the core, with resets of either side at any point. The reference model (``model/reference.py``) is the pool's table and engine as Interface and the specification define them, at full size.

``make model`` calls ``make -C murphi``, which generates each verifier with Rumur, compiles it with ``-O2 -mcx16`` and runs it on four threads. It then switches off each piece of hazard handling that the models found necessary, alone or together with the rule that backs it up, and expects a counterexample each time. Every run has a limit of 300 s. The reference model's tests run under pytest (``pytest model``).

The table gives the last run of ``make model THREADS=4`` from an empty ``build/murphi``, at commit ea3643d, whose models are those of f5c34d5, with Rumur v2025.02.02 and gcc 12.4. The whole make took 352 s of wall time, compiles included, and every run gave the outcome that the make expects. ``pytest model`` passed its 31 tests in 14 s at the same commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - States
     - Search time
   * - pipeline, as specified
     - no error, every cover point reached
     - 2,512,960
     - 143 s
   * - pipeline, ``FLUSH_WAITS_FOR_IDLE`` off
     - counterexample: a learn of an absent key is not an insert
     - 172,271
     - 1 s
   * - pipeline, ``READ_WAITS_FOR_IDLE`` off
     - counterexample: a delete of a resident key is not applied as a delete
     - 122,868
     - 1 s
   * - pipeline, ``FLIGHT_COMPARE_AT_A`` off
     - counterexample: a bank and the entry in flight both hit
     - 10,398,659
     - 119 s
   * - messages, as specified
     - no error
     - 490,227
     - 9 s
   * - messages, ``CLEAR_ON_RISE`` and ``HOLD_FLAG`` off
     - counterexample: done with the answer of another request or a torn one
     - 9,209
     - under 1 s
   * - messages, ``CLEAR_ON_RISE`` and ``FLAG_ENDS_BUSY`` off
     - counterexample: done with the answer of another request or a torn one
     - 7,728
     - under 1 s
   * - messages, ``CLEAR_WHEN_IDLE`` and ``FLAG_ENDS_BUSY`` off
     - counterexample: done with the answer of another request or a torn one
     - 12,889
     - under 1 s
   * - messages, ``CLEAR_IS_PULSE`` off
     - both new liveness checks violated
     - 464,963
     - 10 s
   * - messages, ``CONFIRM_COPY`` off
     - counterexample: the core works on data that no request held
     - 14,280
     - under 1 s

A run that stops at its first error explores a number of states that changes from run to run. The result tables below come from the runs in which each finding was made.

Pipeline model
--------------

Each firing of the rule ``clk edge`` is one edge of clk. In it the environment presents one of three keys or none, and between edges it may queue a learn or delete, raise ``flush_go`` or raise ``read_go``. The model holds the state below. Fields that are idle (the request, the carried entry, the row registers outside a request, an empty entry in flight, an empty stage) are undefined, so that they do not multiply the states.

.. list-table::
   :header-rows: 1

   * - State
     - Model
   * - Banks
     - Two ways of two buckets of two slots. A slot holds valid, the key and a pointer of two values. The bucket of each key in each way comes from one of three fixed maps, picked at the start.
   * - Row registers
     - One per way. Filled by the probe, by a relocation step's read and by the read window. Every write rebuilds the whole bucket from its row register, as the macro has no bit mask.
   * - Stages
     - H holds a lookup, the probe or nothing. A lookup reads the banks and the entry in flight at its A edge.
   * - Update engine
     - The request in progress, a pending write, the carried entry, its way and the move count, and the entry in flight.
   * - Sweep
     - One row of every bank per edge, after reset and on a flush. Lookups whose A edge falls in the sweep miss.
   * - Read window
     - Served at a free edge when the engine is idle, returning one bucket.
   * - Queue
     - One waiting request.

The engine owns the banks at an edge only when H holds no lookup or probe and no sweep runs. The probe enters in a cycle without a key. A drop needs no free edge. When idle, the engine starts a flush first, then a read, then the queued request. A read in progress counts as engine work, so a flush starts only after its data is returned. A drop can fall on the A edge of a lookup of the dropped key, and that lookup still hits, because it sees the table and the entry in flight as they were before the edge. The probe's rows are written into the row registers at its A edge in the model, one edge early, since nothing reads them before R.

Checks
~~~~~~

A reference map holds, for each key, whether it is resident and its pointer. It is updated when a request takes effect, which is at the edge of its write (learn, refresh, delete), at the probe's result for a delete miss, at the first relocation step for an insert that starts a chain, at the drop for the dropped key, and at the first sweep write for a flush.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - Outside a sweep, every key is in at most one place, one slot of its own bucket or the entry in flight, and in exactly one when the reference holds it. No lookup finds a key both in a bank and in flight.
   * - Data
     - Every lookup gives the hit and pointer that the reference holds at its A edge. The slot or entry in flight that holds a key carries its reference pointer, and so does every slot that the read window returns. The outcome of each request (learn, refresh, delete, delete miss) is the one the reference predicts.
   * - Order
     - Every request takes effect in the order in which it was queued, and only once.
   * - Deadlock
     - From every state the engine can return to idle with the queue, ``flush_go`` and ``read_go`` all clear (a liveness property, met by cycles without keys or requests).

Cover points show that the runs reach a lookup of the key in flight, a chain that ends in a free slot, a chain that ends in a drop, a flush and a read waiting behind a request, and lookups during a flush sweep.

Size and what is left out
~~~~~~~~~~~~~~~~~~~~~~~~~

At two slots per bucket, three keys can never fill the four slots of a key's buckets, so no relocation occurs. The model therefore also runs with one slot per bucket (chosen at the start, with the same rules), where chains of one and two moves end in a free slot and chains that cycle end in a drop. The move limit is 2 in place of 16.

The following are left out or reduced.

- Stage K is a plain delay of the key port and is folded into H.
- Stages R, M and O carry only values registered at A, so each lookup is compared at its A edge. With the in-flight compare moved to M, the model keeps the lookup in R and compares at M.
- The queue holds one request, so two are outstanding with the one in progress. With two waiting requests the run explored 22.9 million states in 307 s and had not finished its liveness proof after 15 minutes.
- Victim choice may take any slot at each eviction, which covers every phase of the free-running counter and the eco revision's choice (see below).
- A slot holds the key itself in place of the quotient, and the transform T_w is the bucket map. The two SRAMs of a bank are one word per bucket, so a write rewrites both slots.
- An invalid slot reads as all zeros. The RTL clears only the valid bit on a delete.
- The lookup enable, a core reset in mid-traffic, counters, snapshots, the learn port's timing and a read of a way number of WAYS or more.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - As specified
     - 2,512,960
     - 123 to 138 s
     - no error, every cover point reached

The plan's rules hold at this size. Three of them were each switched off to see that the model needs them. Each gives a counterexample, which becomes a bench test.

.. list-table::
   :header-rows: 1

   * - Rule switched off
     - Counterexample
     - Bench test
   * - A flush starts only when the engine is idle (``FLUSH_WAITS_FOR_IDLE``)
     - Key 0 is learned. A second learn of key 0 is probed, and its row is held. A flush starts, and the sweep clears both rows. The refresh is then written from the held row, and key 0 is back in the table after the flush.
     - Learn K, then learn K again with a new pointer and raise FLUSH while the second learn is in progress (and again while a chain runs). After FLUSH is done, K must miss.
   * - A read is served only by an idle engine (``READ_WAITS_FOR_IDLE``)
     - A delete of key 0 is probed, so the row register of way 0 holds key 0. A read of way 0, bucket 1, is served before the engine decides and overwrites that row register. The engine finds no hit and counts a delete miss while key 0 stays resident.
     - Queue a delete of a resident K and raise READ_GO for another bucket of the same way while the delete is in progress. K must then miss, DELETES must advance and DELETE_MISSES must not.
   * - The in-flight hit is registered at A (``FLIGHT_COMPARE_AT_A``)
     - Key 0 is read in way 0 at its A edge. At the next free edge a relocation step evicts key 0 into the entry in flight. At M the live entry in flight also matches key 0, and two sources hit.
     - Look up every key of a chain in every cycle around each relocation step, including the step that ends the chain, and check hit and pointer.

Eco revision
~~~~~~~~~~~~

The model's victim choice is free. Each firing of ``clk edge`` takes the victim slot as a parameter of its ruleset, so any used slot of a full bucket may be evicted at each step. The eco revision's pointers only pick one of these slots, and nothing else reads them, so every run of the eco revision's engine is one of the model's runs and the safety checks hold for it as they stand. The liveness check holds too, because a chain ends after at most the move limit whatever slots it evicts. The model was therefore neither extended nor run again for the eco revision.

Message model
-------------

The management side and the core each run their half of every request. A request is a level that the management side raises with its data held stable, and an acknowledge is a level that the core raises with its answer held stable. A core reset sets ``core_reset_flag``, and the management side answers the flag with a pulse on ``reset_clear``. Every crossing level goes through a synchronizer whose output follows its input after any delay, so a short pulse can be missed. Either side may be reset at any point.

The model holds two request channels with the same rules, so it covers two requests open at once and their shared flag. FLUSH, SW_GO, READ_GO and SNAPSHOT differ only in their work and data, which the model reduces to a piece of work of any length, request data that names the request, and an answer that names the request whose work produced it. A core reset replaces the answer with torn data.

The model follows the rules of the RTL below. Each rule has a switch in the model.

.. list-table::
   :header-rows: 1

   * - Switch
     - Rule
   * - ``CONFIRM_COPY``
     - The core copies the request data in any cycle in which it is idle, its flag is clear and the synchronized request is high. It works on the copy only if the request is still high three clk cycles later. A request that falls during the work is finished without an acknowledge.
   * - ``FLAG_ENDS_BUSY``
     - The management side ends every busy request with error in any cycle in which it sees the flag, the three cycles of the check window after it copied an answer included.
   * - ``CLEAR_WHEN_IDLE``
     - ``reset_clear`` is raised only while the flag is seen and no request is busy.
   * - ``CLEAR_IS_PULSE``
     - ``reset_clear`` is a pulse of four mgmt_clk cycles. It is raised again while the flag is still seen and no request is busy.
   * - ``CLEAR_ON_RISE``
     - The core clears its flag only when the synchronized ``reset_clear`` is high after it was seen low since the core left reset.
   * - ``HOLD_FLAG``
     - The core keeps its flag for at least 31 clk cycles after it leaves reset.

The model relies on the following facts of timing. Each is a requirement on the clocks and resets or follows from the RTL.

- clk samples each level that the management side drives before the management side changes any crossing level again. Two such changes are at least one mgmt_clk cycle (8 ns) apart, and a two-flop synchronizer on clk settles in three clk cycles (3.2 ns). An idle core therefore copies a new request before its data can change.
- A management reset holds the management side for at least two mgmt_clk cycles, which is longer than the core takes to see a request fall and drop its acknowledge.
- A core reset lasts longer than a synchronizer, so the core sees every management level by the time it leaves reset.
- The hold of 31 clk cycles (33 ns) is longer than the management synchronizer needs to capture the flag, which is one mgmt_clk cycle and its setup time. The model lets the core clear its flag only after the flag synchronizer has copied it high since the reset.
- The synchronized flag keeps each value for at least one mgmt_clk cycle, and every sender looks at it in every cycle. The model therefore ends every busy request in the step in which the flag crosses.
- The management side may lower ``reset_clear`` at any time after the core has seen it high. This covers the pulse of four cycles whether it ends before or after the flag is seen low, and also a pulse that ends within the hold and is followed by another.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - At most once
     - The work of each request is done at most once, and only on data that a request held.
   * - Right acknowledge
     - The management side takes an acknowledge only when the answer is that of its own request or torn.
   * - Done is sound
     - done is set only with the request's own answer and after its work was done exactly once.
   * - Unexpected level
     - A request that rises while the core still holds the previous one is an error.
   * - No hang
     - Once both resets stop, every open request can complete with done or error (liveness).
   * - Flag clears
     - Once both resets stop, ``core_reset_flag`` can clear in the core and at the output of the management synchronizer (liveness).
   * - Done after resets
     - On every channel, a request started after both resets stopped can complete with done (liveness).

Rumur checks a liveness property by asking that a state that meets it can be reached from every reachable state. Software may go on starting requests after the resets stop. Once the flag is clear, only a reset can end a request with error, so the last check requires done.

Findings
~~~~~~~~

The first version of the model was written with the receiver and management rules of the crossing as drafted. It gave three counterexamples, and the RTL took the rules that prevent them: ``CLEAR_ON_RISE``, ``CLEAR_WHEN_IDLE`` and the confirmation of a copy taken after a withdrawn request. That version looked at the flag only when a request moved, had no hold, held ``reset_clear`` high until the flag was seen low, and checked only that every request completes.

The model now follows the RTL's final rules. Every copy is confirmed, and a copy starts on the request level, so a request that is still high when the core becomes idle or its flag clears is copied then. A seen flag ends every busy request at once (``FLAG_ENDS_BUSY``). The core keeps its flag until the flag has crossed (``HOLD_FLAG``), and ``reset_clear`` is a pulse (``CLEAR_IS_PULSE``). Software may start requests after the resets stop, and the last two liveness checks are new.

With these rules, ``CLEAR_ON_RISE``, ``HOLD_FLAG``, ``CLEAR_WHEN_IDLE`` and ``FLAG_ENDS_BUSY`` back each other up. Switched off alone, none of them gives a counterexample, so ``make -C murphi`` switches them off in the pairs below, each of which does. ``HOLD_FLAG`` and ``FLAG_ENDS_BUSY`` switched off together give none either, which is the first version's protection. Note that the first version's counterexamples for ``CLEAR_ON_RISE`` and ``CLEAR_WHEN_IDLE`` both need a sender that misses a short flag, which the RTL's sender never does.

.. list-table::
   :header-rows: 1

   * - Switched off
     - Counterexample
   * - ``CLEAR_ON_RISE`` and ``HOLD_FLAG``
     - After power-up the management side sees the flag and raises ``reset_clear``. A core reset comes while ``reset_clear`` is high, so the core clears its flag as soon as it leaves reset. A request is raised and acknowledged, and a second core reset tears the answer. ``reset_clear`` is still high, so the flag is cleared at once and never crosses. The management side takes the old acknowledge and sets done with torn data. In another trace the request is still high at the second reset, the core copies it again once the flag is cleared, and its work is done twice.
   * - ``CLEAR_ON_RISE`` and ``FLAG_ENDS_BUSY``
     - ``reset_clear`` is high when a core reset tears an acknowledged answer. The management side takes the old acknowledge. The flag crosses at the end of the hold and is cleared at once by the ``reset_clear`` still high, so it is seen low again before the check window ends. A sender that looks at the flag only at the end of the window sets done with torn data.
   * - ``CLEAR_WHEN_IDLE`` and ``FLAG_ENDS_BUSY``
     - A core reset tears an acknowledged answer, and the management side takes the old acknowledge. The flag crosses, and since no request level is up, ``reset_clear`` goes up, the core clears the flag and the flag is seen low again before the check window ends. The sender sets done with torn data.
   * - ``CONFIRM_COPY``
     - A request is copied and the core works on it. A management reset withdraws it. A second request is raised while the core still works, and a second management reset withdraws that one and resets its data. The core finishes the first request, sees the second request still high (its fall has not passed the synchronizer yet) and copies the reset data, which no request held.
   * - ``CLEAR_IS_PULSE``
     - The management side sees the flag of a core reset and raises ``reset_clear``. A second core reset comes while ``reset_clear`` is high, so the core waits to see it low before it takes a clear. The management side lowers ``reset_clear`` only when it sees the flag low, so the flag stays set and every later request ends with error. Both new liveness checks fail.

The last row is the rule that the RTL first had beside ``CLEAR_ON_RISE``, with which ``STATUS.core_reset`` stays 1 and every request ends with error. The first version of the model could not find the fault, because an error completes a request. On the same rule the model without the two new checks passes.

An earlier version of the model, with two flops in each synchronizer and a management reset of no length, gave one more counterexample. The core finished a withdrawn request before it saw the request fall, so a short acknowledge pulse went out. The pulse was still inside the management synchronizer when the next request was raised, and it was taken as that request's acknowledge with the old answer. Real hardware is safe because of the second timing fact above. The management reset holds the acknowledge synchronizer at busy, and the pulse ends before the reset does.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - As specified, two channels
     - 490,227
     - 10 s
     - no error
   * - ``CLEAR_ON_RISE`` and ``HOLD_FLAG`` off
     - 6,066
     - under 1 s
     - request takes effect twice, or done with a torn answer
   * - ``CLEAR_ON_RISE`` and ``FLAG_ENDS_BUSY`` off
     - 7,465
     - under 1 s
     - done with a torn answer
   * - ``CLEAR_WHEN_IDLE`` and ``FLAG_ENDS_BUSY`` off
     - 7,111
     - under 1 s
     - done with a torn answer
   * - ``CONFIRM_COPY`` off
     - 10,118
     - under 1 s
     - work on data that no request held
   * - ``CLEAR_IS_PULSE`` off
     - 464,963
     - 10 s
     - both new liveness checks violated
   * - ``CLEAR_IS_PULSE`` off, without the new checks (not part of the make)
     - 464,963
     - 6 s
     - no error
   * - ``CLEAR_ON_RISE`` off alone (not part of the make)
     - 647,993
     - 12 s
     - no error
   * - ``HOLD_FLAG`` off alone (not part of the make)
     - 859,638
     - 18 s
     - no error
   * - ``CLEAR_WHEN_IDLE`` off alone (not part of the make)
     - 495,907
     - 10 s
     - no error
   * - ``FLAG_ENDS_BUSY`` off alone (not part of the make)
     - 575,489
     - 12 s
     - no error
   * - ``HOLD_FLAG`` and ``FLAG_ENDS_BUSY`` off (not part of the make)
     - 944,900
     - 19 s
     - no error
   * - As specified, three channels (not part of the make)
     - 50.4 million
     - 303 s, then stopped
     - no safety error in the whole state space, liveness proof unfinished

Each run used four threads. A run that fails stops at its first error, so its state count is the number explored by then and changes from run to run, as does the error found first. The three-channel run finished its search in 303 s and was stopped about four minutes into the liveness proof, with 98 million of its constraints still open.

Two channels stand for the four requests. The model does not bound the length of the ``reset_clear`` pulse, the check window or the hold in cycles. It takes them as the orderings given by the timing facts above, so it also covers pulses and windows longer or shorter than those of the RTL.

Bench tests from these counterexamples:

- Reset the core twice in quick succession while ``reset_clear`` is high, with a SNAPSHOT raised after the first and acknowledged before the second. It must end with error.
- Reset the core in the cycle after the core acknowledges a SNAPSHOT or READ_GO. It must end with error, never done.
- Raise SW_GO with the queue full, reset the management side, raise SW_GO with another key, and reset the management side again before the queue drains. The table must then hold the first key or nothing, never the reset value of SW_KEY.
- Reset the management side in the cycle after a READ_GO, raise READ_GO for another slot at once, and check that READ_DATA is the second slot.
- Reset the core again while ``reset_clear`` is high for an earlier core reset. ``STATUS.core_reset`` must return to 0, and a SNAPSHOT started after that must end with done.

Reference model
---------------

``model/reference.py`` holds a pool of WAYS ways (4 to 6, 5 by default) of 256 buckets of four slots, with the way matrices of ``model/gf2.py``. A slot is a 64-bit word in slot format. Requests are applied one at a time in queue order. A request is applied whole at ``start()``, except a chain, which moves one resident per ``step()``. Between steps, a lookup finds a moving key in the entry in flight, as the hardware does.

.. list-table::
   :header-rows: 1

   * - Method
     - Function
   * - ``offer(delete, key, pointer)``
     - Queues a request, or returns False when 16 are waiting
   * - ``start()``, ``step()``, ``run()``
     - Apply the oldest request, one relocation step, or every queued request
   * - ``learn(key, pointer)``, ``delete(key)``
     - Queue one request and run it
   * - ``lookup(key)``
     - Hit and pointer, counting LOOKUPS and HITS
   * - ``read(way, bucket, slot)``
     - The read window, 0 for a way number of WAYS or more
   * - ``flush()``, ``core_reset()``
     - Clear the table, and for a core reset also the queue, the entry in flight, the counters and the last dropped entry
   * - ``snapshot()``
     - Counters, queue level, drop_seen and the last dropped entry

``Ways`` gives M_w, M_w^-1 and T_w = M_(w+1) x M_w^-1, with T_(WAYS-1) mapping back to way 0. ``keys_sharing_buckets()`` solves for keys with a given bucket in every way. Victim choice is a callable that gets the way, the bucket and the slot that the previous step of the chain filled (None at the first step), and returns a slot. ``Pool(ways, rule=...)`` picks it by revision, and a ``victim`` argument replaces it.

.. list-table::
   :header-rows: 1

   * - Rule
     - Victim choice
   * - ``base`` (default)
     - ``CounterVictim`` stands for the free-running counter and returns 0, 1, 2, 3 in turn at each eviction. The base revision leaves the choice free, so this is one of the allowed choices and not the hardware's sequence, whose counter advances in every clk cycle.
   * - ``eco``
     - ``PointerVictim`` holds one pointer per way and follows the rule of the eco revision in the specification. Its pointers return to 0 on ``core_reset()`` and are kept by ``flush()`` and ``read()``.

The following had to be decided where the documents leave a choice.

- The last dropped entry is kept in the way and bucket from which it was displaced, with its quotient there, so M_w^-1 of those fields rebuilds its key.
- The drop is decided when the bucket that would take the sixteenth displaced resident is full. A chain therefore makes at most 16 moves and writes the learned key first.
- A core reset clears the last dropped entry with drop_seen.
- A flush and a read raise an error in the model while a chain is in progress, because the hardware makes them wait for an idle engine.

The tests in ``model/test_reference.py`` cover a hit and a miss, refresh in place, delete and delete miss, insertion in way order then slot order, key rebuild from a read slot, a cluster of 21 keys sharing a bucket in every way whose 21st learn moves 16 residents and drops one, lookups of every key between the steps of that chain, a chain that ends in a free slot after one move, flush, queue order for learns and deletes of one key, the 16-entry queue, counter wrap, core reset, the slot format, and the drop at four and six ways. All 18 pass. They were seen to fail on a copy of the model with the drop moved to 15 moves and on a copy that filled slots in slot order before way order.

Seven more tests cover the eco revision's rule: the skip and its wrap from slot 3 to slot 0, the slots of every step of the 16-move chain of the 21-key cluster (0, 1, 0, 1, 0, 1, 2, 1, 2, 1, 2, 3, 2, 3, 2, 3 in ways 0 to 4 in turn) and the pointers after its drop, two chains of two moves in which the first skips in way 1 and the second starts at the pointer of way 0 although the last step filled that index, a chain that ends in a free slot after one move, pointers kept by a flush and a read and cleared by a core reset, and an unknown rule. They were seen to fail on three copies of the model: one without the skip (five tests fail), one whose core reset keeps the pointers (one fails) and one that carries the slot filled last into the next chain (one fails).

Six more tests cover cases from the review of the eco revision.

- The 16-move chain at six ways, from every pointer at 0 with every bucket of a 25-key cluster full: slots 0, 1, 0, 1, 0, 1, 2, 3, 1, 2, 1, 2, 3, 0, 2, 3 in ways 0 to 5 in turn, skips at steps 2, 4, 6, 7 and 8 (step 7 in way 0, from the slot that way 5 filled), pointers 0, 1, 3, 0, 2, 3 after the chain, and a drop at step 17 in way 4 whose drop fields give way 3, the cluster's bucket and the entry that step 16 displaced from slot 3.
- A chain of one move that ends in a bucket of way 1 whose slots 1 and 3 are free, after two deletes, with each rule. The entry goes into slot 1 and slot 3 stays free.
- The rule against the form that the RTL computes without a register of the slot filled: the skip applies when a chain is in progress and P[w] + 1 = P[(w - 1) modulo WAYS] modulo 4. Both are called at every step of random fills that run to 20 drops, at four, five and six ways, and must agree. Each fill has 82 to 194 skips, 13 to 22 of them in way 0.

All 31 tests pass (``pytest model``, about 11 s). The new tests were seen to fail on four copies: one whose skip leaves out way 0 (the six-way chain and the three comparisons fail), one whose chain end takes the highest free slot (five tests fail, the two new ones among them), one that records a drop in the way after the one it left (both drop tests fail) and one whose register-free form skips at the first step of a chain (the three comparisons fail).

The reference model has no notion of cycles. It does not model the learn port's ready timing, the gaps that lookups leave for the engine, the sweep's 256 cycles or the management ring.

Fill at the first drop
~~~~~~~~~~~~~~~~~~~~~~

``model/fill_figure.py`` fills an empty pool of six ways with learns of distinct random keys until the first drop, for each rule, and gives fill_at_first_drop, the percent of the 6,144 slots in use once that chain has ended. Each seed gives both rules the same keys. The figures below come from ``cd model && python3 fill_figure.py --seeds 200 --jobs 4`` (seeds 0 to 199), which took 7.5 minutes on four processes.

.. list-table::
   :header-rows: 1

   * - Rule
     - Mean
     - Min
     - Max
   * - ``base``
     - 92.25%
     - 86.93%
     - 95.31%
   * - ``eco``
     - 92.13%
     - 86.07%
     - 95.33%

The two rules fill the table alike in the model. Note that the model's base rule advances its counter once per eviction, so two consecutive steps of a chain never take the same slot index, which is what the eco revision's skip ensures. The hardware's base counter advances in every clk cycle instead, so its choice at a step depends on the grants, and these figures do not describe it.
