`timescale 1ns/1ps
// Top-level testbench of Thurso-RBU
module rbu_tb;

  `include "rbu_tb_defs.svh"

  // Clocks and resets
  real    clk_period;
  real    hclk_phase;
  logic   clk;
  logic   hclk;
  logic   rst_n;
  logic   hresetn;
  longint cycle;
  longint hcycle;

  // Core ports
  logic        req_valid   [PORTS];
  logic        req_ready   [PORTS];
  logic [1:0]  req_op      [PORTS];
  logic [63:0] req_ref     [PORTS];
  logic [63:0] req_operand [PORTS];
  logic [7:0]  req_tag     [PORTS];
  logic        rsp_valid   [PORTS];
  logic [63:0] rsp_ref     [PORTS];
  logic [7:0]  rsp_tag     [PORTS];
  logic [1:0]  rsp_status  [PORTS];

  // AXI4
  logic         axi_arvalid;
  logic         axi_arready;
  logic [47:0]  axi_araddr;
  logic [4:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [511:0] axi_rdata;
  logic [4:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [47:0]  axi_awaddr;
  logic [4:0]   axi_awid;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [4:0]   axi_bid;
  logic [1:0]   axi_bresp;

  // AHB-Lite
  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Scan, held off
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  thurso_rbu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .test_mode         (test_mode),
    .core0_req_valid   (req_valid[0]),
    .core0_req_ready   (req_ready[0]),
    .core0_req_op      (req_op[0]),
    .core0_req_ref     (req_ref[0]),
    .core0_req_operand (req_operand[0]),
    .core0_req_tag     (req_tag[0]),
    .core0_rsp_valid   (rsp_valid[0]),
    .core0_rsp_ref     (rsp_ref[0]),
    .core0_rsp_tag     (rsp_tag[0]),
    .core0_rsp_status  (rsp_status[0]),
    .core1_req_valid   (req_valid[1]),
    .core1_req_ready   (req_ready[1]),
    .core1_req_op      (req_op[1]),
    .core1_req_ref     (req_ref[1]),
    .core1_req_operand (req_operand[1]),
    .core1_req_tag     (req_tag[1]),
    .core1_rsp_valid   (rsp_valid[1]),
    .core1_rsp_ref     (rsp_ref[1]),
    .core1_rsp_tag     (rsp_tag[1]),
    .core1_rsp_status  (rsp_status[1]),
    .core2_req_valid   (req_valid[2]),
    .core2_req_ready   (req_ready[2]),
    .core2_req_op      (req_op[2]),
    .core2_req_ref     (req_ref[2]),
    .core2_req_operand (req_operand[2]),
    .core2_req_tag     (req_tag[2]),
    .core2_rsp_valid   (rsp_valid[2]),
    .core2_rsp_ref     (rsp_ref[2]),
    .core2_rsp_tag     (rsp_tag[2]),
    .core2_rsp_status  (rsp_status[2]),
    .core3_req_valid   (req_valid[3]),
    .core3_req_ready   (req_ready[3]),
    .core3_req_op      (req_op[3]),
    .core3_req_ref     (req_ref[3]),
    .core3_req_operand (req_operand[3]),
    .core3_req_tag     (req_tag[3]),
    .core3_rsp_valid   (rsp_valid[3]),
    .core3_rsp_ref     (rsp_ref[3]),
    .core3_rsp_tag     (rsp_tag[3]),
    .core3_rsp_status  (rsp_status[3]),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arid          (axi_arid),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rid           (axi_rid),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awid          (axi_awid),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  `include "rbu_tb_check.svh"
  `include "rbu_tb_ports.svh"
  `include "rbu_tb_llc.svh"
  `include "rbu_tb_ahb.svh"
  `include "rbu_tb_reset.svh"
  `include "rbu_tb_script.svh"
  `include "rbu_tb_directed.svh"

  // Clock generation: clk from +period_ns, hclk at 2.5 ns with a random phase
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.111;
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    string test_argument;
    int seed_argument;
    int hash;
    hclk = 1'b0;
    if (!$value$plusargs("test=%s", test_argument)) begin
      test_argument = "";
    end
    if (!$value$plusargs("seed=%d", seed_argument)) begin
      seed_argument = 0;
    end
    hash = 17 + 7919 * seed_argument + int'($urandom % 1000);
    foreach (test_argument[i]) begin
      hash = hash * 31 + int'(test_argument[i]);
    end
    hclk_phase = real'((hash & 32'h7FFF_FFFF) % 2500) / 1000.0;
    #(hclk_phase + 0.001);
    forever #1.25 hclk = ~hclk;
  end

  // Every bench process on clk runs here, in a fixed order
  always @(posedge clk) begin
    cycle = cycle + 1;
    reset_clk_edge();
    ports_edge();
    llc_edge();
  end

  always @(posedge hclk) begin
    hcycle = hcycle + 1;
    reset_hclk_edge();
  end

  // Watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("max_cycles=%d", limit)) begin
      limit = 400000;
    end
    forever begin
      @(posedge clk);
      if (cycle > limit) begin
        $display("BENCH FAIL watchdog: run still going after %0d cycles in section %s", cycle,
                 section_name);
        $finish;
      end
    end
  end

  initial begin
    bench_init();
    run_bench();
  end

endmodule
