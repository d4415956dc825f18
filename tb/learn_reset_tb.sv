`timescale 1ns/1ps

module learn_reset_tb;

  localparam int TRIALS = 48;
  localparam int LIMIT_CYCLES = 5000;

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
  logic valid_sampled = 1'b0;
  logic reset_sampled = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high;
    cycle = clk_high + clk_low;
    forever begin
      #(clk_low);
      // Take the ports in this process just before clk rises, so they hold
      // what the edge samples on the RTL and on a zero-delay netlist alike.
      ready_sampled = learn_ready;
      valid_sampled = learn_valid;
      reset_sampled = rst_n;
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

  // learn requests
  int taken = 0;

  function automatic logic [59:0] learn_key_of(input int index);
    return {12'd200 + 12'(index), 48'h0200_5e00_0000 + 48'(index) * 48'h0001_0003};
  endfunction

  always @(posedge clk)
    if (valid_sampled === 1'b1 && ready_sampled === 1'b1) begin
      taken++;
      #(cycle * 0.25);
      learn_key = learn_key_of(taken);
      learn_ptr = 11'(taken);
    end

  // edge checks
  int trial = 0;
  bit tracking = 1'b0;
  int edge_number = 0;
  int high_edges = 0;
  int ready_second = 0;
  int failures = 0;

  function automatic void report(input string expected);
    failures++;
    $display("FAIL %0.3f ns trial %0d edge %0d: learn_ready %b, expected %s",
             $realtime, trial, edge_number, ready_sampled, expected);
  endfunction

  // The core leaves reset at the fourth edge that samples rst_n high, and
  // takes its first learn two edges later.
  always @(posedge clk)
    if (tracking) begin
      edge_number++;
      if (reset_sampled === 1'b1)
        high_edges++;
      if (trial > 0 && edge_number == 2 && ready_sampled === 1'b1)
        ready_second++;
      if (high_edges == 6) begin
        if (ready_sampled !== 1'b1)
          report("1");
        tracking = 1'b0;
      end else if (edge_number >= 3 && ready_sampled !== 1'b0) begin
        report("0");
      end
    end

  task automatic finish_run();
    if (ready_second * 4 < TRIALS) begin
      failures++;
      $display("FAIL learn_ready was 1 at edge 2 in %0d of %0d trials, fewer than a quarter",
               ready_second, TRIALS);
    end
    $display("trials %0d, learn_ready 1 at edge 2 in %0d, failures %0d", trial, ready_second, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    #1;
    #(cycle * LIMIT_CYCLES);
    failures++;
    $display("FAIL %0.3f ns trial %0d: watchdog after %0d clk cycles", $realtime, trial, LIMIT_CYCLES);
    finish_run();
  end

  // trial settings
  int base = 0;
  int depth;
  real phase;
  real hold;
  real rise;

  // power-up
  initial begin
    repeat (10) @(posedge mgmt_clk);
    #3.1 mgmt_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(cycle * 0.4);
    rst_n = 1'b1;
    learn_valid = 1'b1;

    // The release of the power-up reset is judged like a trial's, from edge 3
    // on, since the reset has long acted by then.
    edge_number = 2;
    high_edges = 0;
    tracking = 1'b1;

    // core resets
    for (int index = 1; index <= TRIALS; index++) begin
      depth = 1 + (index * 5) % 6;
      phase = (real'((index * 29) % TRIALS) + 0.5) / real'(TRIALS);
      hold = 2.2 + 2.6 * real'((index * 11) % TRIALS) / real'(TRIALS - 1);

      // Move the rise at least a tenth of a cycle away from a clk edge, so
      // the edge at which the core leaves reset is never a race.
      rise = phase + hold / cycle;
      rise = rise - $floor(rise);
      if (rise < 0.1)
        hold = hold + (0.1 - rise) * cycle;
      else if (rise > 0.9)
        hold = hold - (rise - 0.9) * cycle;

      wait (!tracking && taken >= base + depth);
      #(phase * cycle);
      trial = index;
      rst_n = 1'b0;
      edge_number = 0;
      high_edges = 0;
      tracking = 1'b1;

      #(hold);
      rst_n = 1'b1;
      base = taken;
    end

    wait (!tracking);
    repeat (4) @(posedge clk);
    finish_run();
  end

endmodule
