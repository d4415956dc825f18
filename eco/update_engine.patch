--- a/rtl/update_engine.sv
+++ b/rtl/update_engine.sv
@@ -85,8 +85,11 @@
   logic decide;
   logic read_start;
   logic [MOVE_BITS-1:0] moves;
-  logic [SLOT_INDEX_BITS-1:0] victim_counter;
-  logic [SLOT_INDEX_BITS-1:0] counter_next;
+  logic [SLOT_INDEX_BITS-1:0] victim_pointer [WAYS];
+  logic [SLOT_INDEX_BITS-1:0] pointer_next [WAYS];
+  logic [WAYS-1:0] victim_skip;
+  logic [SLOT_INDEX_BITS-1:0] victim_choice [WAYS];
+  logic [SLOT_INDEX_BITS-1:0] step_choice;
   logic [SLOT_INDEX_BITS-1:0] victim_slot;
   logic [SLOT_INDEX_BITS-1:0] slot_select [WAYS];
 
@@ -364,13 +367,11 @@
       read_done <= 1'b0;
       probe_request <= 1'b0;
       moves <= '0;
-      victim_counter <= '0;
       flight_valid <= 1'b0;
     end else begin
       phase <= phase_next;
       sweep_active <= phase_next == SWEEP;
       engine_busy <= phase_next != IDLE;
-      victim_counter <= counter_next;
 
       if (phase == IDLE) begin
         sweep_pending <= 1'b0;
@@ -406,11 +407,42 @@
     end
   end
 
-  // victim choice and slot selects
-  // the counter reaches a bank's select only while that bank's row steps, and the read slot only with read_done,
-  // so every select holds 0 at idle and the transforms behind it stay still
-  assign counter_next = victim_counter + 1'b1;
+  // victim choice
+  // the slot that the previous step filled is one below the pointer of way w-1, which that eviction advanced, and
+  // flight_valid is 1 from the first eviction of a chain to its end, so neither needs a register of its own
+  always_comb begin
+    for (int way = 0; way < WAYS; way++) begin
+      pointer_next[way] = victim_pointer[way] + 1'b1;
+      victim_skip[way] = flight_valid & (pointer_next[way] == victim_pointer[(way + WAYS - 1) % WAYS]);
+      victim_choice[way] = victim_skip[way] ? pointer_next[way] : victim_pointer[way];
+    end
+  end
+
+  always_comb begin
+    step_choice = '0;
+    for (int way = 0; way < WAYS; way++) begin
+      step_choice = step_choice | ({SLOT_INDEX_BITS{value_way_next[way]}} & victim_choice[way]);
+    end
+  end
+
+  // victim pointers, each advanced past the slot evicted in its way
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      for (int way = 0; way < WAYS; way++) begin
+        victim_pointer[way] <= '0;
+      end
+    end else begin
+      for (int way = 0; way < WAYS; way++) begin
+        if (step_move & value_way[way]) begin
+          victim_pointer[way] <= victim_slot + 1'b1;
+        end
+      end
+    end
+  end
 
+  // slot selects
+  // the choice reaches a bank's select only while that bank's row steps, and the read slot only with read_done,
+  // so every select holds 0 at idle and the transforms behind it stay still
   always_ff @(posedge clk) begin
     if (core_reset) begin
       victim_slot <= '0;
@@ -418,10 +450,10 @@
         slot_select[way] <= '0;
       end
     end else begin
-      victim_slot <= (phase_next == STEP) ? counter_next : '0;
+      victim_slot <= (phase_next == STEP) ? step_choice : '0;
       for (int way = 0; way < WAYS; way++) begin
         if ((phase_next == STEP) & value_way_next[way]) begin
-          slot_select[way] <= counter_next;
+          slot_select[way] <= victim_choice[way];
         end else if ((phase == READ_LOAD) & value_way[way]) begin
           slot_select[way] <= read_slot;
         end else begin
