// Read error counts across a fabric reset

`timescale 1ns/1ps

module read_error_reset_tb;

  import echizen_pip_pkg::*;

  logic clk_fab = 1'b0;
  logic fab_rst_n = 1'b0;
  logic rvalid = 1'b0;
  logic [1:0] rid = '0;
  logic [1:0] rresp = '0;
  logic frame_apply = 1'b0;
  logic frame_start = 1'b0;
  logic select_done = 1'b0;
  logic rready;
  logic [NUM_PLANES-1:0] error_beat;
  logic stat_valid;
  logic stat_last;
  logic [63:0] stat_data;
  int failures;

  always #0.625 clk_fab = ~clk_fab;

  // The bench drives the synchronized fabric reset, as reset_sync hands it to both units.
  axi_read u_axi (
    .clk_fab      (clk_fab),
    .fab_rst_n    (fab_rst_n),
    .burst_req    ('0),
    .burst_addr   ('0),
    .burst_len    ('0),
    .burst_grant  (),
    .m_axi_arvalid(),
    .m_axi_arready(1'b1),
    .m_axi_araddr (),
    .m_axi_arid   (),
    .m_axi_arlen  (),
    .m_axi_arsize (),
    .m_axi_arburst(),
    .m_axi_rvalid (rvalid),
    .m_axi_rready (rready),
    .m_axi_rdata  ('0),
    .m_axi_rid    (rid),
    .m_axi_rresp  (rresp),
    .m_axi_rlast  (1'b1),
    .drop_beats   (1'b0),
    .owed_zero    (),
    .fifo_wr_en   (),
    .fifo_wr_data (),
    .owed         (),
    .error_beat   (error_beat)
  );

  status u_status (
    .clk_fab            (clk_fab),
    .fab_rst_n          (fab_rst_n),
    .frame_start        (frame_start),
    .frame_apply        (frame_apply),
    .select_done        (select_done),
    .frame_restarted    (1'b0),
    .shown_base         ('0),
    .shown_valid        ('0),
    .repeat_count       ('0),
    .drop_count         ('0),
    .gfx_base           ('0),
    .core_frame_pixels  ('0),
    .core_frame_active  ('0),
    .core_stat_toggle   (1'b0),
    .pix_frame_underflow(1'b0),
    .error_beat         (error_beat),
    .cfg_discard        (1'b0),
    .m_axis_stat_tvalid (stat_valid),
    .m_axis_stat_tready (1'b1),
    .m_axis_stat_tdata  (stat_data),
    .m_axis_stat_tlast  (stat_last),
    .scan_en            (1'b0)
  );

  task automatic cycles(int count);
    repeat (count) @(posedge clk_fab);
    #0.1;
  endtask

  // Accept one main-plane beat with SLVERR
  task automatic error_beat_in();
    rvalid = 1'b1;
    rid = 2'd0;
    rresp = 2'b10;
    cycles(1);
    rvalid = 1'b0;
    rresp = 2'b00;
  endtask

  // Start a packet at apply and check its main error count in beat 1
  task automatic packet(string name, logic [7:0] expected);
    int beat;
    logic [7:0] count;
    frame_apply = 1'b1;
    cycles(1);
    frame_apply = 1'b0;
    frame_start = 1'b1;
    cycles(1);
    frame_start = 1'b0;
    cycles(2);
    select_done = 1'b1;
    cycles(1);
    select_done = 1'b0;
    beat = 0;
    count = 'x;
    while (beat < 7) begin
      @(posedge clk_fab);
      if (stat_valid) begin
        if (beat == 1) begin
          count = stat_data[47:40];
        end
        beat++;
      end
    end
    #0.1;
    if (count !== expected) begin
      failures++;
      $display("read error reset: %s counts %0d main error beats, expected %0d", name, count, expected);
    end else begin
      $display("read error reset: %s counts %0d as expected", name, count);
    end
  endtask

  initial begin
    failures = 0;

    // Leave reset from an unknown start
    cycles(6);
    fab_rst_n = 1'b1;
    cycles(10);
    packet("the first packet after power-up", 8'd0);

    // Count a beat outside reset
    error_beat_in();
    cycles(2);
    packet("a packet after one error beat", 8'd1);

    // Accept a beat in the last cycle before the reset is seen
    error_beat_in();
    fab_rst_n = 1'b0;
    cycles(6);
    fab_rst_n = 1'b1;
    cycles(10);
    packet("the first packet after a reset that follows an error beat", 8'd0);

    if (failures == 0) begin
      $display("read error reset: PASS");
    end else begin
      $display("read error reset: FAIL, %0d of 3 packets wrong", failures);
    end
    $finish;
  end

endmodule
