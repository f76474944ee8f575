// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Both stages are scan flops, so the tester sets the synchronized reset through the
  // chains and needs no bypass from the pin.
  assign rst_out_n = stage2;

endmodule
