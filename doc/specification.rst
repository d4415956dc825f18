horcajo-em specification
========================

horcajo-em is one exact-match L2 lookup pool of a 9.6 Tb/s switch. It looks up a 60-bit key (48-bit MAC address and 12-bit bridge domain) in every cycle of a 937.5 MHz clock and returns a hit flag and an 11-bit action pointer six cycles later. The table is a cuckoo table of WAYS ways whose buckets store a 52-bit quotient in place of the key. An update engine learns and deletes entries in the cycles that carry no key, and moves at most 16 residents out of the way for one insert. A register ring on a 125 MHz management clock controls the pool and reads its counters and its table.

The block is one flat level, ``horcajo_em``, in ASAP7, with 2 x WAYS ``fakeram_256x128`` SRAMs. WAYS is 6, so the pool has twelve SRAMs. What is seen at the ports and registers is given in the interface document. This document gives the function, the structure and the physical plan.

Rates and sizes
---------------

Six 100GbE ports give 6 x 148.8 = 893 Mpps of minimum-size frames. At one key per cycle of 1.0667 ns the pool looks up 937.5 Mpps, so at least 4.7% of the cycles carry no key. Those empty cycles carry the update engine's probes, writes and relocation steps.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Key, bucket, quotient
     - 60, 8, 52 bits
   * - Slot (quotient, valid, pointer)
     - 64 bits
   * - Ways, buckets per way, slots per bucket
     - WAYS, 256, 4
   * - Table capacity
     - 1,024 x WAYS entries (6,144 at six ways)
   * - SRAMs
     - 2 x WAYS fakeram_256x128 (256 words of 128 bits), twelve at six ways
   * - Standard cells at synthesis
     - about 24,000 at six ways (runs/, first synthesis)
   * - Learn queue
     - 16 requests of 72 bits
   * - Longest chain
     - 16 moves
   * - Key to result latency
     - 6 cycles

Table
-----

Way w has a fixed invertible 60 x 60 matrix M_w over GF(2). The product P_w = M_w x key gives the bucket b_w = P_w[7:0] and the quotient q_w = P_w[59:8]. Bank w holds way w in two SRAMs addressed by b_w. The ``lo`` SRAM holds slots 0 and 1 and the ``hi`` SRAM slots 2 and 3. In a 128-bit word, slot k of the pair sits in bits [64k+63:64k]. A slot holds the quotient in [63:12], the valid bit in [11] and the pointer in [10:0]. A key is resident in way w when a valid slot of bucket b_w in bank w holds q_w. Keys are unique in the table.

A resident's key is M_w^-1 x (q || b). Its bucket and quotient in way w+1 (modulo WAYS) are T_w x (q || b), with T_w = M_(w+1) x M_w^-1. The engine applies the WAYS matrices T_w and never rebuilds the key.

The matrices are constants written by ``model/gen_matrices.py`` from a fixed seed into ``rtl/way_matrices_pkg.sv``, with the inverses for the testbench in ``tb/way_inverse_pkg.sv``. The generator checks that every M_w is invertible, that every row has 26 to 34 ones of 60, and that every key bit feeds at least 15 product bits. Six matrices are written, so WAYS can be four, five or six with the same package, and the wrap transform from the last way back to way 0 is written for each.

Lookup pipeline
---------------

A key presented in cycle t gives its result in cycle t+6. Latency is fixed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Work
   * - K
     - t+1
     - key_valid and key_data registered at the west edge. In a cycle with no key, the engine may put its probe key into this stage instead.
   * - H
     - t+2
     - WAYS products P_w, 60 XOR trees of about 30 inputs each per way. Buckets and quotients registered.
   * - A
     - t+3
     - SRAM address and chip enable captured in every bank. The entry in flight is compared with the key's bucket and quotient of its way, and the result is registered and carried to M.
   * - R
     - t+4
     - SRAM read (218 ps clock to output). Four slot compares per bank beside the read-data pins. Per-bank hit and pointer registered. A probe also captures the rows of every bank.
   * - M
     - t+5
     - Banks and the in-flight hit merged, lowest way first.
   * - O
     - t+6
     - Result registers at the east edge drive result_valid, result_hit and result_ptr.

The bank address at edge t+3 is chosen in the order: the sweep, then a lookup or probe in stage H, then the engine. A lookup that is disabled by CONTROL.lookup_enable, or whose edge t+3 falls in a sweep, is marked as a forced miss and reads nothing. An edge at which stage H holds no reading lookup and no probe, and no sweep runs, is granted to the engine. The grant is known from registers at the start of the cycle.

Update engine
-------------

Learn and delete requests enter the 16-entry queue from the learn port or from the ring. The engine takes one request at a time and finishes it, chain included, before it takes the next. When it is idle, it serves first a pending sweep, then a flush, then a read-window request, and then the oldest queued request.

1. Probe. The request key enters stage K in a cycle with no key. At edge R the engine has the per-slot hits of every bank, and every bank's row register holds the bucket that the key maps to. The engine also keeps the key's bucket and quotient in every way from the stage registers, so it can write the key in any way.
2. A learn that hits rewrites the pointer of that slot. A delete that hits clears the valid bit. A delete that misses is counted and writes nothing.
3. A learn that misses goes into the first free slot, in way order and then slot order.
4. A learn that finds all 4 x WAYS slots full starts a chain. Its key, in way 0 form, is the entry to place, and bank 0's row register holds its bucket.

Each write takes one granted edge and writes the whole 128-bit word of one SRAM, built from the row register with one slot replaced, because the macro has no bit mask. The write word is forced to zero outside granted write cycles, so it does not switch at idle.

Relocation step
~~~~~~~~~~~~~~~

A step starts from bank w's row register, which holds the bucket of the entry to place.

- If the row has a free slot, the entry is written into the lowest-numbered free slot, the entry in flight is cleared and the request ends.
- If the row is full after 16 moves, the entry in flight is dropped and nothing is written. The drop is counted, and the entry is kept as the last dropped entry in the form of the way from which the sixteenth move displaced it: that way, its bucket there and its slot word with the quotient of that way.
- Otherwise victim choice gives slot s. In one cycle, s selects the victim's (q || b), the eight bucket rows of T_w give its bucket b' in way w+1, and the grant sends b' to bank w+1's address pins. At that edge bank w is written with the entry in slot s, bank w+1 is read at b', and the victim becomes the entry in flight. The two banks differ, so one granted edge serves both.
- At the next edge bank w+1's row register captures the read data, and the entry to place becomes the victim in way w+1 form, from the 60 rows of T_w applied to the entry in flight. The next step can run in the cycle after that, so a chain advances at most every second cycle.

The path from the row register through the slot select and the eight bucket rows of T_w to the address pins of the next bank is the relocation loop, and it must close in one cycle. The slot select's control comes from a register. Free-slot detection decides only the write and chip enables, not the next bank's address. The 52 quotient rows of T_w are used one cycle later from the entry in flight and are kept off the loop.

Victim choice in the base design is a two-bit counter that advances in every cycle. Its value reaches the slot select only while a chain is in progress, through a registered enable, so the T_w trees do not toggle at idle.

Victim choice in the eco revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This subsection applies to the eco revision only. The base revision keeps the counter above.

Each way w has a two-bit victim pointer P[w]. The steps of a chain run in ways 0, 1, 2 and on, modulo WAYS. A step that evicts, which is a step in way w whose bucket is full while the chain has made fewer than 16 moves, evicts slot s = P[w]. The exception is a step whose previous step, in the same chain, filled slot index P[w] of its bucket in way (w - 1) modulo WAYS, which for a step in way 0 is way WAYS - 1. That step evicts s = P[w] + 1 modulo 4 instead, so that the index just written in the way before is not the next to go in way w. The first step of a chain writes the new key into way 0 and has no previous step, so it always takes P[0]. The step writes the entry that it places into the evicted slot, and sets P[w] to s + 1 modulo 4. A step whose bucket has a free slot writes the lowest-numbered free slot, as in the base revision, and a step whose bucket is full after 16 moves drops the entry in flight. Neither evicts, and neither changes a pointer.

For example, at six ways with every pointer at 0 and every bucket of the chain full, a 16-move chain evicts slots 0, 1, 0, 1, 0, 1, 2, 3, 1, 2, 1, 2, 3, 0, 2, 3. Steps 2, 4, 6, 7 and 8 skip. Step 7 is in way 0 and skips because step 6 filled slot 1 of way 5 and P[0] is 1. Step 17, in way 4, drops the entry that step 16 displaced from slot 3 of way 3, and the pointers are left at 0, 1, 3, 0, 2, 3.

The requirement asks that victim choice skip the slot that the previous step filled. Read literally, that slot is in the bank of the way before, which a step in way w cannot choose, so the rule would be the pointer alone. Nor would a reading as the slot that the same chain filled in way w on its previous pass change a choice. That slot is not chosen at the next pass anyway, because the eviction set P[w] one past it, only an eviction in way w moves P[w], and the skip adds at most one. This specification therefore reads the slot as a slot index, the index that the previous step filled in its own bucket. It is the reading under which the skip changes a choice, and its state is already held in the pointers, as shown below.

.. list-table::
   :header-rows: 1

   * - Event
     - Victim pointers
     - Slot filled by the previous step
   * - Eviction in way w (a step that moves a resident)
     - P[w] = s + 1 modulo 4, the other ways unchanged
     - Becomes s
   * - Chain start (the probe finds every bucket full)
     - Unchanged
     - None
   * - Chain end in a free slot
     - Unchanged
     - None
   * - Drop after 16 moves
     - Unchanged
     - None
   * - Flush, read window, learn or delete without a chain
     - Unchanged
     - None, as no chain is in progress
   * - Core reset
     - All 0
     - None

A software learn or delete goes through the same queue and follows the same rule as a port request. A core reset abandons a chain in progress as in the base revision. The pointers cannot be read or written from the ring.

