// Unknown values at the compositor's outputs

module echizen_pip_xmonitor;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int SHOWN = 5;

  typedef enum int {
    PIX_DATA, PIX_TIMING, AR_CHANNEL, READ_READY, CFG_READY, STATUS, DECODER0, DECODER1, MONITORS
  } monitor_e;

  string names [MONITORS] = '{"pix_data", "pix timing", "AR channel", "m_axi_rready", "s_axis_cfg_tready",
                              "status stream", "decoder 0", "decoder 1"};
  int misses [MONITORS];
  int total_misses;

  function automatic void miss(monitor_e monitor, string text);
    misses[monitor]++;
    total_misses++;
    if (misses[monitor] <= SHOWN)
      $display("%t xstate: %s %s", $realtime, names[monitor], text);
  endfunction

  // Start checking a domain on its fourth edge in reset
  // The reset synchronizer takes two edges and the port register a third. From then on every
  // output below is low in reset and defined outside it.
  int pix_reset_edges;
  int fab_reset_edges;
  bit pix_armed;
  bit fab_armed;
  int pix_checked;
  int fab_checked;

  // Follow the display position for the messages
  int pair;
  int line = -1;
  bit de_before;
  bit vsync_before;

  // Check the display port on every pair clock
  // pix_data is zero outside active video, so blanking pair clocks are checked too.
  always @(posedge echizen_pip_tb.clk_pix) begin
    if (!pix_armed) begin
      pix_reset_edges = (echizen_pip_tb.rst_pix_n === 1'b0) ? pix_reset_edges + 1 : 0;
      pix_armed = pix_reset_edges > 3;
    end

    if (echizen_pip_tb.dut.pix_vsync === 1'b1 && !vsync_before)
      line = -1;
    if (echizen_pip_tb.dut.pix_de === 1'b1) begin
      pair = de_before ? pair + 1 : 0;
      line += de_before ? 0 : 1;
    end
    de_before = echizen_pip_tb.dut.pix_de === 1'b1;
    vsync_before = echizen_pip_tb.dut.pix_vsync === 1'b1;

    if (pix_armed) begin
      pix_checked++;
      if ($isunknown({echizen_pip_tb.dut.pix_de, echizen_pip_tb.dut.pix_hsync, echizen_pip_tb.dut.pix_vsync}))
        miss(PIX_TIMING, $sformatf("pix_de %b pix_hsync %b pix_vsync %b", echizen_pip_tb.dut.pix_de,
                                   echizen_pip_tb.dut.pix_hsync, echizen_pip_tb.dut.pix_vsync));
      if ($isunknown(echizen_pip_tb.dut.pix_data)) begin
        if (echizen_pip_tb.dut.pix_de === 1'b1)
          miss(PIX_DATA, $sformatf("%h at pair %0d of line %0d", echizen_pip_tb.dut.pix_data, pair, line));
        else
          miss(PIX_DATA, $sformatf("%h with pix_de %b", echizen_pip_tb.dut.pix_data, echizen_pip_tb.dut.pix_de));
      end
    end
  end

  // Check the fabric side on every clk_fab edge
  // Payloads count only beside their valid or request, and rel_base is a bundle without reset.
  always @(posedge echizen_pip_tb.clk_fab) begin
    if (!fab_armed) begin
      fab_reset_edges = (echizen_pip_tb.rst_fab_n === 1'b0) ? fab_reset_edges + 1 : 0;
      fab_armed = fab_reset_edges > 3;
    end

    if (fab_armed) begin
      fab_checked++;
      if ($isunknown(echizen_pip_tb.dut.m_axi_arvalid))
        miss(AR_CHANNEL, $sformatf("m_axi_arvalid %b", echizen_pip_tb.dut.m_axi_arvalid));
      else if (echizen_pip_tb.dut.m_axi_arvalid
               && $isunknown({echizen_pip_tb.dut.m_axi_araddr, echizen_pip_tb.dut.m_axi_arid,
                              echizen_pip_tb.dut.m_axi_arlen, echizen_pip_tb.dut.m_axi_arsize,
                              echizen_pip_tb.dut.m_axi_arburst}))
        miss(AR_CHANNEL, $sformatf("araddr %h arid %b arlen %h arsize %b arburst %b with arvalid high",
                                   echizen_pip_tb.dut.m_axi_araddr, echizen_pip_tb.dut.m_axi_arid,
                                   echizen_pip_tb.dut.m_axi_arlen, echizen_pip_tb.dut.m_axi_arsize,
                                   echizen_pip_tb.dut.m_axi_arburst));

      if ($isunknown(echizen_pip_tb.dut.m_axi_rready))
        miss(READ_READY, $sformatf("%b", echizen_pip_tb.dut.m_axi_rready));

      if ($isunknown(echizen_pip_tb.dut.s_axis_cfg_tready))
        miss(CFG_READY, $sformatf("%b", echizen_pip_tb.dut.s_axis_cfg_tready));

      if ($isunknown(echizen_pip_tb.dut.m_axis_stat_tvalid))
        miss(STATUS, $sformatf("m_axis_stat_tvalid %b", echizen_pip_tb.dut.m_axis_stat_tvalid));
      else if (echizen_pip_tb.dut.m_axis_stat_tvalid
               && $isunknown({echizen_pip_tb.dut.m_axis_stat_tdata, echizen_pip_tb.dut.m_axis_stat_tlast}))
        miss(STATUS, $sformatf("tdata %h tlast %b with tvalid high", echizen_pip_tb.dut.m_axis_stat_tdata,
                               echizen_pip_tb.dut.m_axis_stat_tlast));

      if ($isunknown({echizen_pip_tb.dut.dec0_push_ack, echizen_pip_tb.dut.dec0_rel_req}))
        miss(DECODER0, $sformatf("dec0_push_ack %b dec0_rel_req %b", echizen_pip_tb.dut.dec0_push_ack,
                                 echizen_pip_tb.dut.dec0_rel_req));
      else if (echizen_pip_tb.dut.dec0_rel_req && $isunknown(echizen_pip_tb.dut.dec0_rel_base))
        miss(DECODER0, $sformatf("dec0_rel_base %h with dec0_rel_req high", echizen_pip_tb.dut.dec0_rel_base));

      if ($isunknown({echizen_pip_tb.dut.dec1_push_ack, echizen_pip_tb.dut.dec1_rel_req}))
        miss(DECODER1, $sformatf("dec1_push_ack %b dec1_rel_req %b", echizen_pip_tb.dut.dec1_push_ack,
                                 echizen_pip_tb.dut.dec1_rel_req));
      else if (echizen_pip_tb.dut.dec1_rel_req && $isunknown(echizen_pip_tb.dut.dec1_rel_base))
        miss(DECODER1, $sformatf("dec1_rel_base %h with dec1_rel_req high", echizen_pip_tb.dut.dec1_rel_base));
    end
  end

  // Measure clk_core from edge to edge
  realtime core_edge;
  realtime core_shortest;
  realtime core_longest;

  always @(posedge echizen_pip_tb.clk_core) begin
    if (core_edge > 0.0) begin
      if (core_shortest == 0.0 || $realtime - core_edge < core_shortest)
        core_shortest = $realtime - core_edge;
      if ($realtime - core_edge > core_longest)
        core_longest = $realtime - core_edge;
    end
    core_edge = $realtime;
  end

  // Print the counts for the run's row
  final begin
    string counts;
    foreach (names[monitor]) begin
      counts = {counts, $sformatf("%s%s %0d", monitor == 0 ? "" : ", ", names[monitor], misses[monitor])};
      if (misses[monitor] > SHOWN)
        $display("xstate: %s had %0d more misses", names[monitor], misses[monitor] - SHOWN);
    end
    $display("xstate: %0d misses (%s) in %0d pair clocks and %0d clk_fab cycles, clk_core %.4f to %.4f ns",
             total_misses, counts, pix_checked, fab_checked, core_shortest, core_longest);
  end

endmodule
