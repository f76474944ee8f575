// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Take the reset pin directly in test mode so that scan controls it.
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
