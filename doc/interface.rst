Interface
=========

horcajo-em looks up one 60-bit key in every cycle of clk and answers six cycles later with a hit flag and an 11-bit action pointer. Learn and delete requests arrive on a valid/ready port and are applied by the update engine in cycles that carry no key. A register ring on mgmt_clk controls the pool, reads its counters and gives software its own learn and read windows. This document gives what is seen at the ports and registers. The table format and the engine's internal steps are in the specification.

Ports
-----

Every port is sampled or driven at the rising edge of its clock. Outputs of the core and of the ring come straight from registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - Core clock, 937.5 MHz
   * - rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - key_valid
     - in
     - 1
     - clk
     - A key is presented in this cycle
   * - key_data
     - in
     - 60
     - clk
     - Key: MAC address in [47:0], bridge domain in [59:48]
   * - result_valid
     - out
     - 1
     - clk
     - Result of the key presented six cycles earlier
   * - result_hit
     - out
     - 1
     - clk
     - The key is in the table
   * - result_ptr
     - out
     - 11
     - clk
     - Action pointer of the key, 0 on a miss
   * - learn_valid
     - in
     - 1
     - clk
     - A learn or delete request is offered
   * - learn_op
     - in
     - 1
     - clk
     - 0 learn, 1 delete
   * - learn_key
     - in
     - 60
     - clk
     - Key of the request
   * - learn_ptr
     - in
     - 11
     - clk
     - Action pointer of a learn, ignored by a delete
   * - learn_ready
     - out
     - 1
     - clk
     - The pool takes the request offered in this cycle
   * - mgmt_clk
     - in
     - 1
     -
     - Management clock, 125 MHz, asynchronous to clk
   * - mgmt_rst_n
     - in
     - 1
     - async
     - Management reset, active low
   * - ring_in_valid, ring_in_write, ring_in_node, ring_in_addr, ring_in_data, ring_in_ack
     - in
     - 1, 1, 5, 8, 32, 1
     - mgmt_clk
     - Ring frame from the previous node
   * - ring_out_valid, ring_out_write, ring_out_node, ring_out_addr, ring_out_data, ring_out_ack
     - out
     - 1, 1, 5, 8, 32, 1
     - mgmt_clk
     - Ring frame to the next node
   * - ring_node_id
     - in
     - 5
     - static
     - Node number of this pool on the ring
   * - scan_en
     - in
     - 1
     - scan clock
     - Scan shift enable, 0 in functional mode
   * - scan_mode
     - in
     - 1
     - static
     - Test mode, 0 in functional mode
   * - scan_in
     - in
     - 8
     - scan clock
     - Scan chain inputs (chains 0 to 6 on clk, chain 7 on mgmt_clk)
   * - scan_out
     - out
     - 8
     - scan clock
     - Scan chain outputs, 0 while scan_mode is 0

Lookup port
-----------

A key presented with key_valid in cycle t gives result_valid in cycle t + 6, with result_hit and result_ptr. Every key gets exactly one result, in order, and the port never stalls. result_hit is 1 when the key is resident, that is, held in a valid slot of one of its buckets or carried by the update engine as the entry in flight. result_ptr is the pointer of the resident entry, and 0 on a miss. result_hit and result_ptr are 0 in cycles where result_valid is 0.

A key gets a miss without a table read while the lookup enable (CONTROL.lookup_enable) is 0, and while the table is being cleared by a sweep. The cycles that such keys occupy are free for the update engine.

A lookup and a request that changes the same key meet in the table at one edge, the edge at which the request is written. A lookup that reads the table after that edge sees the change, and one that reads it before does not. At the ports this means that the order between a lookup and a learn or delete of the same key is free while the request is queued or in progress. Once the request has completed, every later lookup sees it. A key that the engine moves from one bucket to another (a relocation) is resident throughout, and every lookup of it hits with its own pointer.

Learn port
----------

A request is transferred at a clk edge where learn_valid and learn_ready are both 1. learn_ready is 0 while any of the following holds, and 1 otherwise:

- the core is in reset (from the third clk edge after rst_n falls), or in the first cycle after it leaves reset;
- CONTROL.learn_enable is 0;
- the queue already holds 16 requests that the engine has not taken;
- the core writes a software learn or delete into the queue in this cycle.

learn_ready does not depend on learn_valid in the same cycle. A requester may keep learn_valid high while learn_ready is low, and the request is then taken at the first edge with learn_ready high.

Requests are applied one at a time, in the order in which they entered the queue. The engine takes the oldest request out of the queue as soon as it is idle, before it waits for cycles without a key, so with no such cycles the pool takes 17 requests before learn_ready stays at 0. Each is finished, relocations included, before the next is started. The effect of a request on the table is as follows.