The slot that the previous step filled needs no register. The previous step was an eviction in way (w - 1) modulo WAYS, which left that way's pointer one above the slot that it filled, so the skip applies exactly when P[w] + 1 = P[(w - 1) modulo WAYS] modulo 4. Whether there was a previous step is the valid bit of the entry in flight (flight_valid), which the first eviction of a chain sets and the chain's end, its drop and a core reset clear. The eco revision therefore adds the pointers alone, 2 x WAYS flip-flops (twelve at six ways), and removes the counter's two.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Core reset
     - Loaded
   * - victim_pointer[w], one for each way
     - 2
     - 0
     - At each eviction in way w, with s + 1 modulo 4
   * - victim_slot, slot_select[w] (as in the base revision)
     - 2
     - 0
     - In the cycle before a step, with the choice for the stepping way

The pointers are clocked by clk without a clock gate of their own and reset synchronously, as victim_slot and the slot selects beside them are. The ECO script makes them scan flip-flops and hangs each on the nearest leaf buffer of clk that already clocks registers of the engine. That leaf must not be behind a clock gate, because the pointers load at every eviction and at a core reset, and no gate of the engine opens for both. The script links all twelve, in order of x, into one scan chain of clk, ahead of that chain's flip-flop nearest to their centre, and takes the counter's two flip-flops out of their chains. The twelve pointers leave the parity of the chain that they join as it was, and each counter flip-flop that leaves a chain changes that chain's parity (see Test). The scan shift check of the eco revision reads the chain lengths from the chain list that the ECO script writes, so it shifts every chain at its new length and expects the inversion that the length gives.

In the ECO run on the frozen base (runs/ record 08), the twelve pointers hang four each on three leaves of clk, and they join scan chain 4 ahead of gen_way[1].u_bank.row_q[71]. The counter's two flip-flops left the same chain, which grows from 744 to 754 flip-flops. The other chains keep their lengths (743, 743, 744, 743, 743 and 744 on clk, 583 on mgmt_clk).

As in the base revision, the slot select of the stepping bank and victim_slot are loaded in the cycle before a step, now from the pointers and the in-flight valid bit. The select therefore still comes from registers, and the relocation loop from the row register to the next bank's address gains no gate. While a step waits for its grant the choice stays the same, because the pointers change only at an eviction and the valid bit only at an eviction or the chain's end.

Cells of the eco revision
~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen layout allows at most 300 cells added or moved. The estimate below counts the logic of the eco revision at six ways in flip-flops, two-input gates and 2:1 muxes.

.. list-table::
   :header-rows: 1

   * - Logic
     - Cells
   * - Victim pointers, 2 x 6 scan flip-flops
     - 12
   * - Per way: P[w] + 1 (2), the compare with the pointer of the way before and flight_valid (3), the choice between P[w] and P[w] + 1 (2)
     - 6 x 7 = 42
   * - Per way: the load enable from the step and value_way (1), next value with reset for 2 bits (4)
     - 6 x 5 = 30
   * - victim_slot + 1, shared by the pointers
     - 2
   * - Choice of the stepping way for victim_slot, 2 bits from 6 one-hot ways
     - 6
   * - Total added
     - 92
   * - Removed: the counter's 2 flip-flops and its increment
     - about 4

The slot selects keep their cells and take the choice in place of the counter, so they are rewired, not added. The ECO run on the frozen base (runs/ record 08) added 124 cells (12 flip-flops and 112 gates), rewired the data inputs of 14 registers, removed 32 cells (the counter's 2 flip-flops and 30 cells that no longer had a load, among them 5 that repair had added) and moved none. That is 124 against the limit of 300. Synthesis built the choice from larger cells than this estimate's two-input gates, but with more of them, since the patch copies the synthesized cone of each changed register down to nets that the base already has.

Entry in flight
~~~~~~~~~~~~~~~

A register holds {valid, way, bucket, quotient, pointer} of the displaced resident, in its source way. It changes only at edges at which the engine writes or drops, and the engine never writes at an edge at which a lookup reads. A lookup compares its own bucket and quotient of that way with the register in the cycle before its read edge. The rows read at that edge and the entry in flight therefore come from the same table state, and a resident key is always in one of them.

Sweep and flush
~~~~~~~~~~~~~~~

After a core reset, and on a flush, the engine writes zeros to row r of every SRAM for r = 0 to 255, one row per cycle, in every cycle. Lookups whose edge A falls in the sweep return a miss, and the queue is not served, though it still takes requests while it has room. A flush starts its sweep only when the engine is idle, with no request in progress, no pending write and no entry in flight, so no write from a row held before the sweep can land after it. Requests still queued are served after the sweep.

Read window
~~~~~~~~~~~

A read is served only by an idle engine, so it cannot use a row register that a pending write still needs. It reads both SRAMs of the selected bank in a granted edge, captures the bank's row register and returns the selected slot. A read of a way number of WAYS or more is answered with 0 by the request logic of the core and never reaches the engine.

Management ring and registers
-----------------------------

The ring node registers each frame once. The register map and the request outcomes are given in the interface document. Crossings between the domains go through wrappers only.

- Control bits (lookup enable, learn enable) cross through two-flop synchronizers (``sync_bit``).
- Flush, snapshot, software learn and read window each use a request and acknowledge pair of levels. The management side raises the request only while its synchronized acknowledge is low, and holds the request's data stable while the request is up. The core copies the data into its own register in the cycle that the synchronized request is first seen high and works only from the copy.
- If the synchronized request falls while the core is working on it, which happens after a management reset, the core finishes the work without acknowledging it, and only then looks at the request level again. The core's acknowledge therefore always answers the request that it copied.
- Counters count in the core. A core reset clears the counters, drop_seen and the last dropped entry, and a management reset leaves them as they are. A snapshot copies them, with the queue level, drop_seen and the last dropped entry, into one holding register in a single cycle. The holding register and the read data cross as qualified buses, copied by the management side when its synchronized acknowledge rises.
- A core reset sets a flag that the core holds until the management side has seen it and answered with reset_clear. While the flag is set, the core starts no request. The management side completes every open request with error when it sees the flag, and sets done only if the synchronized flag is still clear three mgmt_clk cycles after it copied an answer. A core reset that could have torn an answer is therefore reported as an error, however short it is.

Request handshake
~~~~~~~~~~~~~~~~~

The four requests follow the same rules. A cycle is one of the clock of the side named, and the request and the acknowledge are the levels that this side sees through its synchronizer.

.. list-table::
   :header-rows: 1

   * - Side
     - Rule
   * - Management
     - A request rises only at an edge before which its acknowledge was low in each of the two cycles before, both out of management reset, and the core reset flag was clear in the last of them.
   * - Management
     - A request that is open and has not yet seen its acknowledge rises at the first edge that the rule above allows, counted from the edge that takes the go write.
   * - Core
     - Work on a copy starts only if the request stayed high in the cycle of the copy and in the three cycles after it. A request that falls within these cycles is dropped without work and without an acknowledge.
   * - Core
     - An acknowledge rises only if its request has stayed high from the cycle of the copy to the cycle before the acknowledge.

In normal operation the acknowledge of a request falls within the three cycles after its answer is copied, while the management side waits for the core reset flag, so the next request finds it low for two cycles and rises at the edge that takes its go write. After a management reset the acknowledge that the management side sees may still belong to a request that the reset cut. The management side therefore takes the acknowledge as high until it has seen it low once, and a request started in the first cycle after the reset rises one edge later. The core's three cycles of confirmation keep it from acting on a level that a short management reset withdrew, whose data the reset may already have cleared.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Note
   * - clk
     - clk
     - 1.0667 ns
     - 937.5 MHz core
   * - mgmt_clk
     - mgmt_clk
     - 8.0 ns
     - 125 MHz, asynchronous to clk
   * - scan clock
     - clk and mgmt_clk
     - 10.0 ns
     - 100 MHz, shift mode only

rst_n and mgmt_rst_n are active low. Each goes through a ``reset_sync`` in its own domain: two flip-flops with an asynchronous clear, then two plain flip-flops. The asynchronous clear stops at the first two flip-flops. Every other register resets synchronously or not at all, because the scan flip-flop of the kit has no asynchronous reset. The two plain flip-flops make the assertion follow the clock as well, so a reset that falls just before an edge cannot reach some synchronously reset registers of a group and miss others at that edge. The core's synchronizer also gives the reset from its third flip-flop, one clk edge ahead of the others, which clears the learn port's ready register together with the core reset, so that learn_ready is already 0 at the edge at which the core reset first clears the queue. scan_mode bypasses the reset synchronizers.

Every clock gate opens during reset, so synchronously reset registers see edges. What a reset of each domain alone does is given in the interface document.

The block is one level with no hardened partition inside it, so its timing is judged flat by the sign-off run and no separate flat timing across a hierarchy is needed.

Modes: ``func`` (scan_en = 0, scan_mode = 0) and ``shift`` (scan_mode = 1, scan_en free, so that shift and capture paths are both timed at 100 MHz).

Clock gating
------------

One clock-gate level for each gated group, and no gate behind another. A gate's enable covers every event that loads its registers, reset included. Data registers of stages K to O are gated by the valid of the stage before, and stage K opens on a key or a probe. Row registers are gated by the engine's read of their bank, queue entries by their write, counters by their increment, and request and snapshot registers by their load. SRAM clock pins hang on the register tree one level above the row registers, with no separate macro tree.

Test
----

Full scan with 8 chains: 7 on clk and 1 on mgmt_clk. The kit's scan flip-flop (SDFH) has an inverted output only, so every flip-flop inverts and a chain of odd length returns its input inverted. Flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after global placement. Clock gates take scan_en on their test pin. No chain ends on a synchronizer's first stage. The asynchronously cleared flip-flops of the reset synchronizers are not scanned.

Relocation loop budget
----------------------

The loop's first estimate at SS, before layout:

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - Row register (scan flip-flop) clock to output
     - 87
   * - 4:1 slot select
     - 50
   * - Eight T_w rows, XOR depth 5
     - 175
   * - Address mux and grant
     - 80
   * - Wire, at most two columns and half the middle band to the address pins (about 100 um)
     - 100
   * - Total delay
     - 492
   * - With 5% derate, 50 ps SRAM setup, 30 ps uncertainty and clock OCV
     - about 620

This leaves about 450 ps of the 1066.7 ps period. The row registers sit at the foot of their columns in the middle band, and the columns are ordered so that a step from way w to way w+1 crosses at most two columns. A row register beside the read-data pins instead would add 240 to 275 um of wire to the loop.

Freezes and revisions
---------------------

The RTL froze at commit a0e7199, which also fixed the outline. The netlist froze at commit 7667b1b, where ``make signoff`` signed off the base revision (runs/ record 07). The eco revision, built on that base, was signed off at commit 48d591d (runs/ record 08), which changes no RTL or flow script. From then on the base revision's RTL, scripts and database are rebuilt unchanged. A change comes only as an ECO on the base's routed database, with its RTL and bench changes as patches in ``eco/``, or with a reason from a report, a review or a failing test. The eco revision is the one functional ECO of the requirements. The lp revision, a low-power layout of the same RTL with its own synthesis and layout settings, was signed off in release 1.1 (runs/ record 12, section "Low-power layout" below). The lp_eco revision, the same ECO on the lp revision's routed database, was signed off in release 1.2 (runs/ record 13, section "ECO on the low-power layout" below). The fast grade, a layout of the base RTL at 1093.75 MHz, followed in release 1.3 (runs/ record 14), and the wide revision, the base RTL with one 256 x 256 SRAM for each bank and spare cells, in release 1.4 (runs/ record 15, section "Wide-SRAM derivative" below).

Size and number of ways
-----------------------

The plan allowed four to six ways, chosen after a first synthesis to come nearest the requirement's estimate of about 48,000 cells. The full RTL gave 18,782, 21,485 and 24,209 cells at four, five and six ways. Synthesis builds the XOR trees of the hash and of the transforms from full-adder cells, so each way costs about 2,700 cells instead of the 4,500 first estimated. WAYS is therefore 6, and the planned size is corrected to about 24,000 cells at synthesis. Scan, the clock tree and hold repair bring the placed design to about 32,000 cells. No logic is added to reach a size.

Floorplan
---------

Utilization is (standard cells + SRAMs) / core area, as the floorplan command and sign-off count it. The twelve SRAMs take 12 x 16.72 x 84.0 = 16,854 um2 and the synthesized cells about 3,900 um2, so 47% gives a core of about 44,200 um2. At 1.5:1 with the long edges west and east, the core is 171.07 x 258.12 um inside a 2.16 um margin, and the die is 175.39 x 262.44 um. The core height is a whole number of rows chosen so that the mirrored north SRAMs have their pins on track.

Each bank is one column. Its ``hi`` SRAM sits in the south row at R0 and its ``lo`` SRAM in the north row at MX, both flush with the core edge, so both address ports face the middle band. SRAM pins face west into a 9 um channel that holds the bank's slot compares beside the read-data pins. The columns fill the east part of the core in the order 0, 5, 1, 4, 2, 3 from west to east, so that a step from way w to way w+1 crosses at most two columns. The middle band, 258.12 - 2 x 84.0 = 90 um tall, holds the row registers at the foot of each column, the address distribution, the engine, the in-flight compare and the merge, with the result register at the east edge. The west region holds the key and learn registers, the hash and the queue, and the management block sits in the north-west corner. SRAMs have a 1.08 um halo.

Pins are placed by interface edge from the committed pin order file ``flow/horcajo_em.pins``, which chip integration and the ECO revision use as well. Its generator (``flow/pin_order.tcl``) runs in every floorplan, and CI fails when its output differs from the committed file. The order is: key and learn on the west edge at the height of the middle band with clk and rst_n between them, result on the east edge, the ring, ring_node_id, mgmt_clk and mgmt_rst_n on the north edge, and the scan ports on the south edge. Signal routing uses M2 to M7.

Power grid
----------

Rails run on M1 and M2. M5 straps run over the whole core, including the SRAMs, where they meet the SRAMs' M4 supply rails. M8 and M9 form the mesh, with 2.0 um straps (the layers' widest) and one strap per rail every 10.8 um, and the supply pins are on M9. Via stacks from M5 to M8 have at most eight rows of cuts, because a taller stack breaks the M6 width rule and leaves V7 cuts outside the M7 pad. The static drop limit is 3% of 0.7 V, 21 mV per rail at the typical corner. Each SRAM is taken as 6 mW, 72 mW for twelve, beside the cells' own power. The block is fed as the chip's bump grid would feed it: one bump per rail every 50 um in both directions, the VDD and VSS lattices offset by 25 um, each landing on its rail's M9 straps under a 16 um pad. These feed points are the sign-off configuration's power sources. Since the block's drop adds to the chip grid's, the chip must keep its own drop to the bumps within what the chip budget leaves after this block's share.

