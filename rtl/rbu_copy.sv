// Copy engine. Each claimed object is read from the LLC in line bursts,
// realigned by an eight-way word rotator and a residue line, and written to
// its new place with byte strobes. Copies are read out one at a time in claim
// order: a beat of the copy being read out goes straight to the rotator, and
// every other beat waits in the 64-line buffer until its copy's turn.
module rbu_copy #(
  parameter int TRACKER_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  heap_base,

  // Copies from the tracker
  input  logic         copy_start_valid,
  output logic         copy_start_ready,
  input  logic [4:0]   copy_start_slot,
  input  logic [32:0]  copy_start_source,
  input  logic [32:0]  copy_start_destination,
  input  logic [9:0]   copy_start_size,
  output logic         copy_done_valid,
  output logic [4:0]   copy_done_slot,
  output logic         copy_done_error,

  // Error record
  output logic         copy_error_valid,
  output logic [47:0]  copy_error_address,
  output logic [1:0]   copy_error_response,
  output logic         copy_error_write,

  // AXI4 read channels
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [47:0]  axi_araddr,
  output logic [4:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [511:0] axi_rdata,
  input  logic [4:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // AXI4 write channels
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [47:0]  axi_awaddr,
  output logic [4:0]   axi_awid,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [4:0]   axi_bid,
  input  logic [1:0]   axi_bresp
);

  localparam int LINES       = 64;
  localparam int ORDER_DEPTH = 2 ** $clog2(TRACKER_ENTRIES);
  localparam int ORDER_BITS  = $clog2(ORDER_DEPTH);
  localparam int CREDITS     = 3;
  localparam int SLOT_BITS   = $clog2(TRACKER_ENTRIES);

  // Every active copy keeps two lines, and one full burst must still fit
  if (2 * TRACKER_ENTRIES + 8 > LINES) begin : g_reserve_check
    $error("rbu_copy: 2 x TRACKER_ENTRIES + 8 exceeds the 64-line buffer");
  end

  typedef struct packed {
    logic       emit;
    logic       consume;
    logic [2:0] rotate;
    logic [7:0] strobe;
    logic       last;
  } step_t;

  // Bursts end at an 8-line boundary or at the copy's end, so they never
  // cross 4 KiB and the next one always starts at a boundary
  function automatic logic [3:0] burst_lines(input logic [6:0] remaining, input logic [2:0] offset);
    logic [3:0] block_room;
    block_room = 4'd8 - {1'b0, offset};
    burst_lines = (remaining < {3'b000, block_room}) ? remaining[3:0] : block_room;
  endfunction

  // Order of copies
  logic [SLOT_BITS-1:0] order_slot [ORDER_DEPTH];
  logic [ORDER_BITS:0] order_write;
  logic [ORDER_BITS:0] order_fetch;
  logic [ORDER_BITS:0] order_readout;
  logic [ORDER_BITS:0] order_store;
  logic [ORDER_BITS:0] readout_backlog;
  logic [ORDER_BITS:0] store_backlog;
  logic                order_full;

  // Copy descriptors, one per slot
  typedef struct packed {
    logic [29:0] source_line;
    logic [6:0]  source_lines;
    logic [29:0] destination_line;
    logic [6:0]  destination_lines;
    logic [2:0]  shift_words;
    logic        prime;
    logic [2:0]  first_word;
    logic [2:0]  last_word;
    logic [3:0]  write_bursts;
  } descriptor_t;

  descriptor_t descriptor [TRACKER_ENTRIES];
  descriptor_t start_descriptor;

  // Progress of each slot
  logic [6:0]  lines_received    [TRACKER_ENTRIES];
  logic [3:0]  responses         [TRACKER_ENTRIES];
  logic        failed            [TRACKER_ENTRIES];

  // Waiting lines of each slot, kept as a list through the buffer
  logic [5:0]  list_head  [TRACKER_ENTRIES];
  logic [5:0]  list_tail  [TRACKER_ENTRIES];
  logic [6:0]  list_count [TRACKER_ENTRIES];
  logic [TRACKER_ENTRIES-1:0] list_waiting;
  logic [5:0]  next_line  [LINES];
  logic [LINES-1:0] line_free;
  logic [6:0]  waiting_lines;
  logic [5:0]  free_line;

  // Copy start
  logic        start;
  logic [SLOT_BITS-1:0] start_slot;
  logic [6:0]  start_source_lines;
  logic [6:0]  start_destination_lines;
  logic [3:0]  start_write_bursts;

  assign order_full       = (readout_backlog == ORDER_DEPTH[ORDER_BITS:0]) || (store_backlog == ORDER_DEPTH[ORDER_BITS:0]);
  assign readout_backlog  = order_write - order_readout;
  assign store_backlog    = order_write - order_store;
  assign copy_start_ready = rst_n && !order_full;
  assign start            = copy_start_valid && copy_start_ready;
  assign start_slot       = copy_start_slot[SLOT_BITS-1:0];

  assign start_source_lines      = 7'(({7'd0, copy_start_source[2:0]} + copy_start_size + 10'd7) >> 3);
  assign start_destination_lines = 7'(({7'd0, copy_start_destination[2:0]} + copy_start_size + 10'd7) >> 3);
  assign start_write_bursts      = 4'(({4'd0, copy_start_destination[5:3]} + start_destination_lines - 7'd1) >> 3) + 4'd1;

  assign start_descriptor.source_line       = copy_start_source[32:3];
  assign start_descriptor.source_lines      = start_source_lines;
  assign start_descriptor.destination_line  = copy_start_destination[32:3];
  assign start_descriptor.destination_lines = start_destination_lines;
  assign start_descriptor.shift_words       = copy_start_source[2:0] - copy_start_destination[2:0];
  assign start_descriptor.prime             = copy_start_source[2:0] > copy_start_destination[2:0];
  assign start_descriptor.first_word        = copy_start_destination[2:0];
  assign start_descriptor.last_word         = copy_start_destination[2:0] + copy_start_size[2:0] - 3'd1;
  assign start_descriptor.write_bursts      = start_write_bursts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      for (int i = 0; i < ORDER_DEPTH; i++) begin
        order_slot[i] <= '0;
      end
    end else if (start) begin
      order_slot[order_write[ORDER_BITS-1:0]] <= start_slot;
      order_write <= order_write + 1'b1;
    end
  end

  // Descriptors behind one clock gate per slot
  for (genvar s = 0; s < TRACKER_ENTRIES; s++) begin : g_slot
    logic        slot_clk;
    logic        slot_load;
    descriptor_t slot_descriptor;

    assign slot_load = start && (start_slot == s[SLOT_BITS-1:0]);

    rbu_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load),
      .reset       (!rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        slot_descriptor <= '0;
      end else begin
        slot_descriptor <= start_descriptor;
      end
    end

    assign descriptor[s] = slot_descriptor;
  end

  // AXI input registers
  logic         beat_valid;
  logic [SLOT_BITS-1:0] beat_slot;
  logic [1:0]   beat_response;
  logic         beat_last;
  logic [511:0] beat_data;
  logic         beat_clk;
  logic         response_valid;
  logic [SLOT_BITS-1:0] response_slot;
  logic [1:0]   response_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid     <= 1'b0;
      beat_slot      <= '0;
      beat_response  <= '0;
      beat_last      <= 1'b0;
      response_valid <= 1'b0;
      response_slot  <= '0;
      response_code  <= '0;
    end else begin
      beat_valid     <= axi_rvalid;
      beat_slot      <= axi_rid[SLOT_BITS-1:0];
      beat_response  <= axi_rresp;
      beat_last      <= axi_rlast;
      response_valid <= axi_bvalid;
      response_slot  <= axi_bid[SLOT_BITS-1:0];
      response_code  <= axi_bresp;
    end
  end

  rbu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (axi_rvalid),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      beat_data <= '0;
    end else begin
      beat_data <= axi_rdata;
    end
  end

  assign axi_rready = rst_n;
  assign axi_bready = rst_n;

  // Read-out state
  logic        readout_valid;
  logic [SLOT_BITS-1:0] readout_slot;
  logic [6:0]  readout_consumed;
  logic [6:0]  readout_source_lines;
  logic [6:0]  readout_emitted;
  logic [6:0]  readout_destination_lines;
  logic [2:0]  readout_rotate;
  logic        readout_prime;
  logic [2:0]  readout_first_word;
  logic [2:0]  readout_last_word;
  logic [2:0]  readout_line;

  // Fetch (AR) state
  logic        fetch_active;
  logic [SLOT_BITS-1:0] fetch_slot;
  logic [29:0] fetch_line;
  logic [6:0]  fetch_left;

  // Store (AW) state
  logic        store_active;
  logic [SLOT_BITS-1:0] store_slot;
  logic [29:0] store_line;
  logic [6:0]  store_left;
  logic [7:0]  store_lines_issued;
  logic [7:0]  emit_lines_decided;

  // Datapath pipeline
  logic        read1_valid;
  step_t       read1_step;
  logic        read2_valid;
  step_t       read2_step;
  logic [1:0]  credit_used;
  logic        shifted_valid;
  step_t       shifted_step;
  logic [511:0] shifted_data;
  logic [511:0] residue;
  logic        buffer_enable;
  logic        buffer_write;
  logic [5:0]  buffer_address;
  logic [511:0] staging_data;
  logic [255:0] line_low_read;
  logic [255:0] line_high_read;

  // W output queue: head drives the pins
  logic         w_head_valid;
  logic [511:0] w_head_data;
  logic [63:0]  w_head_strobe;
  logic         w_head_last;
  logic         w_tail_valid;
  logic [511:0] w_tail_data;
  logic [63:0]  w_tail_strobe;
  logic         w_tail_last;

  // AR and AW output registers
  logic         ar_valid;
  logic [47:0]  ar_address;
  logic [SLOT_BITS-1:0] ar_slot;
  logic [2:0]   ar_length;
  logic         aw_valid;
  logic [47:0]  aw_address;
  logic [SLOT_BITS-1:0] aw_slot;
  logic [2:0]   aw_length;

  // Read-out step choice
  logic [6:0]  readout_buffered;
  logic        readout_waiting;
  logic        consume_pending;
  logic        flush_pending;
  logic        emit_next;
  logic        store_ahead;
  logic        step_room;
  logic        read_recent;
  logic        bypass;
  logic        buffer_write_now;
  logic        buffer_read_now;
  logic        flush;
  logic        step;
  logic        step_consume;
  logic        step_emit;
  step_t       step_now;
  logic        readout_first;
  logic        readout_last;
  logic [7:0]  step_strobe;
  logic        readout_finish;
  logic        consume_last;
  logic        consume_done;
  logic        emit_done;
  logic [ORDER_BITS:0] readout_candidate;
  logic        readout_load;
  logic [SLOT_BITS-1:0] readout_load_slot;

  assign readout_buffered = list_count[readout_slot];
  assign readout_waiting  = list_waiting[readout_slot];
  assign consume_pending  = readout_valid && !consume_done;
  assign flush_pending    = readout_valid && consume_done && !emit_done;
  assign emit_next        = !consume_pending || !readout_prime;
  assign store_ahead      = store_lines_issued != emit_lines_decided;
  assign step_room        = (credit_used != CREDITS[1:0]) && (!emit_next || store_ahead);
  assign read_recent      = read1_valid || read2_valid;

  assign bypass           = beat_valid && consume_pending && (beat_slot == readout_slot) && !readout_waiting && step_room && !read_recent;
  assign buffer_write_now = beat_valid && !bypass;
  assign buffer_read_now  = !beat_valid && consume_pending && readout_waiting && step_room;
  assign flush            = flush_pending && step_room && !read_recent;
  assign step             = bypass || buffer_read_now || flush;
  assign step_consume     = bypass || buffer_read_now;
  assign step_emit        = step && emit_next;

  assign readout_first = readout_emitted == 7'd0;
  assign readout_last  = (readout_emitted + 7'd1) == readout_destination_lines;
  assign step_strobe   = (readout_first ? (8'hff << readout_first_word) : 8'hff)
                       & (readout_last ? (8'hff >> (3'd7 - readout_last_word)) : 8'hff);

  assign step_now.emit    = emit_next;
  assign step_now.consume = consume_pending;
  assign step_now.rotate  = readout_rotate;
  assign step_now.strobe  = step_strobe;
  assign step_now.last    = readout_last || (readout_line == 3'd7);

  // Finish conditions come from flops, so the late step choice only selects
  assign consume_last   = (readout_consumed + 7'd1) == readout_source_lines;
  assign consume_done   = readout_consumed == readout_source_lines;
  assign emit_done      = readout_emitted == readout_destination_lines;
  assign readout_finish = step
                       && (step_consume ? consume_last : consume_done)
                       && (step_emit ? readout_last : emit_done);

  assign readout_candidate = readout_valid ? order_readout + 1'b1 : order_readout;
  assign readout_load      = (!readout_valid || readout_finish) && (readout_candidate != order_write);
  assign readout_load_slot = order_slot[readout_candidate[ORDER_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_readout             <= '0;
      readout_valid             <= 1'b0;
      readout_slot              <= '0;
      readout_consumed          <= '0;
      readout_source_lines      <= '0;
      readout_emitted           <= '0;
      readout_destination_lines <= '0;
      readout_rotate            <= '0;
      readout_prime             <= 1'b0;
      readout_first_word        <= '0;
      readout_last_word         <= '0;
      readout_line              <= '0;
    end else begin
      if (step_consume) begin
        readout_consumed <= readout_consumed + 7'd1;
        readout_prime    <= 1'b0;
      end
      if (step_emit) begin
        readout_emitted <= readout_emitted + 7'd1;
        readout_line    <= readout_line + 3'd1;
      end
      if (readout_finish) begin
        order_readout <= order_readout + 1'b1;
        readout_valid <= 1'b0;
      end
      if (readout_load) begin
        readout_valid             <= 1'b1;
        readout_slot              <= readout_load_slot;
        readout_consumed          <= '0;
        readout_source_lines      <= descriptor[readout_load_slot].source_lines;
        readout_emitted           <= '0;
        readout_destination_lines <= descriptor[readout_load_slot].destination_lines;
        readout_rotate            <= descriptor[readout_load_slot].shift_words;
        readout_prime             <= descriptor[readout_load_slot].prime;
        readout_first_word        <= descriptor[readout_load_slot].first_word;
        readout_last_word         <= descriptor[readout_load_slot].last_word;
        readout_line              <= descriptor[readout_load_slot].destination_line[2:0];
      end
    end
  end

  // Line buffer allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_lines <= '0;
    end else begin
      waiting_lines <= waiting_lines + {6'd0, buffer_write_now} - {6'd0, buffer_read_now};
    end
  end

  always_comb begin
    free_line = '0;
    for (int l = LINES - 1; l >= 0; l--) begin
      if (line_free[l]) begin
        free_line = l[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_free    <= '1;
      list_waiting <= '0;
      for (int l = 0; l < LINES; l++) begin
        next_line[l] <= '0;
      end
      for (int s = 0; s < TRACKER_ENTRIES; s++) begin
        list_head[s]  <= '0;
        list_tail[s]  <= '0;
        list_count[s] <= '0;
      end
    end else begin
      if (buffer_write_now) begin
        if (list_count[beat_slot] == 7'd0) begin
          list_head[beat_slot] <= free_line;
        end else begin
          next_line[list_tail[beat_slot]] <= free_line;
        end
        list_tail[beat_slot]  <= free_line;
        list_count[beat_slot] <= list_count[beat_slot] + 7'd1;
        list_waiting[beat_slot] <= 1'b1;
        line_free[free_line]  <= 1'b0;
      end
      if (buffer_read_now) begin
        list_head[readout_slot]          <= next_line[list_head[readout_slot]];
        list_count[readout_slot]         <= readout_buffered - 7'd1;
        list_waiting[readout_slot]       <= readout_buffered != 7'd1;
        line_free[list_head[readout_slot]] <= 1'b1;
      end
    end
  end

  // Macro controls and write data come straight from flops
  logic staging_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_enable  <= 1'b0;
      buffer_write   <= 1'b0;
      buffer_address <= '0;
    end else begin
      buffer_enable  <= buffer_write_now || buffer_read_now;
      buffer_write   <= buffer_write_now;
      buffer_address <= buffer_write_now ? free_line : list_head[readout_slot];
    end
  end

  rbu_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (buffer_write_now),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      staging_data <= '0;
    end else begin
      staging_data <= beat_data;
    end
  end

  rbu_sram_64x256 u_line_low (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (buffer_write),
    .address    (buffer_address),
    .write_data (staging_data[255:0]),
    .read_data  (line_low_read)
  );

  rbu_sram_64x256 u_line_high (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (buffer_write),
    .address    (buffer_address),
    .write_data (staging_data[511:256]),
    .read_data  (line_high_read)
  );

  // Buffer reads reach the rotator two cycles after the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read1_step  <= '0;
      read2_valid <= 1'b0;
      read2_step  <= '0;
    end else begin
      read1_valid <= buffer_read_now;
      read1_step  <= step_now;
      read2_valid <= read1_valid;
      read2_step  <= read1_step;
    end
  end

  // Rotate: the source line, turned by the copy's word shift
  logic         rotate_valid;
  step_t        rotate_step;
  logic [511:0] rotate_source;
  logic [511:0] rotate_result;
  logic         shifted_clk;

  assign rotate_valid  = read2_valid || bypass || flush;
  assign rotate_step   = read2_valid ? read2_step : step_now;
  assign rotate_source = read2_valid ? {line_high_read, line_low_read} : beat_data;
  assign rotate_result = 512'({rotate_source, rotate_source} >> {rotate_step.rotate, 6'd0});

  rbu_clock_gate u_shifted_gate (
    .clk         (clk),
    .enable      (rotate_valid),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (shifted_clk)
  );

  always_ff @(posedge shifted_clk) begin
    if (!rst_n) begin
      shifted_data <= '0;
    end else begin
      shifted_data <= rotate_result;
    end
  end

  // Merge: low words from the residue, the rest from the new line
  logic         merge_fire;
  logic         merge_push;
  logic         w_pop;
  logic         w_room;
  logic [7:0]   merge_mask;
  logic [511:0] merge_data;
  logic [63:0]  merge_strobe;
  logic         residue_clk;

  assign w_pop      = w_head_valid && axi_wready;
  assign w_room     = !w_tail_valid || w_pop;
  assign merge_fire = shifted_valid && (!shifted_step.emit || w_room);
  assign merge_push = merge_fire && shifted_step.emit;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      merge_mask[k] = (shifted_step.rotate != 3'd0) && ((4'(k) + {1'b0, shifted_step.rotate}) < 4'd8);
      merge_data[k*64 +: 64] = merge_mask[k] ? residue[k*64 +: 64] : shifted_data[k*64 +: 64];
      merge_strobe[k*8 +: 8] = {8{shifted_step.strobe[k]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
      shifted_step  <= '0;
    end else begin
      shifted_valid <= rotate_valid || (shifted_valid && !merge_fire);
      if (rotate_valid) begin
        shifted_step <= rotate_step;
      end
    end
  end

  rbu_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (merge_fire && shifted_step.consume),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    if (!rst_n) begin
      residue <= '0;
    end else begin
      residue <= shifted_data;
    end
  end

  // Credits cover the shifted register and both W places
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_used <= '0;
    end else begin
      credit_used <= credit_used + {1'b0, step} - {1'b0, w_pop} - {1'b0, merge_fire && !shifted_step.emit};
    end
  end

  // W queue
  logic w_head_load;
  logic w_tail_load;
  logic w_head_clk;
  logic w_tail_clk;

  assign w_head_load = (!w_head_valid || w_pop) && (w_tail_valid || merge_push);
  assign w_tail_load = merge_push && ((w_head_valid && !w_pop) || w_tail_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_head_valid <= 1'b0;
      w_tail_valid <= 1'b0;
    end else begin
      if (!w_head_valid || w_pop) begin
        w_head_valid <= w_tail_valid || merge_push;
      end
      w_tail_valid <= w_tail_load || (w_tail_valid && !(w_head_load));
    end
  end

  rbu_clock_gate u_w_head_gate (
    .clk         (clk),
    .enable      (w_head_load),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (w_head_clk)
  );

  rbu_clock_gate u_w_tail_gate (
    .clk         (clk),
    .enable      (w_tail_load),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (w_tail_clk)
  );

  always_ff @(posedge w_head_clk) begin
    if (!rst_n) begin
      w_head_data   <= '0;
      w_head_strobe <= '0;
      w_head_last   <= 1'b0;
    end else if (w_tail_valid) begin
      w_head_data   <= w_tail_data;
      w_head_strobe <= w_tail_strobe;
      w_head_last   <= w_tail_last;
    end else begin
      w_head_data   <= merge_data;
      w_head_strobe <= merge_strobe;
      w_head_last   <= shifted_step.last;
    end
  end

  always_ff @(posedge w_tail_clk) begin
    if (!rst_n) begin
      w_tail_data   <= '0;
      w_tail_strobe <= '0;
      w_tail_last   <= 1'b0;
    end else begin
      w_tail_data   <= merge_data;
      w_tail_strobe <= merge_strobe;
      w_tail_last   <= shifted_step.last;
    end
  end

  assign axi_wvalid = w_head_valid && rst_n;
  assign axi_wdata  = w_head_data;
  assign axi_wstrb  = w_head_strobe;
  assign axi_wlast  = w_head_last;

  // Fetch: AR bursts in copy order, each reserving its lines first. Every
  // copy between the read-out and the fetch keeps two lines in reserve.
  logic                fetch_load;
  logic [SLOT_BITS-1:0] fetch_load_slot;
  logic [ORDER_BITS:0] fetch_lead;
  logic [3:0]          fetch_burst;
  logic [8:0]          fetch_commit;
  logic                fetch_hold;
  logic                fetch_fits;
  logic                fetch_issue;
  logic                fetch_finish;
  logic [6:0]          lines_used;
  logic [6:0]          lines_used_issue;
  logic [6:0]          lines_used_consume;
  logic [6:0]          lines_used_both;

  assign fetch_load      = !fetch_active && (order_fetch != order_write);
  assign fetch_load_slot = order_slot[order_fetch[ORDER_BITS-1:0]];
  assign fetch_lead      = order_fetch - order_readout;
  assign fetch_burst     = burst_lines(fetch_left, fetch_line[2:0]);
  assign fetch_commit    = {2'd0, lines_used} + {5'd0, fetch_burst} + {8'(fetch_lead), 1'b0};

  // New reads wait while ten or more lines wait in the buffer. Beats take
  // every buffer cycle they arrive in, so reads need gaps in the R stream.
  assign fetch_hold   = waiting_lines >= 7'd10;

  // The reservation check is registered. No burst issues in the cycle
  // after another (ar_valid is still high), and consumes in between only
  // lower the need, so the one-cycle-old answer is safe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_fits <= 1'b0;
    end else begin
      fetch_fits <= fetch_active && !fetch_issue && (fetch_commit <= LINES[8:0]);
    end
  end

  assign fetch_issue  = fetch_active && !ar_valid && fetch_fits && !fetch_hold;
  assign fetch_finish = fetch_issue && (fetch_left == {3'd0, fetch_burst});

  // Lines reserved by issued bursts and not yet read out
  assign lines_used_issue   = lines_used + {3'd0, fetch_burst};
  assign lines_used_consume = lines_used - 7'd1;
  assign lines_used_both    = lines_used + {3'd0, fetch_burst} - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_used <= '0;
    end else begin
      case ({fetch_issue, step_consume})
        2'b10:   lines_used <= lines_used_issue;
        2'b01:   lines_used <= lines_used_consume;
        2'b11:   lines_used <= lines_used_both;
        default: lines_used <= lines_used;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_fetch     <= '0;
      fetch_active    <= 1'b0;
      fetch_slot      <= '0;
      fetch_line      <= '0;
      fetch_left      <= '0;
      ar_valid        <= 1'b0;
      ar_address      <= '0;
      ar_slot         <= '0;
      ar_length       <= '0;
    end else begin
      if (fetch_load) begin
        fetch_active    <= 1'b1;
        fetch_slot      <= fetch_load_slot;
        fetch_line      <= descriptor[fetch_load_slot].source_line;
        fetch_left      <= descriptor[fetch_load_slot].source_lines;
      end
      if (fetch_issue) begin
        fetch_line      <= {fetch_line[29:3] + 27'd1, 3'd0};
        fetch_left      <= fetch_left - {3'd0, fetch_burst};
        ar_address      <= {heap_base, fetch_line, 6'd0};
        ar_slot         <= fetch_slot;
        ar_length       <= 3'(fetch_burst - 4'd1);
      end
      if (fetch_finish) begin
        fetch_active    <= 1'b0;
        order_fetch     <= order_fetch + 1'b1;
      end
      if (fetch_issue) begin
        ar_valid <= 1'b1;
      end else if (axi_arready) begin
        ar_valid <= 1'b0;
      end
    end
  end

  assign axi_arvalid = ar_valid && rst_n;
  assign axi_araddr  = ar_address;
  assign axi_arid    = 5'(ar_slot);
  assign axi_arlen   = {5'd0, ar_length};
  assign axi_arsize  = 3'd6;
  assign axi_arburst = 2'd1;

  // Store: AW bursts in copy order, at most one copy ahead of the read-out
  logic                store_load;
  logic [SLOT_BITS-1:0] store_load_slot;
  logic [ORDER_BITS:0] store_lead;
  logic [3:0]          store_burst;
  logic                store_issue;
  logic                store_finish;

  assign store_lead      = order_store - order_readout;
  assign store_load      = !store_active && (order_store != order_write)
                        && (store_lead[ORDER_BITS] || (store_lead <= 1));
  assign store_load_slot = order_slot[order_store[ORDER_BITS-1:0]];
  assign store_burst     = burst_lines(store_left, store_line[2:0]);
  assign store_issue     = store_active && !aw_valid;
  assign store_finish    = store_issue && (store_left == {3'd0, store_burst});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_store        <= '0;
      store_active       <= 1'b0;
      store_slot         <= '0;
      store_line         <= '0;
      store_left         <= '0;
      store_lines_issued <= '0;
      emit_lines_decided <= '0;
      aw_valid           <= 1'b0;
      aw_address         <= '0;
      aw_slot            <= '0;
      aw_length          <= '0;
    end else begin
      if (step_emit) begin
        emit_lines_decided <= emit_lines_decided + 8'd1;
      end
      if (store_load) begin
        store_active    <= 1'b1;
        store_slot      <= store_load_slot;
        store_line      <= descriptor[store_load_slot].destination_line;
        store_left      <= descriptor[store_load_slot].destination_lines;
      end
      if (store_issue) begin
        store_line         <= {store_line[29:3] + 27'd1, 3'd0};
        store_left         <= store_left - {3'd0, store_burst};
        store_lines_issued <= store_lines_issued + {4'd0, store_burst};
        aw_address         <= {heap_base, store_line, 6'd0};
        aw_slot            <= store_slot;
        aw_length          <= 3'(store_burst - 4'd1);
      end
      if (store_finish) begin
        store_active <= 1'b0;
        order_store  <= order_store + 1'b1;
      end
      if (store_issue) begin
        aw_valid <= 1'b1;
      end else if (axi_awready) begin
        aw_valid <= 1'b0;
      end
    end
  end

  assign axi_awvalid = aw_valid && rst_n;
  assign axi_awaddr  = aw_address;
  assign axi_awid    = 5'(aw_slot);
  assign axi_awlen   = {5'd0, aw_length};
  assign axi_awsize  = 3'd6;
  assign axi_awburst = 2'd1;

  // Responses, completion and the first error of each copy
  logic        read_error;
  logic        write_error;
  logic        last_response;
  logic        read_report_valid;
  logic [41:0] read_report_line;
  logic [1:0]  read_report_response;
  logic        write_report_valid;
  logic [41:0] write_report_line;
  logic [1:0]  write_report_response;
  logic [26:0] beat_block;
  logic [29:0] beat_burst_line;
  logic [29:0] response_burst_line;
  logic [26:0] response_block;

  assign read_error    = beat_valid && (beat_response != 2'd0) && !failed[beat_slot];
  assign write_error   = response_valid && (response_code != 2'd0) && !failed[response_slot];
  assign last_response = response_valid && ((responses[response_slot] + 4'd1) == descriptor[response_slot].write_bursts);

  assign beat_block      = 27'((descriptor[beat_slot].source_line + {23'd0, lines_received[beat_slot]}) >> 3);
  assign beat_burst_line = (beat_block == descriptor[beat_slot].source_line[29:3]) ? descriptor[beat_slot].source_line : {beat_block, 3'd0};
  assign response_block  = descriptor[response_slot].destination_line[29:3] + {23'd0, responses[response_slot]};
  assign response_burst_line = (responses[response_slot] == 4'd0) ? descriptor[response_slot].destination_line : {response_block, 3'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < TRACKER_ENTRIES; s++) begin
        lines_received[s] <= '0;
        responses[s]      <= '0;
        failed[s]         <= 1'b0;
      end
    end else begin
      if (beat_valid) begin
        lines_received[beat_slot] <= lines_received[beat_slot] + 7'd1;
        if (beat_response != 2'd0) begin
          failed[beat_slot] <= 1'b1;
        end
      end
      if (response_valid) begin
        responses[response_slot] <= responses[response_slot] + 4'd1;
        if (response_code != 2'd0) begin
          failed[response_slot] <= 1'b1;
        end
      end
      if (start) begin
        lines_received[start_slot] <= '0;
        responses[start_slot]      <= '0;
        failed[start_slot]         <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_done_valid <= 1'b0;
      copy_done_slot  <= '0;
      copy_done_error <= 1'b0;
    end else begin
      copy_done_valid <= last_response;
      copy_done_slot  <= 5'(response_slot);
      copy_done_error <= failed[response_slot] || (response_code != 2'd0);
    end
  end

  // A write error that arrives with a read error is held for a cycle. A
  // further write error in that cycle only fails its copy, because the
  // error record keeps the first error anyway.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_report_valid     <= 1'b0;
      read_report_line      <= '0;
      read_report_response  <= '0;
      write_report_valid    <= 1'b0;
      write_report_line     <= '0;
      write_report_response <= '0;
      copy_error_valid      <= 1'b0;
      copy_error_address    <= '0;
      copy_error_response   <= '0;
      copy_error_write      <= 1'b0;
    end else begin
      read_report_valid <= read_error;
      if (read_error) begin
        read_report_line     <= {heap_base, beat_burst_line};
        read_report_response <= beat_response;
      end
      copy_error_valid <= read_report_valid || write_report_valid;
      if (read_report_valid) begin
        copy_error_address  <= {read_report_line, 6'd0};
        copy_error_response <= read_report_response;
        copy_error_write    <= 1'b0;
      end else if (write_report_valid) begin
        copy_error_address  <= {write_report_line, 6'd0};
        copy_error_response <= write_report_response;
        copy_error_write    <= 1'b1;
      end
      if (write_error && (!write_report_valid || !read_report_valid)) begin
        write_report_valid    <= 1'b1;
        write_report_line     <= {heap_base, response_burst_line};
        write_report_response <= response_code;
      end else if (!read_report_valid) begin
        write_report_valid <= 1'b0;
      end
    end
  end

  // Protocol checks
  // The checks start at the first reset, because until then the flops and
  // the reset synchronizer still hold their power-up values.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic [6:0] requested_lines [TRACKER_ENTRIES];
  logic [2:0] aw_lengths [32];
  logic [5:0] aw_lengths_write;
  logic [5:0] aw_lengths_read;
  logic [2:0] w_beat;
  logic [2:0] beat_offset;
  logic [2:0] expected_length;
  logic [6:0] beat_received;
  logic [6:0] beat_requested;
  logic [3:0] slot_responses;
  logic [6:0] start_list_count;

  assign beat_offset      = descriptor[beat_slot].source_line[2:0] + lines_received[beat_slot][2:0];
  assign expected_length  = aw_lengths[aw_lengths_read[4:0]];
  assign beat_received    = lines_received[beat_slot];
  assign beat_requested   = requested_lines[beat_slot];
  assign slot_responses   = responses[response_slot];
  assign start_list_count = list_count[start_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_lengths_write <= '0;
      aw_lengths_read  <= '0;
      w_beat           <= '0;
      for (int s = 0; s < TRACKER_ENTRIES; s++) begin
        requested_lines[s] <= '0;
      end
      for (int i = 0; i < 32; i++) begin
        aw_lengths[i] <= '0;
      end
    end else begin
      if (fetch_issue) begin
        requested_lines[fetch_slot] <= requested_lines[fetch_slot] + {3'd0, fetch_burst};
      end
      if (start) begin
        requested_lines[start_slot] <= '0;
      end
      if (store_issue) begin
        aw_lengths[aw_lengths_write[4:0]] <= 3'(store_burst - 4'd1);
        aw_lengths_write <= aw_lengths_write + 6'd1;
      end
      if (axi_wvalid && axi_wready) begin
        w_beat <= axi_wlast ? 3'd0 : w_beat + 3'd1;
        if (axi_wlast) begin
          aw_lengths_read <= aw_lengths_read + 6'd1;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !copy_start_valid || ((int'(copy_start_slot) < TRACKER_ENTRIES) && (copy_start_size != 10'd0) && (copy_start_size <= 10'd512)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !axi_rvalid || (int'(axi_rid) < TRACKER_ENTRIES));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !axi_bvalid || (int'(axi_bid) < TRACKER_ENTRIES));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !axi_arvalid || ((axi_arlen <= 8'd7) && ({1'b0, axi_araddr[11:6]} + axi_arlen[6:0] <= 7'd63) && (axi_araddr[5:0] == 6'd0)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !axi_awvalid || ((axi_awlen <= 8'd7) && ({1'b0, axi_awaddr[11:6]} + axi_awlen[6:0] <= 7'd63) && (axi_awaddr[5:0] == 6'd0)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !axi_wvalid || ((aw_lengths_write != aw_lengths_read) && (axi_wlast == (w_beat == expected_length))));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !axi_wvalid || (axi_wstrb != 64'd0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !beat_valid || (beat_received < beat_requested));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !beat_valid || (beat_last == ((beat_offset == 3'd7) || (beat_received + 7'd1 == descriptor[beat_slot].source_lines))));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !response_valid || (slot_responses < descriptor[response_slot].write_bursts));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !buffer_write_now || (line_free != '0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (lines_used <= 7'(LINES)) && (waiting_lines <= lines_used));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (LINES - $countones(line_free)) == int'(waiting_lines));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !rotate_valid || (!shifted_valid || merge_fire));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !merge_push || (w_room));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !start || (start_list_count == 7'd0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    readout_waiting == (readout_buffered != 7'd0));

endmodule
