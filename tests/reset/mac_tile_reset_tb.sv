// Tile reset testbench

`timescale 1ns/1ps

module mac_tile_reset_tb;

  localparam int CONTROLS = 1;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        psum_valid;
  logic [63:0] psum_data;
  logic [3:0]  scan_out;

  int core_period_ps;
  int core_reset_ps;
  int window_ps;
  bit from_test_mode;
  bit configured = 1'b0;
  bit checking = 1'b0;

  // Read the clock period and reset length
  initial begin
    if (!$value$plusargs("core_period_ps=%d", core_period_ps) || !$value$plusargs("core_reset_ps=%d", core_reset_ps)
        || !$value$plusargs("window_ps=%d", window_ps)) begin
      $error("reset: clock period, reset length or window missing");
      $finish;
    end
    from_test_mode = $test$plusargs("from_test_mode");
    $display("reset: core_clk %0d ps, core_rst_n low %0d ps, window %0d ps%s", core_period_ps, core_reset_ps,
             window_ps, from_test_mode ? ", after shift in test mode" : "");
    configured = 1'b1;
  end

  initial begin
    wait (configured);
    forever begin
      #((core_period_ps / 2) * 1ps) core_clk = 1'b1;
      #((core_period_ps - core_period_ps / 2) * 1ps) core_clk = 1'b0;
    end
  end

  // Hold the inputs idle, with every input that idle leaves open unknown
  mac_tile dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   ('x),
    .scan_out  (scan_out),
    .act_valid (1'b0),
    .act_data  ('x),
    .act_int13 (1'bx),
    .act_hp8   (1'bx),
    .wt_swap   (1'bx),
    .wt_valid  (1'b0),
    .wt_addr   ('x),
    .wt_data   ('x),
    .psum_valid(psum_valid),
    .psum_data (psum_data)
  );

  // Watch psum_valid half a period after each edge
  // The scan outputs feed only the next chain's scan input inside the cluster, so they count as data here.
  reset_monitor #(.WIDTH(CONTROLS)) u_monitor (
    .value(psum_valid)
  );

  initial begin
    u_monitor.names = '{"psum_valid"};
  end

  always @(negedge core_clk) begin
    if (checking)
      u_monitor.sample("core_clk");
  end

  // Run a few cycles with the reset pin unknown, or in shift, then hold it low for its minimum length
  // The pin is registered, so the low pulse is centred on a rising edge. psum_valid must be known
  // from the second edge after the one that took the reset. After shift, the reset is asserted first
  // and test_mode falls while it is held.
  initial begin
    wait (configured);
    if (from_test_mode) begin
      core_rst_n = 1'b1;
      test_mode = 1'b1;
      scan_en = 1'b1;
    end
    repeat (4) @(posedge core_clk);
    #((core_period_ps / 4) * 1ps);
    core_rst_n = 1'b0;
    $display("reset: resets asserted at %0t ps", $realtime);
    if (from_test_mode) begin
      scan_en = 1'b0;
      #((core_period_ps / 4) * 1ps);
      test_mode = 1'b0;
    end
    #(core_reset_ps * 1ps);
    core_rst_n = 1'b1;
    $display("reset: core_rst_n released at %0t ps", $realtime);
    @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b1;
    #(window_ps * 1ps);
    checking = 1'b0;
    $display("reset: data psum_data %s at the end", $isunknown(psum_data) ? "unknown" : "known");
    $display("reset: data scan_out %s at the end", $isunknown(scan_out) ? "unknown" : "known");
    u_monitor.judge();
    $finish;
  end

endmodule