Placement and global routing
----------------------------

Cells are spread to a target density of 0.45. Over every M5 strap pair a strip from 0.5 um west of the VDD strap to 0.5 um east of the VSS strap is held to 20% cell density while global placement spreads the cells, and the screens are taken off before legalization. The stacked vias from the rails to each strap take about half of M2's tracks across that column, and under the hash, probe and compare trees it was those columns' M2 edges that overflowed. At the stock density of 0.62 the trees packed into one cluster in the west half of the middle band.

Global routing holds back 30% of the tracks on M2 and M3, which carry the cell pins' access, and 10% on M4 and M5, for detailed routing and later changes. M6 and M7 carry the relocation loop's long wires from the engine to the bank columns and keep their full capacity. The global route stage fails on any edge over its adjusted capacity. In the frozen base it ended with none, 683,336 um of global route and its tightest area at 107% of what detailed routing can fill (runs/ record 07).

Room for the ECO
~~~~~~~~~~~~~~~~

The victim-choice ECO is placed into the frozen base. The room for it is a 20 x 20 um square centred on the engine's victim-choice registers (victim_slot and the phase register), which the report ``flow/report_eco_room.tcl`` finds by name. In the frozen base that square lies at (69.8, 94.7) to (89.8, 114.7) um, at the foot of the middle band beside the slot selects and the address muxes, and holds 888 cells at 30.2% density, with 279 um2 (19,146 sites) free. The ungated leaves of clk that drive the victim-choice registers are BUFx12 with 3 to 14 sinks and a worst sink slew of 16 to 20 ps, so each can take 20 more sinks, and the ECO script hangs at most four new flip-flops on any one of them. Scan chains 3 and 4 pass through the square with 21 and 117 flip-flops in it.

Clock tree
----------

clk and mgmt_clk each get a buffered tree with bounded skew. The clock gates that the RTL instantiates are the only gating level. The SRAMs' clock pins are taken off before the tree is built. Each then gets a buffer of its own beside the pin, driven from the net one level above the nearest ungated leaf of the register tree, so there is no separate macro tree and the SRAMs see the edge about one buffer (25 to 60 ps at SS) ahead of the registers around them. The SRAM inputs' 50 ps hold requirement gains that time, which the relocation loop into the address pins gives up. Clocked at the leaves' depth instead, the SRAM inputs took about 3,400 hold buffers, a tenth of the placed cells. The hold padding that remains is inserted on the lookup, sweep and write address paths ahead of the address mux, off the relocation loop.

Low-power layout
----------------

The lp revision is a third layout of the base RTL. The chip holds 32 pools, so every cell and every microwatt of the block is paid 32 times. The lp revision keeps the base's RTL, floorplan, pins, power grid, SRAM places and clock tree builder, so that it replaces the base in the chip's floorplan with the same outline, pins and M8 and M9 straps. It differs in the synthesis effort, the placement density, the scan chain order, the SRAMs' clock, the cells that pad hold, the clock gates' sizes and flavours, and the threshold flavours of cells with setup slack to spare. The base and eco revisions are built as before, and each lp setting is taken in its stage's own script only when the revision is lp. The targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (runs/ record 11)
     - lp target
   * - Hold buffers, by ``flow/report_hold_buffers.tcl``
     - 2,532
     - at most 1,266
   * - Standard-cell area (cell_area_um2)
     - 4,842 um2
     - at most 4,600 um2
   * - Standard-cell power at full load, typical corner, the bench's workload window
     - 9.21 mW
     - at most 8.75 mW
   * - Idle standard-cell power
     - 1.22 mW
     - at most 1.16 mW, and at most 15% of full load

Every other target stays at the base's corners and margins: setup at SS with 5% OCV and 30 ps, hold at SS and FF with 8 ps in both modes, the port budgets, SLVT at most 28%, static drop at most 3% per rail, M1 to M7 for signal, DRC and LVS, full scan with every chain shifted, no control output unknown after reset, and 893 Mpps. The routed hold repair's margin (2 ps), the global-route reserve (30% on M2 and M3, 10% on M4 and M5) and the room kept for a metal ECO (279 um2 free in the square around the victim-choice registers) stay at least as large as the base's. The area target is a goal of the lp revision's sign-off configuration, the others are bars of the own checks hold_buffers and idle_power.

