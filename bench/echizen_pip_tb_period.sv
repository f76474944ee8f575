// Testbench at a held clk_core period

module echizen_pip_tb_period;

  echizen_pip_tb bench ();

  real held_period;
  string test_name;
  string rows_path;
  int rows;
  int core_edges;
  realtime window_start;
  realtime measured_period;

  // Put the period back each time a run sets its own
  // Every run of the testbench sets clk_core's period at bring-up, which would undo
  // +period_ns, so the period is written again whenever it changes.
  initial begin
    if (!$value$plusargs("hold_period_ns=%f", held_period))
      $fatal(1, "period bench: no +hold_period_ns");
    if (!$value$plusargs("rows=%s", rows_path))
      $fatal(1, "period bench: no +rows");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    forever begin
      if (bench.core_period != held_period)
        bench.core_period = held_period;
      @(bench.core_period);
    end
  end

  // Measure the period over the first 10 us of clk_core
  always @(posedge bench.clk_core) begin
    if (core_edges == 0)
      window_start = $realtime;
    core_edges++;
    if ($realtime - window_start <= 10000.0 && core_edges > 1)
      measured_period = ($realtime - window_start) / (core_edges - 1);
  end

  // Write the result of the run
  // The bench keeps time to 1 ps, so each half period rounds by up to half of that.
  final begin
    bit held;
    held = measured_period > 0.0 && measured_period - held_period < 0.0011 && held_period - measured_period < 0.0011;
    rows = $fopen(rows_path, "w");
    $fdisplay(rows, "bench_period/%s\t%s\t%0d errors, %0d pixels checked, clk_core %.4f ns over the first 10 us, held %.4f",
              test_name, (held && bench.board.errors == 0 && bench.pixels_checked > 0) ? "pass" : "fail",
              bench.board.errors, bench.pixels_checked, measured_period, held_period);
    $fclose(rows);
  end

endmodule
