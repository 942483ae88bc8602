// Tile scan shift testbench

`timescale 1ns/1ps

module mac_tile_scan_tb;

  localparam int CHAINS = 4;

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] passed;

  // Shift at 100 MHz
  always #5 core_clk = ~core_clk;

  // Hold the tile in shift with its functional inputs idle
  mac_tile dut (
    .core_clk  (core_clk),
    .core_rst_n(1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .act_valid (1'b0),
    .act_data  ('0),
    .act_int13 (1'b0),
    .act_hp8   (1'b0),
    .wt_swap   (1'b0),
    .wt_valid  (1'b0),
    .wt_addr   (2'd0),
    .wt_data   (64'd0),
    .psum_valid(),
    .psum_data ()
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_shifter #(.CHAIN(chain)) u_shifter (
      .clock   (core_clk),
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
      $error("scan: the netlist's chain count does not match the tile's %0d scan ports", CHAINS);
    wait (&done);
    $display("scan: %0d chains, %0d passed, %0d failed", CHAINS, $countones(passed), CHAINS - $countones(passed));
    $finish;
  end

endmodule
