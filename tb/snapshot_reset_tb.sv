`timescale 1ns/1ps

module snapshot_reset_tb;

  localparam int ROUNDS = 7;
  localparam int LIMIT_CYCLES = 60000;
  localparam int PRINT_LIMIT = 20;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] SNAPSHOT = 8'h04;

  // snapshot fields in the order they are read
  localparam int FIELDS = 12;
  localparam int LEARNS = 3;
  localparam int MOVES = 7;
  localparam int DROPS = 8;
  localparam int DROP_SLOT_LO = 9;
  localparam int DROP_SLOT_HI = 10;
  localparam int DROP_PLACE = 11;
  localparam logic [31:0] STATUS_KEPT = 32'h0001_1f00;
  localparam logic [31:0] STATUS_LISTED = 32'h0001_1f07;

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
  logic [4:0] ring_node_id = 5'd6;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  horcajo_em dut (.*);

  // clocks
  real period_ns = 1.0667;
  real clk_high;
  real clk_low;
  real cycle;

  logic ready_sampled = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high;
    cycle = clk_high + clk_low;
    forever begin
      #(clk_low);
      // Take learn_ready just before clk rises, so it holds what the edge
      // samples on the RTL and on a zero-delay netlist alike.
      ready_sampled = learn_ready;
      clk = 1'b1;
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

  // results
  int snapshots = 0;
  int core_resets = 0;
  int management_resets = 0;
  int drops = 0;
  int failures = 0;
  int round = 0;

  function automatic void fail(input string what, input string got, input string expected);
    failures++;
    if (failures <= PRINT_LIMIT)
      $display("FAIL %s: got %s, expected %s", what, got, expected);
  endfunction

  function automatic string place(input string stage);
    return round == 0 ? stage : $sformatf("round %0d %s", round, stage);
  endfunction

  function automatic string hex(input logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction

  task automatic finish_run(input bit completed);
    $display("snapshots %0d, core resets %0d, management resets %0d, drops %0d, failures %0d",
             snapshots, core_resets, management_resets, drops, failures);
    if (completed && failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    #1;
    #(cycle * LIMIT_CYCLES);
    fail(place("watchdog"), $sformatf("%0d clk cycles", LIMIT_CYCLES), "a finished run");
    finish_run(1'b0);
  end

  // ring access
  // Frames are driven and ring_out is sampled at the falling edge of
  // mgmt_clk, half a cycle away from the edge that registers them.
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    int waited;
    @(negedge mgmt_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_node = ring_node_id;
    ring_in_addr = address;
    ring_in_data = data;
    @(negedge mgmt_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < 4) begin
      @(negedge mgmt_clk);
      waited++;
    end
    value = ring_out_data;
    if (ring_out_valid !== 1'b1) begin
      fail(place($sformatf("ring frame to 0x%02h", address)), $sformatf("ring_out_valid %b", ring_out_valid),
           "a frame");
      value = 'x;
    end else if (ring_out_ack !== 1'b1 || ring_out_write !== write || ring_out_node !== ring_node_id ||
                 ring_out_addr !== address) begin
      fail(place($sformatf("ring frame to 0x%02h", address)),
           $sformatf("ack %b write %b node %0d addr 0x%02h", ring_out_ack, ring_out_write, ring_out_node, ring_out_addr),
           $sformatf("ack 1 write %b node %0d addr 0x%02h", write, ring_node_id, address));
      value = 'x;
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    ring_access(1'b0, address, '0, value);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] echo;
    ring_access(1'b1, address, data, echo);
  endtask

  // snapshot
  logic [31:0] fields [FIELDS];
  logic [31:0] kept [FIELDS];
  string field_names [FIELDS] = '{"STATUS", "LOOKUPS", "HITS", "LEARNS", "REFRESHES", "DELETES", "DELETE_MISSES",
                                  "MOVES", "DROPS", "DROP_SLOT_LO", "DROP_SLOT_HI", "DROP_PLACE"};

  function automatic logic [7:0] field_address(input int index);
    return index == 0 ? STATUS : 8'(7 + index);
  endfunction

  task automatic read_fields();
    for (int index = 0; index < FIELDS; index++)
      ring_read(field_address(index), fields[index]);
  endtask

  task automatic snapshot(input string stage);
    logic [31:0] value;
    int polls;
    ring_write(SNAPSHOT, 32'h1);
    polls = 0;
    do begin
      ring_read(SNAPSHOT, value);
      polls++;
    end while (value[0] === 1'b1 && polls < 50);
    snapshots++;
    if (value !== 32'h2)
      fail($sformatf("%s SNAPSHOT end", place(stage)), hex(value), "0x00000002 (done)");
    read_fields();
  endtask

  task automatic check_field(input string stage, input int index, input logic [31:0] mask,
                             input logic [31:0] expected);
    if ((fields[index] & mask) !== expected)
      fail($sformatf("%s %s (0x%02h mask 0x%08h)", place(stage), field_names[index], field_address(index),
                     mask), hex(fields[index] & mask), hex(expected));
  endtask

  task automatic check_status_bits(input string stage);
    check_field(stage, 0, ~STATUS_LISTED | 32'h4, '0);
    if ($isunknown(fields[0][1:0]))
      fail($sformatf("%s STATUS sweep and engine_busy", place(stage)), $sformatf("%b", fields[0][1:0]),
           "known bits");
  endtask

  // fields that a core reset clears
  task automatic check_cleared(input string stage);
    check_status_bits(stage);
    check_field(stage, 0, STATUS_KEPT, '0);
    for (int index = 1; index < FIELDS; index++)
      check_field(stage, index, '1, '0);
  endtask

  // management side
  task automatic wait_core(input string stage);
    logic [31:0] value;
    int polls;
    repeat (6) @(posedge clk);
    repeat (4) @(posedge mgmt_clk);
    polls = 0;
    do begin
      ring_read(STATUS, value);
      polls++;
    end while (value[2] !== 1'b0 && polls < 40);
    if (value[2] !== 1'b0)
      fail($sformatf("%s STATUS.core_reset after %0d reads", place(stage), polls), $sformatf("%b", value[2]),
           "0");
  endtask

  task automatic management_reset();
    real offset;
    offset = 0.5 + 0.4 * real'(round % 6);
    @(negedge mgmt_clk);
    #(offset) mgmt_rst_n = 1'b0;
    repeat (4 + round % 3) @(negedge mgmt_clk);
    #(offset) mgmt_rst_n = 1'b1;
    management_resets++;
    repeat (6) @(posedge mgmt_clk);
  endtask

  // core reset
  task automatic core_reset();
    real phase;
    real hold;
    real rise;
    phase = (real'((round * 7) % 10) + 0.5) / 10.0;
    hold = cycle * (4.2 + 0.45 * real'((round * 3) % 7));

    // Move the rise at least a tenth of a cycle away from a clk edge, so the
    // edge at which the core leaves reset is never a race.
    rise = phase + hold / cycle;
    rise = rise - $floor(rise);
    if (rise < 0.1)
      hold = hold + (0.1 - rise) * cycle;
    else if (rise > 0.9)
      hold = hold - (rise - 0.9) * cycle;

    @(posedge clk);
    #(phase * cycle) rst_n = 1'b0;
    #(hold) rst_n = 1'b1;
    core_resets++;
  endtask

  // learn requests
  logic [59:0] cluster [256];
  int ways = 0;

  function automatic logic [10:0] pointer_of(input int index);
    return 11'(round * 32 + index + 1);
  endfunction

  task automatic learn(input int index);
    int waited;
    learn_op = 1'b0;
    learn_key = cluster[index];
    learn_ptr = pointer_of(index);
    learn_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (ready_sampled !== 1'b1 && waited < 3000);
    #(cycle * 0.25);
    learn_valid = 1'b0;
    learn_key = '0;
    learn_ptr = '0;
    if (ready_sampled !== 1'b1)
      fail(place($sformatf("learn %0d", index)), $sformatf("learn_ready %b for %0d cycles", ready_sampled,
           waited), "1");
  endtask

  // Snapshots are repeated until the learns are counted, the queue is empty
  // and the engine has gone idle, then one more is taken for the checks.
  task automatic wait_learned(input int target, input string stage);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      snapshot(stage);
      ring_read(STATUS, value);
      polls++;
    end while (!(fields[LEARNS] === target && fields[0][12:8] === 5'd0 && value[1] === 1'b0) && polls < 30);
    if (polls >= 30)
      fail($sformatf("%s engine idle", place(stage)),
           $sformatf("LEARNS %0d queue_level %0d engine_busy %b after %0d snapshots", fields[LEARNS], fields[0][12:8],
                     value[1], polls), $sformatf("LEARNS %0d, 0 and 0", target));
    snapshot(stage);
  endtask

  // drop checks
  logic [51:0] dropped_quotient [int];
  logic [2:0] dropped_way [int];

  task automatic check_learned(input string stage, input int target, input int moves, input int drop_count);
    check_status_bits(stage);
    check_field(stage, 0, STATUS_KEPT, {15'h0, drop_count == 1, 3'h0, 5'h0, 8'h0});
    for (int index = 1; index < FIELDS; index++)
      if (index == LEARNS)
        check_field(stage, index, '1, target);
      else if (index == MOVES)
        check_field(stage, index, '1, moves);
      else if (index == DROPS)
        check_field(stage, index, '1, drop_count);
      else if (index < DROP_SLOT_LO || drop_count == 0)
        check_field(stage, index, '1, '0);
  endtask

  task automatic check_drop(input string stage);
    logic [2:0] way;
    logic [7:0] bucket;
    logic [10:0] pointer;
    logic [51:0] quotient;
    int index;
    way = fields[DROP_PLACE][10:8];
    bucket = fields[DROP_PLACE][7:0];
    pointer = fields[DROP_SLOT_LO][10:0];
    quotient = {fields[DROP_SLOT_HI], fields[DROP_SLOT_LO][31:12]};
    check_field(stage, DROP_SLOT_LO, 32'h0000_0800, 32'h0000_0800);
    check_field(stage, DROP_PLACE, 32'hffff_f800, '0);

    // The sixteenth move runs in way 15 modulo WAYS, since the steps of a
    // chain go through the ways in order from way 0.
    check_field(stage, DROP_PLACE, 32'h0000_0700, 32'(15 % ways) << 8);
    if ($isunknown(way) || way >= ways)
      fail($sformatf("%s DROP_PLACE way", place(stage)), $sformatf("%0d", way),
           $sformatf("below %0d", ways));
    else if (bucket !== cluster[8'hf0 + way][7:0])
      fail($sformatf("%s DROP_PLACE bucket in way %0d", place(stage), way), $sformatf("0x%02h", bucket),
           $sformatf("0x%02h", cluster[8'hf0 + way][7:0]));

    // the pointer names the resident, whose quotient in one way never changes
    index = int'(pointer) - round * 32 - 1;
    if ($isunknown(pointer) || index < 0 || index > 4 * ways || (ways != 5 && index == 4 * ways))
      fail($sformatf("%s DROP_SLOT_LO pointer", place(stage)), $sformatf("%0d", pointer),
           $sformatf("a resident's pointer, %0d to %0d", pointer_of(0), pointer_of(ways == 5 ? 4 * ways : 4 * ways - 1)));
    else if (dropped_quotient.exists(index) && dropped_way[index] === way && dropped_quotient[index] !== quotient)
      fail($sformatf("%s quotient of key %0d in way %0d", place(stage), index, way),
           $sformatf("0x%013h", quotient), $sformatf("0x%013h as in an earlier round", dropped_quotient[index]));
    else if (!$isunknown(quotient)) begin
      dropped_quotient[index] = quotient;
      dropped_way[index] = way;
    end
  endtask

  // test sequence
  logic [31:0] value;
  bit mid_chain;
  bit staged;
  int delay;

  initial begin
    repeat (10) @(posedge mgmt_clk);
    #3.1 mgmt_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(cycle * 0.4) rst_n = 1'b1;
    repeat (6) @(posedge mgmt_clk);
    wait_core("power-up");

    ring_read(ID, value);
    ways = int'(value[7:0]);
    if (value[31:8] !== 24'h00_1010)
      fail("ID queue depth and longest chain", hex(value), "0x001010 in [31:8]");
    if ($isunknown(value[7:0]) || ways < 4 || ways > 6) begin
      fail("ID ways", hex(value), "4 to 6 in [7:0]");
      finish_run(1'b0);
    end
    $readmemh($sformatf("tests/cases/clusters_ways%0d.hex", ways), cluster);
    for (int index = 0; index <= 4 * ways; index++)
      if ($isunknown(cluster[index]))
        fail($sformatf("cluster key %0d", index), $sformatf("%h", cluster[index]), "a key from the case file");
    for (int way = 0; way < ways; way++)
      if ($isunknown(cluster[8'hf0 + way][7:0]))
        fail($sformatf("cluster bucket in way %0d", way), $sformatf("%h", cluster[8'hf0 + way]), "a bucket");

    snapshot("power-up");
    check_cleared("power-up");

    for (round = 1; round <= ROUNDS; round++) begin
      mid_chain = round % 2 == 0;
      staged = mid_chain || round % 4 == 3;
      delay = 6 + 11 * (round / 2 - 1);

      // cluster learns
      if (staged) begin
        for (int index = 0; index < 4 * ways; index++)
          learn(index);
        wait_learned(4 * ways, "cluster filled");
        check_learned("cluster filled", 4 * ways, 0, 0);
        learn(4 * ways);
      end else begin
        for (int index = 0; index <= 4 * ways; index++)
          learn(index);
      end

      // The core reset falls while the last learn's chain is still moving,
      // so no drop is expected in this round.
      if (mid_chain) begin
        repeat (delay) @(posedge clk);
        core_reset();
      end else begin
        wait_learned(4 * ways + 1, "drop");
        if (fields[DROPS] === 32'd1)
          drops++;
        check_learned("drop", 4 * ways + 1, 16, 1);
        check_drop("drop");
        kept = fields;

        management_reset();
        read_fields();
        check_field("after management reset", 0, STATUS_KEPT, '0);
        for (int index = 1; index < FIELDS; index++)
          check_field("after management reset", index, '1, '0);
        wait_core("after management reset");
        snapshot("after management reset");
        check_field("after management reset", 0, STATUS_KEPT, kept[0] & STATUS_KEPT);
        for (int index = 1; index < FIELDS; index++)
          check_field("after management reset", index, '1, kept[index]);

        core_reset();
      end

      wait_core("after core reset");
      snapshot("after core reset");
      check_cleared("after core reset");
    end

    repeat (4) @(posedge mgmt_clk);
    finish_run(1'b1);
  end

endmodule
