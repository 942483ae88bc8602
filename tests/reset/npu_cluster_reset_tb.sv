// Cluster top reset testbench

`timescale 1ns/1ps

module npu_cluster_reset_tb;

  localparam int CONTROLS = 6;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         dma_ld_ready;
  logic         dma_st_valid;
  logic [127:0] dma_st_data;
  logic         dma_st_last;
  logic [8:0]   scan_out;

  int core_period_ps;
  int apb_period_ps;
  int core_reset_ps;
  int apb_reset_ps;
  int window_ps;
  bit from_test_mode;
  bit configured = 1'b0;

  logic checking = 1'b0;

  // Read the clock periods and reset lengths
  initial begin
    if (!$value$plusargs("core_period_ps=%d", core_period_ps) || !$value$plusargs("apb_period_ps=%d", apb_period_ps)
        || !$value$plusargs("core_reset_ps=%d", core_reset_ps) || !$value$plusargs("apb_reset_ps=%d", apb_reset_ps)
        || !$value$plusargs("window_ps=%d", window_ps)) begin
      $error("reset: clock periods, reset lengths or window missing");
      $finish;
    end
    from_test_mode = $test$plusargs("from_test_mode");
    $display("reset: core_clk %0d ps, apb_clk %0d ps, core_rst_n low %0d ps, apb_rst_n low %0d ps, window %0d ps%s",
             core_period_ps, apb_period_ps, core_reset_ps, apb_reset_ps, window_ps,
             from_test_mode ? ", after shift in test mode" : "");
    configured = 1'b1;
  end

  // Run the clocks, apb_clk from 1.317 ns on, so that its edges drift against core_clk
  initial begin
    wait (configured);
    forever begin
      #((core_period_ps / 2) * 1ps) core_clk = 1'b1;
      #((core_period_ps - core_period_ps / 2) * 1ps) core_clk = 1'b0;
    end
  end

  initial begin
    wait (configured);
    #1317ps;
    forever begin
      #((apb_period_ps / 2) * 1ps) apb_clk = 1'b1;
      #((apb_period_ps - apb_period_ps / 2) * 1ps) apb_clk = 1'b0;
    end
  end

  // Hold the interfaces idle, with every input that idle leaves open unknown
  npu_cluster dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'bx),
    .apb_paddr   ('x),
    .apb_pwdata  ('x),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .dma_ld_valid(1'b0),
    .dma_ld_ready(dma_ld_ready),
    .dma_ld_data ('x),
    .dma_ld_last (1'bx),
    .dma_st_valid(dma_st_valid),
    .dma_st_ready(1'b0),
    .dma_st_data (dma_st_data),
    .dma_st_last (dma_st_last),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     ('x),
    .scan_out    (scan_out)
  );

  // Watch the control outputs on both clocks, half a period after each edge
  reset_monitor #(.WIDTH(CONTROLS)) u_monitor (
    .value({irq, apb_pslverr, apb_pready, dma_st_last, dma_st_valid, dma_ld_ready})
  );

  initial begin
    u_monitor.names = '{"dma_ld_ready", "dma_st_valid", "dma_st_last", "apb_pready", "apb_pslverr", "irq"};
  end

  always @(negedge core_clk) begin
    if (checking)
      u_monitor.sample("core_clk");
  end

  always @(negedge apb_clk) begin
    if (checking)
      u_monitor.sample("apb_clk");
  end

  // Hold both resets from a start with every register unknown, each for its minimum length
  // After shift, the resets are asserted first and test_mode falls while they are held, and each
  // minimum length counts from the fall of test_mode.
  initial begin
    wait (configured);
    if (from_test_mode) begin
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
      test_mode = 1'b1;
      scan_en = 1'b1;
      repeat (8) @(posedge apb_clk);
      #1000ps;
      scan_en = 1'b0;
      core_rst_n = 1'b0;
      apb_rst_n = 1'b0;
      $display("reset: resets asserted at %0t ps", $realtime);
      #(apb_period_ps * 1ps);
      test_mode = 1'b0;
    end else begin
      $display("reset: resets asserted at %0t ps", $realtime);
    end
    fork
      begin
        #(apb_reset_ps * 1ps);
        u_monitor.sample("end of apb_rst_n");
        checking = 1'b1;
        apb_rst_n = 1'b1;
        $display("reset: apb_rst_n released at %0t ps", $realtime);
      end
      begin
        #(core_reset_ps * 1ps);
        u_monitor.sample("end of core_rst_n");
        checking = 1'b1;
        core_rst_n = 1'b1;
        $display("reset: core_rst_n released at %0t ps", $realtime);
      end
    join
    #(window_ps * 1ps);
    checking = 1'b0;

    // Note the data outputs, which may stay unknown
    $display("reset: data dma_st_data %s at the end", $isunknown(dma_st_data) ? "unknown" : "known");
    $display("reset: data apb_prdata %s at the end", $isunknown(apb_prdata) ? "unknown" : "known");
    $display("reset: data scan_out %s at the end", $isunknown(scan_out) ? "unknown" : "known");
    u_monitor.judge();
    $finish;
  end

endmodule
