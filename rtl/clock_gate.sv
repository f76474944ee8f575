// Clock gate

module clock_gate #(
  parameter bit MACRO = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // A register-file clock pin loads about 25 fF, past what ICGx1 drives within the
  // clock slew limit, so a macro gets the x4 gate.
  if (MACRO) begin : g_macro
    ICGx4_ASAP7_75t_R u_icg (
      .CLK (clk),
      .ENA (enable),
      .SE  (test_enable),
      .GCLK(gated_clk)
    );
  end else begin : g_register
    ICGx1_ASAP7_75t_R u_icg (
      .CLK (clk),
      .ENA (enable),
      .SE  (test_enable),
      .GCLK(gated_clk)
    );
  end

endmodule
