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

  assign access_acknowledge = 1'b0;
  assign access_read_data = '0;
  assign access_error = 1'b0;
  assign enable = 1'b0;
  assign good_color = '0;
  assign heap_base = '0;
  assign bitmap_write = 1'b0;
  assign bitmap_row = '0;
  assign bitmap_data = '0;
  assign table_request_valid = 1'b0;
  assign table_request_bank = '0;
  assign table_request_row = '0;
  assign table_request_entry = 1'b0;
  assign table_request_read = 1'b0;
  assign table_request_expected = '0;
  assign table_request_data = '0;
  assign window_commit = '0;
  assign window_base = '0;
  assign window_limit = '0;

endmodule