Where the base's area and power go
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown below is of the base's routed netlist at the typical corner, over the bench's full-load and idle windows, as the idle-power check measures them (``make power-breakdown``, on the base's build at commit c7c832a's layout). Each cell is counted once, in the first class of the table that it belongs to. SRAMs are left out.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Full load (uW)
     - Idle (uW)
   * - Clock tree (buffers, clock gates)
     - 389
     - 128.5
     - 1,783
     - 979
   * - Registers
     - 5,791
     - 2,120.4
     - 2,468
     - 214
   * - Hold buffers
     - 2,532
     - 191.8
     - 17
     - 1
   * - Repair buffers (placement and timing repair)
     - 3,819
     - 261.3
     - 1,775
     - 5
   * - SRAM input logic (address muxes, write data)
     - 4,526
     - 461.7
     - 85
     - 4
   * - SRAM output and compare logic
     - 1,837
     - 260.0
     - 545
     - 0
   * - Transform and hash logic
     - 6,776
     - 968.0
     - 2,347
     - 7
   * - Other logic (engine, queue, counters, ring)
     - 4,773
     - 450.8
     - 192
     - 6
   * - Total
     - 30,443
     - 4,842.5
     - 9,212
     - 1,216

Leakage is 28 uW at full load (0.3%) and 31 uW at idle (2.5%): at the typical corner nearly all of the power is switching and internal. The idle power is the clock tree's (80%) and that of the 263 registers that no clock gate stops (209 uW). An SLVT register takes 1.19 uW at full load on average and an RVT register 0.40 uW, and the kit's SLVT and LVT cells take about 60% and 10% more internal energy for each edge than their RVT twins. The hold buffers, 4% of the area, take almost no power, because most of them pad address and data paths that change only when a row is written or a lookup is made.

Hold buffers of the base
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Base
     - Cause
     - Fix in the lp revision
   * - SRAM inputs, and gates ahead of them (address muxes)
     - 1,100 and 412
     - The SRAMs' 50 ps input hold against flip-flops launched at nearly the same edge. A BUFx2 gives about 13 ps at FF, so a pin short by 40 ps takes three in series.
     - The SRAMs' clock two buffers ahead of their registers, and delay cells for what remains
   * - Scan inputs (SI, in shift mode and in functional mode)
     - 952
     - The chains are stitched after global placement, before the tree exists, so neighbours in a chain sit on different leaves (runs/ record 09, functional-mode hold path)
     - Chains stitched again once the tree stands, leaf by leaf
   * - Functional register inputs
     - 68
     - Short paths between leaves with skew
     - Delay cells

Scan chains after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

After the tree is built, each chain is stitched again from the same flip-flops, with the same clock and the same last flip-flop (which captures from no other clock). The flip-flops are taken leaf by leaf (by the cell that drives their clock pin, a tree buffer or a clock gate), the leaves in order of falling mean clock arrival at SS, so that at each step between leaves the flip-flop that launches is clocked no earlier than the one that captures. Leaves within 4 ps of arrival of each other count as equal, and the nearest of them comes next. Within a leaf the next flip-flop is the nearest one. The row registers launch the relocation loop, so a leaf's run ends on another register where it has one, because a long scan wire on a row register's output would add to the loop. The chain list in ``scan_chains.txt`` is written anew, in the base's format, and it is the one that the chip's test takes from the lp revision's views. A step between leaves costs setup time in functional mode, where the SI pin is still timed at 937.5 MHz, by the skew between the leaves.

SRAM clock and delay cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at high effort leaves the relocation loop with room to spare (+168 ps after global routing in a trial, against +88 ps in the base), so the lp revision's SRAMs take their edge from the net two levels above the nearest ungated leaf, through a buffer of their own: two buffers ahead of the registers around them instead of one. This pays most of the SRAM inputs' 50 ps hold: in a trial at a density of 0.52 no SRAM input needed a pad, and the lp build pads 190 pins once each.

The platform bars every cell with a fractional drive, the kit's hold cells HB1xp67 to HB4xp67 among them. The lp revision allows the RVT hold cells during hold repair only, and bars them again before any other repair. They give about 13, 20, 28 and 37 ps at FF for a light load, for 0.058 to 0.102 um2, where BUFx2 gives 13 ps for 0.073 um2. The SRAM pass and the passes for scan inputs pad each pin with the shortest hold cell that covers its shortfall at FF, unless that cell's delay at SS would take the padded pin's setup slack under the reserve, and then with the longest that keeps it.

Synthesis and placement
~~~~~~~~~~~~~~~~~~~~~~~

Switching of wires and pins is over half the power (5.1 of 9.2 mW at full load), and the base spreads its cells to a density of 0.45, which was chosen against congestion under the hash trees at 0.62 with no global-route reserve. The lp revision places at 0.55 with the same screens over the strap columns and the same reserve, and global routing ends with no edge over its adjusted capacity. The denser placement crowds the square kept for the ECO, so the lp revision places a second time with a screen over that square, 1 um wider on each side, held to 30%. The lp revision synthesizes at the synthesis tool's high effort, which gives 22,361 cells and 55 um2 less than the base's 23,996 cells from the same RTL and constraints, with every register kept under its RTL name.

The placement-stage repairs size every cell together, most of them on paths that met (on global routes in a trial, 5,783 cells were resized, 1,076 of them up, for one end 3 ps under its margin). The lp revision repairs setup on global routes only if an end misses the margin, and then the failing paths alone.

Clock gates and threshold flavours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Leakage is negligible at the typical corner, but an SLVT cell takes about 60% more internal energy for each edge than its RVT twin, and an LVT cell about 10% more. The tree builder sizes the clock gates for their branches, up to ICGx8DC, and took SLVT gates for 43 of the 69, which switch at every edge, idle or not. The lp revision keeps its gates out of SLVT and at x4 at most, with the tree's buffers behind them. In a trial the bar on SLVT gates alone took the idle power from 1.14 to 1.03 mW.

On the routed layout, every LVT and SLVT cell outside the clock tree is taken in order of falling setup slack and swapped to its RVT twin, which has the same footprint and pins, if the cell's paths keep the routed repair's setup margin and 10 ps more (30 ps), and its hold slack does not fall under the routed hold margin or under what it was. The swap needs no new placement or wiring. Every cell that drives a clock net, the SRAMs' clock buffers among them, and every clock gate stays as it is.

A trial that built the whole tree from RVT buffers doubled the hold buffers after global routing (1,295 against 631), because the tree's longer insertion delay widened the skew between leaves and between the SRAMs' clock and the registers. The tree's buffers stay LVT.

Expected figures
~~~~~~~~~~~~~~~~

The trial of this plan on scratch copies of the flow gave 459 hold buffers, 4,597 um2 of cells, 281 um2 free in the ECO room, and a routed setup slack of +30 ps by the flow's extraction after the threshold swap. Trials of its parts gave an idle power of 1.03 to 1.10 mW and a full-load power of 9.02 to 9.05 mW. The full-load target is not reached by any of these fixes: the registers' clock pins (2.4 mW), the hash and transform trees (2.3 mW), the clock tree (1.7 mW) and the nets of the repair buffers (1.8 mW) switch as the RTL and the workload make them, and the fixes above take about 2% off the base's 9.21 mW.

ECO on the low-power layout
---------------------------

The lp-eco revision is the victim-choice ECO of the eco revision, applied to the lp revision's routed database. Its function is exactly the eco revision's (section "Victim choice in the eco revision"): the same patches in ``eco/`` on the same RTL, the same ECO script, and the same freeze of SRAMs, pins, power grid and clock tree, with at most 300 cells added or moved. It gives the chip that tapes out the lp layout its next stepping, so that the two pairs base with eco and lp with lp-eco are delivered. The lp-eco revision replaces the base at the chip as the lp revision does, with the same outline, pins and M8 and M9 straps.

Patch
~~~~~

The patched RTL is synthesized at the lp revision's high effort, so that its cones resemble those of the lp netlist. The patch is found as for the eco revision, by simulating both netlists on the same random patterns and matching nets by value, with registers, clock gates and SRAMs matched by name. Registers keep their RTL names in both efforts, while the lp netlist's gate and net names differ from the base's. The ECO script therefore finds every object by query or by a register's RTL name, and the patch names each net by the lp database's own driver. The cells that the ECO removes (the counter's two flip-flops and the gates that drive nothing once the selects are rewired) are found by the script and listed in ``reports/eco_cells.txt`` of the lp-eco build, with every cell that it adds, moves or resizes. The sign-off configuration's exceptions to the frozen placement and clock tree are the removed cells and the new pointer flip-flops, which become sinks of the tree. Added gates need no exception. The own check frozen_except fails when an entry names no removed cell or new register of that report, such as a name from the base's database, and when a removed cell or new register has no entry. A cell of the lp database that the repair resizes or moves is listed in the report as well and counts as changed, and if the sign-off command's frozen check names it, it is excepted with that reason.

Placement and clock
~~~~~~~~~~~~~~~~~~~

The lp layout keeps the ECO room that the base has, a 20 x 20 um square centred on victim_slot and the phase register, by a placement screen held to 30% over it. In the lp revision the square lies at (59.9, 100.5) to (79.9, 120.5) um and holds 813 cells at 29.7% density, with 281 um2 (19,290 sites) free. The eco revision's ECO used 124 new cells of about 0.1 um2 each, so the room holds the patch about twenty times over. The new cells are placed at the mean of the pins that they connect to and legalized with every other cell held, as in the eco revision.

WAYS is 6, so the ECO adds twelve pointer flip-flops. The requirement lets the new flip-flops join existing leaves of the clock tree. As in the eco revision, each new pointer flip-flop joins the nearest ungated leaf of clk that already clocks registers of the engine, at most four on one leaf. Around the room these are, from the lp build's final database at SS:

.. list-table::
   :header-rows: 1

   * - Leaf net
     - Driver at (um)
     - Sinks
     - Engine registers
     - Clock arrival at SS (ps)
   * - clknet_leaf_27_clk
     - 66.6, 109.5
     - 19
     - 10
     - 253.1
   * - clknet_leaf_26_clk
     - 58.7, 111.9
     - 18
     - 14
     - 254.4
   * - clknet_leaf_25_clk
     - 46.0, 111.6
     - 25
     - 2
     - 254.0
   * - clknet_leaf_23_clk
     - 99.0, 108.7
     - 14
     - 11
     - 260.4

