// Register file on clk. An AHB access arrives from rbu_ahb as a four-phase
// handshake: the rising synchronized request captures the held access, the
// next cycle performs it and loads the read data, and the acknowledge stays
// high until the request falls. The staged bitmap row, table entry and window
// are committed to the rest of the unit by single-cycle pulses, and the
// counters follow the core ports, banks and tracker.
module rbu_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Handshake from rbu_ahb
  input  logic             access_request,
  input  logic             access_write,
  input  logic [9:0]       access_address,
  input  logic [31:0]      access_write_data,
  output logic             access_acknowledge,
  output logic [31:0]      access_read_data,
  output logic             access_error,

  // Control
  output logic             enable,
  output logic [3:0]       good_color,
  output logic [11:0]      heap_base,

  // Bitmap commit
  output logic             bitmap_write,
  output logic [7:0]       bitmap_row,
  output logic [127:0]     bitmap_data,

  // Table access
  output logic             table_request_valid,
  input  logic             table_request_ready,
  output logic [1:0]       table_request_bank,
  output logic [7:0]       table_request_row,
  output logic             table_request_entry,
  output logic             table_request_read,
  output logic [1:0]       table_request_expected,
  output logic [63:0]      table_request_data,
  input  logic             table_done_valid,
  input  logic             table_done_refused,
  input  logic [63:0]      table_done_data,

  // To-space windows
  output logic [3:0]       window_commit,
  output logic [32:0]      window_base,
  output logic [32:0]      window_limit,
  input  logic [3:0][32:0] window_pointer,

  // Tracker and copy engine
  input  logic [3:0]       claim_count,
  input  logic             copy_published,
  input  logic             copy_reverted,
  input  logic [4:0]       active_copies,
  input  logic             copy_error_valid,
  input  logic [47:0]      copy_error_address,
  input  logic [1:0]       copy_error_response,
  input  logic             copy_error_write,

  // Core port events, one bit per port
  input  logic [3:0]       request_accepted,
  input  logic [3:0]       response_valid,
  input  logic [3:0][1:0]  response_status
);

  // Word offsets
  localparam logic [9:0] ID                 = 10'h000;
  localparam logic [9:0] CTRL               = 10'h001;
  localparam logic [9:0] STATUS             = 10'h002;
  localparam logic [9:0] HEAP_BASE          = 10'h003;
  localparam logic [9:0] BITMAP_DATA0       = 10'h004;
  localparam logic [9:0] BITMAP_DATA1       = 10'h005;
  localparam logic [9:0] BITMAP_DATA2       = 10'h006;
  localparam logic [9:0] BITMAP_DATA3       = 10'h007;
  localparam logic [9:0] BITMAP_COMMIT      = 10'h008;
  localparam logic [9:0] TABLE_DATA_LO      = 10'h00c;
  localparam logic [9:0] TABLE_DATA_HI      = 10'h00d;
  localparam logic [9:0] TABLE_CMD          = 10'h00e;
  localparam logic [9:0] TABLE_READ_LO      = 10'h010;
  localparam logic [9:0] TABLE_READ_HI      = 10'h011;
  localparam logic [9:0] WINDOW_BASE_LO     = 10'h014;
  localparam logic [9:0] WINDOW_BASE_HI     = 10'h015;
  localparam logic [9:0] WINDOW_LIMIT_LO    = 10'h016;
  localparam logic [9:0] WINDOW_LIMIT_HI    = 10'h017;
  localparam logic [9:0] WINDOW_COMMIT      = 10'h018;
  localparam logic [9:0] WINDOW_POINTER0_LO = 10'h01c;
  localparam logic [9:0] WINDOW_POINTER0_HI = 10'h01d;
  localparam logic [9:0] WINDOW_POINTER1_LO = 10'h01e;
  localparam logic [9:0] WINDOW_POINTER1_HI = 10'h01f;
  localparam logic [9:0] WINDOW_POINTER2_LO = 10'h020;
  localparam logic [9:0] WINDOW_POINTER2_HI = 10'h021;
  localparam logic [9:0] WINDOW_POINTER3_LO = 10'h022;
  localparam logic [9:0] WINDOW_POINTER3_HI = 10'h023;
  localparam logic [9:0] ERROR_ADDR_LO      = 10'h024;
  localparam logic [9:0] ERROR_INFO         = 10'h025;
  localparam logic [9:0] COUNT_CHECKS       = 10'h028;
  localparam logic [9:0] COUNT_HEALED       = 10'h029;
  localparam logic [9:0] COUNT_WON          = 10'h02a;
  localparam logic [9:0] COUNT_LOST         = 10'h02b;
  localparam logic [9:0] COUNT_SLOW         = 10'h02c;
  localparam logic [9:0] COUNT_CLAIMS       = 10'h02d;
  localparam logic [9:0] COUNT_COPIES       = 10'h02e;
  localparam logic [9:0] COUNT_COPY_ERRORS  = 10'h02f;

  localparam logic [31:0] ID_VALUE = 32'h5242_0001;

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    count_ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  // Access handshake
  logic        request_sync;
  logic        request_previous;
  logic        access_start;
  logic        perform;
  logic        acknowledge;
  logic        access_clk;
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] write_data_q;
  logic        write_strobe;
  logic [31:0] read_value;
  logic        read_unmapped;
  logic [31:0] read_data_q;
  logic        error_q;

  rbu_sync u_request_sync (
    .clk      (clk),
    .async_in (access_request),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_previous <= 1'b0;
    end else begin
      request_previous <= request_sync;
    end
  end

  assign access_start = request_sync & !request_previous;

  // The access is copied in the cycle after the request is seen, so that
  // every decode below starts from clk flops.
  rbu_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_start),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    write_q <= access_write;
    address_q <= access_address;
    write_data_q <= access_write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perform <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      perform <= access_start;
      if (perform) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign write_strobe = perform & write_q;

  // Write strobes
  logic write_ctrl;
  logic write_heap_base;
  logic write_bitmap_commit;
  logic write_table_cmd;
  logic write_window_base_hi;
  logic write_window_limit_hi;
  logic write_window_commit;
  logic write_error_info;
  logic [3:0] write_bitmap_data;
  logic write_table_data_lo;
  logic write_table_data_hi;
  logic write_window_base_lo;
  logic write_window_limit_lo;
  logic [7:0] write_count;

  assign write_ctrl = write_strobe & (address_q == CTRL);
  assign write_heap_base = write_strobe & (address_q == HEAP_BASE);
  assign write_bitmap_commit = write_strobe & (address_q == BITMAP_COMMIT);
  assign write_table_cmd = write_strobe & (address_q == TABLE_CMD);
  assign write_window_base_hi = write_strobe & (address_q == WINDOW_BASE_HI);
  assign write_window_limit_hi = write_strobe & (address_q == WINDOW_LIMIT_HI);
  assign write_window_commit = write_strobe & (address_q == WINDOW_COMMIT);
  assign write_error_info = write_strobe & (address_q == ERROR_INFO);
  assign write_table_data_lo = write_strobe & (address_q == TABLE_DATA_LO);
  assign write_table_data_hi = write_strobe & (address_q == TABLE_DATA_HI);
  assign write_window_base_lo = write_strobe & (address_q == WINDOW_BASE_LO);
  assign write_window_limit_lo = write_strobe & (address_q == WINDOW_LIMIT_LO);

  for (genvar word = 0; word < 4; word++) begin : g_bitmap_strobe
    assign write_bitmap_data[word] = write_strobe & (address_q == BITMAP_DATA0 + 10'(word));
  end

  for (genvar counter = 0; counter < 8; counter++) begin : g_count_strobe
    assign write_count[counter] = write_strobe & (address_q == COUNT_CHECKS + 10'(counter));
  end

  // Control
  logic       enable_q;
  logic [3:0] good_color_q;
  logic [11:0] heap_base_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      good_color_q <= 4'd0;
      heap_base_q <= 12'd0;
    end else begin
      if (write_ctrl) begin
        enable_q <= write_data_q[0];
        good_color_q <= write_data_q[7:4];
      end
      if (write_heap_base) begin
        heap_base_q <= write_data_q[11:0];
      end
    end
  end

  // Staged registers
  // Each word sits behind its own gate, which the reset also opens.
  logic [3:0][31:0] bitmap_data_q;
  logic [31:0]      table_data_lo_q;
  logic [31:0]      table_data_hi_q;
  logic [31:0]      window_base_lo_q;
  logic [31:0]      window_limit_lo_q;
  logic             window_base_hi_q;
  logic             window_limit_hi_q;

  for (genvar word = 0; word < 4; word++) begin : g_bitmap_word
    logic        word_clk;
    logic [31:0] word_q;

    rbu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_bitmap_data[word]),
      .reset       (!rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word_q <= 32'd0;
      end else begin
        word_q <= write_data_q;
      end
    end

    assign bitmap_data_q[word] = word_q;
  end

  logic table_data_lo_clk;
  logic table_data_hi_clk;
  logic window_base_lo_clk;
  logic window_limit_lo_clk;

  rbu_clock_gate u_table_data_lo_gate (
    .clk         (clk),
    .enable      (write_table_data_lo),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_data_lo_clk)
  );

  rbu_clock_gate u_table_data_hi_gate (
    .clk         (clk),
    .enable      (write_table_data_hi),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_data_hi_clk)
  );

  rbu_clock_gate u_window_base_lo_gate (
    .clk         (clk),
    .enable      (write_window_base_lo),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_base_lo_clk)
  );

  rbu_clock_gate u_window_limit_lo_gate (
    .clk         (clk),
    .enable      (write_window_limit_lo),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_limit_lo_clk)
  );

  always_ff @(posedge table_data_lo_clk) begin
    if (!rst_n) begin
      table_data_lo_q <= 32'd0;
    end else begin
      table_data_lo_q <= write_data_q;
    end
  end

  always_ff @(posedge table_data_hi_clk) begin
    if (!rst_n) begin
      table_data_hi_q <= 32'd0;
    end else begin
      table_data_hi_q <= write_data_q;
    end
  end

  always_ff @(posedge window_base_lo_clk) begin
    if (!rst_n) begin
      window_base_lo_q <= 32'd0;
    end else begin
      window_base_lo_q <= write_data_q;
    end
  end

  always_ff @(posedge window_limit_lo_clk) begin
    if (!rst_n) begin
      window_limit_lo_q <= 32'd0;
    end else begin
      window_limit_lo_q <= write_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_base_hi_q <= 1'b0;
      window_limit_hi_q <= 1'b0;
    end else begin
      if (write_window_base_hi) begin
        window_base_hi_q <= write_data_q[0];
      end
      if (write_window_limit_hi) begin
        window_limit_hi_q <= write_data_q[0];
      end
    end
  end

  // Commit pulses
  logic       bitmap_write_q;
  logic [7:0] bitmap_row_q;
  logic [3:0] window_commit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_write_q <= 1'b0;
      bitmap_row_q <= 8'd0;
      window_commit_q <= 4'd0;
    end else begin
      bitmap_write_q <= write_bitmap_commit;
      if (write_bitmap_commit) begin
        bitmap_row_q <= write_data_q[7:0];
      end
      for (int bank = 0; bank < 4; bank++) begin
        window_commit_q[bank] <= write_window_commit & (write_data_q[1:0] == 2'(bank));
      end
    end
  end

  // Table access
  logic        table_start;
  logic        table_busy;
  logic        table_refused;
  logic        table_valid_q;
  logic [9:0]  table_index_q;
  logic        table_entry_q;
  logic [1:0]  table_expected_q;
  logic        table_read_q;
  logic [63:0] table_request_data_q;
  logic [63:0] table_read_data_q;
  logic        table_request_clk;

  assign table_start = write_table_cmd & !table_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy <= 1'b0;
      table_refused <= 1'b0;
      table_valid_q <= 1'b0;
      table_index_q <= 10'd0;
      table_entry_q <= 1'b0;
      table_expected_q <= 2'd0;
      table_read_q <= 1'b0;
      table_read_data_q <= 64'd0;
    end else begin
      if (table_start) begin
        table_busy <= 1'b1;
        table_refused <= 1'b0;
        table_valid_q <= 1'b1;
        table_index_q <= write_data_q[9:0];
        table_entry_q <= write_data_q[10];
        table_expected_q <= write_data_q[12:11];
        table_read_q <= write_data_q[16];
      end else begin
        if (table_request_ready) begin
          table_valid_q <= 1'b0;
        end
        if (table_done_valid) begin
          table_busy <= 1'b0;
          table_refused <= table_done_refused;
        end
      end
      if (table_done_valid && table_read_q) begin
        table_read_data_q <= table_done_data;
      end
    end
  end

  // The entry is copied when the command starts, so that software can stage
  // the next one while the bank still works on this one.
  rbu_clock_gate u_table_request_gate (
    .clk         (clk),
    .enable      (table_start),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_request_clk)
  );

  always_ff @(posedge table_request_clk) begin
    if (!rst_n) begin
      table_request_data_q <= 64'd0;
    end else begin
      table_request_data_q <= {table_data_hi_q, table_data_lo_q};
    end
  end

  // Copy error record
  logic        error_valid;
  logic [47:0] error_address;
  logic [1:0]  error_response;
  logic        error_write;
  logic        error_clear;

  assign error_clear = write_error_info & write_data_q[31];

  // An error in the clearing cycle is kept, since the record is empty after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_address <= 48'd0;
      error_response <= 2'd0;
      error_write <= 1'b0;
    end else if (copy_error_valid && (!error_valid || error_clear)) begin
      error_valid <= 1'b1;
      error_address <= copy_error_address;
      error_response <= copy_error_response;
      error_write <= copy_error_write;
    end else if (error_clear) begin
      error_valid <= 1'b0;
      error_address <= 48'd0;
      error_response <= 2'd0;
      error_write <= 1'b0;
    end
  end

  // Counters
  // The port events are registered first, because they come late from the
  // core ports' handshakes.
  logic [3:0]       accepted_q;
  logic [3:0]       response_valid_q;
  logic [3:0][1:0]  response_status_q;
  logic [3:0]       claim_q;
  logic             published_q;
  logic             reverted_q;
  logic [7:0][2:0]  count_increment;
  logic [7:0][31:0] count_q;
  logic [3:0]       status_healed;
  logic [3:0]       status_won;
  logic [3:0]       status_lost;
  logic [3:0]       status_slow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q <= 4'd0;
      response_valid_q <= 4'd0;
      response_status_q <= '0;
      claim_q <= 4'd0;
      published_q <= 1'b0;
      reverted_q <= 1'b0;
    end else begin
      accepted_q <= request_accepted;
      response_valid_q <= response_valid;
      response_status_q <= response_status;
      claim_q <= claim_count;
      published_q <= copy_published;
      reverted_q <= copy_reverted;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_status
    assign status_healed[port] = response_valid_q[port] & (response_status_q[port] == 2'd0);
    assign status_won[port] = response_valid_q[port] & (response_status_q[port] == 2'd1);
    assign status_lost[port] = response_valid_q[port] & (response_status_q[port] == 2'd2);
    assign status_slow[port] = response_valid_q[port] & (response_status_q[port] == 2'd3);
  end

  assign count_increment[0] = count_ones(accepted_q);
  assign count_increment[1] = count_ones(status_healed);
  assign count_increment[2] = count_ones(status_won);
  assign count_increment[3] = count_ones(status_lost);
  assign count_increment[4] = count_ones(status_slow);
  assign count_increment[5] = count_ones(claim_q);
  assign count_increment[6] = {2'b00, published_q};
  assign count_increment[7] = {2'b00, reverted_q};

  always_ff @(posedge clk) begin
    for (int counter = 0; counter < 8; counter++) begin
      if (!rst_n || write_count[counter]) begin
        count_q[counter] <= 32'd0;
      end else begin
        count_q[counter] <= count_q[counter] + 32'(count_increment[counter]);
      end
    end
  end

  // Read decode
  always_comb begin
    read_value = 32'd0;
    read_unmapped = 1'b0;
    case (address_q)
      ID:                 read_value = ID_VALUE;
      CTRL:               read_value = {24'd0, good_color_q, 3'd0, enable_q};
      STATUS:             read_value = {19'd0, active_copies, 4'd0, error_valid, table_refused, table_busy, enable_q};
      HEAP_BASE:          read_value = {20'd0, heap_base_q};
      BITMAP_DATA0:       read_value = bitmap_data_q[0];
      BITMAP_DATA1:       read_value = bitmap_data_q[1];
      BITMAP_DATA2:       read_value = bitmap_data_q[2];
      BITMAP_DATA3:       read_value = bitmap_data_q[3];
      BITMAP_COMMIT:      read_value = 32'd0;
      TABLE_DATA_LO:      read_value = table_data_lo_q;
      TABLE_DATA_HI:      read_value = table_data_hi_q;
      TABLE_CMD:          read_value = {table_busy, table_refused, 13'd0, table_read_q, 3'd0, table_expected_q, table_entry_q, table_index_q};
      TABLE_READ_LO:      read_value = table_read_data_q[31:0];
      TABLE_READ_HI:      read_value = table_read_data_q[63:32];
      WINDOW_BASE_LO:     read_value = window_base_lo_q;
      WINDOW_BASE_HI:     read_value = {31'd0, window_base_hi_q};
      WINDOW_LIMIT_LO:    read_value = window_limit_lo_q;
      WINDOW_LIMIT_HI:    read_value = {31'd0, window_limit_hi_q};
      WINDOW_COMMIT:      read_value = 32'd0;
      WINDOW_POINTER0_LO: read_value = window_pointer[0][31:0];
      WINDOW_POINTER0_HI: read_value = {31'd0, window_pointer[0][32]};
      WINDOW_POINTER1_LO: read_value = window_pointer[1][31:0];
      WINDOW_POINTER1_HI: read_value = {31'd0, window_pointer[1][32]};
      WINDOW_POINTER2_LO: read_value = window_pointer[2][31:0];
      WINDOW_POINTER2_HI: read_value = {31'd0, window_pointer[2][32]};
      WINDOW_POINTER3_LO: read_value = window_pointer[3][31:0];
      WINDOW_POINTER3_HI: read_value = {31'd0, window_pointer[3][32]};
      ERROR_ADDR_LO:      read_value = error_address[31:0];
      ERROR_INFO:         read_value = {error_valid, 12'd0, error_write, error_response, error_address[47:32]};
      COUNT_CHECKS:       read_value = count_q[0];
      COUNT_HEALED:       read_value = count_q[1];
      COUNT_WON:          read_value = count_q[2];
      COUNT_LOST:         read_value = count_q[3];
      COUNT_SLOW:         read_value = count_q[4];
      COUNT_CLAIMS:       read_value = count_q[5];
      COUNT_COPIES:       read_value = count_q[6];
      COUNT_COPY_ERRORS:  read_value = count_q[7];
      default:            read_unmapped = 1'b1;
    endcase
  end

  // Read data and error have no reset and load only while performing, so
  // they hold still under the acknowledge even through a reset.
  always_ff @(posedge clk) begin
    if (perform) begin
      read_data_q <= read_value;
      error_q <= read_unmapped;
    end
  end

  // Outputs
  assign access_acknowledge = acknowledge;
  assign access_read_data = read_data_q;
  assign access_error = error_q;

  assign enable = enable_q;
  assign good_color = good_color_q;
  assign heap_base = heap_base_q;

  assign bitmap_write = bitmap_write_q;
  assign bitmap_row = bitmap_row_q;
  assign bitmap_data = {bitmap_data_q[3], bitmap_data_q[2], bitmap_data_q[1], bitmap_data_q[0]};

  assign table_request_valid = table_valid_q;
  assign table_request_bank = table_index_q[1:0];
  assign table_request_row = table_index_q[9:2];
  assign table_request_entry = table_entry_q;
  assign table_request_read = table_read_q;
  assign table_request_expected = table_expected_q;
  assign table_request_data = table_request_data_q;

  assign window_commit = window_commit_q;
  assign window_base = {window_base_hi_q, window_base_lo_q};
  assign window_limit = {window_limit_hi_q, window_limit_lo_q};

  // Handshake rules
  // The checks start at the first reset, because until then the flops and
  // the reset synchronizer still hold their power-up values.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    read_data_held: assert ((reset_seen && rst_n && perform && access_acknowledge) !== 1'b1);
    start_after_release: assert ((reset_seen && rst_n && access_start && access_acknowledge) !== 1'b1);
  end

endmodule
