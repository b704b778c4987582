// Thurso-RBU top: four core ports, the forwarding table, the copy tracker
// and engine behind one AXI4 master, and the AHB-Lite control port.
module thurso_rbu #(
  parameter int TRACKER_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         test_mode,

  // Core port 0 (northmost)
  input  logic         core0_req_valid,
  output logic         core0_req_ready,
  input  logic [1:0]   core0_req_op,
  input  logic [63:0]  core0_req_ref,
  input  logic [63:0]  core0_req_operand,
  input  logic [7:0]   core0_req_tag,
  output logic         core0_rsp_valid,
  output logic [63:0]  core0_rsp_ref,
  output logic [7:0]   core0_rsp_tag,
  output logic [1:0]   core0_rsp_status,

  // Core port 1
  input  logic         core1_req_valid,
  output logic         core1_req_ready,
  input  logic [1:0]   core1_req_op,
  input  logic [63:0]  core1_req_ref,
  input  logic [63:0]  core1_req_operand,
  input  logic [7:0]   core1_req_tag,
  output logic         core1_rsp_valid,
  output logic [63:0]  core1_rsp_ref,
  output logic [7:0]   core1_rsp_tag,
  output logic [1:0]   core1_rsp_status,

  // Core port 2
  input  logic         core2_req_valid,
  output logic         core2_req_ready,
  input  logic [1:0]   core2_req_op,
  input  logic [63:0]  core2_req_ref,
  input  logic [63:0]  core2_req_operand,
  input  logic [7:0]   core2_req_tag,
  output logic         core2_rsp_valid,
  output logic [63:0]  core2_rsp_ref,
  output logic [7:0]   core2_rsp_tag,
  output logic [1:0]   core2_rsp_status,

  // Core port 3 (southmost)
  input  logic         core3_req_valid,
  output logic         core3_req_ready,
  input  logic [1:0]   core3_req_op,
  input  logic [63:0]  core3_req_ref,
  input  logic [63:0]  core3_req_operand,
  input  logic [7:0]   core3_req_tag,
  output logic         core3_rsp_valid,
  output logic [63:0]  core3_rsp_ref,
  output logic [7:0]   core3_rsp_tag,
  output logic [1:0]   core3_rsp_status,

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
  input  logic [1:0]   axi_bresp,

  // AHB-Lite control
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets

  logic clk_rst_n;
  logic hclk_rst_n;

  rbu_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (clk_rst_n)
  );

  rbu_reset_sync u_hclk_reset_sync (
    .clk         (hclk),
    .reset_n_in  (hresetn),
    .test_mode   (test_mode),
    .reset_n_out (hclk_rst_n)
  );

  // Control from the registers

  logic             enable;
  logic [3:0]       good_color;
  logic [11:0]      heap_base;
  logic             bitmap_write;
  logic [7:0]       bitmap_row;
  logic [127:0]     bitmap_data;
  logic             table_request_valid;
  logic             table_request_ready;
  logic [1:0]       table_request_bank;
  logic [7:0]       table_request_row;
  logic             table_request_entry;
  logic             table_request_read;
  logic [1:0]       table_request_expected;
  logic [63:0]      table_request_data;
  logic             table_done_valid;
  logic             table_done_refused;
  logic [63:0]      table_done_data;
  logic [3:0]       window_commit;
  logic [32:0]      window_base;
  logic [32:0]      window_limit;
  logic [3:0][32:0] window_pointer;
  logic [3:0]       claim_count;

  // Ports and crossbar

  logic [3:0]       port_request_valid;
  logic [3:0]       port_request_grant;
  logic [3:0][1:0]  port_request_bank;
  logic [3:0][3:0]  port_request_place;
  logic [3:0]       port_request_cas;
  logic [3:0][7:0]  port_request_row;
  logic [3:0][22:0] port_request_tag;
  logic [3:0][32:0] port_request_operand;
  logic [3:0][3:0]  port_result_valid;

  // Banks

  logic [3:0]       bank_request_valid;
  logic [3:0]       bank_request_space;
  logic [3:0][1:0]  bank_request_port;
  logic [3:0][3:0]  bank_request_place;
  logic [3:0]       bank_request_cas;
  logic [3:0][7:0]  bank_request_row;
  logic [3:0][22:0] bank_request_tag;
  logic [3:0][32:0] bank_request_operand;
  logic [3:0]       result_valid;
  logic [3:0][1:0]  result_port;
  logic [3:0][3:0]  result_place;
  logic [3:0]       result_wait;
  logic [3:0]       result_park;
  logic [3:0][1:0]  result_status;
  logic [3:0]       result_new_address;
  logic [3:0][32:0] result_address;
  logic [3:0]       table_valid;
  logic [3:0]       table_taken;
  logic [7:0]       table_row;
  logic             table_entry;
  logic             table_read;
  logic [1:0]       table_expected;
  logic [63:0]      table_data;
  logic [3:0]       bank_table_done_valid;
  logic [3:0]       bank_table_done_refused;
  logic [3:0][63:0] bank_table_done_data;

  // Tracker

  logic [3:0]       reserve_valid;
  logic [3:0][4:0]  reserve_slot;
  logic [3:0]       claim_valid;
  logic [3:0]       claim_ready;
  logic [3:0][4:0]  claim_slot;
  logic [3:0][7:0]  claim_row;
  logic [3:0]       claim_entry;
  logic [3:0][22:0] claim_tag;
  logic [3:0][9:0]  claim_size;
  logic [3:0][32:0] claim_destination;
  logic [3:0]       publish_valid;
  logic [3:0]       publish_taken;
  logic [4:0]       publish_slot;
  logic             publish_revert;
  logic [7:0]       publish_row;
  logic             publish_entry;
  logic [22:0]      publish_tag;
  logic [32:0]      publish_payload;
  logic [3:0]       publish_done_valid;
  logic [3:0][4:0]  publish_done_slot;
  logic [3:0]       publish_done_error;
  logic [3:0][32:0] publish_done_address;
  logic             release_valid;
  logic [4:0]       release_slot;
  logic             release_error;
  logic [32:0]      release_address;
  logic [31:0]      slot_done;
  logic [31:0]      slot_live;
  logic             copy_published;
  logic             copy_reverted;
  logic [4:0]       active_copies;

  // Copy engine

  logic             copy_start_valid;
  logic             copy_start_ready;
  logic [4:0]       copy_start_slot;
  logic [32:0]      copy_start_source;
  logic [32:0]      copy_start_destination;
  logic [9:0]       copy_start_size;
  logic             copy_done_valid;
  logic [4:0]       copy_done_slot;
  logic             copy_done_error;
  logic             copy_error_valid;
  logic [47:0]      copy_error_address;
  logic [1:0]       copy_error_response;
  logic             copy_error_write;

  // AHB handshake

  logic             access_request;
  logic             access_write;
  logic [9:0]       access_address;
  logic [31:0]      access_write_data;
  logic             access_acknowledge;
  logic [31:0]      access_read_data;
  logic             access_error;

  // Core ports

  rbu_port u_port0 (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .req_valid            (core0_req_valid),
    .req_ready            (core0_req_ready),
    .req_op               (core0_req_op),
    .req_ref              (core0_req_ref),
    .req_operand          (core0_req_operand),
    .req_tag              (core0_req_tag),
    .rsp_valid            (core0_rsp_valid),
    .rsp_ref              (core0_rsp_ref),
    .rsp_tag              (core0_rsp_tag),
    .rsp_status           (core0_rsp_status),
    .enable               (enable),
    .good_color           (good_color),
    .heap_base            (heap_base),
    .bitmap_write         (bitmap_write),
    .bitmap_row           (bitmap_row),
    .bitmap_data          (bitmap_data),
    .bank_request_valid   (port_request_valid[0]),
    .bank_request_grant   (port_request_grant[0]),
    .bank_request_bank    (port_request_bank[0]),
    .bank_request_place   (port_request_place[0]),
    .bank_request_cas     (port_request_cas[0]),
    .bank_request_row     (port_request_row[0]),
    .bank_request_tag     (port_request_tag[0]),
    .bank_request_operand (port_request_operand[0]),
    .result_valid         (port_result_valid[0]),
    .result_place         (result_place),
    .result_wait          (result_wait),
    .result_park          (result_park),
    .result_status        (result_status),
    .result_new_address   (result_new_address),
    .result_address       (result_address),
    .reserve_valid        (reserve_valid),
    .release_valid        (release_valid),
    .release_slot         (release_slot),
    .release_error        (release_error),
    .release_address      (release_address),
    .slot_done            (slot_done),
    .slot_live            (slot_live)
  );

  rbu_port u_port1 (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .req_valid            (core1_req_valid),
    .req_ready            (core1_req_ready),
    .req_op               (core1_req_op),
    .req_ref              (core1_req_ref),
    .req_operand          (core1_req_operand),
    .req_tag              (core1_req_tag),
    .rsp_valid            (core1_rsp_valid),
    .rsp_ref              (core1_rsp_ref),
    .rsp_tag              (core1_rsp_tag),
    .rsp_status           (core1_rsp_status),
    .enable               (enable),
    .good_color           (good_color),
    .heap_base            (heap_base),
    .bitmap_write         (bitmap_write),
    .bitmap_row           (bitmap_row),
    .bitmap_data          (bitmap_data),
    .bank_request_valid   (port_request_valid[1]),
    .bank_request_grant   (port_request_grant[1]),
    .bank_request_bank    (port_request_bank[1]),
    .bank_request_place   (port_request_place[1]),
    .bank_request_cas     (port_request_cas[1]),
    .bank_request_row     (port_request_row[1]),
    .bank_request_tag     (port_request_tag[1]),
    .bank_request_operand (port_request_operand[1]),
    .result_valid         (port_result_valid[1]),
    .result_place         (result_place),
    .result_wait          (result_wait),
    .result_park          (result_park),
    .result_status        (result_status),
    .result_new_address   (result_new_address),
    .result_address       (result_address),
    .reserve_valid        (reserve_valid),
    .release_valid        (release_valid),
    .release_slot         (release_slot),
    .release_error        (release_error),
    .release_address      (release_address),
    .slot_done            (slot_done),
    .slot_live            (slot_live)
  );

  rbu_port u_port2 (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .req_valid            (core2_req_valid),
    .req_ready            (core2_req_ready),
    .req_op               (core2_req_op),
    .req_ref              (core2_req_ref),
    .req_operand          (core2_req_operand),
    .req_tag              (core2_req_tag),
    .rsp_valid            (core2_rsp_valid),
    .rsp_ref              (core2_rsp_ref),
    .rsp_tag              (core2_rsp_tag),
    .rsp_status           (core2_rsp_status),
    .enable               (enable),
    .good_color           (good_color),
    .heap_base            (heap_base),
    .bitmap_write         (bitmap_write),
    .bitmap_row           (bitmap_row),
    .bitmap_data          (bitmap_data),
    .bank_request_valid   (port_request_valid[2]),
    .bank_request_grant   (port_request_grant[2]),
    .bank_request_bank    (port_request_bank[2]),
    .bank_request_place   (port_request_place[2]),
    .bank_request_cas     (port_request_cas[2]),
    .bank_request_row     (port_request_row[2]),
    .bank_request_tag     (port_request_tag[2]),
    .bank_request_operand (port_request_operand[2]),
    .result_valid         (port_result_valid[2]),
    .result_place         (result_place),
    .result_wait          (result_wait),
    .result_park          (result_park),
    .result_status        (result_status),
    .result_new_address   (result_new_address),
    .result_address       (result_address),
    .reserve_valid        (reserve_valid),
    .release_valid        (release_valid),
    .release_slot         (release_slot),
    .release_error        (release_error),
    .release_address      (release_address),
    .slot_done            (slot_done),
    .slot_live            (slot_live)
  );

  rbu_port u_port3 (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .req_valid            (core3_req_valid),
    .req_ready            (core3_req_ready),
    .req_op               (core3_req_op),
    .req_ref              (core3_req_ref),
    .req_operand          (core3_req_operand),
    .req_tag              (core3_req_tag),
    .rsp_valid            (core3_rsp_valid),
    .rsp_ref              (core3_rsp_ref),
    .rsp_tag              (core3_rsp_tag),
    .rsp_status           (core3_rsp_status),
    .enable               (enable),
    .good_color           (good_color),
    .heap_base            (heap_base),
    .bitmap_write         (bitmap_write),
    .bitmap_row           (bitmap_row),
    .bitmap_data          (bitmap_data),
    .bank_request_valid   (port_request_valid[3]),
    .bank_request_grant   (port_request_grant[3]),
    .bank_request_bank    (port_request_bank[3]),
    .bank_request_place   (port_request_place[3]),
    .bank_request_cas     (port_request_cas[3]),
    .bank_request_row     (port_request_row[3]),
    .bank_request_tag     (port_request_tag[3]),
    .bank_request_operand (port_request_operand[3]),
    .result_valid         (port_result_valid[3]),
    .result_place         (result_place),
    .result_wait          (result_wait),
    .result_park          (result_park),
    .result_status        (result_status),
    .result_new_address   (result_new_address),
    .result_address       (result_address),
    .reserve_valid        (reserve_valid),
    .release_valid        (release_valid),
    .release_slot         (release_slot),
    .release_error        (release_error),
    .release_address      (release_address),
    .slot_done            (slot_done),
    .slot_live            (slot_live)
  );

  // Crossbar

  rbu_xbar u_xbar (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .scan_en                (scan_en),
    .port_request_valid     (port_request_valid),
    .port_request_grant     (port_request_grant),
    .port_request_bank      (port_request_bank),
    .port_request_place     (port_request_place),
    .port_request_cas       (port_request_cas),
    .port_request_row       (port_request_row),
    .port_request_tag       (port_request_tag),
    .port_request_operand   (port_request_operand),
    .bank_request_valid     (bank_request_valid),
    .bank_request_space     (bank_request_space),
    .bank_request_port      (bank_request_port),
    .bank_request_place     (bank_request_place),
    .bank_request_cas       (bank_request_cas),
    .bank_request_row       (bank_request_row),
    .bank_request_tag       (bank_request_tag),
    .bank_request_operand   (bank_request_operand),
    .bank_result_valid      (result_valid),
    .bank_result_port       (result_port),
    .port_result_valid      (port_result_valid),
    .table_request_valid    (table_request_valid),
    .table_request_ready    (table_request_ready),
    .table_request_bank     (table_request_bank),
    .table_request_row      (table_request_row),
    .table_request_entry    (table_request_entry),
    .table_request_read     (table_request_read),
    .table_request_expected (table_request_expected),
    .table_request_data     (table_request_data),
    .table_valid            (table_valid),
    .table_taken            (table_taken),
    .table_row              (table_row),
    .table_entry            (table_entry),
    .table_read             (table_read),
    .table_expected         (table_expected),
    .table_data             (table_data)
  );

  // Forwarding table banks

  rbu_bank u_bank0 (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .request_valid        (bank_request_valid[0]),
    .request_space        (bank_request_space[0]),
    .request_port         (bank_request_port[0]),
    .request_place        (bank_request_place[0]),
    .request_cas          (bank_request_cas[0]),
    .request_row          (bank_request_row[0]),
    .request_tag          (bank_request_tag[0]),
    .request_operand      (bank_request_operand[0]),
    .publish_valid        (publish_valid[0]),
    .publish_taken        (publish_taken[0]),
    .publish_slot         (publish_slot),
    .publish_revert       (publish_revert),
    .publish_row          (publish_row),
    .publish_entry        (publish_entry),
    .publish_tag          (publish_tag),
    .publish_payload      (publish_payload),
    .reserve_valid        (reserve_valid[0]),
    .slot_live            (slot_live),
    .reserve_slot         (reserve_slot[0]),
    .claim_valid          (claim_valid[0]),
    .claim_ready          (claim_ready[0]),
    .claim_slot           (claim_slot[0]),
    .claim_row            (claim_row[0]),
    .claim_entry          (claim_entry[0]),
    .claim_tag            (claim_tag[0]),
    .claim_size           (claim_size[0]),
    .claim_destination    (claim_destination[0]),
    .claim_pulse          (claim_count[0]),
    .publish_done_valid   (publish_done_valid[0]),
    .publish_done_slot    (publish_done_slot[0]),
    .publish_done_error   (publish_done_error[0]),
    .publish_done_address (publish_done_address[0]),
    .table_valid          (table_valid[0]),
    .table_taken          (table_taken[0]),
    .table_row            (table_row),
    .table_entry          (table_entry),
    .table_read           (table_read),
    .table_expected       (table_expected),
    .table_data           (table_data),
    .table_done_valid     (bank_table_done_valid[0]),
    .table_done_refused   (bank_table_done_refused[0]),
    .table_done_data      (bank_table_done_data[0]),
    .result_valid         (result_valid[0]),
    .result_port          (result_port[0]),
    .result_place         (result_place[0]),
    .result_wait          (result_wait[0]),
    .result_park          (result_park[0]),
    .result_status        (result_status[0]),
    .result_new_address   (result_new_address[0]),
    .result_address       (result_address[0]),
    .window_commit        (window_commit[0]),
    .window_base          (window_base),
    .window_limit         (window_limit),
    .window_pointer       (window_pointer[0])
  );

  rbu_bank u_bank1 (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .request_valid        (bank_request_valid[1]),
    .request_space        (bank_request_space[1]),
    .request_port         (bank_request_port[1]),
    .request_place        (bank_request_place[1]),
    .request_cas          (bank_request_cas[1]),
    .request_row          (bank_request_row[1]),
    .request_tag          (bank_request_tag[1]),
    .request_operand      (bank_request_operand[1]),
    .publish_valid        (publish_valid[1]),
    .publish_taken        (publish_taken[1]),
    .publish_slot         (publish_slot),
    .publish_revert       (publish_revert),
    .publish_row          (publish_row),
    .publish_entry        (publish_entry),
    .publish_tag          (publish_tag),
    .publish_payload      (publish_payload),
    .reserve_valid        (reserve_valid[1]),
    .slot_live            (slot_live),
    .reserve_slot         (reserve_slot[1]),
    .claim_valid          (claim_valid[1]),
    .claim_ready          (claim_ready[1]),
    .claim_slot           (claim_slot[1]),
    .claim_row            (claim_row[1]),
    .claim_entry          (claim_entry[1]),
    .claim_tag            (claim_tag[1]),
    .claim_size           (claim_size[1]),
    .claim_destination    (claim_destination[1]),
    .claim_pulse          (claim_count[1]),
    .publish_done_valid   (publish_done_valid[1]),
    .publish_done_slot    (publish_done_slot[1]),
    .publish_done_error   (publish_done_error[1]),
    .publish_done_address (publish_done_address[1]),
    .table_valid          (table_valid[1]),
    .table_taken          (table_taken[1]),
    .table_row            (table_row),
    .table_entry          (table_entry),
    .table_read           (table_read),
    .table_expected       (table_expected),
    .table_data           (table_data),
    .table_done_valid     (bank_table_done_valid[1]),
    .table_done_refused   (bank_table_done_refused[1]),
    .table_done_data      (bank_table_done_data[1]),
    .result_valid         (result_valid[1]),
    .result_port          (result_port[1]),
    .result_place         (result_place[1]),
    .result_wait          (result_wait[1]),
    .result_park          (result_park[1]),
    .result_status        (result_status[1]),
    .result_new_address   (result_new_address[1]),
    .result_address       (result_address[1]),
    .window_commit        (window_commit[1]),
    .window_base          (window_base),
    .window_limit         (window_limit),
    .window_pointer       (window_pointer[1])
  );

  rbu_bank u_bank2 (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .request_valid        (bank_request_valid[2]),
    .request_space        (bank_request_space[2]),
    .request_port         (bank_request_port[2]),
    .request_place        (bank_request_place[2]),
    .request_cas          (bank_request_cas[2]),
    .request_row          (bank_request_row[2]),
    .request_tag          (bank_request_tag[2]),
    .request_operand      (bank_request_operand[2]),
    .publish_valid        (publish_valid[2]),
    .publish_taken        (publish_taken[2]),
    .publish_slot         (publish_slot),
    .publish_revert       (publish_revert),
    .publish_row          (publish_row),
    .publish_entry        (publish_entry),
    .publish_tag          (publish_tag),
    .publish_payload      (publish_payload),
    .reserve_valid        (reserve_valid[2]),
    .slot_live            (slot_live),
    .reserve_slot         (reserve_slot[2]),
    .claim_valid          (claim_valid[2]),
    .claim_ready          (claim_ready[2]),
    .claim_slot           (claim_slot[2]),
    .claim_row            (claim_row[2]),
    .claim_entry          (claim_entry[2]),
    .claim_tag            (claim_tag[2]),
    .claim_size           (claim_size[2]),
    .claim_destination    (claim_destination[2]),
    .claim_pulse          (claim_count[2]),
    .publish_done_valid   (publish_done_valid[2]),
    .publish_done_slot    (publish_done_slot[2]),
    .publish_done_error   (publish_done_error[2]),
    .publish_done_address (publish_done_address[2]),
    .table_valid          (table_valid[2]),
    .table_taken          (table_taken[2]),
    .table_row            (table_row),
    .table_entry          (table_entry),
    .table_read           (table_read),
    .table_expected       (table_expected),
    .table_data           (table_data),
    .table_done_valid     (bank_table_done_valid[2]),
    .table_done_refused   (bank_table_done_refused[2]),
    .table_done_data      (bank_table_done_data[2]),
    .result_valid         (result_valid[2]),
    .result_port          (result_port[2]),
    .result_place         (result_place[2]),
    .result_wait          (result_wait[2]),
    .result_park          (result_park[2]),
    .result_status        (result_status[2]),
    .result_new_address   (result_new_address[2]),
    .result_address       (result_address[2]),
    .window_commit        (window_commit[2]),
    .window_base          (window_base),
    .window_limit         (window_limit),
    .window_pointer       (window_pointer[2])
  );

  rbu_bank u_bank3 (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .request_valid        (bank_request_valid[3]),
    .request_space        (bank_request_space[3]),
    .request_port         (bank_request_port[3]),
    .request_place        (bank_request_place[3]),
    .request_cas          (bank_request_cas[3]),
    .request_row          (bank_request_row[3]),
    .request_tag          (bank_request_tag[3]),
    .request_operand      (bank_request_operand[3]),
    .publish_valid        (publish_valid[3]),
    .publish_taken        (publish_taken[3]),
    .publish_slot         (publish_slot),
    .publish_revert       (publish_revert),
    .publish_row          (publish_row),
    .publish_entry        (publish_entry),
    .publish_tag          (publish_tag),
    .publish_payload      (publish_payload),
    .reserve_valid        (reserve_valid[3]),
    .slot_live            (slot_live),
    .reserve_slot         (reserve_slot[3]),
    .claim_valid          (claim_valid[3]),
    .claim_ready          (claim_ready[3]),
    .claim_slot           (claim_slot[3]),
    .claim_row            (claim_row[3]),
    .claim_entry          (claim_entry[3]),
    .claim_tag            (claim_tag[3]),
    .claim_size           (claim_size[3]),
    .claim_destination    (claim_destination[3]),
    .claim_pulse          (claim_count[3]),
    .publish_done_valid   (publish_done_valid[3]),
    .publish_done_slot    (publish_done_slot[3]),
    .publish_done_error   (publish_done_error[3]),
    .publish_done_address (publish_done_address[3]),
    .table_valid          (table_valid[3]),
    .table_taken          (table_taken[3]),
    .table_row            (table_row),
    .table_entry          (table_entry),
    .table_read           (table_read),
    .table_expected       (table_expected),
    .table_data           (table_data),
    .table_done_valid     (bank_table_done_valid[3]),
    .table_done_refused   (bank_table_done_refused[3]),
    .table_done_data      (bank_table_done_data[3]),
    .result_valid         (result_valid[3]),
    .result_port          (result_port[3]),
    .result_place         (result_place[3]),
    .result_wait          (result_wait[3]),
    .result_park          (result_park[3]),
    .result_status        (result_status[3]),
    .result_new_address   (result_new_address[3]),
    .result_address       (result_address[3]),
    .window_commit        (window_commit[3]),
    .window_base          (window_base),
    .window_limit         (window_limit),
    .window_pointer       (window_pointer[3])
  );

  // Only one AHB table access is outstanding, so one bank answers at a time

  assign table_done_valid = (bank_table_done_valid != '0);
  assign table_done_refused = |(bank_table_done_refused & bank_table_done_valid);
  assign table_done_data = ({64{bank_table_done_valid[0]}} & bank_table_done_data[0]) | ({64{bank_table_done_valid[1]}} & bank_table_done_data[1]) | ({64{bank_table_done_valid[2]}} & bank_table_done_data[2]) | ({64{bank_table_done_valid[3]}} & bank_table_done_data[3]);

  // Copy tracker

  rbu_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .scan_en                (scan_en),
    .reserve_valid          (reserve_valid),
    .reserve_slot           (reserve_slot),
    .claim_valid            (claim_valid),
    .claim_ready            (claim_ready),
    .claim_slot             (claim_slot),
    .claim_row              (claim_row),
    .claim_entry            (claim_entry),
    .claim_tag              (claim_tag),
    .claim_size             (claim_size),
    .claim_destination      (claim_destination),
    .copy_start_valid       (copy_start_valid),
    .copy_start_ready       (copy_start_ready),
    .copy_start_slot        (copy_start_slot),
    .copy_start_source      (copy_start_source),
    .copy_start_destination (copy_start_destination),
    .copy_start_size        (copy_start_size),
    .copy_done_valid        (copy_done_valid),
    .copy_done_slot         (copy_done_slot),
    .copy_done_error        (copy_done_error),
    .publish_valid          (publish_valid),
    .publish_taken          (publish_taken),
    .publish_slot           (publish_slot),
    .publish_revert         (publish_revert),
    .publish_row            (publish_row),
    .publish_entry          (publish_entry),
    .publish_tag            (publish_tag),
    .publish_payload        (publish_payload),
    .publish_done_valid     (publish_done_valid),
    .publish_done_slot      (publish_done_slot),
    .publish_done_error     (publish_done_error),
    .publish_done_address   (publish_done_address),
    .release_valid          (release_valid),
    .release_slot           (release_slot),
    .release_error          (release_error),
    .release_address        (release_address),
    .slot_done              (slot_done),
    .slot_live              (slot_live),
    .copy_published         (copy_published),
    .copy_reverted          (copy_reverted),
    .active_copies          (active_copies)
  );

  // Copy engine

  rbu_copy #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_copy (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .scan_en                (scan_en),
    .heap_base              (heap_base),
    .copy_start_valid       (copy_start_valid),
    .copy_start_ready       (copy_start_ready),
    .copy_start_slot        (copy_start_slot),
    .copy_start_source      (copy_start_source),
    .copy_start_destination (copy_start_destination),
    .copy_start_size        (copy_start_size),
    .copy_done_valid        (copy_done_valid),
    .copy_done_slot         (copy_done_slot),
    .copy_done_error        (copy_done_error),
    .copy_error_valid       (copy_error_valid),
    .copy_error_address     (copy_error_address),
    .copy_error_response    (copy_error_response),
    .copy_error_write       (copy_error_write),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_araddr             (axi_araddr),
    .axi_arid               (axi_arid),
    .axi_arlen              (axi_arlen),
    .axi_arsize             (axi_arsize),
    .axi_arburst            (axi_arburst),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .axi_rdata              (axi_rdata),
    .axi_rid                (axi_rid),
    .axi_rresp              (axi_rresp),
    .axi_rlast              (axi_rlast),
    .axi_awvalid            (axi_awvalid),
    .axi_awready            (axi_awready),
    .axi_awaddr             (axi_awaddr),
    .axi_awid               (axi_awid),
    .axi_awlen              (axi_awlen),
    .axi_awsize             (axi_awsize),
    .axi_awburst            (axi_awburst),
    .axi_wvalid             (axi_wvalid),
    .axi_wready             (axi_wready),
    .axi_wdata              (axi_wdata),
    .axi_wstrb              (axi_wstrb),
    .axi_wlast              (axi_wlast),
    .axi_bvalid             (axi_bvalid),
    .axi_bready             (axi_bready),
    .axi_bid                (axi_bid),
    .axi_bresp              (axi_bresp)
  );

  // AHB slave and registers

  rbu_ahb u_ahb (
    .hclk               (hclk),
    .hrst_n             (hclk_rst_n),
    .scan_en            (scan_en),
    .clk_rst_n          (clk_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error)
  );

  // Core port events for the counters

  logic [3:0]      request_accepted;
  logic [3:0]      response_valid;
  logic [3:0][1:0] response_status;

  assign request_accepted = {core3_req_valid & core3_req_ready, core2_req_valid & core2_req_ready, core1_req_valid & core1_req_ready, core0_req_valid & core0_req_ready};
  assign response_valid = {core3_rsp_valid, core2_rsp_valid, core1_rsp_valid, core0_rsp_valid};
  assign response_status = {core3_rsp_status, core2_rsp_status, core1_rsp_status, core0_rsp_status};

  rbu_regs u_regs (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .scan_en                (scan_en),
    .access_request         (access_request),
    .access_write           (access_write),
    .access_address         (access_address),
    .access_write_data      (access_write_data),
    .access_acknowledge     (access_acknowledge),
    .access_read_data       (access_read_data),
    .access_error           (access_error),
    .enable                 (enable),
    .good_color             (good_color),
    .heap_base              (heap_base),
    .bitmap_write           (bitmap_write),
    .bitmap_row             (bitmap_row),
    .bitmap_data            (bitmap_data),
    .table_request_valid    (table_request_valid),
    .table_request_ready    (table_request_ready),
    .table_request_bank     (table_request_bank),
    .table_request_row      (table_request_row),
    .table_request_entry    (table_request_entry),
    .table_request_read     (table_request_read),
    .table_request_expected (table_request_expected),
    .table_request_data     (table_request_data),
    .table_done_valid       (table_done_valid),
    .table_done_refused     (table_done_refused),
    .table_done_data        (table_done_data),
    .window_commit          (window_commit),
    .window_base            (window_base),
    .window_limit           (window_limit),
    .window_pointer         (window_pointer),
    .claim_count            (claim_count),
    .copy_published         (copy_published),
    .copy_reverted          (copy_reverted),
    .active_copies          (active_copies),
    .copy_error_valid       (copy_error_valid),
    .copy_error_address     (copy_error_address),
    .copy_error_response    (copy_error_response),
    .copy_error_write       (copy_error_write),
    .request_accepted       (request_accepted),
    .response_valid         (response_valid),
    .response_status        (response_status)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