No engine leaf is behind a gate that opens both at an eviction and at a core reset, which load the pointers, so the pointers stay on ungated leaves, as in the eco revision. Four more sinks raise a leaf's pin count by 16% (leaf 25) to 29% (leaf 23), and a pointer in the room on leaf 23 or 25 adds 14 to 31 um of clock wire. The sign-off command's slew and capacitance checks judge every leaf, and the run record gives the slew and arrival of each leaf that gains sinks. The lp revision's SRAMs take their clock through a buffer of their own from the net two levels above the nearest ungated leaf, so the leaves above keep their loads, and the new flip-flops neither launch nor capture at an SRAM pin. Their paths run from the engine's registers (victim_slot, flight_valid, the phase register and the value-way registers) to the pointers, and from the pointers to the slot selects and victim_slot. The leaves above arrive within 7.3 ps of each other before the new clock wire, so a short path from a register on leaf 27 to a pointer on leaf 23 has that skew against it. The routed repair pads such paths, and sign-off times every path into and out of the pointers for hold at SS and FF in both modes.

Scan
~~~~

The lp chains were stitched again after the clock tree, leaf by leaf, in order of falling clock arrival (section "Scan chains after the tree"). The ECO keeps that order: the pointers of each leaf, ordered by x, go in after the last flip-flop of a run of that leaf, ahead of the first flip-flop of the next leaf, at the run end nearest to them. The hop into them is then within one leaf, and the hop out of them leaves the order as it was. That order counts leaves within 4 ps of each other as equal, so it is no proof of hold, and sign-off times every new scan hop in shift mode at SS and FF. In the lp build the runs of the leaves above end at chain 3 position 99 and chain 4 position 29 (leaf 27), chain 2 position 25 and chain 3 position 82 (leaf 26), chain 2 position 24 (leaf 25), and chain 4 position 25 and chain 5 position 3 (leaf 23). The base's chains are stitched by place and keep the eco revision's rule, ahead of the flip-flop nearest to the pointers' centre.

The counter's two flip-flops are chain 3 positions 84 and 85 in the lp build, and they leave chain 3. Every scan flip-flop inverts, and the hold pads on the scan paths are buffers or delay cells, so a chain inverts exactly when its length is odd. The rule does not make groups of four: a leaf can take one to four pointers, so a chain's length and its inversion can change. The ECO script writes the lp-eco revision's own chain list from the chains that it stitched, and the scan shift check takes each chain's length and inversion from that list. The check also fails when the list does not name every scan flip-flop of the netlist exactly once, so a pointer left out of the chains cannot pass unseen.

Timing
~~~~~~

The relocation loop runs from a row register through the slot select, the merge of the stepping way's row by the value-way register and the transform to the next bank's address pins. The ECO changes what loads the slot select registers and victim_slot, which stay registers, so the loop's cells are not in the patch. Two loop nets gain loads: each value-way register's output drives one more gate (the pointer's load enable), and the slot selects' inputs change. In the base the same change cost the loop 0.1 ps. In the lp build the loop has +31.3 ps by the flow's extraction and +43.7 ps at sign-off (base +116.2 and +130.9 ps). The difference is the SRAMs' earlier clock, two buffers ahead of the registers instead of one, and the threshold swap. The loop's margin after the ECO comes from those loads, from the routing of the nets that the ECO touches beside the engine and from any repair of its cells. The routed repair holds the loop's nets, so that its hold pads go elsewhere, and the loop is reported before and after the ECO by the flow and at sign-off.

The new logic lies on the paths from the engine's state to the slot selects: the pointers, the skip compare with flight_valid, the choice between P[w] and P[w] + 1, and the merge of the stepping way's choice into victim_slot, beside the phase register's next-state logic that already loads them. In the lp layout, every cell off the clock tree whose paths had setup slack above 30 ps after routing was swapped to RVT. The cells around the ECO therefore sit at 30 ps of slack or just above it, and the ECO's own cells come from synthesis with the flavours that its timing needs. The routed repair after the ECO takes the margins of the lp revision's own routed repair: 20 ps of setup and 2 ps of hold on top of the constraints' uncertainty, with the lp revision's delay cells allowed for hold. It resizes or pads only where a path misses. Before the ECO the lp layout has +29.6 ps of setup and +6.1 ps of hold by the flow's extraction, so no path misses those margins, and the repair acts only on what the ECO changes.

Figures
~~~~~~~

The ECO's cells are counted against the lp revision's final database: added, removed, moved and resized. The limit is at most 300 added or moved, as the sign-off goal cells_changed counts them. A resize that shifts a cell counts as a move, and a resize in place is reported beside the count.

In the ECO run of runs/ record 13, the patch added 107 gates and the twelve pointers and removed the counter's two flip-flops and 19 gates. The pointers hang four each on leaves 27, 26 and 23, and joined chain 4 ahead of gen_way[1].u_bank.r_slot_hits[1] and ahead of u_engine.flight_way[1], and chain 3 ahead of u_key_stage.a_lookup_read. The routed repair swapped four cells to LVT and sized value_way[5] up, which moved it, so 119 cells were added and 1 moved. The loop kept its slack (+44.2 ps at sign-off). Area, hold buffers and power are recorded beside the lp revision's, and its own targets do not bind the lp-eco revision. Every other target of the specification applies as to every revision.

Fast grade
----------

The fast revision is a fourth layout of the base RTL, for a chip with seven 100GbE ports on each pipe instead of six. Seven ports of minimum-size frames give 7 x 148.81 = 1,041.7 Mpps, and one lookup per cycle covers them at 7 x 156.25 MHz = 1,093.75 MHz, with the same 4.8% of cycles left for updates as the base has at 937.5 MHz. The period is 914.29 ps, taken as 914.2 ps, rounded down to a tenth of a picosecond. The fast revision keeps the base's RTL of the netlist freeze, its floorplan, pins and pin order, power grid and SRAM places, so that it replaces the base in the chip's floorplan with the same outline, pins and M8 and M9 straps. It has its own synthesis, its own layout settings and its own sign-off configuration with the grade's limits. The base, eco, lp and lp_eco revisions are built as before.

Clocks, constraints and the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional-mode constraints set the core period to 1066.7 ps and take CORE_PERIOD instead where it is set. make sets it by revision (914.2 ps for the fast revision, 1066.7 ps for the others), and the fast grade's sign-off configuration sets it for its func mode, so the released revisions and CI read the period that they always had. Nothing else in the constraints changes. The port delays stay in ns (key 430 ps, learn 480 ps, result 530 ps, ring 3.6 ns), so the neighbours keep their share and the block's own share shrinks with the period. The crossings' bounds are one core period, so they shrink with it. mgmt_clk stays at 8 ns and the shift mode at 10 ns, with the same uncertainties and derates.

The testbench takes its clock from +period_ns. The fast revision's design file names the same sources and bench runs as the base's, with clk at 0.9142 ns and +period_ns=0.9142 on every bench run. The lookup rate, the gate-level runs and the workload whose activity gives the power are then at the fast clock. The own check idle_power takes the workload run's arguments from the fast revision's design file, and the other revisions' from the base's, as before.

Where the base misses the fast clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's routed database of release 1.2, timed by the flow's extraction at 914.2 ps, misses setup at 154 ends (worst -55.8 ps, total -2,156 ps) and meets hold (+4.2 ps):

.. list-table::
   :header-rows: 1

   * - Paths
     - Failing ends
     - Worst slack (ps)
   * - Relocation loop, row registers to SRAM addresses
     - 77 (with other paths into the addresses)
     - -36.3
   * - learn_valid into the queue's level counter
     - 2
     - -55.8
   * - Event counters' increments, bits 28 to 31
     - 22
     - -54.5
   * - Entry in flight into the value registers
     - 34
     - -38.7
   * - Hash into the hash registers
     - 19
     - above -34
   * - Key inputs, result outputs
     - 0
     - +66.0, +51.7

Relocation loop at 914.2 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's worst loop path at sign-off (runs/ record 09) takes, from the row register's clock pin to the SRAM's address pin at SS:

.. list-table::
   :header-rows: 1

   * - Step
     - Base (ps)
     - Fast budget (ps)
   * - Row register clock to output
     - 96.5
     - 95
   * - First inverter (INVx1, three loads, 165 ps slew) and a second inverter
     - 183.4
     - 90
   * - Slot select
     - 104.8
     - 90
   * - Transform, six XOR levels
     - 296.8
     - 270
   * - Address mux
     - 46.7
     - 45
   * - Buffer and wire to both SRAMs of the way (40.5 fF)
     - 77.3
     - 50
   * - Data path
     - 805.5
     - 640
   * - Launch latency of the row register
     - 219.9
     - 220
   * - SRAM clock at the next edge: period + 161.7
     - 1,228.4 (1066.7)
     - 1,075.9 (914.2)
   * - Uncertainty, SRAM setup, less reconvergence pessimism
     - -72.2
     - -72
   * - Slack
     - +130.9
     - about +144

The SRAMs take their edge 58 ps ahead of the row registers (section "Clock tree"), which the loop pays. At 914.2 ps the base's path is -21.7 ps at sign-off, and -36.3 ps by the flow. The fast revision closes it by these measures, none of which moves the SRAMs' clock:

- Synthesis at high effort. In the lp trial the loop was +168 ps after global routing against +88 ps in the base (runs/ record 12), at the same SRAM clock.
- The timing repairs at the fast period size the loop's first inverter and split the address mux's load into one driver for each SRAM, which the base's repair had no reason to do at +130 ps.
- The loop stays its own path group, so the repairs weigh it apart from the rest.

The budget's total is what these give together. The SRAMs' clock stays one buffer ahead of the registers. Taking it from the leaves would give the loop 58 ps and cost about 2,300 more SRAM-input pads (3,436 against 1,100 in the base, record 07), with their power. Taking it two buffers ahead, as the lp revision does, would take about 25 ps more from the loop. Neither is planned, and a change of the SRAMs' clock is weighed only against a budget of hold pads by class.

The read data into the compare is the other path through the SRAMs, from the SRAM's clock to the compare registers. An SRAM clock that moves later gives that path less time by the same amount, which is a second reason to keep it where it is.

Event counters and the learn queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 32-bit event counter's increment is built in the base as a ripple of 28 AND and OR gates with about 25 ps each (runs/ record 09), which arrives 54.5 ps late at the fast clock. Synthesis builds a carry network as wide as the clock needs, so at 914.2 ps it builds a shorter carry without an RTL change: a carry of five levels takes about 150 ps where the ripple takes over 700. The synthesis estimate has ideal clocks and no derates, so the routed slack of bits 28 to 31 and their logic depth in the netlist are what show it.

The worst path of the base's layout at the fast clock runs from learn_valid into the queue's five-bit level counter (-55.8 ps). It has 914.2 - 480 - 30 = 404 ps from the mean clock arrival, less the setup time, for the input buffer, the wire from the west edge, the handshake and the count. Synthesis at the fast period and the timing repairs work on it as on the loop. The key input and the result output keep +66 and +52 ps with the base's layout and tree. The fast revision builds its own tree, so its latencies at the key, result and row registers are taken from its own layout.

Threshold flavours
~~~~~~~~~~~~~~~~~~

SLVT goes where the repairs put it, on the loop, the counters, the learn path and the value registers. The base has 5.7% SLVT cells and the limit is 28%. The fast revision is planned at 10% at most, to leave room in power: every SLVT cell takes about 60% more internal energy for each edge than its RVT twin. Clock gates stay out of SLVT and at x4 at most, as in the lp revision. Leakage is judged at the typical corner, where it is 0.3% of full load, and a doubling of SLVT adds well under 0.1 mW there.

Hold
~~~~

Hold does not scale with the period. The fast revision takes the lp revision's measures that cost the loop nothing: chains stitched again by leaf after the tree (the base's 953 scan pads against 25 in lp) and hold padded with the kit's delay cells. A low-threshold cell that repair puts on a short path speeds it, so the routed repair's hold pass runs after the last setup pass, with its 2 ps margin over the constraints' 8 ps, as in the other revisions. An SRAM address pin ends both the loop and the short lookup path through the address mux. Every hold repair holds the loop's nets, so its pads go on the lookup, sweep and engine address paths ahead of the mux and on the write data at the SRAM, and none lands between the mux and the pin.

