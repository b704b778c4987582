module rbu_ahb (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        scan_en,
  input  logic        clk_rst_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Handshake to rbu_regs
  output logic        access_request,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign ahb_hrdata = '0;
  assign access_request = 1'b0;
  assign access_write = 1'b0;
  assign access_address = '0;
  assign access_write_data = '0;

endmodule
