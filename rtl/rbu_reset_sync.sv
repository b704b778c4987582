// Reset synchronizer. Assertion and release both pass the two flops, so the
// domain's reset only ever changes on its own clock edge and is timed like
// any other data. test_mode hands the reset straight to the tester.
module rbu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  assign reset_n_out = test_mode ? reset_n_in : stage2;

endmodule
