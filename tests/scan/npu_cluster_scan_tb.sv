// Cluster top scan shift testbench

`timescale 1ns/1ps

module npu_cluster_scan_tb;

  localparam int CHAINS = 9;

  logic              core_clk = 1'b0;
  logic              apb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] passed;
  logic [CHAINS-1:0] on_apb_clk;

  // Shift both clocks at 100 MHz, apb_clk a quarter period behind
  always #5 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever #5 apb_clk = ~apb_clk;
  end

  // Hold the cluster in shift with both resets deasserted and the links idle
  npu_cluster dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         (),
    .dma_ld_valid(1'b0),
    .dma_ld_ready(),
    .dma_ld_data (256'd0),
    .dma_ld_last (1'b0),
    .dma_st_valid(),
    .dma_st_ready(1'b0),
    .dma_st_data (),
    .dma_st_last (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Shift each chain on the clock that the netlist gives it
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    logic shift_clock;

    initial begin
      int clock_index;

      if (!$value$plusargs($sformatf("clock_%0d=%%d", chain), clock_index))
        $error("scan: chain %0d has no clock", chain);
      on_apb_clk[chain] = clock_index == 1;
    end

    assign shift_clock = on_apb_clk[chain] ? apb_clk : core_clk;

    scan_shifter #(.CHAIN(chain)) u_shifter (
      .clock   (shift_clock),
      .scan_in (scan_in[chain]),
      .scan_out(scan_out[chain]),
      .done    (done[chain]),
      .passed  (passed[chain])
    );
  end

  // Report once every chain is through
  initial begin
    int chains;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $error("scan: the netlist's chain count does not match the cluster's %0d scan ports", CHAINS);
    wait (&done);
    $display("scan: %0d chains, %0d passed, %0d failed", CHAINS, $countones(passed), CHAINS - $countones(passed));
    $finish;
  end

endmodule
