// Core port. A request is taken into the input register together with a
// place of the request table, reads its bitmap row in the next cycle, and is
// either answered locally or sent to its bank through a small queue. Every
// answer (local, from a bank, or from a tracker slot when the copy is
// published) is written into the request's own place, and the response
// register takes one ready place per cycle, oldest first. A check parked for
// want of a tracker slot replays through the input register once its bank
// holds a reserved slot again.
module rbu_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Core requests and responses
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [1:0]       req_op,
  input  logic [63:0]      req_ref,
  input  logic [63:0]      req_operand,
  input  logic [7:0]       req_tag,
  output logic             rsp_valid,
  output logic [63:0]      rsp_ref,
  output logic [7:0]       rsp_tag,
  output logic [1:0]       rsp_status,

  // Control
  input  logic             enable,
  input  logic [3:0]       good_color,
  input  logic [11:0]      heap_base,
  input  logic             bitmap_write,
  input  logic [7:0]       bitmap_row,
  input  logic [127:0]     bitmap_data,

  // Bank request to the crossbar
  output logic             bank_request_valid,
  input  logic             bank_request_grant,
  output logic [1:0]       bank_request_bank,
  output logic [3:0]       bank_request_place,
  output logic             bank_request_cas,
  output logic [7:0]       bank_request_row,
  output logic [22:0]      bank_request_tag,
  output logic [32:0]      bank_request_operand,

  // Bank results, one channel per bank
  input  logic [3:0]       result_valid,
  input  logic [3:0][3:0]  result_place,
  input  logic [3:0]       result_wait,
  input  logic [3:0]       result_park,
  input  logic [3:0][1:0]  result_status,
  input  logic [3:0]       result_new_address,
  input  logic [3:0][32:0] result_address,

  // Tracker
  input  logic [3:0]       reserve_valid,
  input  logic             release_valid,
  input  logic [4:0]       release_slot,
  input  logic             release_error,
  input  logic [32:0]      release_address,
  input  logic [31:0]      slot_done,
  input  logic [31:0]      slot_live
);

  localparam int PLACES = 16;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [2:0] PLACE_FREE  = 3'd0;
  localparam logic [2:0] PLACE_PIPE  = 3'd1;
  localparam logic [2:0] PLACE_WAIT  = 3'd2;
  localparam logic [2:0] PLACE_PARK  = 3'd3;
  localparam logic [2:0] PLACE_READY = 3'd4;

  localparam logic [1:0] STATUS_HEALED = 2'd0;
  localparam logic [1:0] STATUS_LOST   = 2'd2;
  localparam logic [1:0] STATUS_SLOW   = 2'd3;

  // Request table state
  logic [2:0]  place_state  [PLACES];
  logic [4:0]  place_slot   [PLACES];
  logic [1:0]  place_status [PLACES];
  logic        place_cas    [PLACES];
  logic [7:0]  place_tag    [PLACES];
  logic [63:0] place_ref    [PLACES];
  logic [PLACES-1:0] place_busy;
  logic [PLACES-1:0] place_ready;
  logic [PLACES-1:0] place_replay;

  // Input register
  logic        in_valid;
  logic        in_read_issued;
  logic        in_replay;
  logic [3:0]  in_place;
  logic [1:0]  in_op;
  logic [63:0] in_ref;
  logic [47:0] in_operand;
  logic [7:0]  in_tag;

  // Bitmap lookup stage
  logic        lookup_valid;
  logic [3:0]  lookup_place;
  logic        lookup_cas;
  logic        lookup_replay;
  logic        lookup_slow;
  logic        lookup_healed;
  logic [6:0]  lookup_bit;
  logic [1:0]  lookup_bank;
  logic [7:0]  lookup_row;
  logic [22:0] lookup_tag;
  logic [32:0] lookup_operand;

  // Bank request queue
  logic [QUEUE_DEPTH-1:0] queue_used;
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic [2:0]             queue_count;
  logic [70:0]            queue_entry [QUEUE_DEPTH];

  // Bitmap macro inputs
  logic         bitmap_enable;
  logic         bitmap_write_flop;
  logic [7:0]   bitmap_address;
  logic [127:0] bitmap_read_data;

  // Free place, lowest first

  logic       place_available;
  logic [3:0] free_place;

  assign place_available = (place_busy != '1);

  always_comb begin
    free_place = 4'd0;
    for (int i = PLACES - 1; i >= 0; i--) begin
      if (!place_busy[i]) begin
        free_place = 4'(i);
      end
    end
  end

  // Ages: age[a][b] for a < b is set while place a is older than place b

  logic [PLACES-1:0][PLACES-1:0] age;
  logic [PLACES-1:0][PLACES-1:0] older;

  always_comb begin
    for (int a = 0; a < PLACES; a++) begin
      for (int b = 0; b < PLACES; b++) begin
        if (a < b) begin
          older[a][b] = age[a][b];
        end else if (a > b) begin
          older[a][b] = !age[b][a];
        end else begin
          older[a][b] = 1'b0;
        end
      end
    end
  end

  // Oldest ready place

  logic [PLACES-1:0] response_pick;
  logic              response_any;

  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      response_pick[i] = place_ready[i];
      for (int j = 0; j < PLACES; j++) begin
        if (place_ready[j] && older[j][i]) begin
          response_pick[i] = 1'b0;
        end
      end
    end
  end

  assign response_any = (place_ready != '0);

  // Parked check whose bank holds a slot again, lowest place first
  // The candidates are registered, which keeps the tracker's reserve flags
  // off the response path. Only an injection moves a place out of park, so a
  // registered candidate is still parked unless it was injected at this edge.

  logic [PLACES-1:0] replay_ready;
  logic [PLACES-1:0] replay_pick;
  logic              replay_any;

  always_comb begin
    replay_pick = '0;
    for (int i = PLACES - 1; i >= 0; i--) begin
      if (replay_ready[i]) begin
        replay_pick = '0;
        replay_pick[i] = 1'b1;
      end
    end
  end

  assign replay_any = (replay_ready != '0);

  // Acceptance
  // Everything here comes from flops. The queue must hold every request
  // already between the input register and itself, counting no pop.

  logic in_free;
  logic queue_room;
  logic replay_turn;
  logic inject;
  logic accept;
  logic respond;

  assign in_free = !in_valid || in_read_issued;
  assign queue_room = (queue_count + 3'(lookup_valid) + 3'(in_valid)) < 3'(QUEUE_DEPTH);
  assign inject = replay_any && (replay_turn || !response_any) && in_free && queue_room;
  assign req_ready = rst_n && in_free && queue_room && place_available && !inject;
  assign accept = req_valid && req_ready;
  assign respond = response_any && !inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_turn <= 1'b0;
    end else if (inject) begin
      replay_turn <= 1'b0;
    end else if (replay_any) begin
      replay_turn <= 1'b1;
    end
  end

  // Table read port, shared by the response and the replay

  logic [PLACES-1:0] read_pick;
  logic [63:0]       read_ref;
  logic [7:0]        read_tag;
  logic [1:0]        read_status;

  assign read_pick = inject ? replay_pick : response_pick;

  always_comb begin
    read_ref = '0;
    read_tag = '0;
    read_status = '0;
    for (int i = 0; i < PLACES; i++) begin
      if (read_pick[i]) begin
        read_ref = read_ref | place_ref[i];
        read_tag = read_tag | place_tag[i];
        read_status = read_status | place_status[i];
      end
    end
  end

  // Input register

  logic in_clk;
  logic in_load;

  assign in_load = accept || inject;

  rbu_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_load),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  logic [3:0] replay_place;

  always_comb begin
    replay_place = 4'd0;
    for (int i = 0; i < PLACES; i++) begin
      if (replay_pick[i]) begin
        replay_place = 4'(i);
      end
    end
  end

  always_ff @(posedge in_clk) begin
    in_replay <= inject;
    if (inject) begin
      in_place <= replay_place;
      in_op <= 2'd0;
      in_ref <= read_ref;
      in_operand <= '0;
      in_tag <= read_tag;
    end else begin
      in_place <= free_place;
      in_op <= req_op;
      in_ref <= req_ref;
      in_operand <= req_operand[47:0];
      in_tag <= req_tag;
    end
  end

  // Bitmap macro
  // A commit takes the macro's input flops, so a request taken at the same
  // edge issues its read one cycle later and reads the new row. The row data
  // comes straight from the registers' staging flops, which hold still from
  // well before the commit until after the write.

  logic issue_read;
  logic [7:0] read_row;

  // A replay takes its bitmap row through a small mux of its own, which
  // keeps the shared table read port off the macro's address flops.
  logic [7:0] replay_row;

  always_comb begin
    replay_row = '0;
    for (int i = 0; i < PLACES; i++) begin
      if (replay_pick[i]) begin
        replay_row = replay_row | place_ref[i][35:28];
      end
    end
  end

  assign issue_read = !bitmap_write && (in_load || (in_valid && !in_read_issued));

  always_comb begin
    if (accept) begin
      read_row = req_ref[35:28];
    end else if (inject) begin
      read_row = replay_row;
    end else begin
      read_row = in_ref[35:28];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_read_issued <= 1'b0;
      bitmap_enable <= 1'b0;
      bitmap_write_flop <= 1'b0;
    end else begin
      if (in_load) begin
        in_valid <= 1'b1;
      end else if (in_read_issued) begin
        in_valid <= 1'b0;
      end
      in_read_issued <= issue_read;
      bitmap_enable <= bitmap_write || (issue_read && enable);
      bitmap_write_flop <= bitmap_write;
    end
  end

  always_ff @(posedge clk) begin
    if (bitmap_write) begin
      bitmap_address <= bitmap_row;
    end else begin
      bitmap_address <= read_row;
    end
  end

  rbu_sram_256x128 u_bitmap (
    .clk        (clk),
    .enable     (bitmap_enable),
    .write      (bitmap_write_flop),
    .address    (bitmap_address),
    .write_data (bitmap_data),
    .read_data  (bitmap_read_data)
  );

  // Decode and hash, in the input register's cycle
  // The bitmap read was issued with the unit enabled exactly when the
  // macro's enable flop is set in this cycle.

  logic        in_cas;
  logic        in_heap;
  logic        operand_good;
  logic        in_slow;
  logic [22:0] key_tag;
  logic [9:0]  key_fold;
  logic [9:0]  key_index;

  assign in_cas = (in_op == 2'd1);
  assign in_heap = (in_ref[47:36] == heap_base);
  assign operand_good = (in_operand[47:36] == heap_base) && (in_operand[2:0] == 3'd0);
  assign in_slow = !bitmap_enable || in_op[1] || (in_ref[2:0] != 3'd0) || (in_cas && (!in_heap || !operand_good));

  assign key_tag = in_ref[35:13];
  assign key_fold = key_tag[9:0] ^ key_tag[19:10] ^ {7'd0, key_tag[22:20]};
  assign key_index = in_ref[12:3] ^ key_fold;

  logic lookup_clk;
  logic lookup_load;

  assign lookup_load = in_valid && in_read_issued;

  rbu_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_load),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  // A replay reached its bank once, so its reference was in the heap and its
  // page in the relocation set when it was accepted; it keeps both decisions
  // and goes to its bank again unless the unit is now disabled.
  always_ff @(posedge lookup_clk) begin
    lookup_place <= in_place;
    lookup_cas <= in_cas;
    lookup_replay <= in_replay;
    lookup_slow <= in_slow;
    lookup_healed <= !in_slow && !in_heap && !in_replay;
    lookup_bit <= in_ref[27:21];
    lookup_bank <= key_index[1:0];
    lookup_row <= key_index[9:2];
    lookup_tag <= key_tag;
    lookup_operand <= in_operand[35:3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_load;
    end
  end

  // Bitmap bit and local answer

  logic       page_relocating;
  logic       local_answer;
  logic [1:0] local_status;
  logic       push;

  assign page_relocating = bitmap_read_data[lookup_bit] || lookup_replay;
  assign local_answer = lookup_valid && (lookup_slow || lookup_healed || !page_relocating);
  assign push = lookup_valid && !local_answer;

  always_comb begin
    if (lookup_slow) begin
      local_status = STATUS_SLOW;
    end else if (lookup_healed) begin
      local_status = STATUS_HEALED;
    end else if (lookup_cas) begin
      local_status = STATUS_SLOW;
    end else begin
      local_status = STATUS_HEALED;
    end
  end

  // Bank request queue

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic queue_load;
    logic queue_clk;
    logic [70:0] stored;

    assign queue_load = push && (queue_tail == 2'(i));

    rbu_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load),
      .reset       (!rst_n),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      stored <= {lookup_bank, lookup_place, lookup_cas, lookup_row, lookup_tag, lookup_operand};
    end

    assign queue_entry[i] = stored;
  end

  logic pop;

  assign bank_request_valid = (queue_count != 3'd0);
  assign pop = bank_request_valid && bank_request_grant;
  assign {bank_request_bank, bank_request_place, bank_request_cas, bank_request_row, bank_request_tag,
          bank_request_operand} = queue_entry[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_used <= '0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_used[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_used[queue_head] <= 1'b0;
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // Result events per place

  logic [PLACES-1:0] local_hit;
  logic [PLACES-1:0] release_hit;
  logic [PLACES-1:0] respond_hit;
  logic [PLACES-1:0] inject_hit;
  logic [PLACES-1:0] accept_hit;
  logic [PLACES-1:0] init_hit;
  logic [PLACES-1:0][3:0] channel_hit;

  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      local_hit[i] = local_answer && (lookup_place == 4'(i));
      release_hit[i] = release_valid && (place_state[i] == PLACE_WAIT) && (place_slot[i] == release_slot);
      respond_hit[i] = respond && response_pick[i];
      inject_hit[i] = inject && replay_pick[i];
      accept_hit[i] = accept && (free_place == 4'(i));
      init_hit[i] = in_valid && !in_replay && (in_place == 4'(i));
      for (int c = 0; c < 4; c++) begin
        channel_hit[i][c] = result_valid[c] && (result_place[c] == 4'(i));
      end
    end
  end

  // New word index of each place, from a bank or from the released slot

  logic [PLACES-1:0]       address_capture;
  logic [PLACES-1:0][32:0] capture_address;

  logic [3:0] channel_address;

  assign channel_address = result_valid & ~result_wait & ~result_park & result_new_address;

  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      address_capture[i] = (release_hit[i] && !release_error) || ((channel_hit[i] & channel_address) != '0);
      capture_address[i] = {33{release_hit[i]}} & release_address;
      for (int c = 0; c < 4; c++) begin
        capture_address[i] = capture_address[i] | ({33{channel_hit[i][c]}} & result_address[c]);
      end
    end
  end

  // Place records

  for (genvar i = 0; i < PLACES; i++) begin : g_place
    logic init_clk;
    logic word_clk;
    logic word_load;
    logic [7:0]  stored_tag;
    logic        stored_cas;
    logic [27:0] stored_high;
    logic [2:0]  stored_low;
    logic [32:0] stored_word;

    assign word_load = init_hit[i] || address_capture[i];

    rbu_clock_gate u_init_gate (
      .clk         (clk),
      .enable      (init_hit[i]),
      .reset       (!rst_n),
      .test_enable (scan_en),
      .gated_clk   (init_clk)
    );

    rbu_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load),
      .reset       (!rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge init_clk) begin
      stored_tag <= in_tag;
      stored_cas <= in_cas;
      stored_high <= in_ref[63:36];
      stored_low <= in_ref[2:0];
    end

    always_ff @(posedge word_clk) begin
      if (init_hit[i]) begin
        stored_word <= in_ref[35:3];
      end else begin
        stored_word <= capture_address[i];
      end
    end

    assign place_tag[i] = stored_tag;
    assign place_cas[i] = stored_cas;
    assign place_ref[i] = {stored_high, stored_word, stored_low};
  end

  // Place states

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < PLACES; i++) begin
        place_state[i] <= PLACE_FREE;
        place_slot[i] <= '0;
        place_status[i] <= STATUS_SLOW;
      end
    end else begin
      for (int i = 0; i < PLACES; i++) begin
        if (accept_hit[i] || inject_hit[i]) begin
          place_state[i] <= PLACE_PIPE;
        end
        if (respond_hit[i]) begin
          place_state[i] <= PLACE_FREE;
        end
        if (local_hit[i]) begin
          place_state[i] <= PLACE_READY;
          place_status[i] <= local_status;
        end
        if (release_hit[i]) begin
          place_state[i] <= PLACE_READY;
          if (release_error) begin
            place_status[i] <= STATUS_SLOW;
          end else if (place_cas[i]) begin
            place_status[i] <= STATUS_LOST;
          end else begin
            place_status[i] <= STATUS_HEALED;
          end
        end
        for (int c = 0; c < 4; c++) begin
          if (channel_hit[i][c]) begin
            if (result_wait[c]) begin
              place_state[i] <= PLACE_WAIT;
              place_slot[i] <= result_address[c][4:0];
            end else if (result_park[c]) begin
              place_state[i] <= PLACE_PARK;
              place_slot[i] <= 5'(c);
            end else begin
              place_state[i] <= PLACE_READY;
              place_status[i] <= result_status[c];
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      place_busy[i] = (place_state[i] != PLACE_FREE);
      place_ready[i] = (place_state[i] == PLACE_READY);
      place_replay[i] = (place_state[i] == PLACE_PARK) && reserve_valid[place_slot[i][1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_ready <= '0;
    end else begin
      replay_ready <= place_replay & ~inject_hit;
    end
  end

  // Ages: a new place is younger than every other

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
    end else if (accept) begin
      for (int a = 0; a < PLACES; a++) begin
        for (int b = a + 1; b < PLACES; b++) begin
          if (free_place == 4'(b)) begin
            age[a][b] <= 1'b1;
          end else if (free_place == 4'(a)) begin
            age[a][b] <= 1'b0;
          end
        end
      end
    end
  end

  // Response register
  // The slow path returns the reference unchanged; every other answer gets
  // the good color, and a new address was already written into the place.

  logic response_clk;

  rbu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_tag <= read_tag;
    rsp_status <= read_status;
    if (read_status == STATUS_SLOW) begin
      rsp_ref <= read_ref;
    end else begin
      rsp_ref <= {read_ref[63:52], good_color, read_ref[47:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= respond;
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

  // A waiter never arrives after its slot's result was broadcast
  for (genvar c = 0; c < 4; c++) begin : g_wait_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(result_valid[c] && result_wait[c]) || !slot_done[result_address[c][4:0]]);
  end

  // Results land only on places that wait for them, one per cycle
  logic [PLACES-1:0] result_misplaced;

  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      result_misplaced[i] = ((channel_hit[i] != '0) || local_hit[i]) &&
                            ((place_state[i] != PLACE_PIPE) ||
                             ((channel_hit[i] & (channel_hit[i] - 4'd1)) != '0) ||
                             (local_hit[i] && (channel_hit[i] != '0)));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) result_misplaced == '0);

  // A slot is never freed or reused while a place waits on it
  logic [PLACES-1:0] wait_orphaned;

  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      wait_orphaned[i] = (place_state[i] == PLACE_WAIT) && !slot_live[place_slot[i]] &&
                         !(release_valid && (release_slot == place_slot[i]));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) wait_orphaned == '0);

  // A replay candidate is still parked
  logic [PLACES-1:0] replay_parked;

  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      replay_parked[i] = !replay_ready[i] || (place_state[i] == PLACE_PARK);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) replay_parked == '1);

  // The queue never overflows
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !push || !queue_used[queue_tail]);

endmodule
