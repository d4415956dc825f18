`timescale 1ns/1ps

module horcajo_em_tb;
  import way_matrices_pkg::M_ROWS;
  import way_inverse_pkg::M_INV_ROWS;

  localparam logic [4:0] NODE = 5'd9;
  localparam int DEPTH = 16;
  localparam int LONGEST = 16;
  localparam longint NEVER = 64'd1 << 40;

  // A request must be applied within this many cycles that carry no key once
  // the engine has it. The worst case (probe, 16 steps at one every second
  // cycle) is about 45.
  localparam int CREDIT = 80;

  // rounds of flush_end_at_mgmt_reset, and the management cycles from a round's start to its reset
  localparam int FLUSH_ROUNDS = 24;
  localparam int FLUSH_RESET_DELAY = 33;

  // register map
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] FLUSH = 8'h03;
  localparam logic [7:0] SNAPSHOT = 8'h04;
  localparam logic [7:0] COUNTERS = 8'h08;
  localparam logic [7:0] DROP_SLOT_LO = 8'h10;
  localparam logic [7:0] DROP_SLOT_HI = 8'h11;
  localparam logic [7:0] DROP_PLACE = 8'h12;
  localparam logic [7:0] SW_KEY_LO = 8'h18;
  localparam logic [7:0] SW_KEY_HI = 8'h19;
  localparam logic [7:0] SW_REQUEST = 8'h1A;
  localparam logic [7:0] SW_GO = 8'h1B;
  localparam logic [7:0] READ_SELECT = 8'h20;
  localparam logic [7:0] READ_GO = 8'h21;
  localparam logic [7:0] READ_DATA_LO = 8'h22;
  localparam logic [7:0] READ_DATA_HI = 8'h23;

  localparam int LOOKUPS = 0;
  localparam int HITS = 1;
  localparam int LEARNS = 2;
  localparam int REFRESHES = 3;
  localparam int DELETES = 4;
  localparam int DELETE_MISSES = 5;
  localparam int MOVES = 6;
  localparam int DROPS = 7;
  localparam logic [7:0] ALL_COUNTERS = 8'hff;

  // request status bits
  localparam logic [2:0] BUSY = 3'b001;
  localparam logic [2:0] DONE = 3'b010;
  localparam logic [2:0] ERROR = 3'b100;

  // crafted key sets
  localparam int SHARE_BASE = 'h40;
  localparam int SHARE_STRIDE = 'h20;
  localparam int FILL_BASE = 'he0;
  localparam int NULL_BASE = 'he8;
  localparam int BUCKETS_BASE = 'hf0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic [59:0] key_data = '0;
  wire result_valid;
  wire result_hit;
  wire [10:0] result_ptr;
  logic learn_valid = 1'b0;
  logic learn_op = 1'b0;
  logic [59:0] learn_key = '0;
  logic [10:0] learn_ptr = '0;
  wire learn_ready;
  logic mgmt_clk = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic [4:0] ring_in_node = '0;
  logic [7:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_in_ack = 1'b0;
  wire ring_out_valid;
  wire ring_out_write;
  wire [4:0] ring_out_node;
  wire [7:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire ring_out_ack;
  logic [4:0] ring_node_id = NODE;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  horcajo_em dut (.*);

  // clocks
  real period_ns = 1.0667;
  real clk_high = 0.533;
  real clk_low = 0.534;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low = period_ns - clk_high;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #4.0 mgmt_clk = 1'b1;
      #4.0 mgmt_clk = 1'b0;
    end
  end

  // random numbers of the bench's own, so every simulator gives the same run
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int chance();
    return int'(random64() % 64'd100);
  endfunction

  function automatic logic [59:0] random_key();
    logic [63:0] draw;
    draw = random64();
    return draw[59:0];
  endfunction

  function automatic logic [10:0] random_pointer();
    logic [63:0] draw;
    draw = random64();
    return draw[10:0];
  endfunction

  // way products
  function automatic logic [59:0] product(input int way, input logic [59:0] vector);
    logic [59:0] result;
    for (int row = 0; row < 60; row++)
      result[row] = ^(M_ROWS[(way * 60 + row) * 60 +: 60] & vector);
    return result;
  endfunction

  function automatic logic [59:0] rebuild(input int way, input logic [59:0] vector);
    logic [59:0] result;
    for (int row = 0; row < 60; row++)
      result[row] = ^(M_INV_ROWS[(way * 60 + row) * 60 +: 60] & vector);
    return result;
  endfunction

  function automatic logic [7:0] bucket_of(input int way, input logic [59:0] key);
    logic [59:0] place;
    place = product(way, key);
    return place[7:0];
  endfunction

  function automatic logic [63:0] slot_of(input int way, input logic [59:0] key, input logic [10:0] pointer);
    logic [59:0] place;
    place = product(way, key);
    return {place[59:8], 1'b1, pointer};
  endfunction

  // errors
  longint cycle = 0;
  longint mgmt_cycle = 0;
  int errors = 0;
  string test = "workload";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void section(input string name);
    $display("TEST %s at %0.3f ns", name, $realtime);
  endfunction

  longint results_checked = 0;
  longint hits_checked = 0;
  longint frames_checked = 0;

  task automatic finish_run();
    $display("checked %0d results (%0d hits), %0d learn transfers, %0d ring frames",
             results_checked, hits_checked, accepts_total, frames_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", errors, test);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // scoreboard: the table as key -> pointer, after the applied requests
  typedef struct packed {
    logic delete_op;
    logic [59:0] key;
    logic [10:0] ptr;
  } request_t;

  typedef struct packed {
    logic delete_op;
    logic [59:0] key;
    logic [10:0] ptr;
    longint index;
  } entry_t;

  logic [10:0] table_ref [logic [59:0]];
  entry_t pending [$];
  longint accepted = 0;
  longint retired = 0;
  int credit = 0;
  longint expect_count [8];

  // Software requests started and not yet in the queue. The one cycle of
  // learn_ready at 0 that writes one into the queue gives its place in queue order.
  request_t software_waiting [$];
  bit software_order = 1'b1;
  int software_zeros = 0;

  // a software request that a management reset may have dropped
  request_t maybe;
  bit maybe_open = 1'b0;

  // keys whose lookups may also miss or show the old pointer (flush window)
  logic [47:0] fading [logic [59:0]];

  // keys of a relocation chain that may drop one of them
  bit drop_watch = 1'b0;
  bit candidate [logic [59:0]];
  bit drop_seen = 1'b0;
  logic [59:0] drop_key = '0;

  // lookup and learn enables as the core sees them
  bit lookup_enabled = 1'b1;
  bit learn_enabled = 1'b1;
  bit control_window = 1'b0;

  int engine_pause = 0;
  longint pause_until = 0;

  function automatic logic [11:0] value_of(input logic [59:0] key);
    return table_ref.exists(key) ? {1'b1, table_ref[key]} : 12'd0;
  endfunction

  function automatic void retire_one();
    entry_t entry;
    entry = pending.pop_front();
    if (entry.delete_op) begin
      if (table_ref.exists(entry.key)) begin
        table_ref.delete(entry.key);
        expect_count[DELETES]++;
      end else begin
        expect_count[DELETE_MISSES]++;
      end
    end else begin
      if (table_ref.exists(entry.key))
        expect_count[REFRESHES]++;
      else
        expect_count[LEARNS]++;
      table_ref[entry.key] = entry.ptr;
    end
    retired++;
  endfunction

  // Request n is taken only while the queue holds fewer than 16 others, so
  // request n-17 had been applied by then. One more is kept for the last write.
  function automatic void accept(input request_t request);
    pending.push_back({request, accepted});
    while (pending.size() > 0 && pending[0].index <= accepted - 18)
      retire_one();
    accepted++;
  endfunction

  function automatic void retire_all();
    while (pending.size() > 0)
      retire_one();
  endfunction

  // a core reset clears the queue, the engine and the counters, and its sweep clears the table
  function automatic void model_core_reset();
    table_ref.delete();
    pending.delete();
    fading.delete();
    candidate.delete();
    drop_watch = 1'b0;
    drop_seen = 1'b0;
    software_waiting.delete();
    maybe_open = 1'b0;
    accepted = 0;
    retired = 0;
    credit = 0;
    foreach (expect_count[i])
      expect_count[i] = 0;
  endfunction

  function automatic void fade(input logic [59:0] key, input logic [11:0] value);
    logic [47:0] held;
    held = fading.exists(key) ? fading[key] : 48'd0;
    fading[key] = {held[35:0], value};
  endfunction

  // Requests before boundary finish before the sweep, and the rest are applied to the cleared table.
  function automatic void model_flush(input longint boundary);
    fading.delete();
    foreach (table_ref[key])
      fade(key, value_of(key));
    while (pending.size() > 0 && pending[0].index < boundary) begin
      fade(pending[0].key, pending[0].delete_op ? 12'd0 : {1'b1, pending[0].ptr});
      retire_one();
    end
    table_ref.delete();
  endfunction

  // answers that a lookup presented now may give
  typedef struct packed {
    logic presented;
    logic silent;
    logic either;
    logic drop_ok;
    logic [59:0] key;
    logic [3:0] count;
    logic [11:0][11:0] options;
  } expect_t;

  function automatic void add_option(inout expect_t entry, input logic [11:0] value);
    for (int i = 0; i < int'(entry.count); i++)
      if (entry.options[i] == value)
        return;
    if (entry.count < 12) begin
      entry.options[entry.count] = value;
      entry.count++;
    end
  endfunction

  function automatic void options_for(inout expect_t entry);
    logic [11:0] value;
    logic [59:0] key;
    key = entry.key;
    entry.count = 0;
    if (!lookup_enabled && !control_window) begin
      add_option(entry, 12'd0);
      return;
    end
    value = value_of(key);
    add_option(entry, value);
    foreach (pending[i])
      if (pending[i].key == key) begin
        value = pending[i].delete_op ? 12'd0 : {1'b1, pending[i].ptr};
        add_option(entry, value);
      end
    foreach (software_waiting[i])
      if (software_waiting[i].key == key)
        add_option(entry, software_waiting[i].delete_op ? 12'd0 : {1'b1, software_waiting[i].ptr});
    if (maybe_open && maybe.key == key)
      add_option(entry, maybe.delete_op ? 12'd0 : {1'b1, maybe.ptr});
    if (fading.exists(key)) begin
      for (int i = 0; i < 4; i++)
        add_option(entry, fading[key][i * 12 +: 12]);
      add_option(entry, 12'd0);
    end
    if (control_window)
      add_option(entry, 12'd0);
    entry.drop_ok = drop_watch && candidate.exists(key);
  endfunction

  // core side stimulus
  int key_rate = 0;
  int empty_every = 0;
  logic [59:0] watch [$];
  int watch_share = 100;
  bit watch_in_turn = 1'b0;
  int watch_next = 0;
  logic [60:0] key_script [$];
  request_t learn_queue [$];
  int learn_gap = 0;
  bit noise = 1'b0;

  expect_t expect_ring [16];
  longint core_fall = 0;
  longint core_rise = NEVER;
  bit core_assert_request = 1'b0;
  bit core_release_request = 1'b0;
  longint first_accept = -1;
  longint accepts_total = 0;
  longint ready_ones = 0;
  bit window_open = 1'b0;
  longint window_results = 0;
  logic [59:0] capture_key = '0;
  logic [11:0] capture_answer = '0;
  bit capture_seen = 1'b0;

  // Clk edges around one request toward the core, numbered 1, 2, 3 and on from the mgmt_clk edge that takes its go
  // (or from the one after it, by timing_delay). What the bench sees at a falling edge of clk is what the next rising
  // edge samples.
  localparam int TIMING_SPAN = 64;
  localparam string AFTER_FIRST = ", counted from the mgmt_clk edge after the one that took the frame";
  bit timing_armed = 1'b0;
  logic [7:0] timing_addr = '0;
  real timing_delay = 0.0;
  bit go_sent = 1'b0;
  real go_time = 0.0;
  longint go_cycle = -1;
  longint timing_start = 0;
  longint lookups_seen [TIMING_SPAN];
  longint hits_seen [TIMING_SPAN];
  bit ready_low [TIMING_SPAN];
  request_t timed_learn = '0;
  longint timed_offset = 0;
  longint taken_cycle = -1;

  // number of the rising edge after the falling edge of cycle at
  function automatic int edge_after(input longint at);
    return int'(at + 2 - go_cycle);
  endfunction

  function automatic logic [59:0] pick_key();
    int percent;
    int size;
    logic [63:0] draw;
    percent = chance();
    size = watch.size();
    if (watch.size() > 0 && percent < watch_share) begin
      if (watch_in_turn) begin
        watch_next = (watch_next + 1) % watch.size();
        return watch[watch_next];
      end
      draw = random64() % 64'(size);
      size = int'(draw);
      return watch[size];
    end
    return random_key();
  endfunction

  function automatic void check_result();
    expect_t entry;
    logic [11:0] answer;
    bit matched;
    // the result registers are cleared at the third edge of the first reset; a netlist starts from any state
    if (cycle >= 4 && !result_valid && (result_hit || result_ptr != 11'd0))
      fail($sformatf("result_hit %b result_ptr %0d while result_valid is 0", result_hit, result_ptr));
    if (cycle < 8)
      return;
    entry = expect_ring[(cycle - 6) & 15];
    if (entry.either && !result_valid)
      return;
    if ((entry.silent || !entry.presented) && !entry.either) begin
      if (result_valid)
        fail(entry.silent ? "result_valid for a key that the core reset must drop"
                          : "result_valid with no key six cycles earlier");
      return;
    end
    if (!result_valid) begin
      fail($sformatf("key %h presented six cycles earlier got no result", entry.key));
      return;
    end
    if (!entry.either && cycle > core_fall + 2) begin
      expect_count[LOOKUPS]++;
      if (result_hit)
        expect_count[HITS]++;
      if (window_open)
        window_results++;
    end
    answer = {result_hit, result_ptr};
    results_checked++;
    if (result_hit)
      hits_checked++;
    if (entry.key == capture_key) begin
      capture_answer = answer;
      capture_seen = 1'b1;
    end
    if (drop_watch && drop_seen && entry.key == drop_key && result_hit) begin
      fail($sformatf("key %h hit again after it had gone missing in a chain", entry.key));
      return;
    end
    matched = 1'b0;
    for (int i = 0; i < int'(entry.count); i++)
      if (entry.options[i] == answer)
        matched = 1'b1;
    if (!matched && !result_hit && entry.drop_ok) begin
      if (!drop_seen) begin
        drop_seen = 1'b1;
        drop_key = entry.key;
        matched = 1'b1;
      end else if (drop_key == entry.key) begin
        matched = 1'b1;
      end else begin
        fail($sformatf("key %h missed after key %h had already gone missing in the same chain", entry.key, drop_key));
        return;
      end
    end
    if (!matched) begin
      string allowed;
      allowed = "";
      for (int i = 0; i < int'(entry.count); i++)
        allowed = {allowed, entry.options[i][11] ? $sformatf(" hit %0d", entry.options[i][10:0]) : " miss"};
      fail($sformatf("key %h: %s, expected%s", entry.key,
                     result_hit ? $sformatf("hit %0d", result_ptr) : "miss", allowed));
    end
  endfunction

  function automatic void check_ready(output bit taken_ok);
    bit in_reset;
    bit room;
    in_reset = cycle >= core_fall + 3 && cycle <= core_rise + 4;
    room = pending.size() + software_waiting.size() + (maybe_open ? 1 : 0) < DEPTH;
    taken_ok = !in_reset && cycle > core_fall + 2;
    if (cycle < 8 || (cycle >= core_fall && cycle <= core_fall + 2))
      return;
    if (in_reset) begin
      if (learn_ready)
        fail("learn_ready is 1 while the core is in reset or in its first cycle after it");
      return;
    end
    if (control_window)
      return;
    if (!learn_enabled) begin
      if (learn_ready)
        fail("learn_ready is 1 with learn_enable 0");
      return;
    end
    if (room && !learn_ready) begin
      if (software_order && software_waiting.size() > 0)
        accept(software_waiting.pop_front());
      else if (!software_order && software_zeros > 0)
        software_zeros--;
      else
        fail($sformatf("learn_ready is 0 with %0d requests at most in the queue", pending.size()));
    end
  endfunction

  task automatic core_cycle();
    expect_t entry;
    bit offer;
    bit taken_ok;
    bit free;
    logic [60:0] step;

    cycle++;

    // resets asked for by the test, at this falling edge
    if (core_assert_request) begin
      core_assert_request = 1'b0;
      rst_n = 1'b0;
      core_fall = cycle;
      core_rise = NEVER;
      for (int back = 1; back <= 3; back++)
        expect_ring[(cycle - back) & 15].silent = 1'b1;
      for (int back = 4; back <= 5; back++)
        expect_ring[(cycle - back) & 15].either = 1'b1;
      model_core_reset();
    end
    if (core_release_request) begin
      core_release_request = 1'b0;
      rst_n = 1'b1;
      core_rise = cycle;
      pause_until = cycle + 5 + 300;
    end

    // outputs of this cycle
    if (cycle >= 8 && scan_out !== 8'd0)
      fail($sformatf("scan_out %h with scan_mode 0", scan_out));
    check_result();
    if (cycle >= 8 && learn_ready)
      ready_ones++;
    check_ready(taken_ok);

    // edges around a request toward the core, and a learn offered at a chosen one
    if (go_sent && cycle > timing_start && cycle <= timing_start + TIMING_SPAN) begin
      lookups_seen[cycle - timing_start - 1] = expect_count[LOOKUPS];
      hits_seen[cycle - timing_start - 1] = expect_count[HITS];
      ready_low[cycle - timing_start - 1] = !learn_ready;
    end
    if (go_sent && timed_offset > 0 && cycle == timing_start + timed_offset) begin
      learn_queue.push_back(timed_learn);
      timed_offset = 0;
    end

    // learn port
    offer = learn_queue.size() > 0 && (learn_gap == 0 || chance() >= learn_gap);
    if (offer) begin
      learn_valid = 1'b1;
      learn_op = learn_queue[0].delete_op;
      learn_key = learn_queue[0].key;
      learn_ptr = learn_queue[0].ptr;
      if (learn_ready && cycle >= 8 && !(cycle >= core_fall + 3 && cycle <= core_rise + 4)) begin
        request_t request;
        request = learn_queue.pop_front();
        accepts_total++;
        taken_cycle = cycle;
        if (first_accept < 0)
          first_accept = cycle;
        if (taken_ok && !(!learn_enabled && !control_window))
          accept(request);
      end
    end else begin
      learn_valid = 1'b0;
      if (noise) begin
        learn_op = random_key() == 60'd0;
        learn_key = random_key();
        learn_ptr = random_pointer();
      end
    end

    // key port
    entry = '0;
    if (key_script.size() > 0) begin
      step = key_script.pop_front();
      entry.presented = step[60];
      entry.key = step[59:0];
    end else begin
      entry.presented = empty_every > 0 ? (cycle % empty_every) != 0 : chance() < key_rate;
      entry.key = entry.presented ? pick_key() : key_data;
    end
    key_valid = entry.presented;
    if (entry.presented)
      key_data = entry.key;
    else if (noise)
      key_data = random_key();
    entry.silent = cycle >= core_fall - 3 && cycle <= core_rise + 3;
    if (entry.presented && !entry.silent)
      options_for(entry);
    expect_ring[cycle & 15] = entry;

    // progress of the engine, counted in cycles that leave it the banks
    free = !entry.presented || (!lookup_enabled && !control_window);
    if (engine_pause > 0 || cycle < pause_until || pending.size() == 0 || rst_n == 1'b0)
      credit = 0;
    else if (free)
      credit++;
    if (credit >= CREDIT) begin
      retire_one();
      credit = 0;
    end
  endtask

  always @(negedge clk)
    core_cycle();

  // edge 1, the first rising edge at or after the one of mgmt_clk that counts
  always @(posedge clk)
    if (go_sent && go_cycle < 0 && $realtime > go_time - 0.0005)
      go_cycle = cycle + 1;

  // management side
  typedef struct packed {
    logic valid;
    logic write;
    logic [4:0] node;
    logic [7:0] addr;
    logic [31:0] data;
    logic ack;
  } frame_t;

  localparam int FRAME_IDLE = 0;
  localparam int FRAME_REQUEST = 1;
  localparam int FRAME_ID_READ = 2;
  localparam int FRAME_OTHER = 3;

  frame_t sent = '0;
  int sent_kind = FRAME_IDLE;
  frame_t request_frame = '0;
  bit request_waiting = 1'b0;
  bit reply_ready = 1'b0;
  bit reply_lost = 1'b0;
  logic [31:0] reply_data = '0;
  int ring_noise = 0;
  bit reset_after_request = 1'b0;
  bit pulse_after_request = 1'b0;
  int pulse_delay = 0;
  int pulse_countdown = -1;
  longint mgmt_fall = 0;
  longint mgmt_rise = NEVER;
  bit mgmt_assert_request = 1'b0;
  bit mgmt_release_request = 1'b0;
  logic [31:0] id_value = '0;
  bit id_known = 1'b0;

  function automatic string frame_text(input frame_t frame);
    return $sformatf("(valid %b write %b node %0d addr %h data %h ack %b)",
                     frame.valid, frame.write, frame.node, frame.addr, frame.data, frame.ack);
  endfunction

  function automatic void check_ring();
    frame_t seen;
    begin
      seen = {ring_out_valid, ring_out_write, ring_out_node, ring_out_addr, ring_out_data, ring_out_ack};
      if (mgmt_cycle < 5)
        return;
      if (mgmt_cycle >= mgmt_fall + 3 && mgmt_cycle <= mgmt_rise + 4) begin
        if (ring_out_valid)
          fail("ring_out_valid is 1 while the management side is in reset or leaving it");
        if (sent_kind == FRAME_REQUEST)
          reply_lost = 1'b1;
        return;
      end
      frames_checked++;
      if ((mgmt_cycle == mgmt_fall + 1 || mgmt_cycle == mgmt_fall + 2) && !ring_out_valid) begin
        if (sent_kind == FRAME_REQUEST)
          reply_lost = 1'b1;
        return;
      end
      if (sent.valid && sent.node == NODE) begin
        if (!ring_out_valid || ring_out_write != sent.write || ring_out_node != sent.node
            || ring_out_addr != sent.addr || !ring_out_ack || (sent.write && ring_out_data != sent.data))
          fail($sformatf("ring frame %s for this node left as %s", frame_text(sent), frame_text(seen)));
        if (sent_kind == FRAME_ID_READ && ring_out_data != id_value)
          fail($sformatf("ID read %h, expected %h", ring_out_data, id_value));
        if (sent_kind == FRAME_REQUEST) begin
          reply_data = ring_out_data;
          reply_ready = 1'b1;
        end
      end else if (seen != sent) begin
        fail($sformatf("ring frame %s for another node left as %s", frame_text(sent), frame_text(seen)));
      end
    end
  endfunction

  function automatic void drive_ring();
    int pick;
    sent = '0;
    sent_kind = FRAME_IDLE;
    if (request_waiting) begin
      sent = request_frame;
      sent_kind = FRAME_REQUEST;
      request_waiting = 1'b0;
      if (reset_after_request) begin
        reset_after_request = 1'b0;
        mgmt_assert_request = 1'b1;
      end
      if (pulse_after_request) begin
        pulse_after_request = 1'b0;
        pulse_countdown = pulse_delay;
      end

      // The edge that takes the frame comes half a period later. Its time is set now, so that a clk edge at the
      // same instant counts as edge 1 whichever clock the simulator moves first.
      if (timing_armed && request_frame.write && request_frame.addr == timing_addr && request_frame.data[0]) begin
        timing_armed = 1'b0;
        go_sent = 1'b1;
        go_time = $realtime + 4.0 + timing_delay;
        go_cycle = -1;
        timing_start = cycle;
      end
    end else if (ring_noise > 0 && chance() < ring_noise) begin
      pick = chance();
      sent = 48'(random_key());
      if (pick < 40) begin
        sent.valid = 1'b1;
        while (sent.node == NODE)
          sent.node = 5'(random_pointer());
        sent_kind = FRAME_OTHER;
      end else if (pick < 70 || !id_known) begin
        sent.valid = 1'b0;
        sent_kind = FRAME_OTHER;
      end else begin
        sent.valid = 1'b1;
        sent.write = 1'b0;
        sent.node = NODE;
        sent.addr = ID;
        sent_kind = FRAME_ID_READ;
      end
    end
    {ring_in_valid, ring_in_write, ring_in_node, ring_in_addr, ring_in_data, ring_in_ack} = sent;
  endfunction

  always @(negedge mgmt_clk) begin
    mgmt_cycle++;
    if (mgmt_assert_request) begin
      mgmt_assert_request = 1'b0;
      mgmt_rst_n = 1'b0;
      mgmt_fall = mgmt_cycle;
      mgmt_rise = NEVER;
    end
    if (mgmt_release_request) begin
      mgmt_release_request = 1'b0;
      mgmt_rst_n = 1'b1;
      mgmt_rise = mgmt_cycle;
    end
    check_ring();
    drive_ring();

    // A short reset pulse falls and rises between two edges, so the registers are cleared at two edges only and
    // synchronized acknowledges from before the reset are still on their way when it ends.
    if (pulse_countdown == 0) begin
      mgmt_rst_n = 1'b0;
      mgmt_fall = mgmt_cycle;
      mgmt_rise = mgmt_cycle;
      mgmt_rst_n <= #1 1'b1;
    end
    if (pulse_countdown >= 0)
      pulse_countdown--;
  end

  // watchdog
  longint limit_ns = 400_000;

  initial begin
    #1;
    while ($realtime < real'(limit_ns) && errors < 200)
      #1000;
    if (errors >= 200)
      $display("stopped after %0d errors", errors);
    else
      fail($sformatf("watchdog: run %s still going after %0d ns", test, limit_ns));
    finish_run();
  end

  // test tasks
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic mgmt_cycles(input int count);
    repeat (count) @(posedge mgmt_clk);
  endtask

  task automatic ring_access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                             output logic [31:0] reply, output bit lost);
    request_frame = {1'b1, write, NODE, addr, data, 1'b0};
    reply_ready = 1'b0;
    reply_lost = 1'b0;
    request_waiting = 1'b1;
    while (!reply_ready && !reply_lost)
      @(posedge mgmt_clk);
    reply = reply_data;
    lost = reply_lost;
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] reply;
    bit lost;
    ring_access(1'b1, addr, data, reply, lost);
    if (lost)
      fail($sformatf("ring write of %h to %h was dropped", data, addr));
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [31:0] data);
    bit lost;
    ring_access(1'b0, addr, 32'd0, data, lost);
    if (lost)
      fail($sformatf("ring read of %h was dropped", addr));
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] data;
    ring_read(addr, data);
    if (data !== value)
      fail($sformatf("register %h reads %h, expected %h", addr, data, value));
  endtask

  task automatic wait_request(input logic [7:0] addr, input int polls, output logic [2:0] status);
    logic [31:0] data;
    int count;
    count = 0;
    do begin
      ring_read(addr, data);
      count++;
    end while (data[0] && count < polls);
    status = data[2:0];
    if (data[0])
      fail($sformatf("request at %h still busy after %0d polls", addr, polls));
  endtask

  task automatic learn(input logic [59:0] key, input logic [10:0] pointer);
    learn_queue.push_back({1'b0, key, pointer});
  endtask

  task automatic forget(input logic [59:0] key);
    learn_queue.push_back({1'b1, key, 11'd0});
  endtask

  task automatic wait_taken();
    while (learn_queue.size() > 0)
      @(posedge clk);
  endtask

  // stop all traffic and wait until every request must have been applied
  task automatic quiesce();
    wait_taken();
    settle();
  endtask

  task automatic settle();
    key_rate = 0;
    empty_every = 0;
    key_script.delete();
    while (pending.size() > 0 || engine_pause > 0 || cycle < pause_until)
      @(posedge clk);
    cycles(12);
  endtask

  task automatic look_up(input logic [59:0] keys [$]);
    foreach (keys[i])
      key_script.push_back({1'b1, keys[i]});
    while (key_script.size() > 0)
      @(posedge clk);
    cycles(8);
  endtask

  task automatic expect_resident(input logic [59:0] key, input logic [10:0] pointer);
    if (!table_ref.exists(key))
      fail($sformatf("bench: key %h should be resident by now", key));
    else if (table_ref[key] != pointer)
      fail($sformatf("bench: key %h should hold pointer %0d", key, pointer));
  endtask

  task automatic expect_absent(input logic [59:0] key);
    if (table_ref.exists(key))
      fail($sformatf("bench: key %h should be absent by now", key));
  endtask

  task automatic set_control(input logic [1:0] value);
    control_window = 1'b1;
    ring_write(CONTROL, {30'd0, value});
    mgmt_cycles(2);
    cycles(4);
    lookup_enabled = value[0];
    learn_enabled = value[1];
    control_window = 1'b0;
  endtask

  // snapshot
  logic [31:0] counts [8];
  logic [31:0] status_read = '0;
  logic [63:0] drop_read = '0;
  logic [31:0] place_read = '0;

  task automatic take_snapshot(output logic [2:0] status);
    ring_write(SNAPSHOT, 32'd1);
    wait_request(SNAPSHOT, 200, status);
    if (status == DONE) begin
      for (int i = 0; i < 8; i++)
        ring_read(COUNTERS + 8'(i), counts[i]);
      ring_read(STATUS, status_read);
      ring_read(DROP_SLOT_LO, drop_read[31:0]);
      ring_read(DROP_SLOT_HI, drop_read[63:32]);
      ring_read(DROP_PLACE, place_read);
    end
  endtask

  string counter_names [8] = '{"LOOKUPS", "HITS", "LEARNS", "REFRESHES", "DELETES", "DELETE_MISSES", "MOVES", "DROPS"};

  task automatic check_counters(input logic [7:0] mask);
    logic [2:0] status;
    take_snapshot(status);
    if (status != DONE) begin
      fail($sformatf("SNAPSHOT ended with status %b", status));
      return;
    end
    for (int i = 0; i < 8; i++)
      if (mask[i] && counts[i] != expect_count[i][31:0])
        fail($sformatf("%s reads %0d, expected %0d", counter_names[i], counts[i], expect_count[i]));
    if (status_read[12:8] != 5'(pending.size()))
      fail($sformatf("STATUS.queue_level of the snapshot is %0d with the engine idle", status_read[12:8]));
    if (status_read[16] != (expect_count[DROPS] != 0))
      fail($sformatf("STATUS.drop_seen of the snapshot is %b after %0d drops", status_read[16], expect_count[DROPS]));
  endtask

  task automatic expect_idle_status();
    logic [31:0] data;
    ring_read(STATUS, data);
    if (data[2:0] != 3'b000)
      fail($sformatf("STATUS reads sweep %b engine_busy %b core_reset %b with the pool idle", data[0], data[1], data[2]));
  endtask

  // requests toward the core
  task automatic software_start(input logic delete_op, input logic [59:0] key, input logic [10:0] pointer);
    ring_write(SW_KEY_LO, key[31:0]);
    ring_write(SW_KEY_HI, {4'd0, key[59:32]});
    ring_write(SW_REQUEST, {15'd0, delete_op, 5'd0, pointer});
    software_waiting.push_back({delete_op, key, pointer});
    software_zeros++;
    ring_write(SW_GO, 32'd1);
  endtask

  // a request that was never seen entering the queue is placed at its done
  task automatic software_finish(input logic [2:0] expected);
    logic [2:0] status;
    request_t request;
    wait_request(SW_GO, 2000, status);
    if (status != expected)
      fail($sformatf("SW_GO ended with status %b, expected %b", status, expected));
    if (software_waiting.size() > 0) begin
      request = software_waiting.pop_front();
      if (status == DONE)
        accept(request);
    end
  endtask

  task automatic software_request(input logic delete_op, input logic [59:0] key, input logic [10:0] pointer);
    software_start(delete_op, key, pointer);
    software_finish(DONE);
  endtask

  task automatic read_slot(input int way, input int bucket, input int slot, output logic [63:0] data);
    logic [2:0] status;
    ring_write(READ_SELECT, {13'd0, 3'(way), 8'(bucket), 6'd0, 2'(slot)});
    engine_pause++;
    ring_write(READ_GO, 32'd1);
    wait_request(READ_GO, 2000, status);
    engine_pause--;
    if (status != DONE)
      fail($sformatf("READ_GO ended with status %b", status));
    ring_read(READ_DATA_LO, data[31:0]);
    ring_read(READ_DATA_HI, data[63:32]);
  endtask

  task automatic expect_slot(input int way, input int bucket, input int slot, input logic [63:0] value);
    logic [63:0] data;
    read_slot(way, bucket, slot, data);
    if (data != value)
      fail($sformatf("way %0d bucket %0d slot %0d reads %h, expected %h", way, bucket, slot, data, value));
  endtask

  task automatic flush_table(input longint boundary);
    logic [2:0] status;
    engine_pause++;
    model_flush(boundary);
    ring_write(FLUSH, 32'd1);
    wait_request(FLUSH, 2000, status);
    if (status != DONE)
      fail($sformatf("FLUSH ended with status %b", status));
    fading.delete();
    engine_pause--;
  endtask

  task automatic wait_sweep();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      ring_read(STATUS, data);
      polls++;
    end while (!data[0] && polls < 40);
    if (!data[0])
      fail("STATUS.sweep never read 1 after a flush");
  endtask

  // request timing
  task automatic arm_timing(input logic [7:0] addr, input real delay_ns);
    go_sent = 1'b0;
    go_cycle = -1;
    timed_offset = 0;
    taken_cycle = -1;
    foreach (ready_low[i])
      ready_low[i] = 1'b0;
    timing_addr = addr;
    timing_delay = delay_ns;
    timing_armed = 1'b1;
  endtask

  task automatic wait_timing();
    while (!go_sent || go_cycle < 0 || cycle <= timing_start + TIMING_SPAN)
      @(posedge clk);
  endtask

  // LOOKUPS and HITS of the last snapshot against the results counted up to each edge; gives the edge
  function automatic int copy_edge(input string name, input string note);
    int sixth;
    int found;
    sixth = int'(go_cycle - timing_start + 3);
    for (int copied = 6; copied <= 7; copied++)
      if (counts[LOOKUPS] == lookups_seen[sixth + copied - 6][31:0]
          && counts[HITS] == hits_seen[sixth + copied - 6][31:0])
        return copied;
    found = -1;
    for (int i = 0; i < TIMING_SPAN; i++)
      if (found < 0 && counts[LOOKUPS] == lookups_seen[i][31:0])
        found = i;
    if (found < 0)
      fail($sformatf("%s gave LOOKUPS %0d, expected %0d or %0d, the results up to edge 6 or 7%s", name,
                     counts[LOOKUPS], lookups_seen[sixth], lookups_seen[sixth + 1], note));
    else if (counts[HITS] == hits_seen[found][31:0])
      fail($sformatf("%s counted results up to edge %0d, expected 6 or 7%s", name, edge_after(timing_start + 1 + found),
                     note));
    else
      fail($sformatf("%s counted LOOKUPS up to edge %0d and HITS %0d, expected %0d or %0d, the hits up to edge 6 or 7%s",
                     name, edge_after(timing_start + 1 + found), counts[HITS], hits_seen[sixth], hits_seen[sixth + 1],
                     note));
    return -1;
  endfunction

  // learn_ready at 0 for a software request at edge 8 or 9, and at no other edge of the span; gives the edge
  function automatic int entry_edge(input string name, input string note);
    string edges;
    int count;
    int entry;
    edges = "";
    count = 0;
    entry = -1;
    for (int i = 0; i < TIMING_SPAN; i++)
      if (ready_low[i]) begin
        entry = edge_after(timing_start + 1 + i);
        edges = {edges, $sformatf(" %0d", entry)};
        count++;
      end
    if (count != 1 || (entry != 8 && entry != 9)) begin
      fail($sformatf("%s held learn_ready at 0 at edges%s, expected at edge 8 or 9 alone%s", name,
                     count == 0 ? " none" : edges, note));
      return -1;
    end
    return entry;
  endfunction

  // A read of way 0 at READ_SELECT, with a refresh of key offered offset cycles after the go frame is driven. The
  // read must show the new pointer if the learn port took the refresh at edge 3 or before, the old one from edge 5.
  task automatic timed_read(input string name, input logic [59:0] key, input logic [10:0] old_pointer,
                            input logic [10:0] new_pointer, input int offset, input real delay_ns, input string note,
                            output int taken);
    logic [63:0] data;
    logic [31:0] word;
    logic [2:0] status;
    arm_timing(READ_GO, delay_ns);
    timed_learn = {1'b0, key, new_pointer};
    timed_offset = offset;
    engine_pause++;
    ring_write(READ_GO, 32'd1);
    wait_request(READ_GO, 2000, status);
    while (timed_offset > 0 || learn_queue.size() > 0)
      @(posedge clk);
    engine_pause--;
    if (status != DONE)
      fail($sformatf("%s ended with status %b", name, status));
    ring_read(READ_DATA_LO, word);
    data[31:0] = word;
    ring_read(READ_DATA_HI, word);
    data[63:32] = word;
    taken = edge_after(taken_cycle);
    if (data == slot_of(0, key, new_pointer)) begin
      if (taken >= 5)
        fail($sformatf("%s read pointer %0d of a refresh taken at edge %0d, expected the old pointer %0d from edge 5%s",
                       name, new_pointer, taken, old_pointer, note));
    end else if (data == slot_of(0, key, old_pointer)) begin
      if (taken <= 3)
        fail($sformatf("%s read old pointer %0d with a refresh taken at edge %0d, expected pointer %0d up to edge 3%s",
                       name, old_pointer, taken, new_pointer, note));
    end else begin
      fail($sformatf("%s read %h, expected key %h with pointer %0d or %0d", name, data, key, old_pointer, new_pointer));
    end
  endtask

  // a management reset alone, up to the cycle before the first frame that the management side takes after it
  task automatic reset_to_first_frame();
    longint rise;
    @(posedge mgmt_clk);
    mgmt_assert_request = 1'b1;
    mgmt_cycles(3);
    mgmt_release_request = 1'b1;
    @(posedge mgmt_clk);
    rise = mgmt_rise;
    while (mgmt_cycle < rise + 3)
      @(posedge mgmt_clk);
  endtask

  // crafted keys
  logic [59:0] cases [256];
  int ways = 0;
  logic [59:0] cluster [64];
  logic [7:0] cluster_bucket [6];

  function automatic logic [59:0] share_key(input int shared, input int index);
    return cases[SHARE_BASE + SHARE_STRIDE * (shared - 1) + index];
  endfunction

  // a key whose bucket is bucket in every way; index picks one of them
  function automatic logic [59:0] fill_key(input int bucket, input int index);
    logic [59:0] key;
    key = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (bucket[bit_index])
        key ^= cases[FILL_BASE + bit_index];
      if (index[bit_index])
        key ^= cases[NULL_BASE + bit_index];
    end
    return key;
  endfunction

  function automatic logic [10:0] pointer_of(input logic [59:0] key);
    return key[10:0] ^ key[21:11] ^ key[32:22];
  endfunction

  task automatic load_cases();
    string name;
    name = $sformatf("tests/cases/clusters_ways%0d.hex", ways);
    foreach (cases[i])
      cases[i] = '0;
    $readmemh(name, cases);
    if (cases[0] == 60'd0 && cases[FILL_BASE] == 60'd0)
      fail($sformatf("no keys read from %s", name));
    for (int i = 0; i < 64; i++)
      cluster[i] = cases[i];
    for (int way = 0; way < 6; way++)
      cluster_bucket[way] = cases[BUCKETS_BASE + way][7:0];
    for (int i = 0; i < 64; i++)
      for (int way = 0; way < ways; way++)
        if (bucket_of(way, cluster[i]) != cluster_bucket[way])
          fail($sformatf("%s: cluster key %0d is not in bucket %0d of way %0d", name, i, cluster_bucket[way], way));
    for (int bucket = 0; bucket < 256; bucket += 51)
      for (int way = 0; way < ways; way++)
        if (bucket_of(way, fill_key(bucket, 5)) != 8'(bucket))
          fail($sformatf("%s: fill vectors do not give bucket %0d in way %0d", name, bucket, way));
  endtask

  // start of every run
  task automatic bring_up();
    logic [31:0] data;
    mgmt_cycles(10);
    mgmt_release_request = 1'b1;
    @(posedge clk);
    core_release_request = 1'b1;
    cycles(2);
    noise = 1'b1;
    key_rate = 50;
    cycles(310);
    key_rate = 0;
    while (mgmt_cycle <= mgmt_rise + 5)
      @(posedge mgmt_clk);
    ring_read(ID, data);
    id_value = data;
    id_known = 1'b1;
    ways = int'(data[7:0]);
    if (ways < 4 || ways > 6) begin
      fail($sformatf("ID.ways is %0d", ways));
      finish_run();
    end
    if (data[15:8] != 8'(DEPTH) || data[23:16] != 8'(LONGEST) || data[31:24] != 8'd0)
      fail($sformatf("ID reads %h: queue depth and longest chain should be %0d and %0d", data, DEPTH, LONGEST));
    $display("pool has %0d ways", ways);
    load_cases();
    cycles(8);
  endtask

  // runs
  task automatic run_workload();
    logic [59:0] keys [$];
    bit used [logic [59:0]];
    logic [59:0] key;
    real full_start;
    real full_end;
    real idle_start;
    real idle_end;
    int count;

    section("workload_learn");
    noise = 1'b0;
    count = 2000;
    while (keys.size() < count) begin
      key = random_key();
      if (!used.exists(key)) begin
        used[key] = 1'b1;
        keys.push_back(key);
      end
    end
    for (int i = 0; i < count; i++) begin
      learn(keys[i], random_pointer());
      if (i % 40 == 39)
        forget(keys[i - 20]);
      if (i % 50 == 49)
        learn(keys[i - 30], random_pointer());
      if (i % 97 == 96)
        forget(random_key());
    end
    watch = keys;
    watch_share = 70;
    key_rate = 95;
    wait_taken();
    quiesce();

    section("workload_full_rate");
    watch_share = 60;
    key_rate = 100;
    cycles(16);
    window_results = 0;
    window_open = 1'b1;
    full_start = $realtime;
    cycles(4200);
    full_end = $realtime;
    window_open = 1'b0;
    $display("FIGURE lookup_mpps %0.1f", real'(window_results) * 1000.0 / (full_end - full_start));
    $display("FIGURE full_start_ns %0.3f", full_start);
    $display("FIGURE full_end_ns %0.3f", full_end);
    if (window_results != 4200)
      fail($sformatf("%0d results in 4200 cycles of keys", window_results));

    section("workload_idle");
    key_rate = 0;
    cycles(20);
    idle_start = $realtime;
    cycles(2100);
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);

    section("workload_counters");
    check_counters(ALL_COUNTERS & ~(8'd1 << MOVES));
  endtask

  task automatic run_update();
    logic [59:0] keys [$];
    logic [59:0] others [$];
    logic [59:0] key;
    logic [10:0] pointer;

    section("learn_and_hit");
    noise = 1'b1;
    ring_noise = 20;
    for (int i = 0; i < 48; i++) begin
      keys.push_back(random_key());
      others.push_back(random_key());
      learn(keys[i], random_pointer());
    end
    watch = keys;
    watch_share = 70;
    key_rate = 60;
    learn_gap = 30;
    wait_taken();
    quiesce();
    look_up(keys);
    look_up(others);
    key_rate = 90;
    cycles(2000);
    quiesce();
    check_counters(ALL_COUNTERS);

    section("refresh");
    key_rate = 60;
    for (int i = 0; i < 16; i++)
      learn(keys[i], random_pointer());
    wait_taken();
    quiesce();
    for (int i = 0; i < 16; i++)
      expect_resident(keys[i], table_ref.exists(keys[i]) ? table_ref[keys[i]] : 11'd0);
    look_up(keys);

    section("delete");
    key_rate = 60;
    for (int i = 16; i < 32; i++)
      forget(keys[i]);
    wait_taken();
    quiesce();
    for (int i = 16; i < 32; i++)
      expect_absent(keys[i]);
    look_up(keys);

    section("delete_miss");
    key_rate = 60;
    for (int i = 0; i < 8; i++)
      forget(others[i]);
    wait_taken();
    quiesce();
    check_counters(ALL_COUNTERS);

    section("same_key_in_queue");
    key = random_key();
    watch = '{key};
    watch_share = 100;
    key_rate = 50;
    learn(key, 11'd5);
    learn(key, 11'd6);
    forget(key);
    learn(key, 11'd7);
    forget(key);
    forget(key);
    learn(key, 11'd8);
    learn(key, 11'd9);
    wait_taken();
    quiesce();
    expect_resident(key, 11'd9);
    look_up('{key});
    key = random_key();
    watch = '{key};
    key_rate = 50;
    learn(key, 11'd10);
    forget(key);
    wait_taken();
    quiesce();
    expect_absent(key);
    look_up('{key});

    // slots that share a word of one SRAM
    section("shared_word");
    for (int i = 0; i < 8; i++)
      learn(cluster[i], pointer_of(cluster[i]));
    quiesce();
    watch = '{cluster[0], cluster[1], cluster[2], cluster[3], cluster[4], cluster[5], cluster[6], cluster[7]};
    key_rate = 60;
    forget(cluster[2]);
    learn(cluster[1], 11'h2aa);
    forget(cluster[4]);
    wait_taken();
    quiesce();
    look_up(watch);
    expect_absent(cluster[2]);
    key_rate = 60;
    learn(cluster[2], 11'h155);
    wait_taken();
    quiesce();
    look_up(watch);
    look_up('{cluster[8], cluster[9]});
    check_counters(ALL_COUNTERS);
  endtask

  // lookups of the chain's keys, with an empty slot every second cycle or at a random rate
  task automatic chain_traffic(input logic [59:0] keys [$], input bit in_turn = 1'b1, input int rate = 0);
    watch = keys;
    watch_share = 100;
    watch_in_turn = in_turn;
    empty_every = rate > 0 ? 0 : 2;
    key_rate = rate;
    wait_taken();
    while (pending.size() > 0)
      @(posedge clk);
    cycles(20);
    watch_in_turn = 1'b0;
  endtask

  task automatic resolve_drop();
    logic [59:0] dropped;
    int way;
    way = int'(place_read[10:8]);
    if (!drop_read[11])
      fail($sformatf("DROP_SLOT %h has its valid bit clear", drop_read));
    if (way >= ways) begin
      fail($sformatf("DROP_PLACE %h names way %0d", place_read, way));
      return;
    end
    dropped = rebuild(way, {drop_read[63:12], place_read[7:0]});
    if (!candidate.exists(dropped))
      fail($sformatf("dropped entry rebuilds key %h, which is not one of the chain's keys", dropped));
    else if (!table_ref.exists(dropped))
      fail($sformatf("dropped entry rebuilds key %h, which was not resident", dropped));
    else if (table_ref[dropped] != drop_read[10:0])
      fail($sformatf("dropped entry of key %h holds pointer %0d, expected %0d", dropped, drop_read[10:0], table_ref[dropped]));
    if (drop_seen && drop_key != dropped)
      fail($sformatf("key %h went missing in the chain, but the dropped entry is key %h", drop_key, dropped));
    $display("chain dropped key %h from way %0d bucket %0d", dropped, way, place_read[7:0]);
    table_ref.delete(dropped);
    drop_watch = 1'b0;
    drop_seen = 1'b0;
    candidate.delete();
  endtask

  // A one-move chain into a bucket of way 1 whose slots 1 and 3 are free. The four residents of the new key's bucket
  // in way 0 share their bucket of way 1, so the chain ends there whichever of them it displaces.
  task automatic chain_end_two_free();
    logic [59:0] lower [8];
    logic [59:0] keys [$];
    logic [59:0] offset;
    logic [59:0] extra;
    logic [59:0] moved;
    logic [63:0] data;
    int bucket;
    int end_bucket;
    int taken;

    section("chain_end_two_free");
    flush_table(accepted);
    bucket = 'h5a;
    offset = share_key(1, 0) ^ cluster[0];
    for (int i = 0; i < 8; i++)
      lower[i] = fill_key(bucket, i + 1) ^ offset;
    end_bucket = int'(bucket_of(1, lower[0]));
    if (end_bucket == bucket || bucket_of(0, lower[0]) != 8'(bucket))
      fail($sformatf("bench: keys for way 0 bucket %0d lead to bucket %0d of way 1", bucket, end_bucket));

    // way 0 and way 1 by the first free slot, the other ways by keys of the same bucket in every way
    for (int i = 0; i < 4; i++)
      learn(lower[i], pointer_of(lower[i]));
    for (int i = 0; i < 4 * (ways - 1); i++)
      learn(fill_key(bucket, 16 + i), pointer_of(fill_key(bucket, 16 + i)));
    for (int i = 4; i < 8; i++)
      learn(lower[i], pointer_of(lower[i]));
    forget(lower[5]);
    forget(lower[7]);
    quiesce();
    for (int slot = 0; slot < 4; slot++)
      expect_slot(0, bucket, slot, slot_of(0, lower[slot], pointer_of(lower[slot])));
    for (int slot = 0; slot < 4; slot += 2)
      expect_slot(1, end_bucket, slot, slot_of(1, lower[4 + slot], pointer_of(lower[4 + slot])));
    for (int slot = 1; slot < 4; slot += 2) begin
      read_slot(1, end_bucket, slot, data);
      if (data[11])
        fail($sformatf("way 1 bucket %0d slot %0d reads %h after its key was deleted", end_bucket, slot, data));
    end

    extra = fill_key(bucket, 8);
    for (int i = 0; i < 4; i++)
      keys.push_back(lower[i]);
    keys.push_back(lower[4]);
    keys.push_back(lower[6]);
    keys.push_back(extra);
    learn(extra, pointer_of(extra));
    expect_count[MOVES] += 1;
    chain_traffic(keys);
    quiesce();
    look_up(keys);

    // the new key takes the displaced resident's slot, and that resident the lowest free slot of way 1
    taken = -1;
    moved = '0;
    for (int slot = 0; slot < 4; slot++) begin
      read_slot(0, bucket, slot, data);
      if (data == slot_of(0, extra, pointer_of(extra))) begin
        if (taken >= 0)
          fail($sformatf("key %h is in slots %0d and %0d of way 0 bucket %0d", extra, taken, slot, bucket));
        taken = slot;
        moved = lower[slot];
      end else if (data != slot_of(0, lower[slot], pointer_of(lower[slot]))) begin
        fail($sformatf("way 0 bucket %0d slot %0d reads %h, expected key %h or the new key %h", bucket, slot, data,
                       lower[slot], extra));
      end
    end
    if (taken < 0) begin
      fail($sformatf("key %h is in no slot of way 0 bucket %0d after its chain", extra, bucket));
    end else begin
      expect_slot(1, end_bucket, 0, slot_of(1, lower[4], pointer_of(lower[4])));
      expect_slot(1, end_bucket, 1, slot_of(1, moved, pointer_of(moved)));
      expect_slot(1, end_bucket, 2, slot_of(1, lower[6], pointer_of(lower[6])));
      read_slot(1, end_bucket, 3, data);
      if (data[11])
        fail($sformatf("way 1 bucket %0d slot 3 reads %h, but the chain must end in the lower free slot 1", end_bucket,
                       data));
    end
    check_counters(ALL_COUNTERS);
  endtask

  // A three-move chain into a bucket of way 3 whose slots 0 and 2 are free. The column's keys share their bucket in
  // every way and fill their buckets of ways 0 to 2, so each step displaces one of them, whichever slot it takes, and
  // that key moves on to the column's bucket of the next way.
  task automatic chain_of_three_end_two_free();
    logic [59:0] column [16];
    logic [59:0] keys [$];
    logic [59:0] offset;
    logic [59:0] extra;
    logic [59:0] entering;
    logic [63:0] data;
    int buckets [4];
    int taken;

    section("chain_of_three_end_two_free");
    flush_table(accepted);
    buckets[0] = 'hc3;
    offset = share_key(1, 1) ^ cluster[1];
    for (int i = 0; i < 16; i++)
      column[i] = fill_key(buckets[0], i + 1) ^ offset;
    if (bucket_of(0, column[0]) != 8'(buckets[0]))
      fail($sformatf("bench: the column's key %h is not in bucket %0d of way 0", column[0], buckets[0]));
    for (int way = 1; way < 4; way++) begin
      buckets[way] = int'(bucket_of(way, column[0]));
      if (buckets[way] == buckets[0])
        fail($sformatf("bench: the column's bucket of way %0d is the new key's bucket %0d", way, buckets[0]));
    end

    // way 0 by the column, the new key's buckets of the other ways by keys of the same bucket in every way, then the
    // column's buckets of ways 1 to 3
    for (int i = 0; i < 4; i++)
      learn(column[i], pointer_of(column[i]));
    for (int i = 0; i < 4 * (ways - 1); i++)
      learn(fill_key(buckets[0], 16 + i), pointer_of(fill_key(buckets[0], 16 + i)));
    for (int i = 4; i < 16; i++)
      learn(column[i], pointer_of(column[i]));
    forget(column[12]);
    forget(column[14]);
    quiesce();
    for (int way = 0; way < 3; way++)
      for (int slot = 0; slot < 4; slot++)
        expect_slot(way, buckets[way], slot, slot_of(way, column[4 * way + slot], pointer_of(column[4 * way + slot])));
    for (int slot = 0; slot < 4; slot++) begin
      if (slot % 2 == 1) begin
        expect_slot(3, buckets[3], slot, slot_of(3, column[12 + slot], pointer_of(column[12 + slot])));
      end else begin
        read_slot(3, buckets[3], slot, data);
        if (data[11])
          fail($sformatf("way 3 bucket %0d slot %0d reads %h after its key was deleted", buckets[3], slot, data));
      end
    end

    extra = fill_key(buckets[0], 8);
    for (int i = 0; i < 16; i++)
      if (i != 12 && i != 14)
        keys.push_back(column[i]);
    keys.push_back(extra);
    learn(extra, pointer_of(extra));
    expect_count[MOVES] += 3;
    chain_traffic(keys);
    quiesce();
    look_up(keys);

    // each step writes the entering key over one key of the column, which enters the next way
    entering = extra;
    for (int way = 0; way < 3; way++) begin
      taken = -1;
      for (int slot = 0; slot < 4; slot++) begin
        read_slot(way, buckets[way], slot, data);
        if (data == slot_of(way, entering, pointer_of(entering))) begin
          if (taken >= 0)
            fail($sformatf("key %h is in slots %0d and %0d of way %0d bucket %0d", entering, taken, slot, way,
                           buckets[way]));
          taken = slot;
        end else if (data != slot_of(way, column[4 * way + slot], pointer_of(column[4 * way + slot]))) begin
          fail($sformatf("way %0d bucket %0d slot %0d reads %h, expected key %h or the entering key %h", way,
                         buckets[way], slot, data, column[4 * way + slot], entering));
        end
      end
      if (taken < 0) begin
        fail($sformatf("key %h is in no slot of way %0d bucket %0d after the chain", entering, way, buckets[way]));
        break;
      end
      entering = column[4 * way + taken];
    end
    if (taken >= 0) begin
      expect_slot(3, buckets[3], 0, slot_of(3, entering, pointer_of(entering)));
      expect_slot(3, buckets[3], 1, slot_of(3, column[13], pointer_of(column[13])));
      read_slot(3, buckets[3], 2, data);
      if (data[11])
        fail($sformatf("way 3 bucket %0d slot 2 reads %h, but the chain must end in the lower free slot 0", buckets[3],
                       data));
      expect_slot(3, buckets[3], 3, slot_of(3, column[15], pointer_of(column[15])));
    end
    check_counters(ALL_COUNTERS);
  endtask

  task automatic run_chains();
    logic [59:0] keys [$];
    logic [59:0] moving [$];
    logic [59:0] extra;
    int next;

    noise = 1'b1;
    ring_noise = 20;
    for (int i = 0; i < 4 * ways; i++)
      learn(cluster[i], pointer_of(cluster[i]));
    quiesce();
    next = 4 * ways;

    // One-move chains, with lookups of the four keys that may be moved. Only a
    // lookup of the moved key just before its write shows a stale pointer.
    section("moving_key");
    for (int i = 0; i < 4; i++)
      forget(cluster[i]);
    for (int round = 0; round < 12; round++) begin
      for (int i = 0; i < 4; i++)
        learn(share_key(1, i), pointer_of(share_key(1, i)));
      quiesce();
      extra = cluster[next];
      next++;
      learn(extra, pointer_of(extra));
      expect_count[MOVES] += 1;
      keys.delete();
      for (int i = 0; i < 4; i++)
        keys.push_back(share_key(1, i));
      chain_traffic(keys, 1'b0);
      for (int i = 0; i < 4; i++)
        forget(share_key(1, i));
      forget(extra);
      quiesce();
    end
    for (int i = 0; i < 4; i++)
      learn(cluster[i], pointer_of(cluster[i]));
    quiesce();
    check_counters(ALL_COUNTERS);

    // ways 0 .. shared-1 hold keys that leave the cluster in way shared
    for (int shared = 1; shared < ways; shared++) begin
      section($sformatf("chain_of_%0d", shared));
      if (shared > 1) begin
        for (int i = 0; i < 4 * (shared - 1); i++)
          forget(share_key(shared - 1, i));
        forget(cluster[next - 1]);
      end
      for (int i = 4 * (shared - 1); i < 4 * shared; i++)
        forget(cluster[i]);
      for (int i = 0; i < 4 * shared; i++)
        learn(share_key(shared, i), pointer_of(share_key(shared, i)));
      quiesce();
      keys.delete();
      for (int i = 0; i < next + 2; i++)
        keys.push_back(cluster[i]);
      for (int i = 0; i < 4 * shared; i++)
        keys.push_back(share_key(shared, i));
      extra = cluster[next];
      next++;
      learn(extra, pointer_of(extra));
      expect_count[MOVES] += shared;
      chain_traffic(keys);
      quiesce();
      look_up(keys);
      check_counters(ALL_COUNTERS);
    end

    // refill the cluster, then each further key drops one
    for (int i = 0; i < 4 * (ways - 1); i++)
      forget(share_key(ways - 1, i));
    forget(cluster[next - 1]);
    for (int i = 0; i < 4 * (ways - 1); i++)
      learn(cluster[i], pointer_of(cluster[i]));
    quiesce();
    for (int round = 0; round < 4; round++) begin
      section($sformatf("chain_with_drop_%0d", round));
      keys.delete();
      for (int i = 0; i < next + 2; i++)
        keys.push_back(cluster[i]);
      foreach (keys[i])
        if (table_ref.exists(keys[i]))
          candidate[keys[i]] = 1'b1;
      extra = cluster[next];
      next++;
      candidate[extra] = 1'b1;
      drop_watch = 1'b1;
      learn(extra, pointer_of(extra));
      expect_count[MOVES] += LONGEST;
      expect_count[DROPS] += 1;
      chain_traffic(keys);
      quiesce();
      check_counters(ALL_COUNTERS);
      resolve_drop();
      look_up(keys);
    end

    // Random gaps give runs of free cycles and of keys, so a step can be
    // granted in the cycle after a move and then wait under keys.
    for (int round = 0; round < 8; round++) begin
      section($sformatf("chain_with_gaps_%0d", round));
      keys.delete();
      moving.delete();
      for (int i = 0; i < next + 2; i++)
        keys.push_back(cluster[i]);
      foreach (keys[i])
        if (table_ref.exists(keys[i])) begin
          candidate[keys[i]] = 1'b1;
          moving.push_back(keys[i]);
        end
      extra = cluster[next];
      next++;
      candidate[extra] = 1'b1;
      moving.push_back(extra);
      drop_watch = 1'b1;
      learn(extra, pointer_of(extra));
      expect_count[MOVES] += LONGEST;
      expect_count[DROPS] += 1;
      chain_traffic(moving, 1'b0, 55 + 5 * round);
      quiesce();
      check_counters(ALL_COUNTERS);
      resolve_drop();
      look_up(keys);
    end

    chain_end_two_free();
    chain_of_three_end_two_free();
  endtask

  task automatic run_flush();
    logic [59:0] keys [$];
    logic [59:0] queued [$];
    logic [31:0] data;
    longint boundary;
    int count;

    // the flush waits for the chain and keeps the requests queued behind it
    section("flush_in_chain");
    noise = 1'b1;
    ring_noise = 20;
    for (int i = 0; i < 4 * ways; i++)
      learn(cluster[i], pointer_of(cluster[i]));
    quiesce();
    for (int i = 0; i <= 4 * ways; i++)
      keys.push_back(cluster[i]);
    queued = '{random_key(), random_key()};
    watch = {keys, queued};
    watch_share = 100;
    empty_every = 16;
    learn(cluster[4 * ways], pointer_of(cluster[4 * ways]));
    wait_taken();
    boundary = accepted;
    learn(queued[0], 11'd100);
    learn(queued[1], 11'd101);
    wait_taken();
    cycles(40);
    expect_count[MOVES] += LONGEST;
    expect_count[DROPS] += 1;
    flush_table(boundary);
    quiesce();
    look_up(keys);
    look_up(queued);
    check_counters(ALL_COUNTERS);

    // a flush that meets a write built from a held row
    section("flush_after_learn");
    flush_table(accepted);
    for (int i = 0; i < 3; i++)
      learn(cluster[i], pointer_of(cluster[i]));
    quiesce();
    watch = '{cluster[0], cluster[1], cluster[2], cluster[3]};
    key_rate = 100;
    learn(cluster[3], pointer_of(cluster[3]));
    wait_taken();
    cycles(12);
    key_script.push_back({1'b0, 60'd0});
    cycles(16);
    engine_pause++;
    model_flush(accepted);
    ring_write(FLUSH, 32'd1);
    mgmt_cycles(8);
    empty_every = 8;
    begin
      logic [2:0] status;
      wait_request(FLUSH, 2000, status);
      if (status != DONE)
        fail($sformatf("FLUSH ended with status %b", status));
    end
    fading.delete();
    engine_pause--;
    quiesce();
    look_up('{cluster[0], cluster[1], cluster[2], cluster[3]});

    // every row of every SRAM holds an entry, then one sweep clears them all
    section("sweep_full_table");
    keys.delete();
    for (int index = 0; index < 4 * ways; index++)
      for (int bucket = 0; bucket < 256; bucket++) begin
        keys.push_back(fill_key(bucket, index));
        learn(keys[$], pointer_of(keys[$]));
      end
    noise = 1'b0;
    ring_noise = 0;
    wait_taken();
    quiesce();
    look_up(keys);
    count = keys.size();
    if (table_ref.size() != count)
      fail($sformatf("bench: %0d keys resident of %0d", table_ref.size(), count));
    engine_pause++;
    model_flush(accepted);
    ring_write(FLUSH, 32'd1);
    wait_sweep();
    queued = '{random_key(), random_key(), random_key()};
    foreach (queued[i])
      learn(queued[i], 11'(200 + i));
    wait_taken();
    begin
      logic [2:0] status;
      wait_request(FLUSH, 2000, status);
      if (status != DONE)
        fail($sformatf("FLUSH ended with status %b", status));
    end
    fading.delete();
    engine_pause--;
    quiesce();
    look_up(keys);
    look_up(queued);
    expect_slot(0, 0, 3, 64'd0);
    expect_slot(ways - 1, 255, 3, 64'd0);
    check_counters(ALL_COUNTERS);
  endtask

  task automatic run_core_reset();
    logic [59:0] keys [$];
    logic [59:0] fresh [$];
    logic [59:0] key;
    logic [31:0] data;
    logic [2:0] status;
    longint rise;
    int polls;

    section("core_reset_in_traffic");
    noise = 1'b1;
    ring_noise = 20;
    for (int i = 0; i < 32; i++) begin
      keys.push_back(random_key());
      learn(keys[i], random_pointer());
    end
    watch = keys;
    key_rate = 80;
    wait_taken();
    quiesce();
    look_up(keys);

    // requests left open toward the core, with the queue full and no empty slot
    for (int i = 0; i < 40; i++) begin
      fresh.push_back(random_key());
      learn(fresh[i], random_pointer());
    end
    watch = {keys, fresh};
    key_rate = 100;
    while (learn_queue.size() > 40 - 17)
      @(posedge clk);
    ring_write(READ_SELECT, 32'h0001_0203);
    ring_write(READ_GO, 32'd1);
    ring_write(SW_KEY_LO, 32'h1234_5678);
    ring_write(SW_KEY_HI, 32'h0abc_def0);
    ring_write(SW_REQUEST, 32'd77);
    ring_write(SW_GO, 32'd1);
    ring_write(FLUSH, 32'd1);
    mgmt_cycles(4);
    ring_read(FLUSH, data);
    if (data[2:0] != BUSY)
      fail($sformatf("FLUSH reads %b with a request waiting for empty slots", data[2:0]));
    ring_read(READ_GO, data);
    if (data[2:0] != BUSY)
      fail($sformatf("READ_GO reads %b with a request waiting for empty slots", data[2:0]));
    ring_read(SW_GO, data);
    if (data[2:0] != BUSY)
      fail($sformatf("SW_GO reads %b with the queue full", data[2:0]));
    take_snapshot(status);
    if (status != DONE)
      fail($sformatf("SNAPSHOT beside three open requests ended with status %b", status));
    else if (status_read[12:8] != 5'(DEPTH))
      fail($sformatf("STATUS.queue_level is %0d with the queue full", status_read[12:8]));

    @(posedge clk);
    core_assert_request = 1'b1;
    cycles(4);
    mgmt_cycles(4);
    ring_read(STATUS, data);
    if (!data[2])
      fail("STATUS.core_reset is 0 during a core reset");
    wait_request(FLUSH, 100, status);
    if (status != ERROR)
      fail($sformatf("FLUSH open at a core reset ended with status %b", status));
    wait_request(READ_GO, 100, status);
    if (status != ERROR)
      fail($sformatf("READ_GO open at a core reset ended with status %b", status));
    wait_request(SW_GO, 100, status);
    if (status != ERROR)
      fail($sformatf("SW_GO open at a core reset ended with status %b", status));
    ring_write(SNAPSHOT, 32'd1);
    wait_request(SNAPSHOT, 100, status);
    if (status != ERROR)
      fail($sformatf("SNAPSHOT started during a core reset ended with status %b", status));

    // a key and a learn in the first cycles after the reset ends
    section("first_cycle_after_core_reset");
    first_accept = -1;
    @(posedge clk);
    core_release_request = 1'b1;
    cycles(2);
    rise = core_rise;
    while (first_accept < 0 && cycle < rise + 40)
      @(posedge clk);
    if (first_accept != rise + 5)
      fail($sformatf("first learn taken %0d cycles after the edge that ended the core reset, expected 1", first_accept - rise - 4));
    cycles(300);
    key_rate = 80;
    wait_taken();
    quiesce();
    look_up(keys);
    look_up(fresh);
    key = 60'h0abc_def0_1234_5678;
    look_up('{key});

    section("counters_after_core_reset");
    polls = 0;
    do begin
      ring_read(STATUS, data);
      polls++;
    end while (data[2] && polls < 20);
    if (data[2])
      fail("STATUS.core_reset stays 1 after the core left reset");
    check_counters(ALL_COUNTERS);
    expect_idle_status();

    // every request works again after the reset that cut it
    section("requests_after_core_reset");
    flush_table(accepted);
    look_up(fresh);
    key = fill_key(8'h71, 3);
    software_request(1'b0, key, 11'd500);
    key_rate = 50;
    settle();
    expect_slot(0, 8'h71, 0, slot_of(0, key, 11'd500));
    flush_table(accepted);
    look_up(keys);
    look_up(fresh);
    look_up('{key});
    expect_slot(0, 8'h71, 0, 64'd0);
    check_counters(ALL_COUNTERS);
  endtask

  task automatic run_mgmt_reset();
    logic [59:0] keys [$];
    logic [59:0] key;
    logic [59:0] second;
    logic [31:0] data;
    logic [2:0] status;
    bit lost;
    longint rise;
    bit flushed;
    logic [10:0] kept [logic [59:0]];

    section("mgmt_reset_in_traffic");
    noise = 1'b1;
    ring_noise = 20;
    for (int i = 0; i < 120; i++) begin
      keys.push_back(random_key());
      learn(keys[i], random_pointer());
    end
    watch = keys;
    watch_share = 70;
    key_rate = 70;
    cycles(200);
    ring_write(SW_KEY_LO, 32'hdead_beef);
    ring_write(SW_KEY_HI, 32'h0123_4567);
    ring_write(SW_REQUEST, 32'h0001_0555);
    ring_write(READ_SELECT, 32'h0003_7f02);
    control_window = 1'b1;
    ring_write(CONTROL, 32'd1);
    mgmt_cycles(3);
    expect_register(CONTROL, 32'd1);
    expect_register(SW_KEY_HI, 32'h0123_4567);

    @(posedge mgmt_clk);
    mgmt_assert_request = 1'b1;
    mgmt_cycles(3);
    for (int i = 0; i < 3; i++) begin
      ring_access(1'b0, CONTROL, 32'd0, data, lost);
      if (!lost)
        fail("a ring frame was performed during a management reset");
    end
    mgmt_release_request = 1'b1;
    @(posedge mgmt_clk);
    rise = mgmt_rise;
    while (mgmt_cycle < rise + 3)
      @(posedge mgmt_clk);
    section("first_frame_after_mgmt_reset");
    ring_access(1'b0, CONTROL, 32'd0, data, lost);
    if (lost)
      fail("the frame in the first cycle after the management reset was dropped");
    else if (data != 32'd3)
      fail($sformatf("CONTROL reads %h after a management reset", data));
    mgmt_cycles(2);
    cycles(4);
    lookup_enabled = 1'b1;
    learn_enabled = 1'b1;
    control_window = 1'b0;
    expect_register(ID, id_value);
    expect_register(FLUSH, 32'd0);
    expect_register(SNAPSHOT, 32'd0);
    for (int i = 0; i < 8; i++)
      expect_register(COUNTERS + 8'(i), 32'd0);
    expect_register(DROP_SLOT_LO, 32'd0);
    expect_register(DROP_SLOT_HI, 32'd0);
    expect_register(DROP_PLACE, 32'd0);
    expect_register(SW_KEY_LO, 32'd0);
    expect_register(SW_KEY_HI, 32'd0);
    expect_register(SW_REQUEST, 32'd0);
    expect_register(SW_GO, 32'd0);
    expect_register(READ_SELECT, 32'd0);
    expect_register(READ_GO, 32'd0);
    expect_register(READ_DATA_LO, 32'd0);
    expect_register(READ_DATA_HI, 32'd0);
    wait_taken();
    quiesce();
    look_up(keys);
    check_counters(ALL_COUNTERS);

    // the core may or may not have taken the software learn before the reset
    section("mgmt_reset_after_software_learn");
    keys.delete();
    for (int i = 0; i < 17; i++) begin
      keys.push_back(random_key());
      learn(keys[i], random_pointer());
    end
    watch = keys;
    key_rate = 100;
    wait_taken();
    key = {28'h0a5_c3e1, 32'h7b29_d046};
    second = random_key();
    ring_write(SW_KEY_LO, key[31:0]);
    ring_write(SW_KEY_HI, {4'd0, key[59:32]});
    ring_write(SW_REQUEST, 32'd321);
    maybe = {1'b0, key, 11'd321};
    maybe_open = 1'b1;
    software_order = 1'b0;
    software_zeros = 1;
    watch = {keys, key, 60'd0, {key[59:32], 32'd0}, {28'd0, key[31:0]}};
    reset_after_request = 1'b1;
    ring_write(SW_GO, 32'd1);
    mgmt_cycles(3);
    mgmt_release_request = 1'b1;
    mgmt_cycles(6);

    // a second request while the core still holds the first
    section("software_learn_after_mgmt_reset");
    software_start(1'b0, second, 11'd654);
    mgmt_cycles(16);
    expect_register(SW_GO, {29'd0, BUSY});
    key_rate = 70;
    software_finish(DONE);

    // done means the request is in the queue, so a port learn taken now comes after it
    learn(second, 11'd655);
    wait_taken();
    quiesce();
    capture_key = key;
    capture_seen = 1'b0;
    look_up('{key});
    if (!capture_seen) begin
      fail("no result for the software key");
    end else if (capture_answer == {1'b1, 11'd321}) begin
      $display("the software learn seen before the reset took effect");
      table_ref[key] = 11'd321;
      expect_count[LEARNS]++;
    end
    maybe_open = 1'b0;
    software_order = 1'b1;
    software_zeros = 0;
    look_up('{key, 60'd0, {key[59:32], 32'd0}, {28'd0, key[31:0]}, second});
    check_counters(ALL_COUNTERS);

    // a flush open at a management reset clears the table once or not at all
    section("mgmt_reset_with_flush_open");
    keys.delete();
    for (int i = 0; i < 24; i++) begin
      keys.push_back(random_key());
      learn(keys[i], random_pointer());
    end
    quiesce();
    watch = keys;
    key_rate = 100;
    learn(random_key(), 11'd77);
    wait_taken();
    cycles(10);
    retire_all();
    kept = table_ref;
    engine_pause++;
    model_flush(accepted);
    reset_after_request = 1'b1;
    ring_write(FLUSH, 32'd1);
    mgmt_cycles(3);
    mgmt_release_request = 1'b1;
    mgmt_cycles(6);
    key_rate = 70;
    cycles(600);
    engine_pause--;
    settle();
    capture_key = keys[0];
    capture_seen = 1'b0;
    look_up('{keys[0]});
    flushed = capture_seen && !capture_answer[11];
    capture_key = keys[1];
    capture_seen = 1'b0;
    look_up('{keys[1]});
    if (flushed != (capture_seen && !capture_answer[11]))
      fail("after a flush cut by a management reset, part of the table is cleared");
    $display("the flush seen before the reset %s", flushed ? "took effect" : "was dropped");
    if (!flushed)
      table_ref = kept;
    fading.delete();
    look_up(keys);
    keys.delete();
    for (int i = 0; i < 24; i++) begin
      keys.push_back(random_key());
      learn(keys[i], random_pointer());
    end
    watch = keys;
    key_rate = 80;
    wait_taken();
    cycles(1500);
    quiesce();
    look_up(keys);
    flush_table(accepted);
    look_up(keys);
    check_counters(ALL_COUNTERS);

    // a request started by the first frame after a management reset, with the software window at its reset values
    section("software_go_after_mgmt_reset");
    reset_to_first_frame();
    software_waiting.push_back({1'b0, 60'd0, 11'd0});
    software_zeros++;
    arm_timing(SW_GO, 8.0);
    ring_access(1'b1, SW_GO, 32'd1, data, lost);
    if (lost)
      fail("the SW_GO write in the first cycle after the management reset was dropped");
    software_finish(DONE);
    wait_timing();
    void'(entry_edge("SW_GO in the first frame after a management reset", AFTER_FIRST));
    quiesce();
    look_up('{60'd0});
    check_counters(ALL_COUNTERS);
    requests_in_first_frame();

    // Flushes whose sweep ends around the cycle in which the core sees their request fall at a management reset. A
    // learn holds the engine until the keys stop, one cycle later in each round, so the end of the sweep passes the
    // fixed time of the reset one cycle at a time.
    for (int round = 0; round < FLUSH_ROUNDS; round++) begin
      longint start;
      section($sformatf("flush_end_at_mgmt_reset_%0d", round));
      key_rate = 100;
      learn(random_key(), random_pointer());
      wait_taken();
      engine_pause++;
      model_flush(accepted);
      ring_write(FLUSH, 32'd1);
      mgmt_cycles(4);
      start = mgmt_cycle;
      cycles(round);
      key_rate = 0;
      while (mgmt_cycle < start + FLUSH_RESET_DELAY)
        @(posedge mgmt_clk);
      mgmt_assert_request = 1'b1;
      mgmt_cycles(3);
      mgmt_release_request = 1'b1;
      mgmt_cycles(6);
      cycles(300);
      fading.delete();
      engine_pause--;
      quiesce();
    end
    look_up('{60'd0});
    check_counters(ALL_COUNTERS);
  endtask

  // SNAPSHOT, SW_GO and READ_GO written by the first frame after a management reset, in both phases
  task automatic requests_in_first_frame();
    logic [59:0] keys [$];
    logic [59:0] key;
    logic [10:0] pointer;
    logic [2:0] status;
    string edges;
    int found;

    section("snapshot_in_first_frame");
    for (int i = 0; i < 8; i++) begin
      keys.push_back(random_key());
      learn(keys[i], random_pointer());
    end
    key_rate = 50;
    wait_taken();
    quiesce();
    watch = keys;
    watch_share = 50;
    key_rate = 100;
    for (int round = 0; round < 4; round++) begin
      while (mgmt_cycle % 2 != round % 2)
        @(posedge mgmt_clk);
      reset_to_first_frame();
      arm_timing(SNAPSHOT, 8.0);
      ring_write(SNAPSHOT, 32'd1);
      wait_request(SNAPSHOT, 200, status);
      wait_timing();
      if (status != DONE)
        fail($sformatf("SNAPSHOT in the first frame after a management reset ended with status %b", status));
      ring_read(COUNTERS + 8'(LOOKUPS), counts[LOOKUPS]);
      ring_read(COUNTERS + 8'(HITS), counts[HITS]);
      void'(copy_edge("SNAPSHOT in the first frame after a management reset", AFTER_FIRST));
    end
    quiesce();
    check_counters(ALL_COUNTERS);

    // the software window at its reset values, a learn of key 0
    section("software_go_in_first_frame");
    key_rate = 50;
    for (int round = 0; round < 4; round++) begin
      while (mgmt_cycle % 2 != round % 2)
        @(posedge mgmt_clk);
      reset_to_first_frame();
      software_waiting.push_back({1'b0, 60'd0, 11'd0});
      software_zeros++;
      arm_timing(SW_GO, 8.0);
      ring_write(SW_GO, 32'd1);
      software_finish(DONE);
      wait_timing();
      void'(entry_edge("SW_GO in the first frame after a management reset", AFTER_FIRST));
    end
    quiesce();
    look_up('{60'd0});

    // READ_SELECT at its reset value, way 0 bucket 0 slot 0
    section("read_in_first_frame");
    key_rate = 0;
    flush_table(accepted);
    key = fill_key(8'd0, 5);
    pointer = 11'd900;
    learn(key, pointer);
    quiesce();
    edges = "";
    for (int round = 0; round < 8; round++) begin
      while (mgmt_cycle % 2 != round % 2)
        @(posedge mgmt_clk);
      reset_to_first_frame();
      timed_read("READ_GO in the first frame after a management reset", key, pointer, 11'(901 + round), 11 + round, 8.0,
                 AFTER_FIRST, found);
      edges = {edges, $sformatf(" %0d", found)};
      pointer = 11'(901 + round);
      quiesce();
    end
    $display("refreshes taken at edges%s of a read in the first frame", edges);
    look_up('{key});
    check_counters(ALL_COUNTERS);
  endtask

  task automatic run_enables();
    logic [59:0] keys [$];
    logic [59:0] fresh [$];
    logic [31:0] data;

    section("lookup_enable_off");
    noise = 1'b1;
    ring_noise = 20;
    for (int i = 0; i < 32; i++) begin
      keys.push_back(random_key());
      learn(keys[i], random_pointer());
    end
    watch = keys;
    key_rate = 80;
    wait_taken();
    quiesce();
    look_up(keys);
    key_rate = 100;
    set_control(2'b10);
    for (int i = 0; i < 16; i++) begin
      fresh.push_back(random_key());
      learn(fresh[i], random_pointer());
    end
    watch = {keys, fresh};
    wait_taken();
    while (pending.size() > 0)
      @(posedge clk);
    cycles(20);
    set_control(2'b11);
    cycles(400);
    look_up(keys);
    look_up(fresh);

    section("learn_enable_off");
    fresh.delete();
    for (int i = 0; i < 24; i++) begin
      fresh.push_back(random_key());
      learn(fresh[i], random_pointer());
    end
    watch = fresh;
    key_rate = 100;
    while (learn_queue.size() > 24 - 17)
      @(posedge clk);
    set_control(2'b01);
    key_rate = 70;
    cycles(3000);
    if (learn_queue.size() != 7)
      fail($sformatf("%0d requests taken with learn_enable 0", 24 - 17 - learn_queue.size()));
    software_request(1'b0, 60'h0fed_cba9_8765_432, 11'd42);
    settle();
    set_control(2'b11);
    key_rate = 70;
    wait_taken();
    quiesce();
    look_up(fresh);
    look_up('{60'h0fed_cba9_8765_432});
    check_counters(ALL_COUNTERS);
    ring_read(CONTROL, data);
    if (data != 32'd3)
      fail($sformatf("CONTROL reads %h", data));
  endtask

  task automatic run_windows();
    logic [59:0] keys [$];
    logic [59:0] key;
    logic [59:0] other;
    logic [63:0] data;
    logic [31:0] word;
    logic [2:0] status;
    int bucket;

    section("software_learn");
    noise = 1'b1;
    ring_noise = 20;
    for (int i = 0; i < 4; i++)
      keys.push_back(random_key());
    watch = keys;
    key_rate = 50;
    foreach (keys[i])
      software_request(1'b0, keys[i], random_pointer());
    software_request(1'b0, keys[0], 11'd999);
    software_request(1'b1, keys[1], 11'd0);
    software_request(1'b1, random_key(), 11'd0);
    quiesce();
    look_up(keys);
    check_counters(ALL_COUNTERS);

    // the software window holds its data while the request waits for the queue
    section("software_window_busy");
    keys.delete();
    for (int i = 0; i < 17; i++) begin
      keys.push_back(random_key());
      learn(keys[i], random_pointer());
    end
    key = random_key();
    other = random_key();
    watch = {keys, key, other};
    key_rate = 100;
    wait_taken();
    software_start(1'b0, key, 11'd111);
    ring_write(SW_KEY_LO, other[31:0]);
    ring_write(SW_KEY_HI, {4'd0, other[59:32]});
    ring_write(SW_REQUEST, 32'h0001_0222);
    ring_write(SW_GO, 32'd1);
    expect_register(SW_KEY_LO, key[31:0]);
    expect_register(SW_KEY_HI, {4'd0, key[59:32]});
    expect_register(SW_REQUEST, 32'd111);
    expect_register(SW_GO, {29'd0, BUSY});
    key_rate = 70;
    software_finish(DONE);
    quiesce();
    look_up({keys, key, other});
    check_counters(ALL_COUNTERS);

    // a software and a port request on one key take effect in their order of entry
    section("software_and_port_order");
    keys.delete();
    for (int i = 0; i < 8; i++)
      keys.push_back(random_key());
    watch = keys;
    key_rate = 60;
    learn_gap = 50;
    for (int i = 0; i < 8; i++) begin
      key_rate = 60;
      software_start(1'b0, keys[i], 11'(300 + i));
      cycles(3 * i);
      learn(keys[i], 11'(400 + i));
      learn(random_key(), random_pointer());
      software_finish(DONE);
      quiesce();
    end
    learn_gap = 0;
    quiesce();
    look_up(keys);
    check_counters(ALL_COUNTERS);

    // slots of a fresh bucket fill in way order, then slot order
    section("read_window");
    flush_table(accepted);
    bucket = 8'h5a;
    keys.delete();
    for (int i = 0; i < 6; i++) begin
      keys.push_back(fill_key(bucket, i + 1));
      learn(keys[i], pointer_of(keys[i]));
    end
    quiesce();
    for (int i = 0; i < 6; i++)
      expect_slot(i / 4, bucket, i % 4, slot_of(i / 4, keys[i], pointer_of(keys[i])));
    expect_slot(1, bucket, 2, 64'd0);
    for (int i = 6; i < 4 * ways; i++) begin
      keys.push_back(fill_key(bucket, i + 1));
      learn(keys[i], pointer_of(keys[i]));
    end
    quiesce();
    for (int i = 6; i < 4 * ways; i++)
      expect_slot(i / 4, bucket, i % 4, slot_of(i / 4, keys[i], pointer_of(keys[i])));
    for (int way = ways; way < 8; way++)
      for (int slot = 0; slot < 4; slot += 3)
        expect_slot(way, bucket, slot, 64'd0);
    forget(keys[1]);
    quiesce();
    read_slot(0, bucket, 1, data);
    if (data[11])
      fail($sformatf("slot of a deleted key reads %h with valid set", data));
    expect_slot(0, bucket, 0, slot_of(0, keys[0], pointer_of(keys[0])));
    expect_slot(0, bucket, 2, slot_of(0, keys[2], pointer_of(keys[2])));

    // READ_SELECT holds while the read waits for the engine
    section("read_window_busy");
    key = random_key();
    watch = '{key};
    key_rate = 100;
    learn(key, 11'd3);
    wait_taken();
    ring_write(READ_SELECT, {13'd0, 3'd0, 8'(bucket), 6'd0, 2'd2});
    engine_pause++;
    ring_write(READ_GO, 32'd1);
    ring_write(READ_SELECT, 32'h0000_1101);
    expect_register(READ_SELECT, {13'd0, 3'd0, 8'(bucket), 6'd0, 2'd2});
    expect_register(READ_GO, {29'd0, BUSY});
    key_rate = 70;
    wait_request(READ_GO, 2000, status);
    engine_pause--;
    if (status != DONE)
      fail($sformatf("READ_GO ended with status %b", status));
    ring_read(READ_DATA_LO, word);
    data[31:0] = word;
    ring_read(READ_DATA_HI, word);
    data[63:32] = word;
    if (data != slot_of(0, keys[2], pointer_of(keys[2])))
      fail($sformatf("read window gave %h for way 0 bucket %0d slot 2", data, bucket));
    quiesce();

    // a read that waits for a chain; the chain must be unharmed
    section("read_during_chain");
    flush_table(accepted);
    for (int i = 0; i < 4 * ways; i++)
      learn(cluster[i], pointer_of(cluster[i]));
    quiesce();
    keys.delete();
    for (int i = 0; i <= 4 * ways; i++) begin
      keys.push_back(cluster[i]);
      candidate[cluster[i]] = 1'b1;
    end
    drop_watch = 1'b1;
    watch = keys;
    watch_in_turn = 1'b1;
    empty_every = 2;
    learn(cluster[4 * ways], pointer_of(cluster[4 * ways]));
    wait_taken();
    cycles(24);
    empty_every = 0;
    key_rate = 100;
    ring_write(READ_SELECT, {13'd0, 3'd1, cluster_bucket[1], 6'd0, 2'd1});
    engine_pause++;
    ring_write(READ_GO, 32'd1);
    mgmt_cycles(6);
    expect_register(READ_GO, {29'd0, BUSY});
    empty_every = 2;
    wait_request(READ_GO, 2000, status);
    engine_pause--;
    if (status != DONE)
      fail($sformatf("READ_GO ended with status %b", status));
    ring_read(READ_DATA_LO, word);
    data[31:0] = word;
    ring_read(READ_DATA_HI, word);
    data[63:32] = word;
    while (pending.size() > 0)
      @(posedge clk);
    watch_in_turn = 1'b0;
    quiesce();
    expect_count[MOVES] += LONGEST;
    expect_count[DROPS] += 1;
    check_counters(ALL_COUNTERS);
    resolve_drop();
    key = rebuild(1, {data[63:12], cluster_bucket[1]});
    if (!data[11] || !table_ref.exists(key) || table_ref[key] != data[10:0])
      fail($sformatf("slot read after the chain, %h, is no resident entry (key %h)", data, key));
    look_up(keys);

    // a read during a sweep is served before the queued learns
    section("read_during_sweep");
    key = fill_key(8'h33, 9);
    learn(key, 11'd600);
    quiesce();
    engine_pause++;
    model_flush(accepted);
    ring_write(FLUSH, 32'd1);
    wait_sweep();
    learn(key, 11'd601);
    wait_taken();
    ring_write(READ_SELECT, {13'd0, 3'd0, 8'h33, 6'd0, 2'd0});
    ring_write(READ_GO, 32'd1);
    wait_request(READ_GO, 2000, status);
    if (status != DONE)
      fail($sformatf("READ_GO ended with status %b", status));
    ring_read(READ_DATA_LO, word);
    data[31:0] = word;
    ring_read(READ_DATA_HI, word);
    data[63:32] = word;
    if (data != 64'd0)
      fail($sformatf("read during a sweep gave %h, expected the cleared slot", data));
    wait_request(FLUSH, 2000, status);
    if (status != DONE)
      fail($sformatf("FLUSH ended with status %b", status));
    fading.delete();
    engine_pause--;
    quiesce();
    expect_slot(0, 8'h33, 0, slot_of(0, key, 11'd601));
    look_up('{key});

    section("read_beyond_last_way");
    keys.delete();
    for (int i = 0; i < 4 * ways; i++) begin
      keys.push_back(fill_key(8'h5a, 16 + i));
      learn(keys[i], pointer_of(keys[i]));
    end
    quiesce();
    look_up(keys);
    for (int way = 0; way < 8; way++)
      for (int slot = 0; slot < 4; slot++) begin
        read_slot(way, 8'h5a, slot, data);
        if (way >= ways && data != 64'd0)
          fail($sformatf("way %0d bucket 5a slot %0d reads %h with the bucket full in every way", way, slot, data));
        if (way < ways && !data[11])
          fail($sformatf("way %0d bucket 5a slot %0d reads %h, a free slot, with the bucket full", way, slot, data));
      end

    // a way beyond the last never reaches the engine, so a sweep does not hold its read back
    section("read_beyond_last_way_during_sweep");
    for (int way = ways; way < 8; way++) begin
      engine_pause++;
      model_flush(accepted);
      ring_write(FLUSH, 32'd1);
      wait_sweep();
      ring_write(READ_SELECT, {13'd0, 3'(way), 8'h5a, 6'd0, 2'd1});
      ring_write(READ_GO, 32'd1);
      wait_request(READ_GO, 2000, status);
      ring_read(FLUSH, word);
      if (status != DONE || !word[0])
        fail($sformatf("READ_GO of way %0d ended with status %b and FLUSH status %b, expected done during the sweep",
                       way, status, word[2:0]));
      wait_request(FLUSH, 2000, status);
      if (status != DONE)
        fail($sformatf("FLUSH ended with status %b", status));
      fading.delete();
      engine_pause--;
    end
    quiesce();
    request_timing();
  endtask

  // the clk edges at which the core acts on SNAPSHOT, SW_GO and READ_GO, in both phases of mgmt_clk against clk
  task automatic request_timing();
    logic [59:0] keys [$];
    logic [59:0] key;
    logic [10:0] pointer;
    logic [2:0] status;
    int copies [2] = '{0, 0};
    int entries [2] = '{0, 0};
    bit taken_at [int];
    string edges;
    int found;

    section("snapshot_point");
    for (int i = 0; i < 16; i++) begin
      keys.push_back(random_key());
      learn(keys[i], random_pointer());
    end
    key_rate = 50;
    wait_taken();
    quiesce();
    watch = keys;
    watch_share = 50;
    key_rate = 100;
    cycles(20);
    for (int round = 0; round < 12; round++) begin
      while (mgmt_cycle % 2 != round % 2)
        @(posedge mgmt_clk);
      arm_timing(SNAPSHOT, 0.0);
      ring_write(SNAPSHOT, 32'd1);
      wait_request(SNAPSHOT, 200, status);
      wait_timing();
      if (status != DONE)
        fail($sformatf("SNAPSHOT ended with status %b", status));
      ring_read(COUNTERS + 8'(LOOKUPS), counts[LOOKUPS]);
      ring_read(COUNTERS + 8'(HITS), counts[HITS]);
      found = copy_edge("SNAPSHOT", "");
      if (found >= 6)
        copies[found - 6]++;
    end
    $display("snapshots counting results up to edge 6: %0d, up to edge 7: %0d", copies[0], copies[1]);
    quiesce();
    check_counters(ALL_COUNTERS);

    // port learns offered in the second half
    section("software_entry_point");
    keys.delete();
    for (int round = 0; round < 8; round++) begin
      key = random_key();
      keys.push_back(key);
      watch = keys;
      key_rate = 50;
      ring_write(SW_KEY_LO, key[31:0]);
      ring_write(SW_KEY_HI, {4'd0, key[59:32]});
      ring_write(SW_REQUEST, 32'(800 + round));
      if (round >= 4) begin
        learn_gap = 50;
        for (int i = 0; i < 4; i++)
          learn(random_key(), random_pointer());
      end
      while (mgmt_cycle % 2 != round % 2)
        @(posedge mgmt_clk);
      software_waiting.push_back({1'b0, key, 11'(800 + round)});
      software_zeros++;
      arm_timing(SW_GO, 0.0);
      ring_write(SW_GO, 32'd1);
      wait_timing();
      software_finish(DONE);
      found = entry_edge("SW_GO", "");
      if (found >= 8)
        entries[found - 8]++;
      wait_taken();
      learn_gap = 0;
    end
    $display("software requests entering at edge 8: %0d, at edge 9: %0d", entries[0], entries[1]);
    quiesce();
    look_up(keys);
    check_counters(ALL_COUNTERS);

    // refreshes of a key in way 0 slot 0, taken from about edge -2 to 9 in each phase
    section("read_point");
    flush_table(accepted);
    key = fill_key(8'h2c, 5);
    pointer = 11'd700;
    learn(key, pointer);
    quiesce();
    ring_write(READ_SELECT, {13'd0, 3'd0, 8'h2c, 6'd0, 2'd0});
    for (int round = 0; round < 24; round++) begin
      while (mgmt_cycle % 2 != round / 12)
        @(posedge mgmt_clk);
      timed_read("READ_GO", key, pointer, 11'(701 + round), 1 + round % 12, 0.0, "", found);
      taken_at[found] = 1'b1;
      pointer = 11'(701 + round);
      quiesce();
    end
    edges = "";
    for (int taken = -8; taken <= 16; taken++)
      if (taken_at.exists(taken))
        edges = {edges, $sformatf(" %0d", taken)};
    $display("refreshes taken at edges%s of a read", edges);
    for (int taken = 2; taken <= 5; taken++)
      if (!taken_at.exists(taken))
        fail($sformatf("bench: no refresh was taken at edge %0d of a read", taken));
    expect_resident(key, pointer);
    look_up('{key});
    check_counters(ALL_COUNTERS);
  endtask

  task automatic run_queue_full();
    logic [59:0] keys [$];
    longint ones;
    logic [2:0] status;

    section("queue_depth");
    noise = 1'b1;
    ring_noise = 20;
    for (int i = 0; i < 40; i++) begin
      keys.push_back(random_key());
      learn(keys[i], random_pointer());
    end
    watch = keys;
    key_rate = 100;
    learn_gap = 20;
    accepts_total = 0;
    cycles(200);
    ones = ready_ones;
    cycles(300);
    if (accepts_total != DEPTH + 1)
      fail($sformatf("%0d requests taken with no empty slot, expected %0d", accepts_total, DEPTH + 1));
    if (ready_ones != ones)
      fail($sformatf("learn_ready rose %0d times with the queue full", ready_ones - ones));
    take_snapshot(status);
    if (status != DONE)
      fail($sformatf("SNAPSHOT ended with status %b", status));
    else if (status_read[12:8] != 5'(DEPTH))
      fail($sformatf("STATUS.queue_level is %0d with the queue full", status_read[12:8]));

    section("queue_drain");
    key_rate = 90;
    wait_taken();
    quiesce();
    look_up(keys);
    check_counters(ALL_COUNTERS);
  endtask

  task automatic run_gate();
    logic [59:0] residents [$];
    logic [59:0] learned [$];
    logic [59:0] key;

    section("learn_after_lookup");
    noise = 1'b1;
    ring_noise = 20;
    for (int i = 0; i < 16; i++) begin
      residents.push_back(random_key());
      learn(residents[i], random_pointer());
    end
    quiesce();
    for (int i = 0; i < 16; i++) begin
      key = i < 12 ? random_key() : residents[(i + 5) % 16];
      if (i < 12)
        learned.push_back(key);
      watch = residents;
      watch_share = 100;
      key_rate = 100;
      learn(key, 11'(1000 + i));
      wait_taken();
      cycles(10);
      key_rate = 100;
      key_script.push_back({1'b1, residents[i]});
      for (int gap = 0; gap < 1 + i % 4; gap++)
        key_script.push_back({1'b0, 60'd0});
      cycles(8);
      empty_every = 3;
      cycles(200);
      empty_every = 0;
    end
    quiesce();
    look_up(residents);
    look_up(learned);
    check_counters(ALL_COUNTERS);
  endtask

  task automatic run_snapshot_reset();
    logic [59:0] keys [$];
    logic [31:0] earlier [8];
    logic [2:0] status;
    bit same;
    bit zero;
    int delays [7] = '{0, 4, 9, 14, 20, 28, 40};

    noise = 1'b1;
    ring_noise = 20;
    foreach (delays[round]) begin
      section($sformatf("snapshot_with_core_reset_%0d", delays[round]));
      keys.delete();
      for (int i = 0; i < 6; i++) begin
        keys.push_back(random_key());
        learn(keys[i], random_pointer());
      end
      watch = keys;
      key_rate = 60;
      wait_taken();
      quiesce();
      look_up(keys);
      for (int i = 0; i < 8; i++)
        earlier[i] = expect_count[i][31:0];
      ring_write(SNAPSHOT, 32'd1);
      cycles(delays[round]);
      core_assert_request = 1'b1;
      cycles(4);
      mgmt_cycles(10);
      core_release_request = 1'b1;
      cycles(330);
      wait_request(SNAPSHOT, 200, status);
      if (status != DONE && status != ERROR) begin
        fail($sformatf("SNAPSHOT across a core reset ended with status %b", status));
        continue;
      end
      $display("snapshot ended with %s", status == DONE ? "done" : "error");
      if (status == DONE) begin
        for (int i = 0; i < 8; i++)
          ring_read(COUNTERS + 8'(i), counts[i]);
        same = 1'b1;
        zero = 1'b1;
        for (int i = 0; i < 8; i++) begin
          same &= counts[i] == earlier[i];
          zero &= counts[i] == 32'd0;
        end
        if (!same && !zero)
          fail($sformatf("snapshot across a core reset gave LOOKUPS %0d HITS %0d LEARNS %0d, neither the counts before (%0d %0d %0d) nor after",
                         counts[LOOKUPS], counts[HITS], counts[LEARNS], earlier[LOOKUPS], earlier[HITS], earlier[LEARNS]));
      end
    end
    // A snapshot cut by a management reset never completes, so the registers
    // keep their reset values even where the core had already answered it.
    for (int round = 0; round < 12; round++) begin
      logic [31:0] data;
      bit lost;
      section($sformatf("snapshot_cut_by_short_mgmt_reset_%0d", round));
      watch = keys;
      key_rate = 60;
      cycles(40);
      key_rate = 0;
      pulse_delay = round % 6;
      pulse_after_request = 1'b1;
      ring_access(1'b1, SNAPSHOT, 32'd1, data, lost);
      while (pulse_countdown >= 0 || mgmt_cycle <= mgmt_rise + 4)
        @(posedge mgmt_clk);
      mgmt_cycles(12);
      expect_register(CONTROL, 32'd3);
      expect_register(SNAPSHOT, 32'd0);
      for (int i = 0; i < 8; i++)
        expect_register(COUNTERS + 8'(i), 32'd0);
      ring_read(STATUS, data);
      if (data[31:3] != 29'd0)
        fail($sformatf("STATUS reads %h after a management reset, expected no snapshot fields", data));
      expect_register(DROP_SLOT_LO, 32'd0);
      expect_register(DROP_SLOT_HI, 32'd0);
      expect_register(DROP_PLACE, 32'd0);
    end

    section("snapshot_after_core_reset");
    keys.delete();
    for (int i = 0; i < 6; i++) begin
      keys.push_back(random_key());
      learn(keys[i], random_pointer());
    end
    watch = keys;
    key_rate = 60;
    wait_taken();
    quiesce();
    look_up(keys);
    check_counters(ALL_COUNTERS);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [7:0] unmapped [10] = '{8'h05, 8'h06, 8'h07, 8'h13, 8'h17, 8'h1c, 8'h1f, 8'h24, 8'h80, 8'hff};

    section("reset_values");
    noise = 1'b1;
    expect_register(CONTROL, 32'd3);
    expect_register(FLUSH, 32'd0);
    expect_register(SNAPSHOT, 32'd0);
    for (int i = 0; i < 8; i++)
      expect_register(COUNTERS + 8'(i), 32'd0);
    expect_register(DROP_SLOT_LO, 32'd0);
    expect_register(DROP_SLOT_HI, 32'd0);
    expect_register(DROP_PLACE, 32'd0);
    expect_register(SW_KEY_LO, 32'd0);
    expect_register(SW_KEY_HI, 32'd0);
    expect_register(SW_REQUEST, 32'd0);
    expect_register(SW_GO, 32'd0);
    expect_register(READ_SELECT, 32'd0);
    expect_register(READ_GO, 32'd0);
    expect_register(READ_DATA_LO, 32'd0);
    expect_register(READ_DATA_HI, 32'd0);
    expect_idle_status();

    section("unmapped_and_read_only");
    foreach (unmapped[i]) begin
      ring_write(unmapped[i], 32'hffff_ffff);
      expect_register(unmapped[i], 32'd0);
    end
    ring_write(ID, 32'h1234_5678);
    expect_register(ID, id_value);
    for (int i = 0; i < 8; i++) begin
      ring_write(COUNTERS + 8'(i), 32'h5555_aaaa);
      expect_register(COUNTERS + 8'(i), 32'd0);
    end
    ring_write(DROP_SLOT_LO, 32'hffff_ffff);
    ring_write(DROP_SLOT_HI, 32'hffff_ffff);
    ring_write(DROP_PLACE, 32'hffff_ffff);
    ring_write(READ_DATA_LO, 32'hffff_ffff);
    ring_write(READ_DATA_HI, 32'hffff_ffff);
    expect_register(DROP_SLOT_LO, 32'd0);
    expect_register(DROP_SLOT_HI, 32'd0);
    expect_register(DROP_PLACE, 32'd0);
    expect_register(READ_DATA_LO, 32'd0);
    expect_register(READ_DATA_HI, 32'd0);
    ring_write(STATUS, 32'hffff_ffff);
    expect_idle_status();

    section("field_widths");
    ring_write(SW_KEY_LO, 32'hffff_ffff);
    expect_register(SW_KEY_LO, 32'hffff_ffff);
    ring_write(SW_KEY_HI, 32'hffff_ffff);
    expect_register(SW_KEY_HI, 32'h0fff_ffff);
    ring_write(SW_REQUEST, 32'hffff_ffff);
    expect_register(SW_REQUEST, 32'h0001_07ff);
    ring_write(READ_SELECT, 32'hffff_ffff);
    expect_register(READ_SELECT, 32'h0007_ff03);
    control_window = 1'b1;
    ring_write(CONTROL, 32'hffff_fffc);
    expect_register(CONTROL, 32'd0);
    ring_write(CONTROL, 32'hffff_ffff);
    expect_register(CONTROL, 32'd3);
    mgmt_cycles(2);
    control_window = 1'b0;
    for (logic [7:0] addr = FLUSH; addr <= SNAPSHOT; addr++) begin
      ring_write(addr, 32'hffff_fffe);
      expect_register(addr, 32'd0);
    end
    ring_write(SW_GO, 32'hffff_fffe);
    expect_register(SW_GO, 32'd0);
    ring_write(READ_GO, 32'hffff_fffe);
    expect_register(READ_GO, 32'd0);

    section("ring_pass_through");
    ring_noise = 100;
    key_rate = 50;
    mgmt_cycles(400);
    ring_noise = 20;
    key_rate = 0;

    section("request_status");
    ring_write(SNAPSHOT, 32'd1);
    begin
      logic [2:0] status;
      wait_request(SNAPSHOT, 100, status);
      if (status != DONE)
        fail($sformatf("SNAPSHOT ended with status %b", status));
    end
    expect_register(SNAPSHOT, {29'd0, DONE});
    ring_write(READ_SELECT, 32'd0);
    ring_write(READ_GO, 32'd1);
    begin
      logic [2:0] status;
      wait_request(READ_GO, 100, status);
      if (status != DONE)
        fail($sformatf("READ_GO ended with status %b", status));
    end
    // a read held back by a request in progress shows done and error clear
    key_rate = 100;
    learn(random_key(), 11'd9);
    wait_taken();
    engine_pause++;
    ring_write(READ_GO, 32'd1);
    ring_read(READ_GO, data);
    if (data[2:0] != BUSY)
      fail($sformatf("READ_GO reads %b after a new start behind a waiting request", data[2:0]));
    key_rate = 0;
    begin
      logic [2:0] status;
      wait_request(READ_GO, 100, status);
      if (status != DONE)
        fail($sformatf("READ_GO ended with status %b", status));
    end
    engine_pause--;
    quiesce();
    check_counters(ALL_COUNTERS);

    // counter registers keep the last snapshot
    key_rate = 80;
    cycles(300);
    key_rate = 0;
    cycles(20);
    expect_register(COUNTERS + 8'(LOOKUPS), counts[LOOKUPS]);
    expect_register(COUNTERS + 8'(HITS), counts[HITS]);
  endtask

  // Counters of one snapshot, without the drop registers. STATUS is read after the snapshot has completed, so its
  // engine_busy is the live value from a time after the capture.
  task automatic quick_snapshot(output logic [31:0] learns, output logic [31:0] drops, output logic [31:0] status_now);
    logic [2:0] status;
    ring_write(SNAPSHOT, 32'd1);
    wait_request(SNAPSHOT, 200, status);
    if (status != DONE)
      fail($sformatf("SNAPSHOT ended with status %b", status));
    ring_read(COUNTERS + 8'(LEARNS), learns);
    ring_read(COUNTERS + 8'(DROPS), drops);
    ring_read(STATUS, status_now);
  endtask

  // wait until every learn taken has been decided and the engine is idle
  task automatic wait_learns_applied(input longint target);
    logic [31:0] learns;
    logic [31:0] drops;
    logic [31:0] status_now;
    int polls;
    polls = 0;
    do begin
      quick_snapshot(learns, drops, status_now);
      polls++;
    end while (!(learns == target[31:0] && status_now[12:8] == 5'd0 && !status_now[1]) && polls < 400);
    if (polls >= 400)
      fail($sformatf("LEARNS reads %0d of %0d with queue level %0d after %0d snapshots", learns, target,
                     status_now[12:8], polls));
    retire_all();
  endtask

  task automatic run_high_fill();
    logic [59:0] learned [$];
    logic [59:0] batch [$];
    logic [59:0] never [$];
    bit used [logic [59:0]];
    logic [59:0] key;
    logic [2:0] status;
    int slots;
    int size;
    int batches;
    longint target;
    bit dropped;

    section("fill_to_first_drop");
    limit_ns = 3_000_000;
    noise = 1'b1;
    ring_noise = 0;
    slots = 4 * ways * 256;
    for (int i = 0; i < 64; i++) begin
      never.push_back(random_key());
      used[never[i]] = 1'b1;
    end
    watch.delete();
    watch_share = 60;
    key_rate = 90;
    drop_watch = 1'b1;
    target = 0;
    batches = 0;
    dropped = 1'b0;

    // Batches shrink as the table fills, down to one learn each, so the figure is taken from the learn that dropped.
    while (!dropped && learned.size() < slots) begin
      size = (slots - table_ref.size()) / 256;
      if (size < 1)
        size = 1;
      batch.delete();
      while (batch.size() < size) begin
        key = random_key();
        if (!used.exists(key)) begin
          used[key] = 1'b1;
          batch.push_back(key);
        end
      end
      foreach (batch[i]) begin
        candidate[batch[i]] = 1'b1;
        learn(batch[i], random_pointer());
        watch.push_back(batch[i]);
      end
      target += size;
      wait_taken();
      wait_learns_applied(target);
      foreach (batch[i])
        learned.push_back(batch[i]);
      batches++;
      take_snapshot(status);
      if (status != DONE)
        fail($sformatf("SNAPSHOT ended with status %b", status));
      if (counts[DROPS] != 32'd0) begin
        dropped = 1'b1;
        expect_count[DROPS] += counts[DROPS];
        if (counts[DROPS] != 32'd1)
          fail($sformatf("%0d drops in a batch of %0d learns", counts[DROPS], size));
        resolve_drop();
        $display("first drop after %0d learns in %0d batches, the last of %0d", learned.size(), batches, size);
        $display("FIGURE fill_at_first_drop %0.2f", 100.0 * real'(table_ref.size()) / real'(slots));
      end else if (drop_seen) begin
        fail($sformatf("key %h missed with no drop counted", drop_key));
        drop_seen = 1'b0;
      end
    end
    if (!dropped)
      fail($sformatf("no drop after %0d learns", learned.size()));

    // every key learned hits but the dropped one, and no other key hits
    section("lookups_after_first_drop");
    key_rate = 0;
    drop_watch = 1'b0;
    candidate.delete();
    look_up(learned);
    look_up(never);
    if (table_ref.size() != learned.size() - 1)
      fail($sformatf("bench: %0d keys resident after %0d learns and one drop", table_ref.size(), learned.size()));
    check_counters(ALL_COUNTERS & ~(8'd1 << MOVES));
  endtask

  task automatic perform(input string name);
    case (name)
      "workload": run_workload();
      "update": run_update();
      "chains": run_chains();
      "flush": run_flush();
      "core_reset": run_core_reset();
      "mgmt_reset": run_mgmt_reset();
      "enables": run_enables();
      "windows": run_windows();
      "queue_full": run_queue_full();
      "gate": run_gate();
      "snapshot_reset": run_snapshot_reset();
      "registers": run_registers();
      "high_fill": run_high_fill();
      default: fail($sformatf("no run named %s", name));
    endcase
  endtask

  string then_test = "";

  initial begin
    void'($value$plusargs("test=%s", test));
    begin
      longint seed;
      if ($value$plusargs("seed=%d", seed))
        random_state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    end
    foreach (expect_ring[i])
      expect_ring[i] = '0;
    foreach (expect_count[i])
      expect_count[i] = 0;
    bring_up();
    perform(test);
    if ($value$plusargs("then=%s", then_test)) begin
      quiesce();
      test = {test, ", then ", then_test};
      perform(then_test);
    end
    cycles(20);
    finish_run();
  end

endmodule
