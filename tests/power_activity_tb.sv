// ------------------------------------------------------------------
// power_activity_tb.sv   Workload run cut at the power window
// ------------------------------------------------------------------

`timescale 1ns/1ps

module power_activity_tb;

  acs_tb bench ();

  // SRAM models give the read data of a two-state run
  bind fakeram_256x64 power_ram_output two_state_data ();

  real window_from_ns;
  real window_to_ns;
  int  headers;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", window_from_ns) || !$value$plusargs("window_to_ns=%f", window_to_ns))
      $fatal(1, "power_activity: +window_from_ns and +window_to_ns must be given");
  end

  // Headers leaving the east port inside the window
  always @(posedge bench.clk) begin
    if ($realtime >= window_from_ns && $realtime < window_to_ns && bench.out_ready === 1'b1)
      headers += $countones(bench.out_valid);
  end

  // The toggle counts end with the run, so the run ends at the window's
  // end. A window without traffic or with bench errors gives no usable
  // activity.
  initial begin
    #1;
    #(window_to_ns - $realtime);
    $display("power_activity: %0d headers out from %0.1f to %0.1f ns, %0d bench errors",
             headers, window_from_ns, window_to_ns, bench.error_count);
    if (headers == 0 || bench.error_count != 0)
      $fatal(1, "power_activity: the window holds no clean traffic");
    $finish;
  end

endmodule
