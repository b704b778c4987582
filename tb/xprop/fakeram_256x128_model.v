// Four-state model of the 256 x 128 macro for the reset X check: read data
// is unknown after a cycle without a read, as in the macro's own view.
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;
  reg [127:0] memory [0:255];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
endmodule
