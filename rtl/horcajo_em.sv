module horcajo_em
  import horcajo_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    key_valid,
  input  logic [KEY_BITS-1:0]     key_data,
  output logic                    result_valid,
  output logic                    result_hit,
  output logic [POINTER_BITS-1:0] result_ptr,

  input  logic                    learn_valid,
  input  logic                    learn_op,
  input  logic [KEY_BITS-1:0]     learn_key,
  input  logic [POINTER_BITS-1:0] learn_ptr,
  output logic                    learn_ready,

  input  logic                    mgmt_clk,
  input  logic                    mgmt_rst_n,
  input  logic                    ring_in_valid,
  input  logic                    ring_in_write,
  input  logic [4:0]              ring_in_node,
  input  logic [7:0]              ring_in_addr,
  input  logic [31:0]             ring_in_data,
  input  logic                    ring_in_ack,
  output logic                    ring_out_valid,
  output logic                    ring_out_write,
  output logic [4:0]              ring_out_node,
  output logic [7:0]              ring_out_addr,
  output logic [31:0]             ring_out_data,
  output logic                    ring_out_ack,
  input  logic [4:0]              ring_node_id,

  input  logic                    scan_en,
  input  logic                    scan_mode,
  // scan_in is read only by the chains that are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]              scan_out
);

  logic core_reset;
  logic core_reset_early;
  logic mgmt_reset;

  logic lookup_enable;
  logic learn_enable;

  logic probe_request;
  logic [KEY_BITS-1:0] probe_key;
  logic probe_taken;
  logic [KEY_BITS-1:0] k_key;
  logic k_read;
  logic k_probe;
  logic h_read;
  logic h_probe;
  logic a_read;
  logic a_probe;
  logic r_lookup;
  logic r_lookup_read;
  logic r_probe;

  logic [WAYS*BUCKET_BITS-1:0] h_bucket;
  logic [WAYS*QUOTIENT_BITS-1:0] h_quotient;
  logic [WAYS-1:0] r_hit;
  logic [WAYS*SLOTS-1:0] r_slot_hits;
  logic [WAYS*POINTER_BITS-1:0] r_pointer;
  logic [WAYS*BANK_ROW_BITS-1:0] row;

  logic sweep_active;
  logic [BUCKET_BITS-1:0] sweep_row;
  logic [WAYS-1:0] engine_read;
  logic [WAYS-1:0] engine_write;
  logic [BUCKET_BITS-1:0] engine_bucket;
  logic [WAYS-1:0] loop_take;
  logic [WAYS*BUCKET_BITS-1:0] loop_bucket;
  logic [SLOT_INDEX_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] write_value;
  logic a_flight_hit;
  logic [POINTER_BITS-1:0] a_flight_pointer;
  logic engine_busy;

  logic head_valid;
  logic head_op;
  logic [KEY_BITS-1:0] head_key;
  logic [POINTER_BITS-1:0] head_ptr;
  logic head_pop;
  logic [4:0] queue_level;

  logic software_valid;
  logic software_op;
  logic [KEY_BITS-1:0] software_key;
  logic [POINTER_BITS-1:0] software_ptr;
  logic software_taken;

  logic flush_go;
  logic flush_done;
  logic read_go;
  logic [WAY_BITS-1:0] read_way;
  logic [BUCKET_BITS-1:0] read_bucket;
  logic [SLOT_INDEX_BITS-1:0] read_slot;
  logic read_done;
  logic [SLOT_BITS-1:0] read_slot_data;

  logic count_learn;
  logic count_refresh;
  logic count_delete;
  logic count_delete_miss;
  logic count_move;
  logic count_drop;
  logic [SLOT_BITS-1:0] drop_slot;
  logic [BUCKET_BITS-1:0] drop_bucket;
  logic [WAY_BITS-1:0] drop_way;
  logic snapshot_capture;
  logic [336:0] snapshot_data;

  logic flush_request;
  logic snapshot_request;
  logic software_request;
  logic read_request;
  logic [KEY_BITS-1:0] software_key_held;
  logic software_op_held;
  logic [POINTER_BITS-1:0] software_ptr_held;
  logic [WAY_BITS-1:0] read_way_held;
  logic [BUCKET_BITS-1:0] read_bucket_held;
  logic [SLOT_INDEX_BITS-1:0] read_slot_held;
  logic reset_clear;
  logic lookup_enable_mgmt;
  logic learn_enable_mgmt;
  logic flush_ack;
  logic snapshot_ack;
  logic software_ack;
  logic read_ack;
  logic [SLOT_BITS-1:0] read_data_held;
  logic core_reset_flag;
  logic sweep_status;
  logic busy_status;

  // scan outputs until the chains are stitched
  assign scan_out = '0;

  // resets
  reset_sync #(
    .EARLY_OUTPUT(1'b1)
  ) u_core_reset (
    .clk            (clk),
    .reset_n_in     (rst_n),
    .scan_mode      (scan_mode),
    .reset_out      (core_reset),
    .reset_early_out(core_reset_early)
  );

  reset_sync u_mgmt_reset (
    .clk            (mgmt_clk),
    .reset_n_in     (mgmt_rst_n),
    .scan_mode      (scan_mode),
    .reset_out      (mgmt_reset),
    .reset_early_out()
  );

  // lookup pipeline
  key_stage u_key_stage (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .key_valid    (key_valid),
    .key_data     (key_data),
    .lookup_enable(lookup_enable),
    .sweep_active (sweep_active),
    .probe_request(probe_request),
    .probe_key    (probe_key),
    .probe_taken  (probe_taken),
    .k_key        (k_key),
    .k_read       (k_read),
    .k_probe      (k_probe),
    .h_read       (h_read),
    .h_probe      (h_probe),
    .a_read       (a_read),
    .a_probe      (a_probe),
    .r_lookup     (r_lookup),
    .r_lookup_read(r_lookup_read),
    .r_probe      (r_probe)
  );

  for (genvar way = 0; way < WAYS; way++) begin : gen_way
    way_hash #(
      .WAY(way)
    ) u_hash (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (k_read | k_probe),
      .key     (k_key),
      .bucket  (h_bucket[way*BUCKET_BITS +: BUCKET_BITS]),
      .quotient(h_quotient[way*QUOTIENT_BITS +: QUOTIENT_BITS])
    );

    bank u_bank (
      .clk            (clk),
      .core_reset     (core_reset),
      .scan_en        (scan_en),
      .lookup_read    (h_read | h_probe),
      .lookup_bucket  (h_bucket[way*BUCKET_BITS +: BUCKET_BITS]),
      .lookup_quotient(h_quotient[way*QUOTIENT_BITS +: QUOTIENT_BITS]),
      .compare_load   (a_read),
      .probe_load     (a_probe),
      .sweep_active   (sweep_active),
      .sweep_row      (sweep_row),
      .engine_read    (engine_read[way]),
      .engine_write   (engine_write[way]),
      .engine_bucket  (engine_bucket),
      .loop_take      (loop_take[way]),
      .loop_bucket    (loop_bucket[way*BUCKET_BITS +: BUCKET_BITS]),
      .write_slot     (write_slot),
      .write_value    (write_value),
      .r_hit          (r_hit[way]),
      .r_slot_hits    (r_slot_hits[way*SLOTS +: SLOTS]),
      .r_pointer      (r_pointer[way*POINTER_BITS +: POINTER_BITS]),
      .row_q          (row[way*BANK_ROW_BITS +: BANK_ROW_BITS])
    );
  end

  update_engine u_engine (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_op          (head_op),
    .head_key         (head_key),
    .head_ptr         (head_ptr),
    .head_pop         (head_pop),
    .flush_go         (flush_go),
    .flush_done       (flush_done),
    .read_go          (read_go),
    .read_way         (read_way),
    .read_bucket      (read_bucket),
    .read_slot        (read_slot),
    .read_done        (read_done),
    .read_slot_data   (read_slot_data),
    .probe_request    (probe_request),
    .probe_key        (probe_key),
    .probe_taken      (probe_taken),
    .h_read           (h_read),
    .h_probe          (h_probe),
    .r_probe          (r_probe),
    .h_bucket         (h_bucket),
    .h_quotient       (h_quotient),
    .a_flight_hit     (a_flight_hit),
    .a_flight_pointer (a_flight_pointer),
    .r_hit            (r_hit),
    .r_slot_hits      (r_slot_hits),
    .r_pointer        (r_pointer),
    .row              (row),
    .sweep_active     (sweep_active),
    .sweep_row        (sweep_row),
    .engine_read      (engine_read),
    .engine_write     (engine_write),
    .engine_bucket    (engine_bucket),
    .loop_take        (loop_take),
    .loop_bucket      (loop_bucket),
    .write_slot       (write_slot),
    .write_value      (write_value),
    .engine_busy      (engine_busy),
    .count_learn      (count_learn),
    .count_refresh    (count_refresh),
    .count_delete     (count_delete),
    .count_delete_miss(count_delete_miss),
    .count_move       (count_move),
    .count_drop       (count_drop),
    .drop_slot        (drop_slot),
    .drop_bucket      (drop_bucket),
    .drop_way         (drop_way)
  );

  result_merge u_merge (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .a_read          (a_read),
    .a_flight_hit    (a_flight_hit),
    .a_flight_pointer(a_flight_pointer),
    .r_lookup        (r_lookup),
    .r_lookup_read   (r_lookup_read),
    .r_hit           (r_hit),
    .r_pointer       (r_pointer),
    .result_valid    (result_valid),
    .result_hit      (result_hit),
    .result_ptr      (result_ptr)
  );

  // learn queue
  learn_queue u_queue (
    .clk           (clk),
    .core_reset    (core_reset),
    .ready_reset   (core_reset_early),
    .scan_en       (scan_en),
    .learn_valid   (learn_valid),
    .learn_op      (learn_op),
    .learn_key     (learn_key),
    .learn_ptr     (learn_ptr),
    .learn_ready   (learn_ready),
    .learn_enable  (learn_enable),
    .software_valid(software_valid),
    .software_op   (software_op),
    .software_key  (software_key),
    .software_ptr  (software_ptr),
    .software_taken(software_taken),
    .head_valid    (head_valid),
    .head_op       (head_op),
    .head_key      (head_key),
    .head_ptr      (head_ptr),
    .head_pop      (head_pop),
    .level         (queue_level)
  );

  // management
  core_counters u_counters (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .count_lookup     (result_valid),
    .count_hit        (result_hit),
    .count_learn      (count_learn),
    .count_refresh    (count_refresh),
    .count_delete     (count_delete),
    .count_delete_miss(count_delete_miss),
    .count_move       (count_move),
    .count_drop       (count_drop),
    .drop_slot        (drop_slot),
    .drop_bucket      (drop_bucket),
    .drop_way         (drop_way),
    .queue_level      (queue_level),
    .snapshot_capture (snapshot_capture),
    .snapshot_data    (snapshot_data)
  );

  core_requests u_requests (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .flush_request     (flush_request),
    .snapshot_request  (snapshot_request),
    .software_request  (software_request),
    .read_request      (read_request),
    .software_key_held (software_key_held),
    .software_op_held  (software_op_held),
    .software_ptr_held (software_ptr_held),
    .read_way_held     (read_way_held),
    .read_bucket_held  (read_bucket_held),
    .read_slot_held    (read_slot_held),
    .reset_clear       (reset_clear),
    .lookup_enable_mgmt(lookup_enable_mgmt),
    .learn_enable_mgmt (learn_enable_mgmt),
    .flush_ack         (flush_ack),
    .snapshot_ack      (snapshot_ack),
    .software_ack      (software_ack),
    .read_ack          (read_ack),
    .read_data_held    (read_data_held),
    .core_reset_flag   (core_reset_flag),
    .sweep_status      (sweep_status),
    .busy_status       (busy_status),
    .flush_go          (flush_go),
    .flush_done        (flush_done),
    .read_go           (read_go),
    .read_way          (read_way),
    .read_bucket       (read_bucket),
    .read_slot         (read_slot),
    .read_done         (read_done),
    .read_slot_data    (read_slot_data),
    .software_valid    (software_valid),
    .software_op       (software_op),
    .software_key      (software_key),
    .software_ptr      (software_ptr),
    .software_taken    (software_taken),
    .snapshot_capture  (snapshot_capture),
    .lookup_enable     (lookup_enable),
    .learn_enable      (learn_enable),
    .sweep_active      (sweep_active),
    .engine_busy       (engine_busy)
  );

  mgmt_ring u_ring (
    .mgmt_clk          (mgmt_clk),
    .mgmt_reset        (mgmt_reset),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_node      (ring_in_node),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_in_ack       (ring_in_ack),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_node     (ring_out_node),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .ring_out_ack      (ring_out_ack),
    .ring_node_id      (ring_node_id),
    .flush_request     (flush_request),
    .snapshot_request  (snapshot_request),
    .software_request  (software_request),
    .read_request      (read_request),
    .software_key_held (software_key_held),
    .software_op_held  (software_op_held),
    .software_ptr_held (software_ptr_held),
    .read_way_held     (read_way_held),
    .read_bucket_held  (read_bucket_held),
    .read_slot_held    (read_slot_held),
    .reset_clear       (reset_clear),
    .lookup_enable_mgmt(lookup_enable_mgmt),
    .learn_enable_mgmt (learn_enable_mgmt),
    .flush_ack         (flush_ack),
    .snapshot_ack      (snapshot_ack),
    .software_ack      (software_ack),
    .read_ack          (read_ack),
    .read_data_held    (read_data_held),
    .core_reset_flag   (core_reset_flag),
    .sweep_status      (sweep_status),
    .busy_status       (busy_status),
    .snapshot_data     (snapshot_data)
  );

endmodule
