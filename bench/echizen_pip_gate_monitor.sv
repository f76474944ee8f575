// Load-enable rates of the clock gates

module echizen_pip_gate_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    MAIN_READ, MAIN_WRITE, INSET_READ, INSET_WRITE, GFX_READ, GFX_WRITE, OUT_READ, OUT_WRITE,
    ENGINE0_GEOMETRY, ENGINE0_ROW, ENGINE0_BEAT, ENGINE0_LINE,
    ENGINE1_GEOMETRY, ENGINE1_ROW, ENGINE1_BEAT, ENGINE1_LINE,
    ENGINE2_GEOMETRY, ENGINE2_ROW, ENGINE2_BEAT, ENGINE2_LINE,
    STATUS_GFX_BASE, STATUS_PACKET, STATUS_FIGURES, STATUS_ERRORS,
    CFG_CORE_COPY, CFG_PIX_COPY,
    TABLE0_TS, TABLE0_BASE, TABLE1_TS, TABLE1_BASE,
    CFG_STAGING, CFG_SHADOW, CFG_ACTIVE, CFG_BUNDLES,
    STATUS_CORE_FIGURES, STATUS_UNDERFLOW,
    GROUPS
  } group_e;

  localparam group_e FIRST_UNGATED = TABLE0_TS;

  string names [GROUPS] = '{
    "main_read", "main_write", "inset_read", "inset_write", "gfx_read", "gfx_write", "out_read", "out_write",
    "engine0_geometry", "engine0_row", "engine0_beat", "engine0_line",
    "engine1_geometry", "engine1_row", "engine1_beat", "engine1_line",
    "engine2_geometry", "engine2_row", "engine2_beat", "engine2_line",
    "status_gfx_base", "status_packet", "status_figures", "status_errors",
    "cfg_core_copy", "cfg_pix_copy",
    "table0_ts", "table0_base", "table1_ts", "table1_base",
    "cfg_staging", "cfg_shadow", "cfg_active", "cfg_bundles",
    "status_core_figures", "status_underflow"
  };
  string clocks [GROUPS];
  int instances [GROUPS];
  int flops [GROUPS];
  longint cycles [GROUPS];
  longint enabled [GROUPS];
  longint pulses [GROUPS];

  // Add one clock edge of a group's gates or registers
  function automatic void tally(group_e group, logic [31:0] enables, int count);
    cycles[group] += count;
    for (int k = 0; k < count; k++)
      enabled[group] += (enables[k] === 1'b1);
  endfunction

  // Name the clocks and the gates or table entries summed in each group
  initial begin
    foreach (names[group]) begin
      clocks[group] = "clk_fab";
      instances[group] = 1;
      if (group inside {[MAIN_READ:GFX_WRITE]})
        instances[group] = 4;
      if (group inside {[TABLE0_TS:TABLE1_BASE]})
        instances[group] = $bits(echizen_pip_tb.dut.u_buf_select.table_gen[0].push_write);
    end
    clocks[MAIN_READ] = "clk_core";
    clocks[INSET_READ] = "clk_core";
    clocks[GFX_READ] = "clk_core";
    clocks[OUT_READ] = "clk_pix";
    clocks[OUT_WRITE] = "clk_core";
    clocks[CFG_CORE_COPY] = "clk_core";
    clocks[CFG_PIX_COPY] = "clk_pix";
  end

  // Count the flops of each group from the RTL widths
  // The register files are macros, so their ports clock no flops.
  initial begin
    flops[STATUS_GFX_BASE] = $bits(echizen_pip_tb.dut.u_status.current_gfx_base);
    flops[STATUS_PACKET] = $bits(echizen_pip_tb.dut.u_status.packet_frame) + $bits(echizen_pip_tb.dut.u_status.packet_skips)
                         + $bits(echizen_pip_tb.dut.u_status.packet_base) + $bits(echizen_pip_tb.dut.u_status.packet_repeats)
                         + $bits(echizen_pip_tb.dut.u_status.packet_drops) + $bits(echizen_pip_tb.dut.u_status.packet_gfx_base)
                         + $bits(echizen_pip_tb.dut.u_status.packet_restarted);
    flops[STATUS_FIGURES] = $bits(echizen_pip_tb.dut.u_status.packet_pixels) + $bits(echizen_pip_tb.dut.u_status.packet_active);
    flops[STATUS_ERRORS] = $bits(echizen_pip_tb.dut.u_status.packet_errors);
    flops[CFG_CORE_COPY] = $bits(echizen_pip_tb.dut.u_cfg.core_cfg);
    flops[CFG_PIX_COPY] = $bits(echizen_pip_tb.dut.u_cfg.pix_cfg);
    flops[CFG_STAGING] = $bits(echizen_pip_tb.dut.u_cfg.staging);
    flops[CFG_SHADOW] = $bits(echizen_pip_tb.dut.u_cfg.shadow);
    flops[CFG_ACTIVE] = $bits(echizen_pip_tb.dut.u_cfg.active);
    flops[CFG_BUNDLES] = $bits(echizen_pip_tb.dut.u_cfg.core_bundle) + $bits(echizen_pip_tb.dut.u_cfg.pix_bundle);
    flops[TABLE0_TS] = $bits(echizen_pip_tb.dut.u_buf_select.table_gen[0].entry_ts);
    flops[TABLE0_BASE] = $bits(echizen_pip_tb.dut.u_buf_select.table_gen[0].entry_base);
    flops[TABLE1_TS] = $bits(echizen_pip_tb.dut.u_buf_select.table_gen[1].entry_ts);
    flops[TABLE1_BASE] = $bits(echizen_pip_tb.dut.u_buf_select.table_gen[1].entry_base);
    flops[STATUS_CORE_FIGURES] = $bits(echizen_pip_tb.dut.u_status.core_pixels) + $bits(echizen_pip_tb.dut.u_status.core_active);
    flops[STATUS_UNDERFLOW] = $bits(echizen_pip_tb.dut.u_status.packet_underflow);
  end

  // Count each clock's edges out of its domain's reset
  // The graphics base gate is also enabled in reset by design, so reset cycles are left out
  // everywhere to keep the rates those of normal operation.
  always @(posedge echizen_pip_tb.dut.clk_core) begin
    if (echizen_pip_tb.dut.core_rst_n === 1'b1) begin
      tally(MAIN_READ, {echizen_pip_tb.dut.u_fifo_main.g_bank[3].u_ram.u_read_gate.enable,
                        echizen_pip_tb.dut.u_fifo_main.g_bank[2].u_ram.u_read_gate.enable,
                        echizen_pip_tb.dut.u_fifo_main.g_bank[1].u_ram.u_read_gate.enable,
                        echizen_pip_tb.dut.u_fifo_main.g_bank[0].u_ram.u_read_gate.enable}, 4);
      tally(INSET_READ, {echizen_pip_tb.dut.u_fifo_inset.g_bank[3].u_ram.u_read_gate.enable,
                         echizen_pip_tb.dut.u_fifo_inset.g_bank[2].u_ram.u_read_gate.enable,
                         echizen_pip_tb.dut.u_fifo_inset.g_bank[1].u_ram.u_read_gate.enable,
                         echizen_pip_tb.dut.u_fifo_inset.g_bank[0].u_ram.u_read_gate.enable}, 4);
      tally(GFX_READ, {echizen_pip_tb.dut.u_fifo_gfx.g_bank[3].u_ram.u_read_gate.enable,
                       echizen_pip_tb.dut.u_fifo_gfx.g_bank[2].u_ram.u_read_gate.enable,
                       echizen_pip_tb.dut.u_fifo_gfx.g_bank[1].u_ram.u_read_gate.enable,
                       echizen_pip_tb.dut.u_fifo_gfx.g_bank[0].u_ram.u_read_gate.enable}, 4);
      tally(OUT_WRITE, echizen_pip_tb.dut.u_out_fifo.u_ram.u_write_gate.enable, 1);
      tally(CFG_CORE_COPY, echizen_pip_tb.dut.u_cfg.u_core_copy_gate.enable, 1);
    end
  end

  always @(posedge echizen_pip_tb.dut.clk_pix) begin
    if (echizen_pip_tb.dut.pix_rst_n === 1'b1) begin
      tally(OUT_READ, echizen_pip_tb.dut.u_out_fifo.u_ram.u_read_gate.enable, 1);
      tally(CFG_PIX_COPY, echizen_pip_tb.dut.u_cfg.u_pix_copy_gate.enable, 1);
    end
  end

  always @(posedge echizen_pip_tb.dut.clk_fab) begin
    if (echizen_pip_tb.dut.fab_rst_n === 1'b1) begin
      tally(MAIN_WRITE, {echizen_pip_tb.dut.u_fifo_main.g_bank[3].u_ram.u_write_gate.enable,
                         echizen_pip_tb.dut.u_fifo_main.g_bank[2].u_ram.u_write_gate.enable,
                         echizen_pip_tb.dut.u_fifo_main.g_bank[1].u_ram.u_write_gate.enable,
                         echizen_pip_tb.dut.u_fifo_main.g_bank[0].u_ram.u_write_gate.enable}, 4);
      tally(INSET_WRITE, {echizen_pip_tb.dut.u_fifo_inset.g_bank[3].u_ram.u_write_gate.enable,
                          echizen_pip_tb.dut.u_fifo_inset.g_bank[2].u_ram.u_write_gate.enable,
                          echizen_pip_tb.dut.u_fifo_inset.g_bank[1].u_ram.u_write_gate.enable,
                          echizen_pip_tb.dut.u_fifo_inset.g_bank[0].u_ram.u_write_gate.enable}, 4);
      tally(GFX_WRITE, {echizen_pip_tb.dut.u_fifo_gfx.g_bank[3].u_ram.u_write_gate.enable,
                        echizen_pip_tb.dut.u_fifo_gfx.g_bank[2].u_ram.u_write_gate.enable,
                        echizen_pip_tb.dut.u_fifo_gfx.g_bank[1].u_ram.u_write_gate.enable,
                        echizen_pip_tb.dut.u_fifo_gfx.g_bank[0].u_ram.u_write_gate.enable}, 4);

      tally(STATUS_GFX_BASE, echizen_pip_tb.dut.u_status.u_gfx_base_gate.enable, 1);
      tally(STATUS_PACKET, echizen_pip_tb.dut.u_status.u_packet_gate.enable, 1);
      tally(STATUS_FIGURES, echizen_pip_tb.dut.u_status.u_figures_gate.enable, 1);
      tally(STATUS_ERRORS, echizen_pip_tb.dut.u_status.u_errors_gate.enable, 1);

      tally(TABLE0_TS, echizen_pip_tb.dut.u_buf_select.table_gen[0].push_write,
            $bits(echizen_pip_tb.dut.u_buf_select.table_gen[0].push_write));
      tally(TABLE0_BASE, echizen_pip_tb.dut.u_buf_select.table_gen[0].push_write
                         | echizen_pip_tb.dut.u_buf_select.table_gen[0].commit_replace,
            $bits(echizen_pip_tb.dut.u_buf_select.table_gen[0].push_write));
      tally(TABLE1_TS, echizen_pip_tb.dut.u_buf_select.table_gen[1].push_write,
            $bits(echizen_pip_tb.dut.u_buf_select.table_gen[1].push_write));
      tally(TABLE1_BASE, echizen_pip_tb.dut.u_buf_select.table_gen[1].push_write
                         | echizen_pip_tb.dut.u_buf_select.table_gen[1].commit_replace,
            $bits(echizen_pip_tb.dut.u_buf_select.table_gen[1].push_write));

      tally(CFG_STAGING, echizen_pip_tb.dut.u_cfg.beat_valid && echizen_pip_tb.dut.u_cfg.index_valid
                         && echizen_pip_tb.dut.u_cfg.parse_state.name() == "DATA", 1);
      tally(CFG_SHADOW, echizen_pip_tb.dut.u_cfg.commit || echizen_pip_tb.dut.u_cfg.apply, 1);
      tally(CFG_ACTIVE, echizen_pip_tb.dut.u_cfg.apply && echizen_pip_tb.dut.u_cfg.dirty, 1);
      tally(CFG_BUNDLES, echizen_pip_tb.dut.u_cfg.core_copy_now || echizen_pip_tb.dut.u_cfg.pix_copy_now, 1);
      tally(STATUS_CORE_FIGURES, echizen_pip_tb.dut.u_status.core_arrived, 1);
      tally(STATUS_UNDERFLOW, echizen_pip_tb.dut.u_status.capture, 1);
    end
  end

  // Count the engines' gates
  for (genvar engine = 0; engine < 3; engine++) begin : g_engine
    localparam group_e GEOMETRY = group_e'(ENGINE0_GEOMETRY + 4 * engine);

    initial begin
      flops[GEOMETRY] = $bits(echizen_pip_tb.dut.g_engine[engine].u_engine.frame_base)
                      + $bits(echizen_pip_tb.dut.g_engine[engine].u_engine.stride)
                      + $bits(echizen_pip_tb.dut.g_engine[engine].u_engine.first_pixel)
                      + $bits(echizen_pip_tb.dut.g_engine[engine].u_engine.last_pixel);
      flops[GEOMETRY + 1] = $bits(echizen_pip_tb.dut.g_engine[engine].u_engine.row_bits)
                          + $bits(echizen_pip_tb.dut.g_engine[engine].u_engine.row_offset);
      flops[GEOMETRY + 2] = $bits(echizen_pip_tb.dut.g_engine[engine].u_engine.first_beat)
                          + $bits(echizen_pip_tb.dut.g_engine[engine].u_engine.last_beat);
      flops[GEOMETRY + 3] = $bits(echizen_pip_tb.dut.g_engine[engine].u_engine.beats_per_line)
                          + $bits(echizen_pip_tb.dut.g_engine[engine].u_engine.line_addr);
    end

    always @(posedge echizen_pip_tb.dut.clk_fab) begin
      if (echizen_pip_tb.dut.fab_rst_n === 1'b1) begin
        tally(GEOMETRY, echizen_pip_tb.dut.g_engine[engine].u_engine.u_geometry_gate.enable, 1);
        tally(group_e'(GEOMETRY + 1), echizen_pip_tb.dut.g_engine[engine].u_engine.u_row_gate.enable, 1);
        tally(group_e'(GEOMETRY + 2), echizen_pip_tb.dut.g_engine[engine].u_engine.u_beat_gate.enable, 1);
        tally(group_e'(GEOMETRY + 3), echizen_pip_tb.dut.g_engine[engine].u_engine.u_line_gate.enable, 1);
      end
    end

    always @(posedge echizen_pip_tb.dut.g_engine[engine].u_engine.u_geometry_gate.gated_clk)
      pulses[GEOMETRY] += (echizen_pip_tb.dut.fab_rst_n === 1'b1);
    always @(posedge echizen_pip_tb.dut.g_engine[engine].u_engine.u_row_gate.gated_clk)
      pulses[GEOMETRY + 1] += (echizen_pip_tb.dut.fab_rst_n === 1'b1);
    always @(posedge echizen_pip_tb.dut.g_engine[engine].u_engine.u_beat_gate.gated_clk)
      pulses[GEOMETRY + 2] += (echizen_pip_tb.dut.fab_rst_n === 1'b1);
    always @(posedge echizen_pip_tb.dut.g_engine[engine].u_engine.u_line_gate.gated_clk)
      pulses[GEOMETRY + 3] += (echizen_pip_tb.dut.fab_rst_n === 1'b1);
  end

  // Count the gated clocks' own pulses beside their enables
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always @(posedge echizen_pip_tb.dut.u_fifo_main.g_bank[bank].u_ram.u_read_gate.gated_clk)
      pulses[MAIN_READ] += (echizen_pip_tb.dut.core_rst_n === 1'b1);
    always @(posedge echizen_pip_tb.dut.u_fifo_inset.g_bank[bank].u_ram.u_read_gate.gated_clk)
      pulses[INSET_READ] += (echizen_pip_tb.dut.core_rst_n === 1'b1);
    always @(posedge echizen_pip_tb.dut.u_fifo_gfx.g_bank[bank].u_ram.u_read_gate.gated_clk)
      pulses[GFX_READ] += (echizen_pip_tb.dut.core_rst_n === 1'b1);
    always @(posedge echizen_pip_tb.dut.u_fifo_main.g_bank[bank].u_ram.u_write_gate.gated_clk)
      pulses[MAIN_WRITE] += (echizen_pip_tb.dut.fab_rst_n === 1'b1);
    always @(posedge echizen_pip_tb.dut.u_fifo_inset.g_bank[bank].u_ram.u_write_gate.gated_clk)
      pulses[INSET_WRITE] += (echizen_pip_tb.dut.fab_rst_n === 1'b1);
    always @(posedge echizen_pip_tb.dut.u_fifo_gfx.g_bank[bank].u_ram.u_write_gate.gated_clk)
      pulses[GFX_WRITE] += (echizen_pip_tb.dut.fab_rst_n === 1'b1);
  end

  always @(posedge echizen_pip_tb.dut.u_out_fifo.u_ram.u_read_gate.gated_clk)
    pulses[OUT_READ] += (echizen_pip_tb.dut.pix_rst_n === 1'b1);
  always @(posedge echizen_pip_tb.dut.u_out_fifo.u_ram.u_write_gate.gated_clk)
    pulses[OUT_WRITE] += (echizen_pip_tb.dut.core_rst_n === 1'b1);
  always @(posedge echizen_pip_tb.dut.u_status.u_gfx_base_gate.gated_clk)
    pulses[STATUS_GFX_BASE] += (echizen_pip_tb.dut.fab_rst_n === 1'b1);
  always @(posedge echizen_pip_tb.dut.u_status.u_packet_gate.gated_clk)
    pulses[STATUS_PACKET] += (echizen_pip_tb.dut.fab_rst_n === 1'b1);
  always @(posedge echizen_pip_tb.dut.u_status.u_figures_gate.gated_clk)
    pulses[STATUS_FIGURES] += (echizen_pip_tb.dut.fab_rst_n === 1'b1);
  always @(posedge echizen_pip_tb.dut.u_status.u_errors_gate.gated_clk)
    pulses[STATUS_ERRORS] += (echizen_pip_tb.dut.fab_rst_n === 1'b1);
  always @(posedge echizen_pip_tb.dut.u_cfg.u_core_copy_gate.gated_clk)
    pulses[CFG_CORE_COPY] += (echizen_pip_tb.dut.core_rst_n === 1'b1);
  always @(posedge echizen_pip_tb.dut.u_cfg.u_pix_copy_gate.gated_clk)
    pulses[CFG_PIX_COPY] += (echizen_pip_tb.dut.pix_rst_n === 1'b1);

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

  // Print one line a group
  // Ungated groups have no gated clock, so their pulse count is given as -.
  final begin
    foreach (names[group])
      $display("gate rates: %s clock %s instances %0d flops %0d cycles %0d enabled %0d pulses %s", names[group],
               clocks[group], instances[group], flops[group], cycles[group], enabled[group],
               group < FIRST_UNGATED ? $sformatf("%0d", pulses[group]) : "-");
    $display("gate rates: %0d groups, clk_core %.4f to %.4f ns", GROUPS, core_shortest, core_longest);
  end

endmodule