IR drop
~~~~~~~

Each SRAM is taken as 7.0 mW, 84 mW for twelve, against 72 mW in the base. The cells take about 10.75 mW at full load. The base's drop of 1.90% comes almost all from the SRAMs and cells together, so scaled by the current (84 + 10.75 against 72 + 9.21 mW) it becomes about 2.2% per rail, under the 3% limit with the same grid.

Power
~~~~~

The bar is the base's energy for each lookup at the faster clock: 9.21 mW x 1093.75 / 937.5 = 10.75 mW at full load, and the idle share at most 15% as in every revision. The base's layout scaled to the fast clock is at the bar, so what the speed costs in SLVT, sizing and drivers is paid for by the lp revision's measures. By class, from the base's breakdown (section "Where the base's area and power go") scaled to the fast clock, in uW:

.. list-table::
   :header-rows: 1

   * - Class
     - Base scaled
     - Fast budget
     - Measure
   * - Clock tree
     - 2,080
     - 1,850
     - Clock gates at x4 at most and not SLVT (lp: 1,783 to 1,568 uW)
   * - Registers
     - 2,879
     - 2,880
     - none
   * - Hold buffers
     - 20
     - 10
     - Delay cells and chains by leaf
   * - Repair buffers
     - 2,071
     - 2,150
     - More repair at the fast period
   * - SRAM input logic
     - 99
     - 80
     - Fewer SRAM pads
   * - SRAM output and compare
     - 636
     - 640
     - none
   * - Transform and hash
     - 2,738
     - 2,700
     - Synthesis at high effort
   * - Other logic
     - 224
     - 220
     - none
   * - SLVT cells that the repairs add, beyond the base's 5.7%
     - 0
     - 120
     - SLVT held to 10% of cells
   * - Total
     - 10,747
     - 10,650
     - at most 10,750

The lp trial with high effort, delay cells, chains by leaf and small clock gates, before its threshold swap, gave 9.02 mW at 937.5 MHz, which is 10,523 uW at the fast clock, a saving of 224 uW on the base. The budget above keeps that saving and spends it on the repairs and the SLVT cells that the speed needs, which leaves about 100 uW under the bar. The lp revision's denser placement and its threshold swap to RVT on the routed layout, which costs the loop wherever it is applied, were held back as the measures for a full load over the bar.

The first layout at the base's density met every timing target and took 10.85 mW at full load, with its clock tree 0.22 mW over the budget line. The fast revision therefore places at a density of 0.50, where global routing still ends with no edge over its adjusted capacity (0.55 left four), and swaps low-threshold cells to RVT on the routed layout as the lp revision does, where setup keeps 30 ps. Its setup repairs after the tree and on global routes take the failing paths alone, a few cells at a time, since the full repair sized thousands of cells on paths that met, most of them to faster flavours. It takes 10.69 mW at full load, with 3.3% SLVT cells and the relocation loop at +28.7 ps by the flow's extraction (runs/ record 18). Power is judged at the typical corner, where leakage is 0.3% of full load, as in every revision. The idle share of the base was 13.2%.

Targets
~~~~~~~

Every other target of the specification stays at the same corners and margins: setup at SS, TT and FF with 5% OCV and 30 ps in both modes, hold at SS and FF with 8 ps, port budgets and port skew, the relocation step in one cycle, key to result in at most 6 cycles, SLVT at most 28% of cells, M1 to M7 for signal, DRC and LVS, antennas, full scan with every chain shifted, clock gating and no control output unknown after reset. The lookup rate is at least 1,041.7 Mpps at the bench's fast clock. The own checks of the fast revision are those of the lp revision: slvt_share, outline, idle_power with the 10.75 mW bar, scan_shift, xcheck, hold_buffers, handshake_rules, grid_frozen and view_dropin against the base's views. The fast grade is released without the victim-choice ECO. That ECO keeps the slot select a register and cost the base's loop 0.1 ps (runs/ record 08), and an ECO revision of the fast grade would be a job of its own.

Wide-SRAM derivative
--------------------

The wide revision is the base RTL of the netlist freeze with one 256 x 256 SRAM for each bank in place of the pair of 256 x 128 SRAMs, for the chip's next memory plan. It has six SRAMs instead of twelve, runs at 937.5 MHz with the base's constraints, keeps the base's victim choice, and replaces the base in the chip's floorplan with the same outline, pins, pin order and M8 and M9 straps. Its SRAMs, rows, lower straps and cells are placed anew. It is the first layout with spare cells, from which the victim-choice change can later be made in metal only. The base, eco, lp, lp_eco and fast revisions are built as before.

Memory and bank
~~~~~~~~~~~~~~~

The kit's fakeram7_256x256 is 33.25 x 84.0 um with the same timing tables as fakeram_256x128 (218 ps from clock to read data, 50 ps input hold) and 256 read and 256 write pins. ``rtl/sram_256x256.sv`` wraps it as ``sram_256x128.sv`` wraps the smaller macro, and ``rtl/sim/fakeram7_256x256.sv`` is its simulation model. The wide RTL is a copy of the base's with the patches of ``wide/`` applied, made by ``make wide-source`` in the build folder, as the eco revision's sources are. The patch changes only ``bank.sv`` and the file list. The bank keeps its ports, its instance names outside the memory, its address select, compares and row register. Its one SRAM is ``u_sram``, so the released revisions' netlists, which name ``u_lo`` and ``u_hi``, are untouched.

The lookup reads the whole bucket in one SRAM as before. An engine write writes the whole row: the held row in the row register with the new slot merged in at write_slot, where the base writes the half that holds the slot. The SRAM is enabled by a sweep, a lookup, an engine read or an engine write. The write data are masked by the engine's write, as the base's halves are, so a sweep, in which the engine does not write, writes zeros. The row register has no reset, and its value after a core reset must never reach the SRAM.

The held row is current at every engine write, because the engine is the only writer, every write to a bank follows a read of the same row of that bank into its row register, and no other write to that bank falls between them:

.. list-table::
   :header-rows: 1

   * - Request or event
     - Row read
     - Write
     - Why nothing writes the row in between
   * - Learn that hits (new pointer), learn into a free slot, delete that hits
     - The probe reads the request's bucket in every bank
     - WRITE, in the way and slot that the probe chose
     - A probe starts only from IDLE, after the last chain has ended, and WRITE follows it with no other phase
   * - Learn into a full bucket set, first step
     - The probe
     - STEP, into the victim slot of way 0
     - As above
   * - Each further step
     - The step before reads the next way at the new bucket (engine_read with step_move), and the row register loads one edge later
     - STEP, into the victim slot or the free slot of that way
     - A step writes only its own way and reads the next one, which is never the same way. A chain that comes back to a way after six steps reads that way again, after its earlier write has landed
   * - Delete that misses
     - The probe
     - none
     - 
   * - Software read
     - READ_ACCESS, from IDLE only
     - none
     - A read starts only with no request, step or write pending, so it reloads a row register that no write still needs
   * - Flush, and the clear after a core reset
     - none
     - Every row, with zeros
     - The sweep starts only from IDLE. The engine's write is low during the sweep, so the mask gives zeros whatever the row register holds
   * - Core reset during a write
     - none
     - The write may land whole, in part or not at all, since the reset is asserted asynchronously
     - The sweep that follows the reset writes zeros to every row, so every row reads zero after the clear

Floorplan
~~~~~~~~~

