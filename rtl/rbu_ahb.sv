// AHB-Lite slave of the register port. A legal word access is held in flops
// and passed to rbu_regs on clk by a four-phase request and acknowledge
// handshake. hreadyout stays low until the acknowledge comes back, and the
// read data is taken with it. Illegal accesses, and every access while the
// clk domain is in reset, get the two-cycle ERROR response without crossing.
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

  // Word offsets that hold a register, one bit each from 0x000. This must
  // match the read decode of rbu_regs.
  localparam logic [63:0] MAPPED_WORDS = 64'h0000_ff3f_f1f3_71ff;

  typedef enum logic [1:0] {
    IDLE,              // no data phase of ours, or its last cycle
    WAIT_RELEASE,      // accepted; the last acknowledge has not fallen yet
    WAIT_ACKNOWLEDGE,  // request high
    ERROR_FIRST        // first cycle of an ERROR response
  } phase_t;

  phase_t      phase;
  logic        request;
  logic        hreadyout_q;
  logic        hresp_q;
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] write_data_q;
  logic [31:0] read_data_q;

  logic        acknowledge_seen;
  logic        clk_out_of_reset;
  logic        clk_reset_seen;
  logic        address_phase;
  logic        address_taken;
  logic        access_legal;
  logic        address_load;
  logic        write_data_load;
  logic        read_data_load;
  logic        write_data_clk;
  logic        read_data_clk;

  // Synchronizers
  rbu_sync u_acknowledge_sync (
    .clk      (hclk),
    .async_in (access_acknowledge),
    .sync_out (acknowledge_seen)
  );

  rbu_sync u_clk_reset_sync (
    .clk      (hclk),
    .async_in (clk_rst_n),
    .sync_out (clk_out_of_reset)
  );

  assign clk_reset_seen = ~clk_out_of_reset;

  // Address phase decode
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];

  assign access_legal = (ahb_hsize == 3'd2)
                      & (ahb_haddr[1:0] == 2'd0)
                      & (ahb_haddr[11:8] == 4'd0)
                      & MAPPED_WORDS[ahb_haddr[7:2]];

  // Reset
  // Masters drive IDLE while hresetn is low, and our own reset stays low for
  // two more edges after it rises. An address phase in those edges is taken
  // as if we were idle, and the edge after it runs normally so that the
  // transfer survives the rest of the reset. Any other edge in reset sees an
  // idle slave, which drops a waiting request and raises hreadyout. A master
  // that breaks the rule in the edge our request falls is ignored, because
  // the held access must not change under a request.
  logic   taken_in_reset;
  logic   reset_view;
  phase_t phase_now;
  logic   request_now;
  logic   hreadyout_now;
  logic   hresp_now;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      taken_in_reset <= address_taken;
    end else begin
      taken_in_reset <= 1'b0;
    end
  end

  assign reset_view = !hrst_n & !taken_in_reset;
  assign address_taken = address_phase & !(reset_view & request);

  always_comb begin
    if (reset_view) begin
      phase_now = IDLE;
      request_now = 1'b0;
      hreadyout_now = 1'b1;
      hresp_now = 1'b0;
    end else begin
      phase_now = phase;
      request_now = request;
      hreadyout_now = hreadyout_q;
      hresp_now = hresp_q;
    end
  end

  // Transfer control
  phase_t phase_next;
  logic   request_next;
  logic   hreadyout_next;
  logic   hresp_next;

  always_comb begin
    phase_next = phase_now;
    request_next = request_now;
    hreadyout_next = hreadyout_now;
    hresp_next = hresp_now;
    case (phase_now)
      IDLE: begin
        hresp_next = 1'b0;
        if (address_taken) begin
          hreadyout_next = 1'b0;
          if (!access_legal || clk_reset_seen) begin
            hresp_next = 1'b1;
            phase_next = ERROR_FIRST;
          end else if (!ahb_hwrite && !acknowledge_seen) begin
            request_next = 1'b1;
            phase_next = WAIT_ACKNOWLEDGE;
          end else begin
            phase_next = WAIT_RELEASE;
          end
        end
      end

      WAIT_RELEASE: begin
        if (clk_reset_seen) begin
          hresp_next = 1'b1;
          phase_next = ERROR_FIRST;
        end else if (!acknowledge_seen) begin
          request_next = 1'b1;
          phase_next = WAIT_ACKNOWLEDGE;
        end
      end

      WAIT_ACKNOWLEDGE: begin
        if (acknowledge_seen) begin
          request_next = 1'b0;
          if (access_error) begin
            hresp_next = 1'b1;
            phase_next = ERROR_FIRST;
          end else begin
            hreadyout_next = 1'b1;
            phase_next = IDLE;
          end
        end else if (clk_reset_seen) begin
          request_next = 1'b0;
          hresp_next = 1'b1;
          phase_next = ERROR_FIRST;
        end
      end

      default: begin
        hreadyout_next = 1'b1;
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    phase <= phase_next;
    request <= request_next;
    hreadyout_q <= hreadyout_next;
    hresp_q <= hresp_next;
  end

  // Held access
  // These flops have no reset, so a reset of this domain never changes what
  // rbu_regs may still be sampling. The address loads in reset only from a
  // master that has left it, long after the last request fell.
  assign address_load = (phase_now == IDLE) & address_taken;

  always_ff @(posedge hclk) begin
    if (address_load) begin
      address_q <= ahb_haddr[11:2];
      write_q <= ahb_hwrite;
    end
  end

  // The write data is taken in the first data phase cycle, while the master
  // surely drives it, even if the request has to wait. The last request fell
  // before this address phase, so nothing else samples these flops then.
  logic write_data_due;

  always_ff @(posedge hclk) begin
    write_data_due <= address_load & ahb_hwrite;
  end

  assign write_data_load = write_data_due;

  // The gates carry no reset because the flops behind them have none.
  rbu_clock_gate u_write_data_gate (
    .clk         (hclk),
    .enable      (write_data_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= ahb_hwdata;
  end

  // Read data
  assign read_data_load = (phase_now == WAIT_ACKNOWLEDGE) & acknowledge_seen;

  rbu_clock_gate u_read_data_gate (
    .clk         (hclk),
    .enable      (read_data_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data_q <= access_read_data;
  end

  // Outputs
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = read_data_q;

  assign access_request = request;
  assign access_write = write_q;
  assign access_address = address_q;
  assign access_write_data = write_data_q;

  // Handshake rules
  // The checks start at the first reset, because until then the flops and
  // the reset synchronizer still hold their power-up values.
  logic reset_seen = 1'b0;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge hclk) begin
    held_while_requested: assert ((reset_seen && (address_load || write_data_load) && access_request) !== 1'b1);
    request_after_release: assert ((reset_seen && !reset_view && request_next && !access_request && acknowledge_seen) !== 1'b1);
  end

  // Inputs this slave does not use
  logic unused;
  assign unused = ^{ahb_haddr[31:12], ahb_htrans[0], ahb_hburst, ahb_hprot};

endmodule
