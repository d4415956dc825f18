`ifndef FLUSH_SENDER
`define FLUSH_SENDER request_sender
`endif
`ifndef FLUSH_RECEIVER
`define FLUSH_RECEIVER request_receiver
`endif

module flush_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic mgmt_clk,
  input  logic mgmt_rst_n,
  input  logic go,
  input  logic flag_seen,
  input  logic flag,
  input  logic flush_done,
  output logic core_reset,
  output logic mgmt_reset,
  output logic flush_request,
  output logic flush_seen,
  output logic start,
  output logic flush_go,
  output logic flush_ack,
  output logic flush_ack_seen,
  output logic busy,
  output logic done,
  output logic error
);

  // resets, functional mode
  reset_sync u_core_reset (
    .clk       (clk),
    .reset_n_in(rst_n),
    .scan_mode (1'b0),
    .reset_out (core_reset)
  );

  reset_sync u_mgmt_reset (
    .clk       (mgmt_clk),
    .reset_n_in(mgmt_rst_n),
    .scan_mode (1'b0),
    .reset_out (mgmt_reset)
  );

  // management side
  `FLUSH_SENDER u_sender (
    .mgmt_clk        (mgmt_clk),
    .mgmt_reset      (mgmt_reset),
    .go              (go),
    .ack             (flush_ack_seen),
    .core_reset_seen (flag_seen),
    .request         (flush_request),
    .busy            (busy),
    .done            (done),
    .error           (error)
  );

  sync_bit u_ack_sync (
    .clk     (mgmt_clk),
    .data_in (flush_ack),
    .data_out(flush_ack_seen)
  );

  // core side
  sync_bit u_request_sync (
    .clk     (clk),
    .data_in (flush_request),
    .data_out(flush_seen)
  );

  `FLUSH_RECEIVER u_receiver (
    .clk        (clk),
    .core_reset (core_reset),
    .request    (flush_seen),
    .blocked    (flag),
    .done       (flush_done),
    .start      (start),
    .working    (flush_go),
    .ack        (flush_ack)
  );

endmodule