.. list-table::
   :header-rows: 1

   * - Request
     - Key resident
     - Key not resident
   * - learn
     - The pointer is replaced (a refresh)
     - The key is inserted (a learn)
   * - delete
     - The key is removed (a delete)
     - Nothing changes (a delete miss)

An insert puts the key into the first free slot of its buckets, in way order and then in slot order. If all 4 x WAYS slots are full, the key is written into way 0 and the resident that it displaces is moved to its bucket in the next way, which may displace another, and so on. When the bucket that a displaced resident moves to has free slots, the resident is written into the lowest-numbered of them and the chain ends. A chain moves at most 16 residents. When the bucket that would take the sixteenth displaced resident is full, that resident is dropped: it is no longer in the table and the drop counter advances. It is kept as the last dropped entry by the way and bucket from which the sixteenth move displaced it, with its quotient in that way and its pointer (DROP_PLACE, DROP_SLOT_LO and DROP_SLOT_HI). At four and six ways the key being learned is never the one dropped. At five ways it is dropped when the sixteenth move displaces it from way 0.

Which resident a step displaces depends on the revision.

- Base revision: the displaced slot is not specified. A step may displace any of the four residents of a full bucket, and a testbench must accept every choice.
- Eco revision: the displaced slot is exactly as follows. Each way w has a two-bit pointer P[w]. The steps of a chain run in ways 0, 1, 2 and on, modulo WAYS, the first writing the new key into way 0. One of the first 16 steps that finds its bucket of way w full displaces slot P[w], except when the step before it in the same chain wrote into slot index P[w] of its bucket in way (w - 1) modulo WAYS (way WAYS - 1 for a step in way 0), and then it displaces slot P[w] + 1 modulo 4. The entry being placed is written into the displaced slot, and P[w] becomes that slot + 1 modulo 4. The first step of a chain has no step before it, so it displaces slot P[0]. A step into a bucket with a free slot, a drop, a flush, a read, and a learn, refresh or delete without a chain leave every pointer as it is, and software requests follow the same rule as port requests. Only a core reset returns the pointers to 0.

Requests that meet on one key are settled by queue order. A learn of a key that is already resident, or that is queued behind another learn of it, refreshes the pointer, and the last learn wins. A learn and a delete of the same key take effect in the order in which they were queued. A software request and a port request enter the queue in separate cycles, and their order is the order of entry, which software cannot choose.

Management ring
---------------

Each pool holds one ring node. A frame (valid, write, node, addr, data, ack) that enters on ring_in is registered once and leaves on ring_out one mgmt_clk cycle later. A valid frame whose node equals ring_node_id is performed by this pool: a write frame writes data to the register at addr, a read frame leaves with data replaced by the register's value, and both leave with ack set to 1. Every other frame, and every field of it, leaves unchanged. A write to a register or field that cannot be written is ignored and still acknowledged. A read of an address that is not in the map returns 0.

Registers
---------

Addresses are word addresses on the ring. Bits that are not listed read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - R
     - WAYS, 16, 16
     - [7:0] ways, [15:8] queue depth, [23:16] longest chain
   * - 0x01
     - CONTROL
     - RW
     - 0x3
     - [0] lookup_enable, [1] learn_enable
   * - 0x02
     - STATUS
     - R
     -
     - [0] sweep, [1] engine_busy, [2] core_reset, [12:8] queue_level, [16] drop_seen
   * - 0x03
     - FLUSH
     - RW
     - 0
     - write [0] go; read [0] busy, [1] done, [2] error
   * - 0x04
     - SNAPSHOT
     - RW
     - 0
     - write [0] go; read [0] busy, [1] done, [2] error
   * - 0x08 to 0x0F
     - LOOKUPS, HITS, LEARNS, REFRESHES, DELETES, DELETE_MISSES, MOVES, DROPS
     - R
     - 0
     - [31:0] counter values of the last snapshot
   * - 0x10
     - DROP_SLOT_LO
     - R
     - 0
     - [31:0] bits 31 to 0 of the last dropped entry, in slot format
   * - 0x11
     - DROP_SLOT_HI
     - R
     - 0
     - [31:0] bits 63 to 32 of the last dropped entry, in slot format
   * - 0x12
     - DROP_PLACE
     - R
     - 0
     - [7:0] bucket, [10:8] way of the last dropped entry
   * - 0x18
     - SW_KEY_LO
     - RW
     - 0
     - [31:0] key bits 31 to 0
   * - 0x19
     - SW_KEY_HI
     - RW
     - 0
     - [27:0] key bits 59 to 32
   * - 0x1A
     - SW_REQUEST
     - RW
     - 0
     - [10:0] pointer, [16] operation (0 learn, 1 delete)
   * - 0x1B
     - SW_GO
     - RW
     - 0
     - write [0] go; read [0] busy, [1] done, [2] error
   * - 0x20
     - READ_SELECT
     - RW
     - 0
     - [1:0] slot, [15:8] bucket, [18:16] way
   * - 0x21
     - READ_GO
     - RW
     - 0
     - write [0] go; read [0] busy, [1] done, [2] error
   * - 0x22
     - READ_DATA_LO
     - R
     - 0
     - [31:0] bits 31 to 0 of the slot read
   * - 0x23
     - READ_DATA_HI
     - R
     - 0
     - [31:0] bits 63 to 32 of the slot read

