// Forwarding table bank. Every operation on the bank's rows passes one
// pipeline: issue (publish, then AHB, then port requests), a precompute cycle
// while the macro reads, and a decide cycle that compares both entries of the
// row and, for a CAS, claim, publish or AHB write, writes the whole row back
// in the macro's next cycle. The operation issued in a writing decide cycle
// loses its read to the write and reads again from the precompute stage one
// cycle later, and the operation already reading takes the written entry from
// the write register (row bypass), so no update is ever lost.
module rbu_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Port requests from the crossbar
  input  logic        request_valid,
  output logic        request_space,
  input  logic [1:0]  request_port,
  input  logic [3:0]  request_place,
  input  logic        request_cas,
  input  logic [7:0]  request_row,
  input  logic [22:0] request_tag,
  input  logic [32:0] request_operand,

  // Publish or revert from the tracker
  input  logic        publish_valid,
  output logic        publish_taken,
  input  logic [4:0]  publish_slot,
  input  logic        publish_revert,
  input  logic [7:0]  publish_row,
  input  logic        publish_entry,
  input  logic [22:0] publish_tag,
  input  logic [32:0] publish_payload,

  // Slot reserved for this bank, and the slots that copying entries may name
  input  logic        reserve_valid,
  input  logic [4:0]  reserve_slot,
  input  logic [31:0] slot_live,

  // Claim record to the tracker, held until taken
  output logic        claim_valid,
  input  logic        claim_ready,
  output logic [4:0]  claim_slot,
  output logic [7:0]  claim_row,
  output logic        claim_entry,
  output logic [22:0] claim_tag,
  output logic [9:0]  claim_size,
  output logic [32:0] claim_destination,
  output logic        claim_pulse,

  // Publish or revert written
  output logic        publish_done_valid,
  output logic [4:0]  publish_done_slot,
  output logic        publish_done_error,
  output logic [32:0] publish_done_address,

  // AHB table access
  input  logic        table_valid,
  output logic        table_taken,
  input  logic [7:0]  table_row,
  input  logic        table_entry,
  input  logic        table_read,
  input  logic [1:0]  table_expected,
  input  logic [63:0] table_data,
  output logic        table_done_valid,
  output logic        table_done_refused,
  output logic [63:0] table_done_data,

  // Result to the requesting port
  output logic        result_valid,
  output logic [1:0]  result_port,
  output logic [3:0]  result_place,
  output logic        result_wait,
  output logic        result_park,
  output logic [1:0]  result_status,
  output logic        result_new_address,
  output logic [32:0] result_address,

  // To-space window
  input  logic        window_commit,
  input  logic [32:0] window_base,
  input  logic [32:0] window_limit,
  output logic [32:0] window_pointer
);

  localparam logic [1:0] STATE_EMPTY     = 2'd0;
  localparam logic [1:0] STATE_FREE      = 2'd1;
  localparam logic [1:0] STATE_COPYING   = 2'd2;
  localparam logic [1:0] STATE_FORWARDED = 2'd3;

  localparam logic [1:0] STATUS_HEALED = 2'd0;
  localparam logic [1:0] STATUS_WON    = 2'd1;
  localparam logic [1:0] STATUS_LOST   = 2'd2;
  localparam logic [1:0] STATUS_SLOW   = 2'd3;

  localparam int QUEUE_DEPTH = 2;

  // Macro input flops, and the write row as a mux of the write register
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_row;
  logic [127:0] macro_write_data;
  logic [127:0] macro_read_data;
  logic [127:0] write_row;
  logic [63:0]  write_entry;
  logic         write_upper;

  // Precompute stage
  logic         pre_valid;
  logic         pre_port;
  logic         pre_publish;
  logic         pre_table;
  logic         pre_cas;
  logic         pre_revert;
  logic         pre_read;
  logic         pre_entry;
  logic [1:0]   pre_expected;
  logic [7:0]   pre_row;
  logic [22:0]  pre_tag;
  logic [4:0]   pre_slot;
  logic [1:0]   pre_port_index;
  logic [3:0]   pre_place;
  logic [63:0]  pre_data;

  // Decide stage
  logic         decide_valid;
  logic         decide_port;
  logic         decide_publish;
  logic         decide_table;
  logic         decide_cas;
  logic         decide_revert;
  logic         decide_read;
  logic         decide_entry;
  logic [1:0]   decide_expected;
  logic         bypass_low;
  logic         bypass_high;
  logic         decide_new_copying;
  logic [7:0]   decide_row;
  logic [22:0]  decide_tag;
  logic [4:0]   decide_slot;
  logic [1:0]   decide_port_index;
  logic [3:0]   decide_place;
  logic [63:0]  decide_new_entry;

  // Request queue
  logic [QUEUE_DEPTH-1:0] queue_used;
  logic [1:0]             queue_count;
  logic                   queue_head;
  logic                   queue_tail;
  logic [70:0]            queue_entry    [QUEUE_DEPTH];

  // Window
  logic [32:0]  window_room;
  logic         bump_pending;

  // Macro

  rbu_sram_256x128 u_table (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_row),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

  // Issue selection
  // The issue decision never waits for the decide result. An operation
  // issued while the decide stage writes is held in the precompute stage and
  // reads again in the next cycle (reread), which costs the same cycle as
  // holding the issue back would.

  logic        write_now;
  logic        reread;
  logic        queue_empty;
  logic        port_candidate;
  logic        issue_publish;
  logic        issue_table;
  logic        issue_port;
  logic        issue_any;
  logic        candidate_any;
  logic        push;
  logic        pop;

  logic [1:0]  select_port_index;
  logic [3:0]  select_place;
  logic        select_cas;
  logic [7:0]  select_row;
  logic [22:0] select_tag;
  logic [32:0] select_operand;
  logic [7:0]  issue_row;

  // The taken flags are registered to keep the decide result inside the
  // bank, so the tracker and the crossbar drop their offer one cycle late.
  // The bank ignores the offer in that cycle.

  logic publish_offered;
  logic table_offered;

  assign publish_offered = publish_valid && !publish_taken;
  assign table_offered = table_valid && !table_taken;

  assign queue_empty = (queue_count == 2'd0);
  assign port_candidate = !queue_empty || request_valid;
  assign candidate_any = publish_offered || table_offered || port_candidate;

  assign reread = pre_valid && macro_write;
  assign issue_publish = publish_offered && !reread;
  assign issue_table = table_offered && !publish_offered && !reread;
  assign issue_port = port_candidate && !publish_offered && !table_offered && !reread;
  assign issue_any = issue_publish || issue_table || issue_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      publish_taken <= 1'b0;
      table_taken <= 1'b0;
    end else begin
      publish_taken <= issue_publish;
      table_taken <= issue_table;
    end
  end

  assign push = request_valid && !(issue_port && queue_empty);
  assign pop = issue_port && !queue_empty;

  always_comb begin
    if (queue_empty) begin
      select_port_index = request_port;
      select_place = request_place;
      select_cas = request_cas;
      select_row = request_row;
      select_tag = request_tag;
      select_operand = request_operand;
    end else begin
      {select_port_index, select_place, select_cas, select_row, select_tag, select_operand} = queue_entry[queue_head];
    end
  end

  always_comb begin
    if (publish_offered) begin
      issue_row = publish_row;
    end else if (table_offered) begin
      issue_row = table_row;
    end else begin
      issue_row = select_row;
    end
  end

  // Request queue
  // An incoming request is always written at the tail; the tail only moves
  // when the request was not issued straight away. This keeps the late write
  // decision off the entries' clock gates. The space flag counts every
  // incoming request as pushed and no entry as popped, so it needs no
  // decide result either.

  logic [QUEUE_DEPTH-1:0] queue_clk;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic queue_load;

    assign queue_load = request_valid && (queue_tail == 1'(i)) && !queue_used[i];

    rbu_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load),
      .reset       (!rst_n),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    logic [70:0] stored;

    always_ff @(posedge queue_clk[i]) begin
      stored <= {request_port, request_place, request_cas, request_row, request_tag, request_operand};
    end

    assign queue_entry[i] = stored;
  end

  logic [QUEUE_DEPTH-1:0] queue_used_next;

  always_comb begin
    queue_used_next = queue_used;
    if (pop) begin
      queue_used_next[queue_head] = 1'b0;
    end
    if (push) begin
      queue_used_next[queue_tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_used <= '0;
      queue_count <= 2'd0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      request_space <= 1'b1;
    end else begin
      queue_used <= queue_used_next;
      queue_count <= queue_count + 2'(push) - 2'(pop);
      if (pop) begin
        queue_head <= !queue_head;
      end
      if (push) begin
        queue_tail <= !queue_tail;
      end
      request_space <= (queue_count == 2'd0) || ((queue_count == 2'd1) && !request_valid);
    end
  end

  // Precompute stage
  // The stage's data is loaded whenever some operation is offered and the
  // stage is not holding an operation for its second read.

  logic pre_clk;
  logic pre_load;

  assign pre_load = candidate_any && !reread;

  rbu_clock_gate u_pre_gate (
    .clk         (clk),
    .enable      (pre_load),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (pre_clk)
  );

  always_ff @(posedge pre_clk) begin
    pre_port <= !publish_offered && !table_offered;
    pre_publish <= publish_offered;
    pre_table <= !publish_offered && table_offered;
    pre_cas <= select_cas;
    pre_revert <= publish_revert;
    pre_read <= table_read;
    pre_expected <= table_expected;
    pre_row <= issue_row;
    pre_slot <= publish_slot;
    pre_port_index <= select_port_index;
    pre_place <= select_place;
    if (publish_offered) begin
      pre_entry <= publish_entry;
      pre_tag <= publish_tag;
      pre_data <= {31'd0, publish_payload};
    end else if (table_offered) begin
      pre_entry <= table_entry;
      pre_tag <= select_tag;
      pre_data <= table_data;
    end else begin
      pre_entry <= 1'b0;
      pre_tag <= select_tag;
      pre_data <= {31'd0, select_operand};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
    end else begin
      pre_valid <= issue_any || reread;
    end
  end

  // New entry of a CAS, publish, revert or AHB write

  logic [63:0] pre_new_entry;

  always_comb begin
    if (pre_table) begin
      pre_new_entry = pre_data;
    end else if (pre_publish && pre_revert) begin
      pre_new_entry = {STATE_FREE, pre_tag, pre_data[38:0]};
    end else begin
      pre_new_entry = {STATE_FORWARDED, pre_tag, 6'd0, pre_data[32:0]};
    end
  end

  // Decide stage registers
  // The precompute stage moves on only when the macro read its row at this
  // edge, that is when the macro's flops held no write.

  logic decide_clk;
  logic advance;

  assign advance = pre_valid && !macro_write;

  rbu_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_port <= pre_port;
    decide_publish <= pre_publish;
    decide_table <= pre_table;
    decide_cas <= pre_cas;
    decide_revert <= pre_revert;
    decide_read <= pre_read;
    decide_entry <= pre_entry;
    decide_expected <= pre_expected;
    decide_row <= pre_row;
    decide_tag <= pre_tag;
    decide_slot <= pre_slot;
    decide_port_index <= pre_port_index;
    decide_place <= pre_place;
    decide_new_entry <= pre_new_entry;
    decide_new_copying <= (pre_data[63:62] == STATE_COPYING);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= advance;
    end
  end

  // Row as the operation ahead left it
  // The operation that decided one cycle earlier has its write in the macro's
  // input flops, and the macro takes it only at the next edge. Only the entry
  // it wrote can differ from the macro: its other entry came from a read that
  // no write followed, so the bypass takes one entry from the write register,
  // with a select flop for each half to keep the fanout down.

  logic [127:0] row;
  logic [63:0]  entry0;
  logic [63:0]  entry1;

  assign entry0 = bypass_low ? write_entry : macro_read_data[63:0];
  assign entry1 = bypass_high ? write_entry : macro_read_data[127:64];
  assign row = {entry1, entry0};

  // Compare both entries

  logic [1:0]  state0;
  logic [1:0]  state1;
  logic [38:0] payload0;
  logic [38:0] payload1;
  logic        match0;
  logic        match1;
  logic        hit;
  logic [1:0]  state;
  logic [32:0] payload;

  // An entry that reads copying for a slot the tracker no longer holds is
  // left over from before a reset (or from power-up), and every operation
  // takes it as empty. Its slot number may already belong to a new copy.

  logic live0;
  logic live1;

  assign live0 = slot_live[entry0[4:0]];
  assign live1 = slot_live[entry1[4:0]];
  assign state0 = ((entry0[63:62] == STATE_COPYING) && !live0) ? STATE_EMPTY : entry0[63:62];
  assign state1 = ((entry1[63:62] == STATE_COPYING) && !live1) ? STATE_EMPTY : entry1[63:62];
  assign payload0 = entry0[38:0];
  assign payload1 = entry1[38:0];
  assign match0 = (state0 != STATE_EMPTY) && (entry0[61:39] == decide_tag);
  assign match1 = (state1 != STATE_EMPTY) && (entry1[61:39] == decide_tag);
  assign hit = match0 || match1;
  assign state = match0 ? state0 : state1;
  assign payload = match0 ? payload0[32:0] : payload1[32:0];

  // Size and window test of both entries, ahead of the match

  logic        room_large;
  logic        size_ok0;
  logic        size_ok1;
  logic        fits0;
  logic        fits1;
  logic        claimable0;
  logic        claimable1;
  logic        claimable;
  logic        slot_available;

  // Room as the held claim leaves it. The pointer moves a cycle late, but
  // the park or slow answer in that cycle must already see the smaller room.
  logic [32:0] room;

  assign room = bump_pending ? (window_room - {23'd0, claim_size}) : window_room;
  assign room_large = (room[32:10] != '0);
  assign size_ok0 = (payload0[38:10] == '0) && (payload0[9:0] != '0) && (payload0[9:0] <= 10'd512);
  assign size_ok1 = (payload1[38:10] == '0) && (payload1[9:0] != '0) && (payload1[9:0] <= 10'd512);
  assign fits0 = room_large || (payload0[9:0] <= room[9:0]);
  assign fits1 = room_large || (payload1[9:0] <= room[9:0]);
  assign claimable0 = size_ok0 && fits0;
  assign claimable1 = size_ok1 && fits1;
  assign claimable = match0 ? claimable0 : claimable1;
  assign slot_available = reserve_valid && !claim_valid;

  // Decide

  logic        found_free;
  logic        found_copying;
  logic        found_forwarded;
  logic        claim;
  logic        park;
  logic        cas_won;
  logic [1:0]  table_state;
  logic        table_refused;
  logic        table_write;

  assign found_free = hit && (state == STATE_FREE);
  assign found_copying = hit && (state == STATE_COPYING);
  assign found_forwarded = hit && (state == STATE_FORWARDED);

  assign claim = decide_valid && decide_port && !decide_cas && found_free && claimable && slot_available;
  assign park = decide_port && !decide_cas && found_free && claimable && !slot_available;
  assign cas_won = decide_port && decide_cas && found_free;

  // Port write, per entry ahead of the match, so only the final select
  // waits for the tag compare
  logic writes0;
  logic writes1;
  logic port_write;

  assign writes0 = (state0 == STATE_FREE) && (decide_cas || (claimable0 && slot_available));
  assign writes1 = (state1 == STATE_FREE) && (decide_cas || (claimable1 && slot_available));
  assign port_write = decide_port && (match0 ? writes0 : (match1 && writes1));

  assign table_state = decide_entry ? state1 : state0;
  assign table_refused = (table_state != decide_expected) || (table_state == STATE_COPYING) || decide_new_copying;
  assign table_write = decide_table && !decide_read && !table_refused;

  assign write_now = decide_valid && (decide_publish || table_write || port_write);

  // New row: the written entry takes the new value, the other keeps the row

  logic        write_high;
  logic [63:0] new_entry;
  logic [63:0] claim_entry_value;

  assign claim_entry_value = {STATE_COPYING, decide_tag, 34'd0, reserve_slot};
  assign new_entry = (decide_port && !decide_cas) ? claim_entry_value : decide_new_entry;
  assign write_high = decide_port ? !match0 : decide_entry;

  // Macro inputs
  // A held operation reads again ahead of any new issue.

  logic same_row_next;

  assign same_row_next = (pre_row == decide_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      bypass_low <= 1'b0;
      bypass_high <= 1'b0;
    end else begin
      macro_enable <= write_now || reread || candidate_any;
      macro_write <= write_now;
      bypass_low <= write_now && same_row_next && !write_high;
      bypass_high <= write_now && same_row_next && write_high;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      macro_row <= decide_row;
    end else if (reread) begin
      macro_row <= pre_row;
    end else begin
      macro_row <= issue_row;
    end
  end

  // Write register
  // The row is kept as read and the new entry beside it, so the late entry
  // select drives one flop instead of 128 data muxes. The macro takes the
  // merged row from this register in the next cycle.

  logic write_clk;

  rbu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (decide_valid),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= row;
    write_entry <= new_entry;
    write_upper <= write_high;
  end

  assign macro_write_data = write_upper ? {write_entry, write_row[63:0]} : {write_row[127:64], write_entry};

  // Result to the port

  logic        result_wait_next;
  logic        result_park_next;
  logic [1:0]  result_status_next;
  logic        result_new_address_next;
  logic [32:0] result_address_next;

  always_comb begin
    result_wait_next = 1'b0;
    result_park_next = 1'b0;
    result_status_next = STATUS_SLOW;
    result_new_address_next = 1'b0;
    result_address_next = {28'd0, payload[4:0]};
    if (found_forwarded) begin
      result_status_next = decide_cas ? STATUS_LOST : STATUS_HEALED;
      result_new_address_next = 1'b1;
      result_address_next = payload[32:0];
    end else if (found_copying) begin
      result_wait_next = 1'b1;
    end else if (cas_won) begin
      result_status_next = STATUS_WON;
      result_new_address_next = 1'b1;
      result_address_next = decide_new_entry[32:0];
    end else if (park) begin
      result_park_next = 1'b1;
    end else if (found_free && claimable) begin
      result_wait_next = 1'b1;
      result_address_next = {28'd0, reserve_slot};
    end
  end

  logic result_clk;

  rbu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (decide_valid),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_port <= decide_port_index;
    result_place <= decide_place;
    result_wait <= result_wait_next;
    result_park <= result_park_next;
    result_status <= result_status_next;
    result_new_address <= result_new_address_next;
    result_address <= result_address_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= decide_valid && decide_port;
    end
  end

  // AHB access decided
  // The registers capture the entry straight from the decide stage.

  assign table_done_valid = decide_valid && decide_table;
  assign table_done_refused = !decide_read && table_refused;
  assign table_done_data = decide_entry ? {state1, entry1[61:0]} : {state0, entry0[61:0]};

  // Publish written
  // A publish always writes, so this is known from the stage's flops.

  assign publish_done_valid = decide_valid && decide_publish;
  assign publish_done_slot = decide_slot;
  assign publish_done_error = decide_revert;
  assign publish_done_address = decide_new_entry[32:0];

  // Claim record
  // The record flops follow the decide stage while no claim is held, so the
  // late claim decision only sets the valid flag.

  logic claim_clk;

  rbu_clock_gate u_claim_gate (
    .clk         (clk),
    .enable      (!claim_valid),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (claim_clk)
  );

  always_ff @(posedge claim_clk) begin
    claim_slot <= reserve_slot;
    claim_row <= decide_row;
    claim_entry <= !match0;
    claim_tag <= decide_tag;
    claim_size <= payload[9:0];
    claim_destination <= window_pointer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
      claim_pulse <= 1'b0;
    end else begin
      claim_valid <= claim || (claim_valid && !claim_ready);
      claim_pulse <= claim;
    end
  end

  // Window and bump allocation
  // The pointer moves one cycle after the claim, from the held record. The
  // next claim can decide no earlier than the cycle after the record is
  // taken, so it always sees the moved pointer. A commit in the claim's cycle
  // cancels the move, because that claim used the old window.

  logic [32:0] window_span;

  assign window_span = window_limit - window_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_pointer <= '0;
      window_room <= '0;
      bump_pending <= 1'b0;
    end else begin
      bump_pending <= claim && !window_commit;
      if (window_commit) begin
        window_pointer <= window_base;
        if (window_limit >= window_base) begin
          window_room <= window_span;
        end else begin
          window_room <= '0;
        end
      end else if (bump_pending) begin
        window_pointer <= window_pointer + {23'd0, claim_size};
        window_room <= room;
      end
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

  // An operation leaves the precompute stage only after the macro read its row
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !advance || (macro_enable && !macro_write && (macro_row == pre_row)));

  // The bypass never takes both entries
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(bypass_low && bypass_high));

  // Claims are at least two cycles apart, so the delayed bump is always seen
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !claim || (!bump_pending && !claim_valid));

  // A publish finds its entry copying for its own slot
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(decide_valid && decide_publish) ||
      (((decide_entry ? state1 : state0) == STATE_COPYING) &&
       ((decide_entry ? payload1[4:0] : payload0[4:0]) == decide_slot)));

  // The crossbar offers a request only while the queue has room
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !request_valid || request_space);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !push || !queue_used[queue_tail]);

  // A claim never overdraws the window
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !bump_pending || (window_room >= {23'd0, claim_size}));

endmodule
