`timescale 1ns/1ps

module request_sender_rules (
  input logic mgmt_clk,
  input logic mgmt_reset,
  input logic go,
  input logic ack,
  input logic core_reset_seen,
  input logic request,
  input logic busy
);

  logic armed = 1'b0;
  logic request_before = 1'b0;
  logic low_before = 1'b0;
  logic allowed_before = 1'b0;
  logic due_before = 1'b0;
  logic answered = 1'b0;
  logic low_now;
  logic allowed;
  logic start;
  logic waiting;

  // acknowledge low out of reset in this cycle, and in the one before
  assign low_now = !ack & !mgmt_reset;
  assign allowed = low_now & low_before & !core_reset_seen;

  // started, or open and not yet answered
  assign start = go & !busy;
  assign waiting = busy & !request & !answered;

  always @(posedge mgmt_clk) begin
    if (armed && !mgmt_reset && request && !request_before && !allowed_before)
      $error("request rose without its acknowledge low in the two cycles before, or with the core reset flag set");
    if (armed && !mgmt_reset && !request && due_before)
      $error("request held back although its acknowledge was low in the two cycles before");

    if (mgmt_reset)
      armed <= 1'b1;
    request_before <= request;
    low_before <= low_now;
    allowed_before <= allowed;
    due_before <= allowed & (start | waiting);
    if (mgmt_reset | start)
      answered <= 1'b0;
    else if (request & ack)
      answered <= 1'b1;
  end

endmodule

module request_receiver_rules (
  input logic clk,
  input logic core_reset,
  input logic request,
  input logic start,
  input logic working,
  input logic ack
);

  logic       armed = 1'b0;
  logic       working_before = 1'b0;
  logic       ack_before = 1'b0;
  logic       intact = 1'b0;
  logic [2:0] high_cycles = '0;

  // Cycles with the request high since the copy, the copy's cycle included. Three bits count past the four that
  // the confirmation needs.
  always @(posedge clk) begin
    if (armed && !core_reset && working && !working_before && high_cycles < 3'd4)
      $error("work started after %0d cycles of the request high from its copy, not 4", high_cycles);
    if (armed && !core_reset && ack && !ack_before && !intact)
      $error("acknowledge rose for a request that fell after its copy");

    if (core_reset)
      armed <= 1'b1;
    working_before <= working;
    ack_before <= ack;
    if (core_reset | !request) begin
      intact <= 1'b0;
      high_cycles <= '0;
    end else if (start) begin
      intact <= 1'b1;
      high_cycles <= 3'd1;
    end else if (intact && high_cycles != 3'd7) begin
      high_cycles <= high_cycles + 3'd1;
    end
  end

endmodule

// The rules are bound to the RTL's modules, which a netlist does not instantiate, so netlist runs carry no rules.
// The sign-off design check refuses a bind in the bench, so this file stays out of the bench files of design.json.
bind request_sender request_sender_rules rules (
  .mgmt_clk        (mgmt_clk),
  .mgmt_reset      (mgmt_reset),
  .go              (go),
  .ack             (ack),
  .core_reset_seen (core_reset_seen),
  .request         (request),
  .busy            (busy)
);

bind request_receiver request_receiver_rules rules (
  .clk        (clk),
  .core_reset (core_reset),
  .request    (request),
  .start      (start),
  .working    (working),
  .ack        (ack)
);