The outline, the pins and the pin order are the base's. Utilization at the floorplan is (cells + SRAMs) / core, 6 x 2,793 = 16,758 um2 of SRAM beside 16,854 in the base, so it stays at about 47%. The SRAMs stand in three columns, each with a south SRAM at R0 on the core's south edge and a north SRAM at MX on its north edge, as the base's columns do. Both address ports then face the middle band, which stays 258.12 - 2 x 84.0 = 90 um tall, and the key, learn and result pins on the west and east edges still meet the band alone. Three columns of 33.25 um leave 171.07 - 99.75 = 71.3 um of the core's width for channels, and each column takes one on its west side, where its pins are.

The columns hold the ways (south, north) as (0, 5), (1, 4) and (2, 3) from west to east, the base's order taken two at a time, so a step from way w to way w + 1 stays in its column or moves to the next. The middle band holds the same logic as in the base: the address distribution, the engine, the in-flight compare and the merge, with the key and learn registers, the hash and the queue in the west and the result register in the east. The placer puts each bank's row register and write merge in its channel between the write pins and the band, and its compares by the read pins. SRAMs keep the base's 1.08 um halo.

Each SRAM has its 512 data pins on its west edge at 0.144 um, every third M4 track: read data over the 37 um next to the core edge, write data over the next 37 um, and address, enables and clock over the 5 um next to the band. Two of every three M4 tracks stay free for wires across the channel. The channel width follows from the wires that run north and south in it. Across the line between the write pins and the address pins of one SRAM run the 256 read bits on their way to the row register, the 256 write bits from the merge or the row register beside the band, 52 of the lookup's quotient and 16 of compare results, about 580 in all. M3, M5 and M7 give 27.8, 20.8 and 15.6 tracks per um. With M3 counted at half for the cells' pin access and reserve, and M5 at 90% less its supply straps, about 43 are left per um, so the wires take 13.5 um. The row registers, write merge and compares of two SRAMs (about 340 um2) take about 4.5 um at the placement density of 0.45. That gives at least 18 um. The three channels are 23.7 to 23.9 um, or 21.6 um for cells inside the halos, which leaves about 20% of margin. The base's 9 um channel gave the same count for 128 read and 128 write pins. The columns' x positions are 26.028, 82.998 and 139.968 um, a whole number of sites from the core's west edge at 2.160 um, and the east column ends 0.014 um inside the core's east edge.

Relocation loop and compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop runs from any bank's row register through the victim slot select, the transform rows and the empty-slot grant to the next bank's address pins. Its logic is the base's, with the delays of the first budget (section "Relocation loop budget"): 87 ps clock to output, 50 ps slot select, 175 ps of transform rows, 80 ps of address mux and grant, about 400 ps before wires. The wires run from the row registers in the channels to the engine in the band's centre and out to the address pins of every SRAM. A row register at the foot of column (0, 5) is about 115 um from the engine and the address pins of column (2, 3) another 101 um, about 220 um in all. A row register as far down the channel as the write pins' middle, 60 um from the band, adds about 45 um to that. Each address now drives the 8 address pins of one SRAM instead of two. The base's routed loop kept +130.9 ps at sign-off, and the wide revision's is planned at +100 ps or more after placement, where the run decides whether the row registers need a region at the column feet, and at least 0 at sign-off, the target.

A lookup's compare runs from the SRAM's read data, 218 ps after the clock with a 10% derate, through a 52-bit equality and the pointer select to the compare registers, all in the channel beside the read pins. About 240 + 150 + 60 ps of setup and uncertainty is 450 ps of the 1066.7 ps period. The SRAM's delays and its 50 ps input hold come from the kit's one typical table, used at every corner under the constraints' 10% derate, so every figure that rests on them is an estimate.

Hold at the SRAMs
~~~~~~~~~~~~~~~~~

The SRAM clock is taken one buffer above the nearest ungated leaf as in the base, and the hold pads go on the lookup, sweep and engine address paths ahead of the address mux and on the write data at the SRAM, never between the mux and the pin. The write data come from the row register through the merge, a short path whose 256 bits for each SRAM are padded as the base pads its 2 x 128.

IR drop
~~~~~~~

Each SRAM is taken as 12 mW, 72 mW for six, the same total as the base's twelve at 6 mW. An SRAM's current enters through its M4 rails from the M5 straps that cross it, six strap pairs over 33.25 um against three over 16.72, so each strap and via stack carries what it carries in the base. M8, M9 and the bumps are the base's. The base's drop of 1.90% is therefore expected within a few tenths of a percent, with the current now drawn from three columns instead of six. The 3% limit is shared between the block and the chip's grid above the bumps, whose drops add. The block's share is what sign-off measures at the bumps, and the integration notes give it, so that the chip keeps its own drop to the rest.

Spare cells
~~~~~~~~~~~

The spares are sized by mapping the victim-choice patch of the eco and lp_eco revisions onto the spare functions: ``make spare-map`` turns each ECO's cell list into a module, synthesis maps it onto the spare set alone, and equivalence shows the mapped module equal to the patch. The spare count of each function is half again the larger of the two mappings, rounded up. The patch taps up to 31 existing nets in the netlists (about 17 signals of the RTL: value_way, value_way_next, flight_valid, step_move, victim_slot and core_reset), and each tap gets a buffer so that its net sees one small input, since a metal-only change can neither resize nor swap a cell.

.. list-table::
   :header-rows: 1

   * - Cell
     - eco
     - lp_eco
     - Spares
     - Purpose
   * - INVx1
     - 39
     - 32
     - 59
     - Patch logic
   * - AND2x2
     - 22
     - 25
     - 38
     - Patch logic
   * - OR2x2
     - 5
     - 6
     - 9
     - Patch logic
   * - NOR2x1
     - 9
     - 14
     - 21
     - Patch logic
   * - NAND2x1
     - 0
     - 6
     - 9
     - Patch logic
   * - AO21x1
     - 5
     - 16
     - 24
     - Patch logic
   * - AO32x1
     - 30
     - 23
     - 45
     - Patch logic
   * - AO221x1
     - 16
     - 5
     - 24
     - Patch logic
   * - XOR2x2
     - 7
     - 10
     - 15
     - Patch logic, the pointer increments
   * - SDFHx1 (scan flip-flop)
     - 12
     - 12
     - 18
     - Victim pointers
   * - BUFx2
     - 26 taps
     - 31 taps
     - 47
     - One for each tapped net, to isolate it
   * - HB1xp67, HB2xp67
     - 
     - 
     - 4 and 4
     - Hold on the new paths

Logic spares are LVT, since a later change cannot swap their flavour. They stand in seven groups: one at the victim-choice registers (victim_slot, the phase register and flight_valid) and one at each way's slot select registers, which sit by that way's address mux at the foot of its column. The gates, buffers and delay cells are dealt round the groups, and each way's group holds three flip-flops. Every group lies within about 10 um of its registers, so a spare reaches its loads inside the loop's budget. Their inputs are tied to tie-low cells, at most eight spare cells to a tie cell, and their outputs are open. Spare gates, buffers, delay cells and tie cells are marked dont_touch when they are placed, so that no repair resizes, moves or removes them.

The spare flip-flops are scan flip-flops clocked from clk before the tree is built, with no clock gate, so the tree hangs them on ungated leaves beside the engine. The victim pointers load at every eviction and at a core reset, in cycles where the engine's gated leaves can be off. A dont_touch flip-flop stops the tree builder, so they stay free through the tree and are marked dont_touch after it. They join the scan chains when the chains are stitched, and a later change rewires only their data pins and outputs. ``flow/report_spares.tcl`` shows for the routed layout that every spare is still there with its cell, dont_touch and tied inputs, and that every spare flip-flop is on an ungated leaf of clk and in a chain of the chain list. The own check ``spares`` runs it.

The spares are added to the layout after global placement and before the chains are stitched, so synthesis, the netlist that sign-off's equivalence reads, and the RTL stay without them. The stitched and routed netlists hold them: 18 registers that no RTL register matches, whose outputs reach only the next scan input, and gates whose outputs are open. The stitched netlist is proved equal to the RTL with scan_en held at 0 (``make equivalence``), as for the base, with the spare registers left unmatched.

A later metal-only change must keep every placed cell, fill included, where it is, which the sign-off command's [frozen] keep "base_layers" checks against the wide revision's own final.def. Its paths through the tapped nets gain a buffer's input each, about 1 fF, and must keep the slack that they have. The plan is at least 50 ps of setup slack at sign-off on every path through the tapped registers, recorded with the layout. The change's own logic runs from the pointers through the skip compare and the choice to the slot selects and victim_slot, register to register, so the relocation loop gains no gate, as in the eco revision, whose loop lost 0.1 ps (runs/ record 08). Built from LVT spares up to 10 um from their loads, that logic of about seven levels takes about 350 ps of the period. A trial of the change on the wide layout, which would show whether each group holds enough cells of each kind, is a job of its own.

Targets
~~~~~~~

The wide revision's limits are the base's, with each SRAM taken as 12 mW for static IR drop and the base's outline as a goal. Every other target stays: setup at SS, TT and FF with 5% OCV and 30 ps in both modes, hold at SS and FF with 8 ps, port budgets and port skew, the relocation step in one cycle, key to result in at most 6 cycles, 47% starting utilization, SLVT at most 28% of cells, M1 to M7 for signal, DRC and LVS, antennas, full scan with every chain shifted, clock gating, idle standard-cell power at most 15% of full load and no control output unknown after reset. The lookup rate is at least 893 Mpps. The own checks are slvt_share, outline, idle_power, scan_shift through the chains with the spare flip-flops, xcheck, hold_buffers, handshake_rules, view_dropin against the base's views and spares. The grid check grid_frozen does not apply, because the SRAMs, rows and lower straps move. The chip view is held by the sign-off configuration's [frozen] table against the base's final.def (ports, pins, pin order, outline, M8, V8 and M9).

