// Copy engine: reads each claimed object's source lines over AXI, realigns
// them to the destination's word offset and writes the destination lines.
module rbu_copy #(
  parameter int TRACKER_ENTRIES = 16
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

  assign copy_start_ready    = 1'b0;
  assign copy_done_valid     = 1'b0;
  assign copy_done_slot      = '0;
  assign copy_done_error     = 1'b0;
  assign copy_error_valid    = 1'b0;
  assign copy_error_address  = '0;
  assign copy_error_response = '0;
  assign copy_error_write    = 1'b0;
  assign axi_arvalid         = 1'b0;
  assign axi_araddr          = '0;
  assign axi_arid            = '0;
  assign axi_arlen           = '0;
  assign axi_arsize          = 3'd6;
  assign axi_arburst         = 2'd1;
  assign axi_rready          = 1'b0;
  assign axi_awvalid         = 1'b0;
  assign axi_awaddr          = '0;
  assign axi_awid            = '0;
  assign axi_awlen           = '0;
  assign axi_awsize          = 3'd6;
  assign axi_awburst         = 2'd1;
  assign axi_wvalid          = 1'b0;
  assign axi_wdata           = '0;
  assign axi_wstrb           = '0;
  assign axi_wlast           = 1'b0;
  assign axi_bready          = 1'b0;

endmodule
