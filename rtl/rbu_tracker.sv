// Copy tracker. Each slot is free, copying, publishing or done. The tracker
// keeps one free slot reserved for each bank, takes one bank's claim record
// per cycle (oldest first) and queues the slot for the copy engine in that
// order. A finished copy is sent to its bank as a publish or revert, and the
// bank's write marks the slot done: its result is broadcast to the ports, and
// the slot stays done for SLOT_HOLD cycles before it returns to the pool.
module rbu_tracker #(
  parameter int TRACKER_ENTRIES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Reserved slots
  output logic [3:0]       reserve_valid,
  output logic [3:0][4:0]  reserve_slot,

  // Claim records from the banks
  input  logic [3:0]       claim_valid,
  output logic [3:0]       claim_ready,
  input  logic [3:0][4:0]  claim_slot,
  input  logic [3:0][7:0]  claim_row,
  input  logic [3:0]       claim_entry,
  input  logic [3:0][22:0] claim_tag,
  input  logic [3:0][9:0]  claim_size,
  input  logic [3:0][32:0] claim_destination,

  // Copy engine
  output logic             copy_start_valid,
  input  logic             copy_start_ready,
  output logic [4:0]       copy_start_slot,
  output logic [32:0]      copy_start_source,
  output logic [32:0]      copy_start_destination,
  output logic [9:0]       copy_start_size,
  input  logic             copy_done_valid,
  input  logic [4:0]       copy_done_slot,
  input  logic             copy_done_error,

  // Publish or revert to the banks
  output logic [3:0]       publish_valid,
  input  logic [3:0]       publish_taken,
  output logic [4:0]       publish_slot,
  output logic             publish_revert,
  output logic [7:0]       publish_row,
  output logic             publish_entry,
  output logic [22:0]      publish_tag,
  output logic [32:0]      publish_payload,
  input  logic [3:0]       publish_done_valid,
  input  logic [3:0][4:0]  publish_done_slot,
  input  logic [3:0]       publish_done_error,
  input  logic [3:0][32:0] publish_done_address,

  // Slot results for the ports' waiting places
  output logic             release_valid,
  output logic [4:0]       release_slot,
  output logic             release_error,
  output logic [32:0]      release_address,
  output logic [31:0]      slot_done,
  output logic [31:0]      slot_live,

  // Counters and status
  output logic             copy_published,
  output logic             copy_reverted,
  output logic [4:0]       active_copies
);

  localparam int SLOT_HOLD = 8;

  localparam logic [2:0] SLOT_FREE         = 3'd0;
  localparam logic [2:0] SLOT_COPYING      = 3'd1;
  localparam logic [2:0] SLOT_PUBLISH_WAIT = 3'd2;
  localparam logic [2:0] SLOT_PUBLISH_SENT = 3'd3;
  localparam logic [2:0] SLOT_DONE         = 3'd4;

  localparam int RECORD_BITS = 77;

  logic [2:0]             slot_state    [TRACKER_ENTRIES];
  logic [TRACKER_ENTRIES-1:0] slot_reserved;
  logic [TRACKER_ENTRIES-1:0] slot_error;
  logic [RECORD_BITS-1:0] slot_record   [TRACKER_ENTRIES];

  // Claim acceptance, oldest pending claim first
  // A claim that was already pending last cycle is older than a new one;
  // among new claims of one cycle the lower bank goes first.

  logic [3:0]      claim_seen;
  logic [3:0][3:0] claim_age;
  logic [3:0][3:0] claim_older;
  logic [3:0]      claim_pick;
  logic            claim_accept;
  logic [1:0]      claim_bank;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (a == b) begin
          claim_older[a][b] = 1'b0;
        end else if (claim_seen[a] && claim_seen[b]) begin
          claim_older[a][b] = claim_age[a][b];
        end else if (claim_seen[a] != claim_seen[b]) begin
          claim_older[a][b] = claim_seen[a];
        end else begin
          claim_older[a][b] = (a < b);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      claim_pick[b] = claim_valid[b];
      for (int a = 0; a < 4; a++) begin
        if (claim_valid[a] && claim_older[a][b]) begin
          claim_pick[b] = 1'b0;
        end
      end
    end
  end

  assign claim_ready = claim_pick;
  assign claim_accept = (claim_pick != '0);

  always_comb begin
    claim_bank = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (claim_pick[b]) begin
        claim_bank = 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_seen <= '0;
      claim_age <= '0;
    end else begin
      claim_seen <= claim_valid & ~claim_pick;
      claim_age <= claim_older;
    end
  end

  // Accepted claim

  logic [4:0]             accept_slot;
  logic                   read_error;
  logic [RECORD_BITS-1:0] accept_record;

  assign accept_slot = claim_slot[claim_bank];
  assign accept_record = {claim_bank, claim_row[claim_bank], claim_entry[claim_bank], claim_tag[claim_bank],
                          claim_size[claim_bank], claim_destination[claim_bank]};

  // Slot records

  for (genvar s = 0; s < TRACKER_ENTRIES; s++) begin : g_record
    logic record_load;
    logic record_clk;
    logic [RECORD_BITS-1:0] stored;

    assign record_load = claim_accept && (accept_slot == 5'(s));

    rbu_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_load),
      .reset       (!rst_n),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      stored <= accept_record;
    end

    assign slot_record[s] = stored;
  end

  // Free pool and refill of the reserved slots
  // One bank is refilled per cycle, in rotating order, from the lowest free
  // slot that no bank holds.

  logic [TRACKER_ENTRIES-1:0] pool;
  logic                       pool_any;
  logic [4:0]                 pool_slot;
  logic [3:0]                 refill_need;
  logic [3:0]                 refill_pick;
  logic [1:0]                 refill_pointer;
  logic                       refill;
  logic [1:0]                 refill_bank;

  always_comb begin
    for (int s = 0; s < TRACKER_ENTRIES; s++) begin
      pool[s] = (slot_state[s] == SLOT_FREE) && !slot_reserved[s];
    end
  end

  assign pool_any = (pool != '0);

  always_comb begin
    pool_slot = 5'd0;
    for (int s = TRACKER_ENTRIES - 1; s >= 0; s--) begin
      if (pool[s]) begin
        pool_slot = 5'(s);
      end
    end
  end

  assign refill_need = ~reserve_valid | (claim_pick & {4{claim_accept}});

  always_comb begin
    refill_pick = '0;
    refill_bank = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (refill_need[2'(refill_pointer + 2'(k))]) begin
        refill_pick = '0;
        refill_pick[2'(refill_pointer + 2'(k))] = 1'b1;
        refill_bank = 2'(refill_pointer + 2'(k));
      end
    end
  end

  assign refill = pool_any && (refill_need != '0);

  // Reset reserves slots 0 to 3 for banks 0 to 3

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_valid <= '1;
      refill_pointer <= 2'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (refill && refill_pick[b]) begin
          reserve_valid[b] <= 1'b1;
        end else if (claim_accept && claim_pick[b]) begin
          reserve_valid[b] <= 1'b0;
        end
      end
      if (refill) begin
        refill_pointer <= refill_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        reserve_slot[b] <= 5'(b);
      end else if (refill && refill_pick[b]) begin
        reserve_slot[b] <= pool_slot;
      end
    end
  end

  // Copy start queue, in claim order

  logic [4:0] start_queue [TRACKER_ENTRIES];
  logic [4:0] start_head;
  logic [4:0] start_tail;
  logic [4:0] start_count;
  logic       start_pop;

  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (claim_accept && (start_tail == 5'(i))) begin
        start_queue[i] <= accept_slot;
      end
    end
  end

  logic [4:0] start_next;

  always_comb begin
    start_next = '0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (start_head == 5'(i)) begin
        start_next = start_queue[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_head <= '0;
      start_tail <= '0;
      start_count <= '0;
    end else begin
      if (claim_accept) begin
        start_tail <= (start_tail == 5'(TRACKER_ENTRIES - 1)) ? 5'd0 : start_tail + 5'd1;
      end
      if (start_pop) begin
        start_head <= (start_head == 5'(TRACKER_ENTRIES - 1)) ? 5'd0 : start_head + 5'd1;
      end
      start_count <= start_count + 5'(claim_accept) - 5'(start_pop);
    end
  end

  // Record read port, shared by the publish and the copy start
  // A waiting publish has the read port first, because it frees a slot.

  logic [TRACKER_ENTRIES-1:0] publish_wait;
  logic                       publish_any;
  logic [4:0]                 publish_pick;
  logic                       publish_load;
  logic                       publish_held;
  logic [1:0]                 publish_bank;
  logic                       start_load;
  logic [4:0]                 read_slot;
  logic [RECORD_BITS-1:0]     read_record;

  always_comb begin
    for (int s = 0; s < TRACKER_ENTRIES; s++) begin
      publish_wait[s] = (slot_state[s] == SLOT_PUBLISH_WAIT);
    end
  end

  assign publish_any = (publish_wait != '0);

  always_comb begin
    publish_pick = 5'd0;
    for (int s = TRACKER_ENTRIES - 1; s >= 0; s--) begin
      if (publish_wait[s]) begin
        publish_pick = 5'(s);
      end
    end
  end

  assign publish_load = publish_any && !publish_held;
  assign start_load = !publish_load && (start_count != '0) && (!copy_start_valid || copy_start_ready);
  assign start_pop = start_load;
  assign read_slot = publish_load ? publish_pick : start_next;

  always_comb begin
    read_record = '0;
    read_error = 1'b0;
    for (int s = 0; s < TRACKER_ENTRIES; s++) begin
      if (read_slot == 5'(s)) begin
        read_record = slot_record[s];
        read_error = slot_error[s];
      end
    end
  end

  // Record fields

  logic [1:0]  read_bank;
  logic [7:0]  read_row;
  logic        read_entry;
  logic [22:0] read_tag;
  logic [9:0]  read_size;
  logic [32:0] read_destination;
  logic [9:0]  read_fold;

  assign {read_bank, read_row, read_entry, read_tag, read_size, read_destination} = read_record;
  assign read_fold = read_tag[9:0] ^ read_tag[19:10] ^ {7'd0, read_tag[22:20]};

  // Copy start register

  logic start_clk;

  rbu_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_load),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    copy_start_slot <= read_slot;
    copy_start_source <= {read_tag, {read_row, read_bank} ^ read_fold};
    copy_start_destination <= read_destination;
    copy_start_size <= read_size;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_start_valid <= 1'b0;
    end else if (start_load) begin
      copy_start_valid <= 1'b1;
    end else if (copy_start_ready) begin
      copy_start_valid <= 1'b0;
    end
  end

  // Publish register

  logic publish_clk;

  rbu_clock_gate u_publish_gate (
    .clk         (clk),
    .enable      (publish_load),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (publish_clk)
  );

  always_ff @(posedge publish_clk) begin
    publish_bank <= read_bank;
    publish_slot <= read_slot;
    publish_revert <= read_error;
    publish_row <= read_row;
    publish_entry <= read_entry;
    publish_tag <= read_tag;
    if (read_error) begin
      publish_payload <= {23'd0, read_size};
    end else begin
      publish_payload <= read_destination;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      publish_held <= 1'b0;
    end else if (publish_load) begin
      publish_held <= 1'b1;
    end else if (publish_taken[publish_bank]) begin
      publish_held <= 1'b0;
    end
  end

  always_comb begin
    publish_valid = '0;
    publish_valid[publish_bank] = publish_held;
  end

  // Publish written by a bank
  // At most one publish is in a bank's decide stage in any cycle.

  logic        written;
  logic [4:0]  written_slot;
  logic        written_error;
  logic [32:0] written_address;

  always_comb begin
    written = 1'b0;
    written_slot = '0;
    written_error = 1'b0;
    written_address = '0;
    for (int b = 0; b < 4; b++) begin
      if (publish_done_valid[b]) begin
        written = 1'b1;
        written_slot = publish_done_slot[b];
        written_error = publish_done_error[b];
        written_address = publish_done_address[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      copy_published <= 1'b0;
      copy_reverted <= 1'b0;
    end else begin
      release_valid <= written;
      copy_published <= written && !written_error;
      copy_reverted <= written && written_error;
    end
  end

  always_ff @(posedge clk) begin
    if (written) begin
      release_slot <= written_slot;
      release_error <= written_error;
      release_address <= written_address;
    end
  end

  // Done hold
  // A slot leaves the pool for SLOT_HOLD cycles after its write, longer than
  // a decide result takes to reach its port, so no late waiter can see the
  // slot reused.

  logic [SLOT_HOLD-1:0] hold_valid;
  logic [4:0]           hold_slot [SLOT_HOLD];
  logic                 freed;
  logic [4:0]           freed_slot;

  assign freed = hold_valid[SLOT_HOLD-1];
  assign freed_slot = hold_slot[SLOT_HOLD-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= {hold_valid[SLOT_HOLD-2:0], written};
    end
  end

  always_ff @(posedge clk) begin
    hold_slot[0] <= written_slot;
    for (int i = 1; i < SLOT_HOLD; i++) begin
      hold_slot[i] <= hold_slot[i-1];
    end
  end

  // Slot states

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < TRACKER_ENTRIES; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
      slot_reserved <= TRACKER_ENTRIES'(4'b1111);
      slot_error <= '0;
    end else begin
      for (int s = 0; s < TRACKER_ENTRIES; s++) begin
        if (claim_accept && (accept_slot == 5'(s))) begin
          slot_state[s] <= SLOT_COPYING;
          slot_reserved[s] <= 1'b0;
          slot_error[s] <= 1'b0;
        end else if (copy_done_valid && (copy_done_slot == 5'(s))) begin
          slot_state[s] <= SLOT_PUBLISH_WAIT;
          slot_error[s] <= copy_done_error;
        end else if (publish_load && (publish_pick == 5'(s))) begin
          slot_state[s] <= SLOT_PUBLISH_SENT;
        end else if (written && (written_slot == 5'(s))) begin
          slot_state[s] <= SLOT_DONE;
        end else if (freed && (freed_slot == 5'(s))) begin
          slot_state[s] <= SLOT_FREE;
        end
        if (refill && (pool_slot == 5'(s))) begin
          slot_reserved[s] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    slot_done = '0;
    for (int s = 0; s < TRACKER_ENTRIES; s++) begin
      slot_done[s] = (slot_state[s] == SLOT_DONE);
    end
  end

  // Slots that a copying entry may name
  // A claim held in a bank's record counts already, before the tracker takes
  // it. The banks take a copying entry that names any other slot as empty.

  always_comb begin
    slot_live = '0;
    for (int s = 0; s < TRACKER_ENTRIES; s++) begin
      slot_live[s] = (slot_state[s] == SLOT_COPYING) || (slot_state[s] == SLOT_PUBLISH_WAIT) ||
                     (slot_state[s] == SLOT_PUBLISH_SENT);
      for (int b = 0; b < 4; b++) begin
        if (claim_valid[b] && (claim_slot[b] == 5'(s))) begin
          slot_live[s] = 1'b1;
        end
      end
    end
  end

  // Slots not free

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_copies <= '0;
    end else begin
      active_copies <= active_copies + 5'(claim_accept) - 5'(freed);
    end
  end

  // Assertions
  // The checks start at the first reset, because until then the flops and
  // the reset synchronizer still hold their power-up values.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A claim uses the slot reserved for its bank
  for (genvar b = 0; b < 4; b++) begin : g_claim_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !claim_valid[b] || (reserve_valid[b] && (reserve_slot[b] == claim_slot[b])));
  end

  // Slot events arrive only in the state that expects them
  logic [2:0] copy_done_state;
  logic [2:0] written_state;
  logic [2:0] accept_state;
  logic       accept_reserved;

  always_comb begin
    copy_done_state = SLOT_FREE;
    written_state = SLOT_FREE;
    accept_state = SLOT_DONE;
    accept_reserved = 1'b0;
    for (int s = 0; s < TRACKER_ENTRIES; s++) begin
      if (copy_done_slot == 5'(s)) begin
        copy_done_state = slot_state[s];
      end
      if (written_slot == 5'(s)) begin
        written_state = slot_state[s];
      end
      if (accept_slot == 5'(s)) begin
        accept_state = slot_state[s];
        accept_reserved = slot_reserved[s];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !copy_done_valid || (copy_done_state == SLOT_COPYING));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !written || (written_state == SLOT_PUBLISH_SENT));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !claim_accept || ((accept_state == SLOT_FREE) && accept_reserved));

  // One publish at a time in the banks' decide stages
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (publish_done_valid & (publish_done_valid - 4'd1)) == 4'd0);

endmodule