The first layout of this plan met every target: setup +131.4 ps, the relocation loop +144.5 ps and hold +0.6 ps at sign-off, a drop of 1.89%, 4.9% SLVT cells, and 1.14 mW idle against 9.04 mW at full load. The paths through the tapped registers keep at least +179.7 ps by the flow's extraction (runs/ record 15).

Metal-only ECO on the wide revision
-----------------------------------

The wide_eco revision is the eco revision's victim choice (section "Victim choice in the eco revision") made on the wide revision's routed database after its base-layer masks, from the spare cells that the wide layout placed (section "Wide-SRAM derivative"). Every cell and filler keeps its master, place and orientation, and the clock tree, pins, outline and the M8, V8 and M9 grid are frozen, so only metal and via shapes change. Nothing is placed, legalized, resized, swapped, buffered by repair or removed. The RTL is the eco revision's with the wide memory, one copy of ``rtl/``, ``tb/`` and ``design.json`` with the patches of ``wide/`` and then those of ``eco/`` applied (``make wide-eco-source``), and the limits are the wide revision's.

Patch and mapping
~~~~~~~~~~~~~~~~~

The patch is found as for the eco revision: ``flow/eco_diff.py`` simulates the routed wide netlist and a synthesis of the wide_eco sources on the same random patterns and matches nets by value. On the wide layout it adds 113 gates and the twelve pointer flip-flops, rewires the data inputs of the twelve slot-select bits and the two victim_slot bits, and reads 29 nets of the wide netlist: the outputs of flight_valid, victim_slot and the read window's slot register, and 24 gate outputs of the engine's step, eviction and reset decode. The counter's two flip-flops are the registers that the patch drops. The spare flip-flops, which synthesis does not have, are left out of the patch.

The patch is then mapped onto the spare functions alone: synthesis of the patch as a module with every cell barred but the LVT cells of the spare list, and equivalence of the mapped module with the patch. A mapping for area, as the spare sizing made it, put the late taps at the head of cones seven gates deep. The select's load conditions arrive at 775 to 877 ps after the clock edge at SS on the wide layout, and the slot selects and victim_slot require their data at 1,186 to 1,218 ps, so that logic has about 310 ps after the latest tap. The mapping is therefore timed: each tap's arrival on the wide layout, less the engine's clock arrival of 223 ps, is an input delay, and each rewired register's required time an output delay (``flow/report_tap_times.tcl``). The timed mapping took 12 OR2x2 where the layout holds 9, so OR2x2 is barred, and the mapping then fits:

.. list-table::
   :header-rows: 1

   * - Cell
     - Mapped patch
     - Held by the layout
   * - INVx1
     - 26
     - 59
   * - AND2x2
     - 24
     - 38
   * - OR2x2
     - 0
     - 9
   * - NOR2x1
     - 10
     - 21
   * - NAND2x1
     - 6
     - 9
   * - AO21x1
     - 10
     - 24
   * - AO32x1
     - 34
     - 45
   * - AO221x1
     - 5
     - 24
   * - XOR2x2
     - 10
     - 15
   * - SDFHx1
     - 12
     - 18
   * - BUFx2, one for each tap
     - 29
     - 47

The assignment stops when a function needs more cells than the layout holds. A copy of the victim_slot logic for the victim-choice group, which would spare it the trip out to each way's group, needs 11 NAND2x1 and 19 XOR2x2 and does not fit.

Assignment
~~~~~~~~~~

``flow/spare_assign.py`` gives each mapped cell one placed spare. Way w's two pointer flip-flops take two of the three spare flip-flops of way w's group. A gate whose cone reaches the pointers and slot select of one way alone belongs to that way's group, and every other gate, the logic shared by the ways and all that reaches victim_slot, to the victim-choice group. A gate takes the free spare of its function in its group nearest to the pins that it connects, or, where the group has none left, the nearest in the nearest group that has one. Each tap's buffer is the free BUFx2 nearest to a pin of the tapped net. The victim-choice group holds one seventh of each function, three AO221x1, seven BUFx2 and no flip-flop, while 75 of the 125 gates belong to it, so most of those borrow from the groups of ways 0 and 1, 47 to 65 um away, and a path can cross between groups several times.

The assignment is therefore refined by place. A gate moves to a free spare of its function, or trades spares with a gate of the same function, while that shortens the patch's wires, counted as each net's half-perimeter times its weight, and a tap buffer counts its distance to the nearest pin of the tapped net. A net also pays five times the wire that it needs beyond what its driver can take within the slew limit at SS, estimated as its half-perimeter grown with the square root of half its pin count: 200 um for an x1 spare and 350 um for an x2 one. A net that still runs beyond that reach after the refinement is split into branches by direction, and each branch takes a free x2 spare as a repeater between the driver and the branch (BUFx2, or OR2x2 or AND2x2 with both inputs on the net). The assignment is then refined again, and the patch as assigned, with its repeaters, is proved equal to the synthesized patch.

The assignment runs in six passes. Each pass is made on a copy of the wide database and routed and timed by the flow, and the next pass weights each net by the slacks and slews of all trials so far: one more for each 15 ps of setup slack below 150 ps and for each 10 ps of slew above 250 ps. Of the passes whose worst slew through the changed nets stays under 290 ps by the flow, the one with the best setup slack is kept. Sign-off reads slews about 10% above the flow's, against its limit of 320 ps. The dry run of each pass (``reports/spare_dry_run.txt``) gives the cells used and left of each function in each group, the repeaters and each changed net's half-perimeter before routing. Every step is ordered by distance and name and the router runs at the thread count that make pins, so a build from an empty folder gives the same change list and layout.

Taps
~~~~

Each tapped net gets a spare BUFx2, whose input is the net's only new load, and its only new wire is the branch to that buffer. The buffer drives the patch's loads of that net, so no existing driver sees more than one small input and about the wire to the buffer. The taps are the patch's own, as it matches them by value, and every path through each tapped net is timed with its buffer in place in each trial. Two tapped registers are part of the victim choice (victim_slot and flight_valid), and none lies in the relocation loop. The old select logic that the patch still reads, such as the per-way gating of the slot selects, stays as it is.

Dead logic
~~~~~~~~~~

The counter's two flip-flops and the 26 gates that only they and the old selects used drive nothing once the selects are rewired, and stay placed. The counter was the only input of that cone that changes while the engine is idle. Its flip-flops' data inputs are tied to the nearest spare tie-low cell, so the counter holds 0 after the first clock edge and the cone holds still at idle. The cone's other inputs come from the engine's step logic and are left on their nets, which then keep their loads and wires. The flip-flops stay in their scan chains, so the chains and the chain list keep their order and lengths.

Scan and clock
~~~~~~~~~~~~~~

The spare flip-flops were clocked from ungated leaves of clk and stitched into the chains when the wide revision was laid out. The change rewires only their data inputs and loads their outputs, so the chains, the chain list and the clock tree stay as they are. The spare check shows every used spare wired as the change list gives and every other spare still tied, dont_touch and open, and every spare flip-flop on an ungated leaf of clk and in its chain. The pointers keep their spare names and the counter's flip-flops keep the engine's names, and the sign-off equivalence, which pairs registers by name, took the counter for way 5's pointers. The synthesized netlist that sign-off compares with is therefore written again with each pointer under the name of the spare flip-flop that holds it (``flow/synth_names.py``, from the change list), and the counter's flip-flops are left without a partner. The patch as assigned to the spares is also proved equal to the synthesized patch.

The cones that the change does not touch are the wide layout's, from its own synthesis, while sign-off compares them with the resynthesis of the wide_eco RTL. That resynthesis builds the GF(2) transforms into value_bucket and value_quotient from XOR2 and XNOR2 cells where the wide synthesis used AO32x1 and inverters, and sign-off's equivalence leaves those 60 registers undecided. The item is open in ``tb/pending`` with a reason that starts with 'tool:', and the own check layout_equivalence stands in: the team's equivalence checker proves the routed netlist equal to the synthesized netlist that sign-off reads, in functional mode with scan_en held at 0 and registers paired by behaviour. Sign-off's rtl check compares the routed netlist with the RTL itself.

Timing
~~~~~~

The new logic runs register to register: from the pointers and the engine's registers to the slot selects and victim_slot, as in the eco revision, so the relocation loop gains no gate. Its paths run between groups up to 120 um apart, and each spare is x1 or x2, so a gate that drives a wire from one group to another takes 60 to 120 ps at SS, against 20 to 50 ps inside a group. The pointer's increment path, from a pointer through the increment and the choice back to the same pointer, stays within one group on one leaf. Its hold rests on the flip-flop's own clock-to-output delay, and the eight spare delay cells are held back for hold. No routed repair runs on this revision. A path that misses gets its cause found, and its assignment or its route changes.

Frozen layers and masks
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off configuration runs wide_eco as a variant of the wide revision's (``signoff/horcajo_em_wide_wide_eco.toml``). Its [frozen] table starts from the wide revision's final.def and keeps the ports, pins, pin order, outline, clock tree and base layers, with M8, V8 and M9 as frozen layers and no exception, and the goal cells_changed holds cells added, removed, moved and resized at 0. The power grid below M8 (the follow-pin rails on M1 and M2, the M5 straps and the via stacks to M8) lies on layers that the change routes on, so the own check grid_frozen compares every supply wire and SRAM against the wide revision's final.def. The chip view is the base's, held by view_dropin against the base's views. The change is expected to alter only the signal layers M2 to M7 and the vias V1 to V6, with M1 only where the router adds pin access. The mask list, written by ``scripts/mask_list.py`` from the wide and wide_eco GDS (``make mask-list``, among the views), gives the layers that differ and their changed shapes for the chip team, and fails when a layer outside M1 to M7 and V1 to V7 differs. The router may also rip up and route again nets that the change does not touch. The own check route_changes compares every net's pins and wires with the wide revision's final.def, counts the nets of the change and the others, and fails when a clock net differs.
