// Four-state reset check: after both resets, no control output of the top
// may be unknown.
`timescale 1ns/1ps
module rbu_xprop_tb;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  always #0.5555 clk = ~clk;
  always #1.25 hclk = ~hclk;

  wire [3:0] req_ready;
  wire [3:0] rsp_valid;
  wire [1:0] rsp_status [4];
  wire axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_wlast, axi_bready;
  wire ahb_hreadyout, ahb_hresp;
  wire [15:0] scan_out;

  thurso_rbu dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn), .test_mode(1'b0),
    .core0_req_valid(1'b0), .core0_req_ready(req_ready[0]), .core0_req_op(2'b0), .core0_req_ref(64'b0),
    .core0_req_operand(64'b0), .core0_req_tag(8'b0), .core0_rsp_valid(rsp_valid[0]), .core0_rsp_ref(),
    .core0_rsp_tag(), .core0_rsp_status(rsp_status[0]),
    .core1_req_valid(1'b0), .core1_req_ready(req_ready[1]), .core1_req_op(2'b0), .core1_req_ref(64'b0),
    .core1_req_operand(64'b0), .core1_req_tag(8'b0), .core1_rsp_valid(rsp_valid[1]), .core1_rsp_ref(),
    .core1_rsp_tag(), .core1_rsp_status(rsp_status[1]),
    .core2_req_valid(1'b0), .core2_req_ready(req_ready[2]), .core2_req_op(2'b0), .core2_req_ref(64'b0),
    .core2_req_operand(64'b0), .core2_req_tag(8'b0), .core2_rsp_valid(rsp_valid[2]), .core2_rsp_ref(),
    .core2_rsp_tag(), .core2_rsp_status(rsp_status[2]),
    .core3_req_valid(1'b0), .core3_req_ready(req_ready[3]), .core3_req_op(2'b0), .core3_req_ref(64'b0),
    .core3_req_operand(64'b0), .core3_req_tag(8'b0), .core3_rsp_valid(rsp_valid[3]), .core3_rsp_ref(),
    .core3_rsp_tag(), .core3_rsp_status(rsp_status[3]),
    .axi_arvalid(axi_arvalid), .axi_arready(1'b1), .axi_araddr(), .axi_arid(), .axi_arlen(), .axi_arsize(),
    .axi_arburst(), .axi_rvalid(1'b0), .axi_rready(axi_rready), .axi_rdata(512'b0), .axi_rid(5'b0),
    .axi_rresp(2'b0), .axi_rlast(1'b0),
    .axi_awvalid(axi_awvalid), .axi_awready(1'b1), .axi_awaddr(), .axi_awid(), .axi_awlen(), .axi_awsize(),
    .axi_awburst(), .axi_wvalid(axi_wvalid), .axi_wready(1'b1), .axi_wdata(), .axi_wstrb(), .axi_wlast(axi_wlast),
    .axi_bvalid(1'b0), .axi_bready(axi_bready), .axi_bid(5'b0), .axi_bresp(2'b0),
    .ahb_hsel(1'b0), .ahb_haddr(32'b0), .ahb_htrans(2'b0), .ahb_hwrite(1'b0), .ahb_hsize(3'b010),
    .ahb_hburst(3'b0), .ahb_hprot(4'b0), .ahb_hwdata(32'b0), .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(),
    .scan_en(1'b0), .scan_in(16'b0), .scan_out(scan_out)
  );

  wire [31:0] controls = {req_ready, rsp_valid, rsp_status[0], rsp_status[1], rsp_status[2], rsp_status[3],
                          axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_wlast, axi_bready,
                          ahb_hreadyout, ahb_hresp, scan_out[3:0]};
  integer unknown_cycles = 0;
  integer checked_cycles = 0;

  // Both resets held for the minimum length, then 64 clk cycles checked from
  // the first one after release
  initial begin
    #40;
    rst_n = 1;
    hresetn = 1;
    repeat (64) begin
      @(negedge clk);
      checked_cycles = checked_cycles + 1;
      if (^controls === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        $display("XPROP unknown control output at %0t: %b", $time, controls);
      end
    end
    if (unknown_cycles == 0 && checked_cycles == 64)
      $display("XPROP PASS: %0d cycles, every control output known", checked_cycles);
    else
      $display("XPROP FAIL: %0d of %0d cycles with an unknown control output", unknown_cycles, checked_cycles);
    $finish;
  end

endmodule
