// Clock-gate cells for simulation

// These stand in for the kit's models of the two gates that rtl/clock_gate.sv instantiates. The
// kit's models hold the latch in a primitive table and carry timing checks, which keep a two-state
// run at the simulator's slow pace. The function is the same: the latch is transparent while CLK
// is low, and GCLK is CLK and the latched ENA or SE.

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
