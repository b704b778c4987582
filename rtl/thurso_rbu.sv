// Thurso-RBU top: four core ports, the forwarding table, the copy tracker
// and engine behind one AXI4 master, and the AHB-Lite control port.
module thurso_rbu #(
  parameter int TRACKER_ENTRIES = 16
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

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
