module flush_handshake_miter (
  input clk_step,
  input mgmt_stretch,
  input rst_n_free,
  input mgmt_rst_n_free,
  input go_free,
  input flag_seen_free,
  input flag_free,
  input flush_done_free
);

  // clocks
  // One step is half a clk period. Each level of mgmt_clk lasts 7 or 8 steps, chosen anew at every toggle, so
  // its period runs from 7 to 8 clk periods and any phase and jitter within that range is possible.
  // With FREE_CLOCK clk may stop at any step after power-up.
  reg clk;
  reg clk_past;
  reg mgmt_clk;
  reg mgmt_clk_past;
  reg [3:0] mgmt_level_steps;
  wire mgmt_toggle;
  wire powered;

  assign mgmt_toggle = (mgmt_level_steps == 4'd8) || ((mgmt_level_steps == 4'd7) && !mgmt_stretch);

  always @($global_clock) begin
`ifdef FREE_CLOCK
    clk <= clk ^ (clk_step || !powered);
`else
    clk <= !clk;
`endif
    clk_past <= clk;
    mgmt_clk <= mgmt_toggle ? !mgmt_clk : mgmt_clk;
    mgmt_level_steps <= mgmt_toggle ? 4'd1 : mgmt_level_steps + 4'd1;
    mgmt_clk_past <= mgmt_clk;
  end

  always @* begin
    if ($initstate) begin
      assume (mgmt_level_steps >= 4'd1 && mgmt_level_steps <= 4'd8);
      assume (mgmt_clk_past == mgmt_clk);
    end
  end

  wire clk_rise;
  wire mgmt_rise;
  assign clk_rise = clk && !clk_past;
  assign mgmt_rise = mgmt_clk && !mgmt_clk_past;

  // power-up: both resets low up to the eighth rising edge of mgmt_clk
  reg [3:0] powerup_edges = 4'd0;
  assign powered = powerup_edges == 4'd8;

  always @($global_clock) begin
    if (mgmt_rise && !powered) begin
      powerup_edges <= powerup_edges + 4'd1;
    end
  end

  // asynchronous resets, free at every step after power-up
  wire rst_n;
  wire mgmt_rst_n;
  assign rst_n = rst_n_free && powered;
  assign mgmt_rst_n = mgmt_rst_n_free && powered;

  // inputs of each domain change only at a rising edge of its clock
  reg go_held;
  reg flag_seen_held;
  reg flag_held;
  reg flush_done_held;
  wire go;
  wire flag_seen;
  wire flag;
  wire flush_done;

  assign go = mgmt_rise ? go_free : go_held;
  assign flag_seen = mgmt_rise ? flag_seen_free : flag_seen_held;
  assign flag = clk_rise ? flag_free : flag_held;
  assign flush_done = clk_rise ? flush_done_free : flush_done_held;

  always @($global_clock) begin
    go_held <= go;
    flag_seen_held <= flag_seen;
    flag_held <= flag;
    flush_done_held <= flush_done;
  end

  // the two copies
  wire golden_core_reset;
  wire golden_mgmt_reset;
  wire golden_flush_request;
  wire golden_flush_seen;
  wire golden_start;
  wire golden_flush_go;
  wire golden_flush_ack;
  wire golden_flush_ack_seen;
  wire golden_busy;
  wire golden_done;
  wire golden_error;
  wire mutant_core_reset;
  wire mutant_mgmt_reset;
  wire mutant_flush_request;
  wire mutant_flush_seen;
  wire mutant_start;
  wire mutant_flush_go;
  wire mutant_flush_ack;
  wire mutant_flush_ack_seen;
  wire mutant_busy;
  wire mutant_done;
  wire mutant_error;

  flush_handshake_golden golden (
    .clk           (clk),
    .rst_n         (rst_n),
    .mgmt_clk      (mgmt_clk),
    .mgmt_rst_n    (mgmt_rst_n),
    .go            (go),
    .flag_seen     (flag_seen),
    .flag          (flag),
    .flush_done    (flush_done),
    .core_reset    (golden_core_reset),
    .mgmt_reset    (golden_mgmt_reset),
    .flush_request (golden_flush_request),
    .flush_seen    (golden_flush_seen),
    .start         (golden_start),
    .flush_go      (golden_flush_go),
    .flush_ack     (golden_flush_ack),
    .flush_ack_seen(golden_flush_ack_seen),
    .busy          (golden_busy),
    .done          (golden_done),
    .error         (golden_error)
  );

  flush_handshake_mutant mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .mgmt_clk      (mgmt_clk),
    .mgmt_rst_n    (mgmt_rst_n),
    .go            (go),
    .flag_seen     (flag_seen),
    .flag          (flag),
    .flush_done    (flush_done),
    .core_reset    (mutant_core_reset),
    .mgmt_reset    (mutant_mgmt_reset),
    .flush_request (mutant_flush_request),
    .flush_seen    (mutant_flush_seen),
    .start         (mutant_start),
    .flush_go      (mutant_flush_go),
    .flush_ack     (mutant_flush_ack),
    .flush_ack_seen(mutant_flush_ack_seen),
    .busy          (mutant_busy),
    .done          (mutant_done),
    .error         (mutant_error)
  );

  // outputs that reach the rest of the design, and the handshake's levels, from the end of power-up
  always @* begin
    if (powered) begin
      core_reset_equal: assert (golden_core_reset == mutant_core_reset);
      mgmt_reset_equal: assert (golden_mgmt_reset == mutant_mgmt_reset);
      flush_go_equal: assert (golden_flush_go == mutant_flush_go);
      busy_equal: assert (golden_busy == mutant_busy);
      done_equal: assert (golden_done == mutant_done);
      error_equal: assert (golden_error == mutant_error);
`ifndef LEAVING_ONLY
      start_equal: assert (golden_start == mutant_start);
      flush_request_equal: assert (golden_flush_request == mutant_flush_request);
      flush_seen_equal: assert (golden_flush_seen == mutant_flush_seen);
      flush_ack_seen_equal: assert (golden_flush_ack_seen == mutant_flush_ack_seen);
`endif
`ifdef COMPARE_CORE_ACK
      flush_ack_equal: assert (golden_flush_ack == mutant_flush_ack);
`endif
    end
  end

endmodule
