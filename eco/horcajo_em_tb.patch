--- a/tb/horcajo_em_tb.sv
+++ b/tb/horcajo_em_tb.sv
@@ -249,6 +249,31 @@
   int engine_pause = 0;
   longint pause_until = 0;
 
+  // Place of every entry, indexed by (way * 256 + bucket) * 4 + slot, as the eco revision's victim choice fixes it
+  // from the requests since the last core reset.
+  // The retired requests are placed once a cycle, from one place in the code, because the bench's functions are
+  // expanded at every call and the way products are large.
+  localparam logic [1:0] PLACE_LEARN = 2'd0;
+  localparam logic [1:0] PLACE_DELETE = 2'd1;
+  localparam logic [1:0] PLACE_CLEAR = 2'd2;
+
+  typedef struct packed {
+    logic [1:0] kind;
+    logic [59:0] key;
+  } placement_t;
+
+  placement_t placement_log [$];
+  logic [59:0] placed [int];
+  int place_of [logic [59:0]];
+  int victim_pointer [6] = '{0, 0, 0, 0, 0, 0};
+  bit placement_counts = 1'b0;
+  longint predicted_drops = 0;
+  logic [59:0] predicted_drop = '0;
+  logic [59:0] last_dropped = '0;
+  int skips = 0;
+  int wrapped_skips = 0;
+  int way_wrap_skips = 0;
+
   function automatic logic [11:0] value_of(input logic [59:0] key);
     return table_ref.exists(key) ? {1'b1, table_ref[key]} : 12'd0;
   endfunction
@@ -259,15 +284,18 @@
     if (entry.delete_op) begin
       if (table_ref.exists(entry.key)) begin
         table_ref.delete(entry.key);
+        placement_log.push_back({PLACE_DELETE, entry.key});
         expect_count[DELETES]++;
       end else begin
         expect_count[DELETE_MISSES]++;
       end
     end else begin
-      if (table_ref.exists(entry.key))
+      if (table_ref.exists(entry.key)) begin
         expect_count[REFRESHES]++;
-      else
+      end else begin
         expect_count[LEARNS]++;
+        placement_log.push_back({PLACE_LEARN, entry.key});
+      end
       table_ref[entry.key] = entry.ptr;
     end
     retired++;
@@ -290,6 +318,12 @@
   // a core reset clears the queue, the engine and the counters, and its sweep clears the table
   function automatic void model_core_reset();
     table_ref.delete();
+    placement_log.delete();
+    placed.delete();
+    place_of.delete();
+    foreach (victim_pointer[way])
+      victim_pointer[way] = 0;
+    predicted_drops = 0;
     pending.delete();
     fading.delete();
     candidate.delete();
@@ -320,6 +354,7 @@
       retire_one();
     end
     table_ref.delete();
+    placement_log.push_back({PLACE_CLEAR, 60'd0});
   endfunction
 
   // answers that a lookup presented now may give
@@ -547,6 +582,7 @@
     logic [60:0] step;
 
     cycle++;
+    place_logged();
 
     // resets asked for by the test, at this falling edge
     if (core_assert_request) begin
@@ -1212,6 +1248,95 @@
           fail($sformatf("%s: fill vectors do not give bucket %0d in way %0d", name, bucket, way));
   endtask
 
+  // placement
+  function automatic int place_index(input int way, input int bucket, input int slot);
+    return (way * 256 + bucket) * 4 + slot;
+  endfunction
+
+  function automatic void place(input int index, input logic [59:0] key);
+    placed[index] = key;
+    place_of[key] = index;
+  endfunction
+
+  // the first free slot in way order, else a chain by the victim pointers
+  function automatic void place_learn(input logic [59:0] key);
+    logic [59:0] entry;
+    logic [59:0] victim;
+    int bucket;
+    int index;
+    int way;
+    int slot;
+    int moves;
+    int filled;
+    for (way = 0; way < ways; way++) begin
+      bucket = int'(bucket_of(way, key));
+      for (slot = 0; slot < 4; slot++)
+        if (!placed.exists(place_index(way, bucket, slot))) begin
+          place(place_index(way, bucket, slot), key);
+          return;
+        end
+    end
+    entry = key;
+    way = 0;
+    moves = 0;
+    filled = -1;
+    forever begin
+      bucket = int'(bucket_of(way, entry));
+      for (slot = 0; slot < 4; slot++)
+        if (!placed.exists(place_index(way, bucket, slot))) begin
+          place(place_index(way, bucket, slot), entry);
+          if (placement_counts)
+            expect_count[MOVES] += moves;
+          return;
+        end
+      if (moves == LONGEST) begin
+        predicted_drops++;
+        predicted_drop = entry;
+        place_of.delete(entry);
+        if (placement_counts) begin
+          expect_count[MOVES] += moves;
+          expect_count[DROPS]++;
+        end
+        return;
+      end
+      slot = victim_pointer[way];
+      if (slot == filled) begin
+        slot = (slot + 1) % 4;
+        skips++;
+        if (slot == 0)
+          wrapped_skips++;
+        if (way == 0)
+          way_wrap_skips++;
+      end
+      index = place_index(way, bucket, slot);
+      victim = placed[index];
+      place(index, entry);
+      victim_pointer[way] = (slot + 1) % 4;
+      filled = slot;
+      moves++;
+      entry = victim;
+      way = (way + 1) % ways;
+    end
+  endfunction
+
+  function automatic void place_logged();
+    placement_t item;
+    while (placement_log.size() > 0) begin
+      item = placement_log.pop_front();
+      if (item.kind == PLACE_LEARN) begin
+        place_learn(item.key);
+      end else if (item.kind == PLACE_DELETE) begin
+        if (place_of.exists(item.key)) begin
+          placed.delete(place_of[item.key]);
+          place_of.delete(item.key);
+        end
+      end else begin
+        placed.delete();
+        place_of.delete();
+      end
+    end
+  endfunction
+
   // start of every run
   task automatic bring_up();
     logic [31:0] data;
@@ -1445,6 +1570,7 @@
     if (drop_seen && drop_key != dropped)
       fail($sformatf("key %h went missing in the chain, but the dropped entry is key %h", drop_key, dropped));
     $display("chain dropped key %h from way %0d bucket %0d", dropped, way, place_read[7:0]);
+    last_dropped = dropped;
     table_ref.delete(dropped);
     drop_watch = 1'b0;
     drop_seen = 1'b0;
@@ -3100,12 +3226,17 @@
       take_snapshot(status);
       if (status != DONE)
         fail($sformatf("SNAPSHOT ended with status %b", status));
+      if (predicted_drops != longint'(counts[DROPS]))
+        fail($sformatf("DROPS reads %0d after %0d learns, the victim pointers give %0d", counts[DROPS],
+                       learned.size(), predicted_drops));
       if (counts[DROPS] != 32'd0) begin
         dropped = 1'b1;
         expect_count[DROPS] += counts[DROPS];
         if (counts[DROPS] != 32'd1)
           fail($sformatf("%0d drops in a batch of %0d learns", counts[DROPS], size));
         resolve_drop();
+        if (last_dropped != predicted_drop)
+          fail($sformatf("key %h was dropped, the victim pointers drop key %h", last_dropped, predicted_drop));
         $display("first drop after %0d learns in %0d batches, the last of %0d", learned.size(), batches, size);
         $display("FIGURE fill_at_first_drop %0.2f", 100.0 * real'(table_ref.size()) / real'(slots));
       end else if (drop_seen) begin
@@ -3128,6 +3259,177 @@
     check_counters(ALL_COUNTERS & ~(8'd1 << MOVES));
   endtask
 
+  // a core reset alone, then the sweep and the clear of STATUS.core_reset
+  task automatic reset_core();
+    logic [31:0] data;
+    int polls;
+    @(posedge clk);
+    core_assert_request = 1'b1;
+    cycles(4);
+    mgmt_cycles(2);
+    @(posedge clk);
+    core_release_request = 1'b1;
+    cycles(312);
+    polls = 0;
+    do begin
+      ring_read(STATUS, data);
+      polls++;
+    end while (data[2] && polls < 20);
+    if (data[2])
+      fail("STATUS.core_reset stays 1 after the core left reset");
+  endtask
+
+  // every slot of a bucket through the read window, against the placement
+  task automatic expect_bucket(input int way, input int bucket);
+    logic [63:0] data;
+    logic [59:0] key;
+    int index;
+    for (int slot = 0; slot < 4; slot++) begin
+      index = place_index(way, bucket, slot);
+      read_slot(way, bucket, slot, data);
+      if (placed.exists(index)) begin
+        key = placed[index];
+        if (data != slot_of(way, key, table_ref[key]))
+          fail($sformatf("way %0d bucket %0d slot %0d reads %h, the victim pointers place key %h there",
+                         way, bucket, slot, data, key));
+      end else if (data[11]) begin
+        fail($sformatf("way %0d bucket %0d slot %0d reads %h, the victim pointers leave it free", way, bucket, slot, data));
+      end
+    end
+  endtask
+
+  task automatic expect_key_place(input logic [59:0] key);
+    int index;
+    if (!place_of.exists(key)) begin
+      fail($sformatf("bench: key %h has no place", key));
+    end else begin
+      index = place_of[key];
+      expect_slot(index / 1024, (index / 4) % 256, index % 4, slot_of(index / 1024, key, table_ref[key]));
+    end
+  endtask
+
+  // share-2 keys fill the cluster's buckets of ways 0 and 1, cluster keys those of the other ways
+  task automatic fill_cluster();
+    for (int i = 0; i < 8; i++)
+      learn(share_key(2, i), pointer_of(share_key(2, i)));
+    for (int i = 0; i < 4 * (ways - 2); i++)
+      learn(cluster[i], pointer_of(cluster[i]));
+    quiesce();
+  endtask
+
+  // A cluster key finds every bucket full. It displaces a share-2 key from way 0, which displaces another from way 1,
+  // and that one ends the chain in its own bucket of way 2.
+  task automatic short_chains(input int first, input int count, input int software);
+    logic [59:0] keys [$];
+    logic [59:0] shares [$];
+    logic [59:0] key;
+    for (int i = 0; i < 8; i++)
+      shares.push_back(share_key(2, i));
+    for (int round = 0; round < count; round++) begin
+      key = cluster[first + round];
+      keys = shares;
+      keys.push_back(key);
+      if (round == software) begin
+        key_rate = 50;
+        software_request(1'b0, key, pointer_of(key));
+      end else begin
+        learn(key, pointer_of(key));
+      end
+      chain_traffic(keys);
+      quiesce();
+      look_up(keys);
+      for (int way = 0; way < 2; way++)
+        expect_bucket(way, cluster_bucket[way]);
+      foreach (shares[i])
+        expect_key_place(shares[i]);
+    end
+  endtask
+
+  // a key whose buckets are full in every way starts a chain that stays in that bucket and drops after 16 moves
+  task automatic long_chain(input int bucket, input int index);
+    logic [59:0] keys [$];
+    logic [59:0] extra;
+    for (int i = 1; i <= 4 * ways; i++)
+      keys.push_back(fill_key(bucket, i));
+    foreach (keys[i])
+      if (table_ref.exists(keys[i]))
+        candidate[keys[i]] = 1'b1;
+    extra = fill_key(bucket, index);
+    keys.push_back(extra);
+    candidate[extra] = 1'b1;
+    drop_watch = 1'b1;
+    learn(extra, pointer_of(extra));
+    chain_traffic(keys);
+    quiesce();
+    check_counters(ALL_COUNTERS);
+    resolve_drop();
+    if (last_dropped != predicted_drop)
+      fail($sformatf("key %h was dropped, the victim pointers drop key %h", last_dropped, predicted_drop));
+    look_up(keys);
+    for (int way = 0; way < ways; way++)
+      expect_bucket(way, bucket);
+  endtask
+
+  task automatic run_victim();
+    int bucket;
+
+    noise = 1'b1;
+    ring_noise = 20;
+    section("pointers_after_core_reset");
+    reset_core();
+    placement_counts = 1'b1;
+    skips = 0;
+    wrapped_skips = 0;
+    way_wrap_skips = 0;
+    fill_cluster();
+    for (int way = 0; way < ways; way++)
+      expect_bucket(way, cluster_bucket[way]);
+
+    // Way 1 takes slot 1, not the slot 0 that way 0 has just filled. The next chain starts at the pointer of way 0,
+    // which equals the slot that the last step filled.
+    section("skip_of_the_slot_filled");
+    short_chains(4 * (ways - 2), 2, -1);
+    check_counters(ALL_COUNTERS);
+
+    // the second chain is a software learn
+    section("pointers_after_flush");
+    flush_table(accepted);
+    fill_cluster();
+    short_chains(4 * (ways - 2), 4, 1);
+    check_counters(ALL_COUNTERS);
+
+    // a chain through every way, twice round, with the pointers left by the drop and by chains that ended early
+    section("pointers_of_every_way");
+    flush_table(accepted);
+    bucket = 8'h3c;
+    for (int i = 1; i <= 4 * ways; i++)
+      learn(fill_key(bucket, i), pointer_of(fill_key(bucket, i)));
+    quiesce();
+    for (int round = 0; round < 3; round++)
+      long_chain(bucket, 4 * ways + 1 + round);
+    if (skips == 0 || wrapped_skips == 0 || way_wrap_skips == 0)
+      fail($sformatf("bench: the rule is not exercised, with %0d skips, %0d from slot 3 to slot 0, %0d in way 0 after way %0d",
+                     skips, wrapped_skips, way_wrap_skips, ways - 1));
+    $display("%0d steps skipped the slot filled before, %0d of them from slot 3 to slot 0 and %0d in way 0 after way %0d",
+             skips, wrapped_skips, way_wrap_skips, ways - 1);
+
+    // the pointers moved by the chains above, and by half a chain, are 0 again after a core reset
+    section("core_reset_in_chain");
+    if (victim_pointer[0] == 0 && victim_pointer[1] == 0)
+      fail("bench: the pointers of ways 0 and 1 are 0 before the reset");
+    key_rate = 0;
+    empty_every = 2;
+    learn(fill_key(bucket, 4 * ways + 4), 11'd4);
+    wait_taken();
+    cycles(16);
+    reset_core();
+    empty_every = 0;
+    fill_cluster();
+    short_chains(4 * (ways - 2), 2, -1);
+    check_counters(ALL_COUNTERS);
+    placement_counts = 1'b0;
+  endtask
+
   task automatic perform(input string name);
     case (name)
       "workload": run_workload();
@@ -3143,6 +3445,7 @@
       "snapshot_reset": run_snapshot_reset();
       "registers": run_registers();
       "high_fill": run_high_fill();
+      "victim": run_victim();
       default: fail($sformatf("no run named %s", name));
     endcase
   endtask
