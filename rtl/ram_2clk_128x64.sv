// Two-clock 128x64 register file

module ram_2clk_128x64 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        scan_en
);

  logic write_clk;
  logic read_clk;

  // Gate each port's clock by its enable
  // The macro holds no reset state, so the enables need no reset term.
  clock_gate #(
    .MACRO(1'b1)
  ) u_write_gate (
    .clk        (wclk),
    .enable     (wen),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  clock_gate #(
    .MACRO(1'b1)
  ) u_read_gate (
    .clk        (rclk),
    .enable     (ren),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  // Writes are whole words, so the bit mask is tied high.
  fakeregfile_128x64 u_macro (
    .wclk     (write_clk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rclk     (read_clk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata)
  );

endmodule