A slot is 64 bits: quotient in [63:12], valid in [11] and pointer in [10:0]. The key of a slot in bucket b of way w is M_w^-1 x (quotient || b), with the way matrices of the specification. DROP_SLOT_LO and DROP_SLOT_HI hold the dropped entry in this format, with the valid bit set.

CONTROL is copied into the core through two-flop synchronizers. A change of lookup_enable applies to keys sampled from edge 3 or 4 on, and learn_ready follows learn_enable from edge 4 or 5 on, with clk edges numbered as in Requests to the core. Clearing lookup_enable makes every later key miss without reading the table. Clearing learn_enable holds learn_ready at 0. Requests already in the queue are still applied, and software learns and deletes are still taken.

STATUS.sweep, STATUS.engine_busy and STATUS.core_reset are the core's live values through synchronizers, so they lag the core by up to three mgmt_clk cycles. engine_busy is 1 while a request, a relocation chain, a read or a sweep is in progress. core_reset is 1 from a core reset until the management side has cleared it, which takes a few mgmt_clk cycles after the core leaves reset. queue_level and drop_seen come from the last snapshot. drop_seen is 1 when an entry has been dropped since the last core reset.

Requests to the core
--------------------

FLUSH, SNAPSHOT, SW_GO and READ_GO each start one request toward the core. Writing 1 to bit 0 starts a request if the register's busy bit is 0, and clears done and error. A start while busy is 1 is ignored. busy stays 1 until the request completes, and falls at the edge that sets done or error. Each of the four works on its own and may be open at the same time as the others. While SW_GO is busy, writes to SW_KEY_LO, SW_KEY_HI and SW_REQUEST are ignored, and while READ_GO is busy, writes to READ_SELECT are ignored, so the request's data is held for the core.

.. list-table::
   :header-rows: 1

   * - Request
     - Completes with done when
   * - FLUSH
     - The table has been cleared. The flush waits until the engine has finished the request in progress, with its chain. It then writes zeros to every slot, one row of every SRAM per clk cycle for 256 cycles. Keys looked up during the sweep miss. Requests still in the queue are applied after the sweep, and the learn port goes on taking requests while the queue has room.
   * - SNAPSHOT
     - The counters, the queue level, drop_seen and the last dropped entry have been copied, all in one clk cycle, into the registers at 0x02 and 0x08 to 0x12. The registers take the new values up to three mgmt_clk cycles before done is set.
   * - SW_GO
     - The request (SW_KEY, SW_REQUEST) has been written into the queue. With the queue full, the request is written into the first entry that frees, ahead of the learn port. It is applied in queue order like a port request, and learn enable does not hold it back.
   * - READ_GO
     - The slot at READ_SELECT has been read into READ_DATA_LO and READ_DATA_HI. The registers take the new values up to three mgmt_clk cycles before done is set. A read of a way below WAYS waits until the engine is idle (no request, chain, pending write or sweep in progress), and is served before the next queued request. A way number of WAYS or more reads as 0. Such a read does not reach the engine and completes without waiting for it, also while a sweep or a chain is in progress.

The core acts on FLUSH, SNAPSHOT, SW_GO and READ_GO at a fixed number of clk edges after the mgmt_clk edge that takes the write frame of go. These clk edges are numbered 1, 2, 3 and on from that mgmt_clk edge, and a port is at a value at edge n when edge n samples that value. The request level crosses into the core through a two-flop synchronizer, which can take a level one edge later than its earliest, so each action has two edges. The table holds while the core is out of reset, STATUS.core_reset is 0 and the register's previous request has completed, and in both revisions.

