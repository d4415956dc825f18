module learn_queue
  import horcajo_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    ready_reset,
  input  logic                    scan_en,
  input  logic                    learn_valid,
  input  logic                    learn_op,
  input  logic [KEY_BITS-1:0]     learn_key,
  input  logic [POINTER_BITS-1:0] learn_ptr,
  output logic                    learn_ready,
  input  logic                    learn_enable,
  input  logic                    software_valid,
  input  logic                    software_op,
  input  logic [KEY_BITS-1:0]     software_key,
  input  logic [POINTER_BITS-1:0] software_ptr,
  output logic                    software_taken,
  output logic                    head_valid,
  output logic                    head_op,
  output logic [KEY_BITS-1:0]     head_key,
  output logic [POINTER_BITS-1:0] head_ptr,
  input  logic                    head_pop,
  output logic [4:0]              level
);

  localparam int ENTRY_BITS = 1 + POINTER_BITS + KEY_BITS;
  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;

  logic                   ready_q;
  logic                   software_slot_q;
  logic                   input_valid_q;
  logic [ENTRY_BITS-1:0]  input_entry_q;
  logic [4:0]             level_q;
  logic [3:0]             stored_q;
  logic [STORE_DEPTH-1:0] write_select_q;
  logic [STORE_DEPTH-1:0] read_select_q;
  logic                   head_valid_q;
  logic [ENTRY_BITS-1:0]  head_q;

  logic                   port_accept;
  logic                   input_load;
  logic                   full_next;
  logic                   software_next;
  logic                   input_clock;
  logic [ENTRY_BITS-1:0]  offered_entry;
  logic                   store_empty;
  logic                   head_from_store;
  logic                   head_from_input;
  logic                   head_load;
  logic                   head_clock;
  logic                   store_write;
  logic [ENTRY_BITS-1:0]  masked_entry [STORE_DEPTH];
  logic [ENTRY_BITS-1:0]  store_head;

  // admission
  assign port_accept = learn_valid & ready_q;
  assign input_load = port_accept | software_slot_q;

  // every request that the engine has not taken counts, the one in the input register included
  assign full_next = !head_pop & ((level_q == 5'(QUEUE_DEPTH)) | ((level_q == 5'(QUEUE_DEPTH - 1)) & input_load));

  // a software request gets the next cycle to itself with learn_ready low, whether learn is enabled or not
  assign software_next = software_valid & !software_slot_q & !full_next;

  // the head register is refilled from the store, or from the input register when both are empty
  // the input skips the store only into an empty head, so the store's write does not wait for the engine's pop
  assign store_empty = stored_q == 4'd0;
  assign head_from_store = (!head_valid_q | head_pop) & !store_empty;
  assign head_from_input = !head_valid_q & store_empty & input_valid_q;
  assign head_load = head_from_store | head_from_input;
  assign store_write = input_valid_q & !head_from_input;

  // ready_reset rises one edge ahead of core_reset, so learn_ready is already 0 at the edge that clears the queue
  always_ff @(posedge clk) begin
    if (ready_reset | core_reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= learn_enable & !full_next & !software_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      software_slot_q <= 1'b0;
      input_valid_q <= 1'b0;
      level_q <= '0;
      stored_q <= '0;
      head_valid_q <= 1'b0;
      write_select_q <= STORE_DEPTH'(1);
      read_select_q <= STORE_DEPTH'(1);
    end else begin
      software_slot_q <= software_next;
      input_valid_q <= input_load;
      level_q <= level_q + 5'(input_load) - 5'(head_pop);
      stored_q <= stored_q + 4'(store_write) - 4'(head_from_store);
      head_valid_q <= (head_valid_q & !head_pop) | head_load;
      if (store_write) begin
        write_select_q <= {write_select_q[STORE_DEPTH-2:0], write_select_q[STORE_DEPTH-1]};
      end
      if (head_from_store) begin
        read_select_q <= {read_select_q[STORE_DEPTH-2:0], read_select_q[STORE_DEPTH-1]};
      end
    end
  end

  // input register at the west edge
  assign offered_entry = software_slot_q ? {software_op, software_ptr, software_key} : {learn_op, learn_ptr, learn_key};

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_entry_q <= offered_entry;
  end

  // store
  for (genvar index = 0; index < STORE_DEPTH; index++) begin : gen_entry
    logic                  entry_load;
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry_q;

    assign entry_load = store_write & write_select_q[index];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= input_entry_q;
    end

    assign masked_entry[index] = read_select_q[index] ? entry_q : '0;
  end

  always_comb begin
    store_head = '0;
    for (int index = 0; index < STORE_DEPTH; index++) begin
      store_head = store_head | masked_entry[index];
    end
  end

  // head register
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_q <= store_empty ? input_entry_q : store_head;
  end

  assign learn_ready = ready_q;
  assign software_taken = software_slot_q;
  assign level = level_q;
  assign head_valid = head_valid_q;
  assign head_op = head_q[ENTRY_BITS-1];
  assign head_ptr = head_q[KEY_BITS+:POINTER_BITS];
  assign head_key = head_q[KEY_BITS-1:0];

  // the engine pops only a valid head
  pop_needs_head: assert property (@(posedge clk) disable iff (core_reset) head_pop |-> head_valid_q);
  store_has_room: assert property (@(posedge clk) disable iff (core_reset) store_write |-> stored_q < 4'(STORE_DEPTH));

endmodule