.. list-table::
   :header-rows: 1

   * - Request
     - Condition
     - Action
   * - FLUSH
     - One learn or delete that the learn port takes while the engine is idle with an empty queue
     - The flush is served after that request if the learn port takes it at edge 3 or before, and ahead of it if at edge 5 or later.
   * - SNAPSHOT
     -
     - The counters are copied at edge 7 or 8. LOOKUPS and HITS of the copy count every result with result_valid at 1 at edge 6 or before, and none at edge 8 or later.
   * - SW_GO
     - The queue has room
     - The request is written into the queue at edge 8 or 9, and learn_ready is 0 at that edge.
   * - READ_GO
     - A way below WAYS, and one learn or delete that the learn port takes while the engine is idle with an empty queue
     - The read is served after that request if the learn port takes it at edge 3 or before, and ahead of it if at edge 5 or later.

A request whose go is taken at the first mgmt_clk edge after the management side leaves reset is raised toward the core one mgmt_clk cycle later, so its edges are numbered from the next mgmt_clk edge. The management side first waits to see the acknowledge of any request that the reset cut fall (the specification, Request handshake).

A request completes with error, not done, when it is started while STATUS.core_reset is 1, or when the core is reset while it is open, unless done is set at one of the first four mgmt_clk edges after rst_n falls. That done carries an answer taken before the reset acted. After an error, the request may or may not have taken effect. A SNAPSHOT that ends with error leaves the registers at 0x02 and 0x08 to 0x12 undefined until the next SNAPSHOT completes with done.

Counters
--------

The counters are 32 bits wide, count in the core, wrap at 2^32 and are cleared by a core reset only. A snapshot is needed to read them.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - LOOKUPS
     - Results given (result_valid)
   * - HITS
     - Results with result_hit
   * - LEARNS
     - Learns of a key that was not resident
   * - REFRESHES
     - Learns of a resident key
   * - DELETES
     - Deletes of a resident key
   * - DELETE_MISSES
     - Deletes of a key that was not resident
   * - MOVES
     - Residents displaced by a relocation step
   * - DROPS
     - Entries dropped at the end of a chain

Resets
------

rst_n and mgmt_rst_n are asserted asynchronously and released through a reset synchronizer in their own domain. A domain's registers are cleared at the third edge of its clock after its reset falls, and the domain leaves reset at the fourth edge at which its reset is sampled high. Its registers then work normally from the next edge on. Both clocks must run during reset. At power-up both resets are held low for at least 8 mgmt_clk cycles.

A core reset alone, at any time, does the following.

- Keys sampled from the third clk edge after rst_n falls up to the edge at which the core leaves reset are ignored and give no result. Keys in the pipeline when the reset acts give no result.
- learn_ready is 0. The queue, the request in progress, the entry in flight, the counters, drop_seen and the last dropped entry are cleared. A SNAPSHOT that completes with done after the core leaves reset and before the next drop therefore gives 0 in DROPS, STATUS.drop_seen, DROP_SLOT_LO, DROP_SLOT_HI and DROP_PLACE.
- When the core leaves reset, the table is cleared by a sweep of 256 cycles, during which keys get a miss. The first key presented in the cycle after the core leaves reset gets a result. The first learn is taken in the first cycle with learn_ready at 1, which is the second cycle after the core leaves reset, and is applied after the sweep.
- Every request open on the management side completes with error, and STATUS.core_reset is set until the management side has cleared it.

A management reset alone, at any time, does the following.

- ring_out_valid is 0 and frames arriving on ring_in are dropped while the management side is in reset. The first frame that arrives in the cycle after the management side leaves reset is performed or passed on as usual.
- Every register returns to its reset value, so lookup and learn enables become 1.
- The core keeps its counters, drop_seen and the last dropped entry. The registers at 0x08 to 0x12 and STATUS.queue_level and STATUS.drop_seen read 0 until the next SNAPSHOT completes with done, which copies the values kept in the core.
- Traffic on the key, result and learn ports goes on. A request that the core has already taken still takes effect once, with the data that the core copied, and is then dropped by the core without an answer. A request started after the management side leaves reset is answered as usual, even if it was started while the core was still finishing the dropped one.

No port takes a transfer while the logic behind it is in reset: key_valid and learn_valid are ignored while the core is in reset, and ring frames are dropped while the management side is.

Scan
----

scan_mode = 1 selects test mode. The reset synchronizers are then bypassed, so rst_n and mgmt_rst_n reset their domains directly. scan_en = 1 shifts the eight chains from scan_in to scan_out. Each scan flip-flop inverts, because it has only an inverted output, so a chain of odd length returns its input inverted. scan_out is 0 while scan_mode is 0.

The chain lengths of each revision are those of the chain list that its layout writes (``scan_chains.txt`` in the build folder). The eco revision adds its twelve victim pointers to one chain of clk and takes the base revision's two counter flip-flops out of their chains, so a chain whose length changes by an odd number inverts where it did not, or the reverse.
